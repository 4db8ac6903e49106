module pce_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         ready_en,
  input  logic         scan_en,

  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [255:0] idx_data,
  input  logic         idx_cfg,
  input  logic         idx_last,
  input  logic [4:0]   idx_count,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [143:0] vtx_data,

  output logic [3:0]   tri_valid,
  output logic [3:0]   tri_token,
  output logic [3:0]   tri_untested,
  output logic [7:0]   tri_cull,
  output logic [3:0]   tri_front_cw,
  output logic [383:0] tri_index,
  input  logic [3:0]   tri_credit,

  output logic [5:0]   vw_addr,
  output logic         vw_even_valid,
  output logic         vw_odd_valid,
  output logic [54:0]  vw_even,
  output logic [54:0]  vw_odd,

  output logic         draw_push,
  output logic [31:0]  draw_id,
  output logic [41:0]  draw_base,
  input  logic         draw_full
);

  logic beat_valid;
  logic [255:0] beat_data;
  logic beat_cfg;
  logic beat_last;
  logic [4:0] beat_count;
  logic beat_take;
  logic room_if_empty;
  logic room_if_held;

  logic [31:0] window_pair_end;
  logic [127:0] window_valid;
  logic window_closed;
  logic [1:0] window_seq;
  logic waiting_vertex;
  logic [30:0] waiting_pair;
  logic [30:0] reach_high;
  logic reach_tag;
  logic [1:0] token_seq;

  pce_idx_input u_idx_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .ready_en      (ready_en),
    .scan_en       (scan_en),
    .idx_valid     (idx_valid),
    .idx_ready     (idx_ready),
    .idx_data      (idx_data),
    .idx_cfg       (idx_cfg),
    .idx_last      (idx_last),
    .idx_count     (idx_count),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_cfg      (beat_cfg),
    .beat_last     (beat_last),
    .beat_count    (beat_count),
    .beat_take     (beat_take),
    .room_if_empty (room_if_empty),
    .room_if_held  (room_if_held)
  );

  pce_distributor u_distributor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_cfg        (beat_cfg),
    .beat_last       (beat_last),
    .beat_count      (beat_count),
    .beat_take       (beat_take),
    .room_if_empty   (room_if_empty),
    .room_if_held    (room_if_held),
    .window_pair_end (window_pair_end),
    .window_valid    (window_valid),
    .window_closed   (window_closed),
    .window_seq      (window_seq),
    .waiting_vertex  (waiting_vertex),
    .waiting_pair    (waiting_pair),
    .reach_high      (reach_high),
    .reach_tag       (reach_tag),
    .token_seq       (token_seq),
    .tri_valid       (tri_valid),
    .tri_token       (tri_token),
    .tri_untested    (tri_untested),
    .tri_cull        (tri_cull),
    .tri_front_cw    (tri_front_cw),
    .tri_index       (tri_index),
    .tri_credit      (tri_credit),
    .draw_push       (draw_push),
    .draw_id         (draw_id),
    .draw_base       (draw_base),
    .draw_full       (draw_full)
  );

  pce_vertex_pipe u_vertex_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .ready_en        (ready_en),
    .scan_en         (scan_en),
    .vtx_valid       (vtx_valid),
    .vtx_ready       (vtx_ready),
    .vtx_data        (vtx_data),
    .reach_high      (reach_high),
    .reach_tag       (reach_tag),
    .token_seq       (token_seq),
    .window_pair_end (window_pair_end),
    .window_valid    (window_valid),
    .window_closed   (window_closed),
    .window_seq      (window_seq),
    .waiting_vertex  (waiting_vertex),
    .waiting_pair    (waiting_pair),
    .vw_addr         (vw_addr),
    .vw_even_valid   (vw_even_valid),
    .vw_odd_valid    (vw_odd_valid),
    .vw_even         (vw_even),
    .vw_odd          (vw_odd)
  );

endmodule
