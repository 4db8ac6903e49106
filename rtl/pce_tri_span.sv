module pce_tri_span (
  input  logic [95:0] corners,
  output logic [30:0] high_pair,
  output logic [31:0] low_reach,
  output logic        degenerate
);

  localparam logic [6:0] BEHIND_PAIRS = 7'(pce_pkg::WINDOW_BEHIND_PAIRS);

  // the reach below adds the look-back to the low six bits alone
  if (pce_pkg::WINDOW_BEHIND_PAIRS > 63) begin : g_behind_fits
    $error("the look-back must fit in six bits");
  end

  // greater and equal of two pairs, merged two bits at a time, so that the
  // degenerate check reuses the equal terms
  function automatic logic [1:0] order(logic [30:0] a, logic [30:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = {1'b0, a & ~b};
    equal = {1'b1, ~(a ^ b)};
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i + width < 32; i = i + 2 * width) begin
        greater[i] = greater[i + width] | (equal[i + width] & greater[i]);
        equal[i] = equal[i + width] & equal[i];
      end
    end
    return {greater[0], equal[0]};
  endfunction

  logic [30:0] pair0;
  logic [30:0] pair1;
  logic [30:0] pair2;
  logic [1:0] order01;
  logic [1:0] order02;
  logic [1:0] order12;
  logic ge01;
  logic ge02;
  logic ge12;
  logic [30:0] low_pair;

  assign pair0 = corners[31:1];
  assign pair1 = corners[63:33];
  assign pair2 = corners[95:65];

  assign order01 = order(pair0, pair1);
  assign order02 = order(pair0, pair2);
  assign order12 = order(pair1, pair2);
  assign ge01 = |order01;
  assign ge02 = |order02;
  assign ge12 = |order12;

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

  always_comb begin
    if (!ge01 && !ge02) begin
      low_pair = pair0;
    end else if (ge12) begin
      low_pair = pair2;
    end else begin
      low_pair = pair1;
    end
  end

  // reach: the low six bits take the sum, the rest only its carry, which
  // passes a prefix and of the upper bits
  logic [6:0] reach_low;
  logic [25:0] carry;

  assign reach_low = {1'b0, low_pair[5:0]} + BEHIND_PAIRS;

  always_comb begin
    carry = {low_pair[30:6], reach_low[6]};
    for (int span = 1; span < 26; span = span * 2) begin
      for (int i = 0; i < 26; i++) begin
        if ((i / span) % 2 == 1) begin
          carry[i] = carry[i] & carry[(i / span) * span - 1];
        end
      end
    end
  end

  assign low_reach = {carry[25], low_pair[30:6] ^ carry[24:0], reach_low[5:0]};

  assign degenerate = (order01[0] & (corners[0] == corners[32]))
                    | (order02[0] & (corners[0] == corners[64]))
                    | (order12[0] & (corners[32] == corners[64]));

endmodule
