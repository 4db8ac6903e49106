module pce_tri_queue #(
  parameter int DEPTH = pce_pkg::TRI_QUEUE_DEPTH,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // one-hot pointers, so that a select bit drives a single entry
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic full;

  assign empty = count == '0;
  assign full = count == COUNT_BITS'(DEPTH);

  // entry storage
  logic [WIDTH-1:0] entry_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write;
    logic gated_clk;
    logic [WIDTH-1:0] data;

    assign write = push && write_pointer[i];

    // the gate also opens in reset so that the synchronous reset reaches the entry
    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (write || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= push_data;
      end
    end

    assign entry_data[i] = data;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({WIDTH{read_pointer[i]}} & entry_data[i]);
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
    end else if (push) begin
      write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= DEPTH'(1);
    end else if (pop) begin
      read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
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

  // The spine's queue credits rule out a push into a full queue, and the
  // lane pops only what the queue holds. A simulation from random state
  // drives the queue at random until its reset arrives, and its reset
  // registers can start low for a few edges, so the checks are armed once
  // rst_n has been low for 8 edges in a row (the shortest reset), and stay
  // armed. The count and flag are simulation state outside the assertions,
  // so they see every edge whatever the assertion control, and synthesis
  // reads none of them.
`ifndef SYNTHESIS
  int unsigned reset_edges = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 7) begin
        reset_seen <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset_seen) begin
      assert (!(push && full))
        else $error("pce_tri_queue: push into a full queue");
      assert (!(pop && empty))
        else $error("pce_tri_queue: pop from an empty queue");
    end
  end
`endif

endmodule
