module pce_edge_vectors (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] x0,
  input  logic [23:0] y0,
  input  logic [23:0] x1,
  input  logic [23:0] y1,
  input  logic [23:0] x2,
  input  logic [23:0] y2,

  output logic [24:0] x1_x0,
  output logic [24:0] y2_y0,
  output logic [24:0] x2_x0,
  output logic [24:0] y1_y0
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_x0 <= '0;
      y2_y0 <= '0;
      x2_x0 <= '0;
      y1_y0 <= '0;
    end else begin
      x1_x0 <= {x1[23], x1} - {x0[23], x0};
      y2_y0 <= {y2[23], y2} - {y0[23], y0};
      x2_x0 <= {x2[23], x2} - {x0[23], x0};
      y1_y0 <= {y1[23], y1} - {y0[23], y0};
    end
  end

endmodule
