module pce_distributor (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic [255:0]          beat_data,
  input  logic                  beat_cfg,
  input  logic                  beat_last,
  input  logic [4:0]            beat_count,
  output logic                  beat_take,
  output logic                  room_if_empty,
  output logic                  room_if_held,

  input  logic [31:0]           window_pair_end,
  input  logic [127:0]          window_valid,
  input  logic                  window_closed,
  input  logic [1:0]            window_seq,
  input  logic                  waiting_vertex,
  input  logic [30:0]           waiting_pair,
  output logic [30:0]           reach_high,
  output logic                  reach_tag,
  output logic [1:0]            token_seq,

  output logic [3:0]            tri_valid,
  output logic [3:0]            tri_token,
  output logic [3:0]            tri_untested,
  output logic [7:0]            tri_cull,
  output logic [3:0]            tri_front_cw,
  output logic [383:0]          tri_index,
  input  logic [3:0]            tri_credit,

  output logic                  draw_push,
  output logic [31:0]           draw_id,
  output logic [41:0]           draw_base,
  input  logic                  draw_full
);

  localparam int LANES = pce_pkg::LANES;
  localparam int DEPTH = pce_pkg::TRI_QUEUE_DEPTH;
  localparam int CREDIT_BITS = (DEPTH >= 16) ? 5 : ((DEPTH >= 8) ? 4 : 3);

  logic room;
  logic [2:0] items;
  logic advance;
  logic [7:0][95:0] item_corners;
  logic [7:0] item_token;
  logic item_tag;
  logic [2:0] fresh_triangles;
  logic fresh_token;
  logic [5:0][30:0] fresh_high;
  logic [5:0][31:0] fresh_reach;
  logic [5:0] fresh_degenerate;
  logic [1:0] carry_count_next;
  logic index_tag;
  logic [1:0][1:0] draw_cull;
  logic [1:0] draw_front_cw;

  pce_assembly u_assembly (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_cfg         (beat_cfg),
    .beat_last        (beat_last),
    .beat_count       (beat_count),
    .beat_take        (beat_take),
    .room             (room),
    .window_seq       (window_seq),
    .draw_full        (draw_full),
    .items            (items),
    .advance          (advance),
    .item_corners     (item_corners),
    .item_token       (item_token),
    .item_tag         (item_tag),
    .fresh_triangles  (fresh_triangles),
    .fresh_token      (fresh_token),
    .fresh_high       (fresh_high),
    .fresh_reach      (fresh_reach),
    .fresh_degenerate (fresh_degenerate),
    .carry_count_next (carry_count_next),
    .index_tag        (index_tag),
    .draw_cull        (draw_cull),
    .draw_front_cw    (draw_front_cw),
    .draw_push        (draw_push),
    .draw_id          (draw_id),
    .draw_base        (draw_base)
  );

  // range check
  logic [5:0] fresh_in_range;
  logic [30:0] draw_high;
  logic [30:0] new_draw_high;

  pce_range_check u_range (
    .triangles     (fresh_triangles),
    .high_pair     (fresh_high),
    .low_reach     (fresh_reach),
    .draw_high     (draw_high),
    .in_range      (fresh_in_range),
    .new_draw_high (new_draw_high)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_high <= '0;
    end else if (fresh_token) begin
      draw_high <= '0;
    end else begin
      draw_high <= new_draw_high;
    end
  end

  // item n goes to lane n mod 4
  logic [1:0] write_turn;
  logic [3:0] write_lane;
  logic [3:0] fresh_lane;
  logic [LANES-1:0][1:0] lane_items;
  logic [LANES-1:0][97:0] lane_first;
  logic [LANES-1:0][97:0] lane_second;
  logic [LANES-1:0][30:0] first_high;
  logic [LANES-1:0][30:0] second_high;
  logic [LANES-1:0] first_checked;
  logic [LANES-1:0] second_checked;
  logic [LANES-1:0] pop;
  logic [LANES-1:0][2:0] lane_count;
  logic [LANES-1:0][97:0] head;
  logic [LANES-1:0][20:0] head_slots;
  logic [LANES-1:0][30:0] head_high;
  logic [LANES-1:0] head_checked;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] first;
      logic [2:0] second;
      first = {1'b0, 2'(2'(lane) - write_turn)};
      second = first + 3'd4;
      lane_items[lane] = 2'(first < items) + 2'(second < items);
    end
  end

  // data selection on a one-hot copy of the turn
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_first[lane] = '0;
      lane_second[lane] = '0;
      for (int t = 0; t < LANES; t++) begin
        if (write_lane[t]) begin
          lane_first[lane] = lane_first[lane] | {item_tag, item_token[{1'b0, 2'(lane - t)}], item_corners[{1'b0, 2'(lane - t)}]};
          lane_second[lane] = lane_second[lane] | {item_tag, item_token[{1'b1, 2'(lane - t)}], item_corners[{1'b1, 2'(lane - t)}]};
        end
      end
    end
  end

  // order data of last cycle's items
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_high[lane] = '0;
      second_high[lane] = '0;
      first_checked[lane] = 1'b0;
      second_checked[lane] = 1'b0;
      for (int t = 0; t < LANES; t++) begin
        logic [2:0] first;
        logic [2:0] second;
        first = {1'b0, 2'(lane - t)};
        second = {1'b1, 2'(lane - t)};
        if (fresh_lane[t]) begin
          first_high[lane] = first_high[lane] | fresh_high[first];
          first_checked[lane] = first_checked[lane] | (fresh_in_range[first] & ~fresh_degenerate[first]);
          if (second < 3'd6) begin
            second_high[lane] = second_high[lane] | fresh_high[second];
            second_checked[lane] = second_checked[lane] | (fresh_in_range[second] & ~fresh_degenerate[second]);
          end
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    pce_lane_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .write_enable   (advance),
      .write_items    (lane_items[lane]),
      .write_first    (lane_first[lane]),
      .write_second   (lane_second[lane]),
      .first_high     (first_high[lane]),
      .second_high    (second_high[lane]),
      .first_checked  (first_checked[lane]),
      .second_checked (second_checked[lane]),
      .pop            (pop[lane]),
      .count          (lane_count[lane]),
      .head           (head[lane]),
      .head_slots     (head_slots[lane]),
      .head_high      (head_high[lane]),
      .head_checked   (head_checked[lane])
    );
  end

  // a beat adds at most two items to a lane, so two free slots in every queue let it in, and
  // counting before this cycle's sends keeps the check off the dispatch path
  always_comb begin
    room = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      room = room & (lane_count[lane] <= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_turn <= '0;
      write_lane <= 4'b0001;
      fresh_lane <= 4'b0001;
    end else begin
      fresh_lane <= write_lane;
      if (advance) begin
        write_turn <= write_turn + items[1:0];
        write_lane <= 4'(write_lane << items[1:0]) | 4'(write_lane >> (3'd4 - {1'b0, items[1:0]}));
      end
    end
  end

  // residency of the lane heads. a window bit is read with the low slot bits
  // decoded, which maps to far fewer cells than a binary mux of 128 ways
  function automatic logic window_bit(logic [127:0] valid, logic [6:0] slot);
    logic [7:0] low;
    logic [15:0] group;
    for (int i = 0; i < 8; i++) begin
      low[i] = slot[2:0] == 3'(i);
    end
    for (int g = 0; g < 16; g++) begin
      group[g] = |(valid[8*g +: 8] & low);
    end
    return group[slot[6:3]];
  endfunction

  logic [LANES-1:0] head_token;
  logic [LANES-1:0] head_tag;
  logic [LANES-1:0][95:0] head_corners;
  logic [LANES-1:0] head_wait;
  logic [LANES-1:0] head_tested;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic same_draw;
      logic above_end;
      logic skipped;
      logic pending;
      logic delivered;
      head_tag[lane] = head[lane][97];
      head_token[lane] = head[lane][96];
      head_corners[lane] = head[lane][95:0];
      same_draw = head_tag[lane] == window_seq[0];
      above_end = {1'b0, head_high[lane]} >= window_pair_end;
      skipped = waiting_vertex & (waiting_pair > head_high[lane]);

      // a triangle of the next draw waits for its stream unless the first beat of that stream,
      // which the look-ahead may hold, already skips all its corners, as waiting would deadlock
      if (same_draw) begin
        pending = ~window_closed & above_end & ~skipped;
      end else begin
        pending = ~(window_closed & skipped);
      end
      head_wait[lane] = ~head_token[lane] & head_checked[lane] & pending;

      delivered = window_bit(window_valid, head_slots[lane][6:0])
                & window_bit(window_valid, head_slots[lane][13:7])
                & window_bit(window_valid, head_slots[lane][20:14]);
      head_tested[lane] = head_checked[lane] & same_draw & ~above_end & delivered;
    end
  end

  // round-robin group
  logic [1:0] turn;
  logic [LANES-1:0][CREDIT_BITS-1:0] lane_credits;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] credit_return;
  logic [LANES-1:0] go;

  always_comb begin
    logic open;
    open = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      logic [1:0] lane;
      lane = 2'(turn + 2'(i));
      open = open & (lane_count[lane] != 3'd0) & ~head_wait[lane] & lane_ready[lane];
      go[i] = open;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pop[lane] = go[2'(2'(lane) - turn)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (go[3]) begin
      turn <= turn;
    end else if (go[2]) begin
      turn <= turn + 2'd3;
    end else if (go[1]) begin
      turn <= turn + 2'd2;
    end else if (go[0]) begin
      turn <= turn + 2'd1;
    end
  end

  // lane credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= tri_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_credits[lane] <= CREDIT_BITS'(DEPTH);
        lane_ready[lane] <= 1'b1;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [CREDIT_BITS-1:0] kept;
        logic [CREDIT_BITS-1:0] spent;
        kept = lane_credits[lane] + CREDIT_BITS'(credit_return[lane]);
        spent = kept - CREDIT_BITS'(1);
        lane_credits[lane] <= pop[lane] ? spent : kept;
        lane_ready[lane] <= pop[lane] ? (spent != '0) : (kept != '0);
      end
    end
  end

  // dispatch registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_valid <= '0;
      tri_token <= '0;
      tri_untested <= '0;
      tri_cull <= '0;
      tri_front_cw <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        tri_valid[lane] <= pop[lane];
        tri_token[lane] <= head_token[lane];
        tri_untested[lane] <= ~head_token[lane] & ~head_tested[lane];
        tri_cull[2*lane +: 2] <= draw_cull[head_tag[lane]];
        tri_front_cw[lane] <= draw_front_cw[head_tag[lane]];
      end
    end
  end

  // corners, or a token's dropped count, read by a lane only behind
  // tri_valid. they are held inverted, so that the QN output of the kit's
  // flops drives the lane pin without an inverter
  logic [LANES*96-1:0] index_inverted;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      index_inverted[96*lane +: 96] <= ~head_corners[lane];
    end
  end

  assign tri_index = ~index_inverted;

  // tokens sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_seq <= 2'd3;
    end else begin
      token_seq <= token_seq + 2'(pop[0] & head_token[0]) + 2'(pop[1] & head_token[1])
                             + 2'(pop[2] & head_token[2]) + 2'(pop[3] & head_token[3]);
    end
  end

  // look-ahead base from the oldest item
  logic [30:0] oldest_high;
  logic oldest_tag;

  always_comb begin
    if (lane_count[turn] == 3'd0) begin
      oldest_high = draw_high;
      oldest_tag = index_tag;
    end else if (head_token[turn]) begin
      oldest_high = '0;
      oldest_tag = head_tag[turn];
    end else begin
      oldest_high = head_high[turn];
      oldest_tag = head_tag[turn];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_high <= '0;
      reach_tag <= 1'b0;
    end else begin
      reach_high <= oldest_high;
      reach_tag <= oldest_tag;
    end
  end

  // port ready, per group size
  logic [4:0] queued;
  logic [4:0] empty_ok;
  logic [4:0] held_ok;

  assign queued = {2'd0, lane_count[0]} + {2'd0, lane_count[1]} + {2'd0, lane_count[2]} + {2'd0, lane_count[3]}
                + (advance ? {2'd0, items} : 5'd0);

  always_comb begin
    for (int c = 0; c <= LANES; c++) begin
      logic [4:0] remaining;
      logic [6:0] held;
      remaining = queued - 5'(c);
      held = {1'b0, remaining, 1'b0} + {2'd0, remaining} + {5'd0, carry_count_next};
      empty_ok[c] = held <= 7'd32;
      held_ok[c] = held <= 7'd16;
    end
  end

  always_comb begin
    if (go[3]) begin
      room_if_empty = empty_ok[4];
      room_if_held = held_ok[4];
    end else if (go[2]) begin
      room_if_empty = empty_ok[3];
      room_if_held = held_ok[3];
    end else if (go[1]) begin
      room_if_empty = empty_ok[2];
      room_if_held = held_ok[2];
    end else if (go[0]) begin
      room_if_empty = empty_ok[1];
      room_if_held = held_ok[1];
    end else begin
      room_if_empty = empty_ok[0];
      room_if_held = held_ok[0];
    end
  end

endmodule
