module pce_back
  import pce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,

  input  logic [LANES-1:0]    res_valid,
  input  logic [LANES-1:0]    res_token,
  input  logic [LANES-1:0]    res_keep,
  input  logic [LANES-1:0]    res_untested,
  input  logic [LANES*96-1:0] res_index,
  output logic [LANES-1:0]    res_credit,

  input  logic                draw_push,
  input  logic [31:0]         draw_id,
  input  logic [41:0]         draw_base,
  output logic                draw_full,

  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [3:0]          axi_awid,
  output logic [47:0]         axi_awaddr,
  output logic [7:0]          axi_awlen,
  output logic [2:0]          axi_awsize,
  output logic [1:0]          axi_awburst,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  output logic [511:0]        axi_wdata,
  output logic [63:0]         axi_wstrb,
  output logic                axi_wlast,
  input  logic                axi_bvalid,
  output logic                axi_bready,
  input  logic [3:0]          axi_bid,
  input  logic [1:0]          axi_bresp,

  output logic                done_valid,
  output logic [31:0]         done_draw_id,
  output logic                done_error
);

  // draws between the configuration packet and their done event
  localparam int DRAWS = 4;

  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] head_token;
  logic [LANES-1:0] head_keep;
  logic [LANES-1:0] head_untested;
  logic [LANES*96-1:0] head_index;
  logic [LANES-1:0] pop;

  logic group_valid;
  logic [2:0] group_count;
  logic [LANES*96-1:0] group_index;
  logic group_token;
  logic [31:0] draw_read;
  logic [31:0] draw_kept;
  logic [31:0] draw_untested;
  logic [31:0] draw_dropped;
  logic group_accept;

  logic [1:0] write_request;
  logic [11:0] write_address;
  logic [1023:0] write_data;
  logic [7:0] closed_sequence;
  logic [7:0] freed_sequence;

  logic summary_push;
  logic [31:0] summary_read;
  logic [31:0] summary_kept;
  logic [31:0] summary_untested;
  logic [31:0] summary_dropped;
  logic [7:0] summary_end_sequence;
  logic [3:0] summary_end_words;

  logic read_request;
  logic read_bank;
  logic [5:0] read_address;
  logic read_grant;
  logic [1023:0] read_data;

  logic draw_pop;
  logic draw_head_valid;
  logic [31:0] draw_head_id;
  logic [41:0] draw_head_base;
  logic draw_next_valid;
  logic [41:0] draw_next_base;

  // result FIFOs at the spine centre
  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    pce_result_fifo u_result_fifo (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .res_valid     (res_valid[lane]),
      .res_token     (res_token[lane]),
      .res_keep      (res_keep[lane]),
      .res_untested  (res_untested[lane]),
      .res_index     (res_index[lane*96 +: 96]),
      .res_credit    (res_credit[lane]),
      .head_valid    (head_valid[lane]),
      .head_token    (head_token[lane]),
      .head_keep     (head_keep[lane]),
      .head_untested (head_untested[lane]),
      .head_index    (head_index[lane*96 +: 96]),
      .pop           (pop[lane])
    );
  end

  pce_prefix_sum u_prefix_sum (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_token    (head_token),
    .head_keep     (head_keep),
    .head_untested (head_untested),
    .head_index    (head_index),
    .pop           (pop),
    .group_valid   (group_valid),
    .group_count   (group_count),
    .group_index   (group_index),
    .group_token   (group_token),
    .draw_read     (draw_read),
    .draw_kept     (draw_kept),
    .draw_untested (draw_untested),
    .draw_dropped  (draw_dropped),
    .group_accept  (group_accept)
  );

  // north strip
  pce_packer u_packer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .group_valid          (group_valid),
    .group_count          (group_count),
    .group_index          (group_index),
    .group_token          (group_token),
    .draw_read            (draw_read),
    .draw_kept            (draw_kept),
    .draw_untested        (draw_untested),
    .draw_dropped         (draw_dropped),
    .group_accept         (group_accept),
    .write_request        (write_request),
    .write_address        (write_address),
    .write_data           (write_data),
    .closed_sequence      (closed_sequence),
    .freed_sequence       (freed_sequence),
    .summary_push         (summary_push),
    .summary_read         (summary_read),
    .summary_kept         (summary_kept),
    .summary_untested     (summary_untested),
    .summary_dropped      (summary_dropped),
    .summary_end_sequence (summary_end_sequence),
    .summary_end_words    (summary_end_words)
  );

  pce_staging u_staging (
    .clk           (clk),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (read_request),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_data     (read_data)
  );

  pce_draw_fifo #(
    .DEPTH (DRAWS)
  ) u_draw_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .draw_push  (draw_push),
    .draw_id    (draw_id),
    .draw_base  (draw_base),
    .draw_full  (draw_full),
    .pop        (draw_pop),
    .head_valid (draw_head_valid),
    .head_id    (draw_head_id),
    .head_base  (draw_head_base),
    .next_valid (draw_next_valid),
    .next_base  (draw_next_base)
  );

  pce_axi_master #(
    .DRAWS (DRAWS)
  ) u_axi_master (
    .clk                  (clk),
    .rst_n                (rst_n),
    .port_rst_n           (port_rst_n),
    .scan_en              (scan_en),
    .closed_sequence      (closed_sequence),
    .freed_sequence       (freed_sequence),
    .summary_push         (summary_push),
    .summary_read         (summary_read),
    .summary_kept         (summary_kept),
    .summary_untested     (summary_untested),
    .summary_dropped      (summary_dropped),
    .summary_end_sequence (summary_end_sequence),
    .summary_end_words    (summary_end_words),
    .read_request         (read_request),
    .read_bank            (read_bank),
    .read_address         (read_address),
    .read_grant           (read_grant),
    .read_data            (read_data),
    .draw_pop             (draw_pop),
    .head_valid           (draw_head_valid),
    .head_id              (draw_head_id),
    .head_base            (draw_head_base),
    .next_valid           (draw_next_valid),
    .next_base            (draw_next_base),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_awsize           (axi_awsize),
    .axi_awburst          (axi_awburst),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bid              (axi_bid),
    .axi_bresp            (axi_bresp),
    .done_valid           (done_valid),
    .done_draw_id         (done_draw_id),
    .done_error           (done_error)
  );

endmodule
