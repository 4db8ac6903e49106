module pce_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,
  output logic       spine_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       ready_en
);

  logic [2:0] settle;

  always_ff @(posedge clk) begin
    spine_rst_n <= rst_n;
  end

  // one register a lane, placed near it; the lane registers it again
  always_ff @(posedge clk) begin
    lane_rst_n <= {4{spine_rst_n}};
  end

  // the ports open once the lanes' own reset registers have released
  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      settle <= 3'b000;
      ready_en <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      ready_en <= settle[2];
    end
  end

endmodule
