module pce_vertex_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         ready_en,
  input  logic         scan_en,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [143:0] vtx_data,

  input  logic [30:0]  reach_high,
  input  logic         reach_tag,
  input  logic [1:0]   token_seq,

  output logic [31:0]  window_pair_end,
  output logic [127:0] window_valid,
  output logic         window_closed,
  output logic [1:0]   window_seq,
  output logic         waiting_vertex,
  output logic [30:0]  waiting_pair,

  output logic [5:0]   vw_addr,
  output logic         vw_even_valid,
  output logic         vw_odd_valid,
  output logic [54:0]  vw_even,
  output logic [54:0]  vw_odd
);

  localparam int VERTEX_BITS = pce_pkg::VERTEX_BITS;
  localparam logic [31:0] AHEAD_PAIRS = 32'(pce_pkg::WINDOW_AHEAD_PAIRS);

  logic head_valid;
  logic [143:0] head_beat;
  logic port_take;
  logic accept;
  logic head_clk;
  logic held_next;
  logic next_allowed;

  // port register
  assign port_take = vtx_valid & vtx_ready;

  pce_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (port_take | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  logic [2:0] head_flags;
  logic [140:0] head_payload;

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_flags <= '0;
    end else begin
      head_flags <= vtx_data[143:141];
    end
  end

  // pair and vertices, read only behind head_valid
  always_ff @(posedge head_clk) begin
    head_payload <= vtx_data[140:0];
  end

  assign head_beat = {head_flags, head_payload};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (port_take) begin
      head_valid <= 1'b1;
    end else if (accept) begin
      head_valid <= 1'b0;
    end
  end

  // the port is ready only while the beat it will hold is accepted in that cycle, so it never
  // takes a beat behind one that the rules keep out
  assign held_next = port_take | (head_valid & ~accept);

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      vtx_ready <= 1'b0;
    end else begin
      vtx_ready <= ready_en & (~held_next | (port_take & next_allowed));
    end
  end

  // head beat
  logic [30:0] pair;
  logic even_valid;
  logic odd_valid;
  logic last_beat;

  assign pair = head_beat[140:110];
  assign even_valid = head_beat[141];
  assign odd_valid = head_beat[142];
  assign last_beat = head_beat[143];

  assign waiting_vertex = head_valid & (even_valid | odd_valid);
  assign waiting_pair = pair;

  // acceptance and throttle
  logic new_stream;
  logic [1:0] stream_seq;
  logic has_vertex;
  logic below_end;
  logic ignored;
  logic new_vertex;
  logic released;
  logic unlimited;
  logic within_reach;

  assign new_stream = window_closed;
  assign stream_seq = new_stream ? window_seq + 2'd1 : window_seq;
  assign has_vertex = even_valid | odd_valid;
  assign below_end = {1'b0, pair} < window_pair_end;
  assign ignored = ~new_stream & below_end;
  assign new_vertex = has_vertex & ~ignored;
  assign released = (token_seq == window_seq) | (token_seq == window_seq + 2'd1);
  assign unlimited = (token_seq == stream_seq) | (token_seq == stream_seq + 2'd1);

  // the look-ahead is registered once more and lags the queue head by two cycles, so it can only
  // err low, and one taken from the other draw is replaced by the smallest look-ahead
  logic [31:0] reach_limit;
  logic limit_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_limit <= AHEAD_PAIRS;
      limit_tag <= 1'b0;
    end else begin
      reach_limit <= {1'b0, reach_high} + AHEAD_PAIRS;
      limit_tag <= reach_tag;
    end
  end

  always_comb begin
    if (limit_tag == stream_seq[0]) begin
      within_reach = {1'b0, pair} <= reach_limit;
    end else begin
      within_reach = {1'b0, pair} <= AHEAD_PAIRS;
    end
  end

  assign accept = head_valid & (~new_stream | released) & (~new_vertex | unlimited | within_reach);

  // acceptance of a beat taken now, from the look-ahead and release of the next cycle
  // it is worked out for a held and for an accepted head, and accept picks one at the end,
  // because accept arrives late from the window compares
  logic [30:0] next_pair;
  logic next_has_vertex;
  logic next_near_reach;
  logic next_near_start;
  logic [1:0] allowed_after;

  assign next_pair = vtx_data[140:110];
  assign next_has_vertex = vtx_data[141] | vtx_data[142];
  assign next_near_reach = {1'b0, next_pair} <= {1'b0, reach_high} + AHEAD_PAIRS;
  assign next_near_start = {1'b0, next_pair} <= AHEAD_PAIRS;

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      logic next_closed;
      logic [1:0] next_window;
      logic [1:0] next_stream;
      logic next_released;
      logic next_unlimited;
      logic next_within;
      next_closed = (taken == 1) ? last_beat : window_closed;
      next_window = (taken == 1) ? stream_seq : window_seq;
      next_stream = next_closed ? next_window + 2'd1 : next_window;
      next_released = (token_seq == next_window) | (token_seq == next_window + 2'd1);
      next_unlimited = (token_seq == next_stream) | (token_seq == next_stream + 2'd1);
      next_within = (reach_tag == next_stream[0]) ? next_near_reach : next_near_start;
      if (next_closed && !next_released) begin
        allowed_after[taken] = 1'b0;
      end else begin
        allowed_after[taken] = ~next_has_vertex | next_unlimited | next_within;
      end
    end
  end

  assign next_allowed = accept ? allowed_after[1] : allowed_after[0];

  // pairs skipped since the last accepted one
  // window_far_end holds window_pair_end + 64, so that a wide gap is found by comparing with a
  // register, since a subtraction there was too slow in front of the window update. a pair
  // below the end is ignored and skips nothing, so it needs no test here
  logic [31:0] window_far_end;
  logic gap_wide;
  logic [5:0] gap_start;
  logic [5:0] gap_stop;
  logic [63:0] skipped;

  assign gap_wide = {1'b0, pair} >= window_far_end;
  assign gap_start = window_pair_end[5:0];
  assign gap_stop = pair[5:0];

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      logic after_start;
      logic before_stop;
      after_start = 6'(s) >= gap_start;
      before_stop = 6'(s) < gap_stop;
      if (new_stream || gap_wide) begin
        skipped[s] = 1'b1;
      end else if (gap_start <= gap_stop) begin
        skipped[s] = after_start & before_stop;
      end else begin
        skipped[s] = after_start | before_stop;
      end
    end
  end

  // window bits as if the pair were taken
  // ignored comes late from the end compare, so it only decides at the register whether they
  // are written
  logic [127:0] window_taken;

  always_comb begin
    window_taken = window_valid;
    for (int s = 0; s < 64; s++) begin
      if (has_vertex && pair[5:0] == 6'(s)) begin
        window_taken[2*s] = even_valid;
        window_taken[2*s+1] = odd_valid;
      end else if ((new_stream || has_vertex) && skipped[s]) begin
        window_taken[2*s] = 1'b0;
        window_taken[2*s+1] = 1'b0;
      end
    end
  end

  // vertex window
  logic window_clk;

  pce_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (accept | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      window_closed <= 1'b1;
      window_seq <= 2'd3;
      window_pair_end <= '0;
      window_far_end <= 32'd64;
      window_valid <= '0;
    end else begin
      window_closed <= last_beat;
      window_seq <= stream_seq;
      if (new_vertex) begin
        window_pair_end <= {1'b0, pair} + 32'd1;
        window_far_end <= {1'b0, pair} + 32'd65;
      end else if (new_stream) begin
        window_pair_end <= '0;
        window_far_end <= 32'd64;
      end
      if (!ignored) begin
        window_valid <= window_taken;
      end
    end
  end

  // write broadcast to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vw_even_valid <= 1'b0;
      vw_odd_valid <= 1'b0;
    end else begin
      vw_even_valid <= accept & new_vertex & even_valid;
      vw_odd_valid <= accept & new_vertex & odd_valid;
    end
  end

  // held inverted, so that the QN output of the kit's flops drives the lane
  // pin without an inverter
  logic [5:0] addr_inverted;
  logic [VERTEX_BITS-1:0] even_inverted;
  logic [VERTEX_BITS-1:0] odd_inverted;

  always_ff @(posedge clk) begin
    addr_inverted <= ~pair[5:0];
    even_inverted <= ~head_beat[VERTEX_BITS-1:0];
    odd_inverted <= ~head_beat[2*VERTEX_BITS-1:VERTEX_BITS];
  end

  assign vw_addr = ~addr_inverted;
  assign vw_even = ~even_inverted;
  assign vw_odd = ~odd_inverted;

endmodule
