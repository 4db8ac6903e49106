module pce_result_fifo
  import pce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        res_valid,
  input  logic        res_token,
  input  logic        res_keep,
  input  logic        res_untested,
  input  logic [95:0] res_index,
  output logic        res_credit,

  output logic        head_valid,
  output logic        head_token,
  output logic        head_keep,
  output logic        head_untested,
  output logic [95:0] head_index,
  input  logic        pop
);

  localparam int POINTER_BITS = $clog2(RESULT_FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(RESULT_FIFO_DEPTH + 1);
  localparam int ENTRY_BITS = 99;

  logic [RESULT_FIFO_DEPTH-1:0] read_select;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_held;
  logic [COUNT_BITS-1:0] count_popped;
  logic empty;
  logic push;
  logic drain;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] stored [RESULT_FIFO_DEPTH];
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] head_stored;

  assign empty = count == '0;
  assign incoming = {res_token, res_keep, res_untested, res_index};

  // one-hot read pointer, so the head is a plain and-or of the entries
  always_comb begin
    head_stored = '0;
    for (int entry = 0; entry < RESULT_FIFO_DEPTH; entry++) begin
      head_stored = head_stored | (stored[entry] & {ENTRY_BITS{read_select[entry]}});
    end
  end

  // an empty FIFO passes the arriving result straight to the prefix sum
  assign head = empty ? incoming : head_stored;
  assign head_valid = !empty || res_valid;
  assign head_token = head[98];
  assign head_keep = head[97];
  assign head_untested = head[96];
  assign head_index = head[95:0];

  assign drain = pop && !empty;
  assign push = res_valid && !(empty && pop);

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= RESULT_FIFO_DEPTH'(1);
    end else if (drain) begin
      read_select <= {read_select[RESULT_FIFO_DEPTH-2:0], read_select[RESULT_FIFO_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      if (write_pointer == POINTER_BITS'(RESULT_FIFO_DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // the count for either value of pop is formed first, and pop, which comes
  // late from the prefix sum, only picks one of them
  assign count_held = res_valid ? count + 1'b1 : count;
  assign count_popped = res_valid || empty ? count : count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= pop ? count_popped : count_held;
    end
  end

  // one credit back to the lane for every result taken, bypassed ones included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit <= 1'b0;
    end else begin
      res_credit <= pop;
    end
  end

  // entries, each on its own gated clock and without reset, since count
  // covers them. an entry holds the inverted result, so that the QN output
  // of the kit's flops gives the true value to the read and-or
  for (genvar entry = 0; entry < RESULT_FIFO_DEPTH; entry++) begin : g_entry
    logic write_entry;
    logic entry_clk;
    logic [ENTRY_BITS-1:0] value;

    assign write_entry = push && write_pointer == POINTER_BITS'(entry);

    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_entry),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= ~incoming;
    end

    assign stored[entry] = ~value;
  end

endmodule
