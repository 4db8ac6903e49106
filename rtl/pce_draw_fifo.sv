module pce_draw_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        draw_push,
  input  logic [31:0] draw_id,
  input  logic [41:0] draw_base,
  output logic        draw_full,

  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_id,
  output logic [41:0] head_base,
  output logic        next_valid,
  output logic [41:0] next_base
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [31:0] id_store [DEPTH];
  logic [41:0] base_store [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] count;
  logic push;

  // the distributor holds its packet while full, so a push is never lost
  assign push = draw_push && !draw_full;
  assign draw_full = count == COUNT_BITS'(DEPTH);
  assign head_valid = count != '0;
  assign next_valid = count > COUNT_BITS'(1);

  assign second_pointer = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign head_id = id_store[read_pointer];
  assign head_base = base_store[read_pointer];
  assign next_base = base_store[second_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= second_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      if (write_pointer == POINTER_BITS'(DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [31:0] id_value;
    logic [41:0] base_value;

    // entries without reset, since count covers them
    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // held inverted, as the inputs come straight from the distributor's
    // QN-only flops
    always_ff @(posedge entry_clk) begin
      id_value <= ~draw_id;
      base_value <= ~draw_base;
    end

    assign id_store[entry] = ~id_value;
    assign base_store[entry] = ~base_value;
  end

endmodule
