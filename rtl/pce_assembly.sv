module pce_assembly (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic [255:0]          beat_data,
  input  logic                  beat_cfg,
  input  logic                  beat_last,
  input  logic [4:0]            beat_count,
  output logic                  beat_take,

  input  logic                  room,
  input  logic [1:0]            window_seq,
  input  logic                  draw_full,

  output logic [2:0]            items,
  output logic                  advance,
  output logic [7:0][95:0]      item_corners,
  output logic [7:0]            item_token,
  output logic                  item_tag,

  output logic [2:0]            fresh_triangles,
  output logic                  fresh_token,
  output logic [5:0][30:0]      fresh_high,
  output logic [5:0][31:0]      fresh_reach,
  output logic [5:0]            fresh_degenerate,

  output logic [1:0]            carry_count_next,
  output logic                  index_tag,
  output logic [1:0][1:0]       draw_cull,
  output logic [1:0]            draw_front_cw,

  output logic                  draw_push,
  output logic [31:0]           draw_id,
  output logic [41:0]           draw_base
);

  logic draw_open;
  logic [1:0] index_seq;
  logic index_size32;
  logic [31:0] draw_dropped;
  logic [31:0] pending_dropped;
  logic [1:0] carry_count;
  logic [2:0] carry_align;
  logic [1:0] index_width;
  logic [31:0] carry0;
  logic [31:0] carry1;
  logic carry_clk;

  logic [4:0] beat_capacity;
  logic [4:0] beat_indices;
  logic [4:0] sequence_length;
  logic [2:0] triangles;
  logic [1:0] leftover;
  logic [15:0][31:0] beat_index;
  logic [17:0][31:0] after_none;
  logic [17:0][31:0] after_one;
  logic [17:0][31:0] after_two;
  logic [17:0][31:0] position;
  logic [31:0] tail_index0;
  logic [31:0] tail_index1;
  logic [31:0] closing_dropped;
  logic [31:0] dropped_one;
  logic [31:0] dropped_two;
  logic closes;
  logic stream_started;
  logic hold;
  logic [1:0] cull_field;
  logic fifo_full;
  logic push_settling;
  logic [5:0][95:0] triangle_corners;
  logic [5:0][30:0] span_high;
  logic [5:0][31:0] span_reach;
  logic [5:0] span_degenerate;

  // beat decode
  assign beat_capacity = index_size32 ? 5'd8 : 5'd16;

  always_comb begin
    if (beat_cfg) begin
      beat_indices = 5'd0;
    end else if (beat_last && (beat_count < beat_capacity)) begin
      beat_indices = beat_count;
    end else begin
      beat_indices = beat_capacity;
    end
  end

  // one-hot selects, which keep the wide load off the triangle count
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      beat_index[k] = ({32{index_width[0]}} & {16'd0, beat_data[16*k +: 16]})
                    | ({32{index_width[1]}} & ((k < 8) ? beat_data[32*k +: 32] : 32'd0));
    end
  end

  // carried indices ahead of the beat
  assign after_none = {64'd0, beat_index};
  assign after_one = {32'd0, beat_index, carry0};
  assign after_two = {beat_index, carry1, carry0};

  assign position = ({576{carry_align[0]}} & after_none)
                  | ({576{carry_align[1]}} & after_one)
                  | ({576{carry_align[2]}} & after_two);

  assign sequence_length = {3'd0, carry_count} + beat_indices;
  assign triangles = 3'(sequence_length / 5'd3);
  assign leftover = 2'(sequence_length - 5'd3 * {2'd0, triangles});

  // triangles of the beat. a token takes the place after the triangles and
  // carries the dropped count in its first corner, since the lanes read no
  // other corner of a token
  for (genvar j = 0; j < 6; j++) begin : g_span
    assign triangle_corners[j] = {position[3*j+2], position[3*j+1], position[3*j]};
    assign item_corners[j] = item_token[j] ? {triangle_corners[j][95:32], closing_dropped} : triangle_corners[j];

    pce_tri_span u_span (
      .corners    (triangle_corners[j]),
      .high_pair  (span_high[j]),
      .low_reach  (span_reach[j]),
      .degenerate (span_degenerate[j])
    );
  end

  assign item_corners[6] = {64'd0, closing_dropped};
  assign item_corners[7] = '0;

  // token after the triangles
  assign closes = draw_open & (beat_cfg | beat_last);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      item_token[j] = closes && (4'(j) == {1'b0, triangles});
    end
  end

  assign item_tag = index_seq[0];
  assign index_tag = index_seq[0];

  // dropped-index count
  assign dropped_one = draw_dropped + 32'd1;
  assign dropped_two = draw_dropped + 32'd2;

  always_comb begin
    case (leftover)
      2'd0: closing_dropped = draw_dropped;
      2'd1: closing_dropped = dropped_one;
      default: closing_dropped = dropped_two;
    endcase
  end

  always_comb begin
    if (!draw_open) begin
      items = 3'd0;
    end else if (beat_cfg) begin
      items = 3'd1;
    end else begin
      items = triangles + {2'd0, beat_last};
    end
  end

  // a packet first closes the open draw and stays, and opens the next draw only once the vertex
  // stream of the draw before it has started, so that the one-bit tag cannot alias
  assign stream_started = (window_seq == index_seq) | (window_seq == index_seq + 2'd1);
  assign hold = beat_cfg & ~draw_open & (fifo_full | draw_push | push_settling | ~stream_started);

  assign advance = beat_valid & ~hold & room;
  assign beat_take = advance & ~(beat_cfg & draw_open);

  always_comb begin
    if (!advance) begin
      carry_count_next = carry_count;
    end else if (beat_cfg || beat_last || !draw_open) begin
      carry_count_next = 2'd0;
    end else begin
      carry_count_next = leftover;
    end
  end

  // order data for the range check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_triangles <= 3'd0;
      fresh_token <= 1'b0;
    end else begin
      fresh_triangles <= (advance && !beat_cfg && draw_open) ? triangles : 3'd0;
      fresh_token <= advance & closes;
    end
  end

  always_ff @(posedge clk) begin
    fresh_high <= span_high;
    fresh_reach <= span_reach;
    fresh_degenerate <= span_degenerate;
  end

  // carried indices
  always_comb begin
    case (triangles)
      3'd0: tail_index0 = position[0];
      3'd1: tail_index0 = position[3];
      3'd2: tail_index0 = position[6];
      3'd3: tail_index0 = position[9];
      3'd4: tail_index0 = position[12];
      default: tail_index0 = position[15];
    endcase
  end

  always_comb begin
    case (triangles)
      3'd0: tail_index1 = position[1];
      3'd1: tail_index1 = position[4];
      3'd2: tail_index1 = position[7];
      3'd3: tail_index1 = position[10];
      3'd4: tail_index1 = position[13];
      default: tail_index1 = position[16];
    endcase
  end

  pce_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (advance | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    if (!rst_n) begin
      carry_count <= 2'd0;
      carry_align <= 3'b001;
    end else begin
      carry_count <= carry_count_next;
      carry_align <= {carry_count_next == 2'd2, carry_count_next == 2'd1, carry_count_next == 2'd0};
    end
  end

  always_ff @(posedge carry_clk) begin
    carry0 <= tail_index0;
    carry1 <= tail_index1;
  end

  // draw state
  assign cull_field = (beat_data[1:0] == 2'd3) ? 2'd0 : beat_data[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_open <= 1'b0;
      index_seq <= 2'd3;
      index_size32 <= 1'b0;
      index_width <= 2'b01;
      draw_cull <= '0;
      draw_front_cw <= '0;
      draw_dropped <= '0;
      pending_dropped <= '0;
    end else if (advance) begin
      if (beat_cfg && draw_open) begin
        draw_open <= 1'b0;
      end else if (beat_cfg) begin
        draw_open <= 1'b1;
        index_seq <= index_seq + 2'd1;
        index_size32 <= beat_data[3];
        index_width <= {beat_data[3], ~beat_data[3]};
        draw_cull[~index_seq[0]] <= cull_field;
        draw_front_cw[~index_seq[0]] <= beat_data[2];
        draw_dropped <= pending_dropped;
        pending_dropped <= '0;
      end else if (!draw_open) begin
        pending_dropped <= pending_dropped + {27'd0, beat_indices};
      end else if (beat_last) begin
        draw_open <= 1'b0;
      end
    end
  end

  // draw FIFO push
  // the full flag is registered on arrival, so a packet also waits out the two cycles in which
  // the last push is not yet seen in it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draw_push <= 1'b0;
      push_settling <= 1'b0;
      fifo_full <= 1'b0;
    end else begin
      draw_push <= advance & beat_cfg & ~draw_open;
      push_settling <= draw_push;
      fifo_full <= draw_full;
    end
  end

  always_ff @(posedge clk) begin
    draw_id <= beat_data[63:32];
    draw_base <= beat_data[111:70];
  end

endmodule
