module pce_cull_decision (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               valid,
  input  logic               token,
  input  logic               decided,
  input  logic               early_keep,
  input  logic               kept_untested,
  input  logic               cull_positive,
  input  logic               cull_negative,
  input  logic signed [48:0] area_left,
  input  logic signed [48:0] area_right,

  output logic               result_valid,
  output logic               result_token,
  output logic               result_keep,
  output logic               result_untested
);

  // sign of A = area_left - area_right
  logic area_zero;
  logic area_positive;

  assign area_zero = area_left == area_right;
  assign area_positive = area_left > area_right;

  // facing tests
  logic area_keep;
  logic keep;

  assign area_keep = !area_zero && !(area_positive && cull_positive) && !(!area_positive && cull_negative);
  assign keep = decided ? early_keep : area_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_token <= 1'b0;
      result_keep <= 1'b0;
      result_untested <= 1'b0;
    end else begin
      result_valid <= valid;
      result_token <= valid && token;
      result_keep <= valid && !token && keep;
      result_untested <= valid && !token && kept_untested;
    end
  end

endmodule
