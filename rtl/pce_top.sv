module pce_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [255:0] idx_data,
  input  logic         idx_cfg,
  input  logic         idx_last,
  input  logic [4:0]   idx_count,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [143:0] vtx_data,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  output logic         done_valid,
  output logic [31:0]  done_draw_id,
  output logic         done_error,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic spine_rst_n;
  logic [3:0] lane_rst_n;
  logic ready_en;

  logic [3:0] tri_valid;
  logic [3:0] tri_token;
  logic [3:0] tri_untested;
  logic [7:0] tri_cull;
  logic [3:0] tri_front_cw;
  logic [383:0] tri_index;
  logic [3:0] tri_credit;

  logic [5:0] vw_addr;
  logic vw_even_valid;
  logic vw_odd_valid;
  logic [54:0] vw_even;
  logic [54:0] vw_odd;

  logic [3:0] res_valid;
  logic [3:0] res_token;
  logic [3:0] res_keep;
  logic [3:0] res_untested;
  logic [383:0] res_index;
  logic [3:0] res_credit;

  logic draw_push;
  logic [31:0] draw_id;
  logic [41:0] draw_base;
  logic draw_full;

  pce_reset_pipe u_reset_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .spine_rst_n (spine_rst_n),
    .lane_rst_n  (lane_rst_n),
    .ready_en    (ready_en)
  );

  // south spine: index input, distributor, vertex pipe
  pce_front u_front (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .port_rst_n    (rst_n),
    .ready_en      (ready_en),
    .scan_en       (scan_en),
    .idx_valid     (idx_valid),
    .idx_ready     (idx_ready),
    .idx_data      (idx_data),
    .idx_cfg       (idx_cfg),
    .idx_last      (idx_last),
    .idx_count     (idx_count),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .tri_valid     (tri_valid),
    .tri_token     (tri_token),
    .tri_untested  (tri_untested),
    .tri_cull      (tri_cull),
    .tri_front_cw  (tri_front_cw),
    .tri_index     (tri_index),
    .tri_credit    (tri_credit),
    .vw_addr       (vw_addr),
    .vw_even_valid (vw_even_valid),
    .vw_odd_valid  (vw_odd_valid),
    .vw_even       (vw_even),
    .vw_odd        (vw_odd),
    .draw_push     (draw_push),
    .draw_id       (draw_id),
    .draw_base     (draw_base),
    .draw_full     (draw_full)
  );

  // cull lanes: 0 south and 1 north on the east side, 2 and 3 on the west
  pce_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .tri_valid     (tri_valid[0]),
    .tri_token     (tri_token[0]),
    .tri_untested  (tri_untested[0]),
    .tri_cull      (tri_cull[1:0]),
    .tri_front_cw  (tri_front_cw[0]),
    .tri_index     (tri_index[95:0]),
    .tri_credit    (tri_credit[0]),
    .vw_addr       (vw_addr),
    .vw_even_valid (vw_even_valid),
    .vw_odd_valid  (vw_odd_valid),
    .vw_even       (vw_even),
    .vw_odd        (vw_odd),
    .res_valid     (res_valid[0]),
    .res_token     (res_token[0]),
    .res_keep      (res_keep[0]),
    .res_untested  (res_untested[0]),
    .res_index     (res_index[95:0]),
    .res_credit    (res_credit[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  pce_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .tri_valid     (tri_valid[1]),
    .tri_token     (tri_token[1]),
    .tri_untested  (tri_untested[1]),
    .tri_cull      (tri_cull[3:2]),
    .tri_front_cw  (tri_front_cw[1]),
    .tri_index     (tri_index[191:96]),
    .tri_credit    (tri_credit[1]),
    .vw_addr       (vw_addr),
    .vw_even_valid (vw_even_valid),
    .vw_odd_valid  (vw_odd_valid),
    .vw_even       (vw_even),
    .vw_odd        (vw_odd),
    .res_valid     (res_valid[1]),
    .res_token     (res_token[1]),
    .res_keep      (res_keep[1]),
    .res_untested  (res_untested[1]),
    .res_index     (res_index[191:96]),
    .res_credit    (res_credit[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  pce_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .tri_valid     (tri_valid[2]),
    .tri_token     (tri_token[2]),
    .tri_untested  (tri_untested[2]),
    .tri_cull      (tri_cull[5:4]),
    .tri_front_cw  (tri_front_cw[2]),
    .tri_index     (tri_index[287:192]),
    .tri_credit    (tri_credit[2]),
    .vw_addr       (vw_addr),
    .vw_even_valid (vw_even_valid),
    .vw_odd_valid  (vw_odd_valid),
    .vw_even       (vw_even),
    .vw_odd        (vw_odd),
    .res_valid     (res_valid[2]),
    .res_token     (res_token[2]),
    .res_keep      (res_keep[2]),
    .res_untested  (res_untested[2]),
    .res_index     (res_index[287:192]),
    .res_credit    (res_credit[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  pce_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .tri_valid     (tri_valid[3]),
    .tri_token     (tri_token[3]),
    .tri_untested  (tri_untested[3]),
    .tri_cull      (tri_cull[7:6]),
    .tri_front_cw  (tri_front_cw[3]),
    .tri_index     (tri_index[383:288]),
    .tri_credit    (tri_credit[3]),
    .vw_addr       (vw_addr),
    .vw_even_valid (vw_even_valid),
    .vw_odd_valid  (vw_odd_valid),
    .vw_even       (vw_even),
    .vw_odd        (vw_odd),
    .res_valid     (res_valid[3]),
    .res_token     (res_token[3]),
    .res_keep      (res_keep[3]),
    .res_untested  (res_untested[3]),
    .res_index     (res_index[383:288]),
    .res_credit    (res_credit[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // spine centre and north strip: prefix sum, packer, staging, AXI master
  pce_back u_back (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .port_rst_n   (rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_token    (res_token),
    .res_keep     (res_keep),
    .res_untested (res_untested),
    .res_index    (res_index),
    .res_credit   (res_credit),
    .draw_push    (draw_push),
    .draw_id      (draw_id),
    .draw_base    (draw_base),
    .draw_full    (draw_full),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .done_valid   (done_valid),
    .done_draw_id (done_draw_id),
    .done_error   (done_error)
  );

  // spine chains are stitched in the layout
  assign scan_out[3:0] = 4'b0000;

endmodule
