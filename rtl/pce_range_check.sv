module pce_range_check (
  input  logic [2:0]       triangles,
  input  logic [5:0][30:0] high_pair,
  input  logic [5:0][31:0] low_reach,
  input  logic [30:0]      draw_high,
  output logic [5:0]       in_range,
  output logic [30:0]      new_draw_high
);

  logic [5:0] present;
  logic [5:0] near_draw;
  logic [5:0][5:0] near_slot;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      present[j] = triangles > 3'(j);
    end
  end

  // range flags, compared with every pair ahead in parallel
  always_comb begin
    near_draw = '0;
    near_slot = '0;
    for (int k = 0; k < 6; k++) begin
      near_draw[k] = low_reach[k] >= {1'b0, draw_high};
      for (int j = 0; j <= k; j++) begin
        near_slot[k][j] = low_reach[k] >= {1'b0, high_pair[j]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      in_range[k] = near_draw[k];
      for (int j = 0; j <= k; j++) begin
        in_range[k] = in_range[k] & near_slot[k][j];
      end
    end
  end

  // running highest pair, which only feeds the next beat, so it takes the
  // higher of each two triangles first and then the highest of three
  logic [2:0][30:0] twin_high;
  logic [2:0] twin_present;
  logic [2:0] above_draw;
  logic [2:0][2:0] above_twin;
  logic [2:0] pick;
  logic [30:0] picked;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      twin_present[t] = present[2*t];
      if (present[2*t+1] && high_pair[2*t+1] > high_pair[2*t]) begin
        twin_high[t] = high_pair[2*t+1];
      end else begin
        twin_high[t] = high_pair[2*t];
      end
    end
  end

  always_comb begin
    above_twin = '0;
    for (int k = 0; k < 3; k++) begin
      above_draw[k] = twin_high[k] > draw_high;
      for (int j = 0; j < k; j++) begin
        above_twin[k][j] = twin_high[k] > twin_high[j];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      pick[k] = twin_present[k] & above_draw[k];
      for (int j = 0; j < 3; j++) begin
        if (j < k) begin
          pick[k] = pick[k] & (~twin_present[j] | above_twin[k][j]);
        end else if (j > k) begin
          pick[k] = pick[k] & (~twin_present[j] | ~above_twin[j][k]);
        end
      end
    end
  end

  always_comb begin
    picked = '0;
    for (int k = 0; k < 3; k++) begin
      picked = picked | ({31{pick[k]}} & twin_high[k]);
    end
  end

  assign new_draw_high = (pick == 3'd0) ? draw_high : picked;

endmodule
