module pce_range_check (
  input  logic [2:0]       triangles,
  input  logic [5:0][30:0] high_pair,
  input  logic [5:0][31:0] low_reach,
  input  logic [30:0]      draw_high,
  output logic [5:0]       in_range,
  output logic [30:0]      new_draw_high
);

  logic [5:0] present;
  logic [5:0] above_draw;
  logic [5:0][5:0] above_slot;
  logic [5:0] near_draw;
  logic [5:0][5:0] near_slot;
  logic [5:0] pick;
  logic [30:0] picked;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      present[j] = triangles > 3'(j);
    end
  end

  // comparisons
  always_comb begin
    near_draw = '0;
    near_slot = '0;
    above_draw = '0;
    above_slot = '0;
    for (int k = 0; k < 6; k++) begin
      near_draw[k] = low_reach[k] >= {1'b0, draw_high};
      above_draw[k] = high_pair[k] > draw_high;
      for (int j = 0; j <= k; j++) begin
        near_slot[k][j] = low_reach[k] >= {1'b0, high_pair[j]};
      end
      for (int j = 0; j < k; j++) begin
        above_slot[k][j] = high_pair[k] > high_pair[j];
      end
    end
  end

  // range flags
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      in_range[k] = near_draw[k];
      for (int j = 0; j <= k; j++) begin
        in_range[k] = in_range[k] & near_slot[k][j];
      end
    end
  end

  // running highest pair
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      pick[k] = present[k] & above_draw[k];
      for (int j = 0; j < 6; j++) begin
        if (j < k) begin
          pick[k] = pick[k] & (~present[j] | above_slot[k][j]);
        end else if (j > k) begin
          pick[k] = pick[k] & (~present[j] | ~above_slot[j][k]);
        end
      end
    end
  end

  always_comb begin
    picked = '0;
    for (int k = 0; k < 6; k++) begin
      picked = picked | ({31{pick[k]}} & high_pair[k]);
    end
  end

  assign new_draw_high = (pick == 6'd0) ? draw_high : picked;

endmodule
