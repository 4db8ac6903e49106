  logic         clk;
  logic         rst_n;

  logic         idx_valid;
  logic         idx_ready;
  logic [255:0] idx_data;
  logic         idx_cfg;
  logic         idx_last;
  logic [4:0]   idx_count;

  logic         vtx_valid;
  logic         vtx_ready;
  logic [143:0] vtx_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;

  logic         done_valid;
  logic [31:0]  done_draw_id;
  logic         done_error;

  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  pce_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_data     (idx_data),
    .idx_cfg      (idx_cfg),
    .idx_last     (idx_last),
    .idx_count    (idx_count),
    .vtx_valid    (vtx_valid),
    .vtx_ready    (vtx_ready),
    .vtx_data     (vtx_data),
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
    .done_error   (done_error),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  pce_tb_idx_source u_idx_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .idx_valid (idx_valid),
    .idx_ready (idx_ready),
    .idx_data  (idx_data),
    .idx_cfg   (idx_cfg),
    .idx_last  (idx_last),
    .idx_count (idx_count)
  );

  pce_tb_vtx_source u_vtx_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .vtx_valid (vtx_valid),
    .vtx_ready (vtx_ready),
    .vtx_data  (vtx_data)
  );

  pce_tb_axi_slave u_axi_slave (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  pce_tb_scoreboard u_scoreboard (
    .clk          (clk),
    .rst_n        (rst_n),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_data     (idx_data),
    .idx_cfg      (idx_cfg),
    .idx_last     (idx_last),
    .idx_count    (idx_count),
    .vtx_valid    (vtx_valid),
    .vtx_ready    (vtx_ready),
    .vtx_data     (vtx_data),
    .done_valid   (done_valid),
    .done_draw_id (done_draw_id),
    .done_error   (done_error)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // bench state back to reset
  function automatic void flush_bench();
    u_idx_source.flush();
    u_vtx_source.flush();
    u_axi_slave.flush();
    u_scoreboard.flush();
    clear_shared();
    checked_draws = 0;
  endfunction

  // clock from +period_ns
  real    period_ns;
  longint period_ps;
  longint high_ps;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
      fail("no +period_ns given");
    end
    // the cast rounds to the nearest picosecond
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end
