module pce_tri_span (
  input  logic [95:0] corners,
  output logic [30:0] high_pair,
  output logic [31:0] low_reach,
  output logic        degenerate
);

  localparam logic [31:0] BEHIND_PAIRS = 32'(pce_pkg::WINDOW_BEHIND_PAIRS);

  logic [30:0] pair0;
  logic [30:0] pair1;
  logic [30:0] pair2;
  logic ge01;
  logic ge02;
  logic ge12;
  logic [31:0] reach0;
  logic [31:0] reach1;
  logic [31:0] reach2;

  assign pair0 = corners[31:1];
  assign pair1 = corners[63:33];
  assign pair2 = corners[95:65];

  assign ge01 = pair0 >= pair1;
  assign ge02 = pair0 >= pair2;
  assign ge12 = pair1 >= pair2;

  // highest and lowest corner pair
  always_comb begin
    if (ge01 && ge02) begin
      high_pair = pair0;
    end else if (ge12) begin
      high_pair = pair1;
    end else begin
      high_pair = pair2;
    end
  end

  // reach, summed before the selection
  assign reach0 = {1'b0, pair0} + BEHIND_PAIRS;
  assign reach1 = {1'b0, pair1} + BEHIND_PAIRS;
  assign reach2 = {1'b0, pair2} + BEHIND_PAIRS;

  always_comb begin
    if (!ge01 && !ge02) begin
      low_reach = reach0;
    end else if (ge12) begin
      low_reach = reach2;
    end else begin
      low_reach = reach1;
    end
  end

  assign degenerate = (corners[31:0] == corners[63:32])
                    | (corners[31:0] == corners[95:64])
                    | (corners[63:32] == corners[95:64]);

endmodule
