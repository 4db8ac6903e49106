package pce_tb_pkg;

  localparam int LOOK_BACK_PAIRS = 55;
  localparam int LOOK_AHEAD_PAIRS = 8;

  typedef struct {
    bit         cfg;
    bit         last;
    bit [4:0]   count;
    bit [255:0] data;
    int         delay;
  } idx_beat_t;

  typedef struct {
    bit [143:0] data;
    int         delay;
  } vtx_beat_t;

  typedef struct {
    longint unsigned addr;
    int              beats;
    longint          first_cycle;
    bit              responded;
    bit              error;
    longint          response_cycle;
  } burst_t;

  typedef struct {
    longint unsigned addr;
    bit [511:0]      data;
    bit [63:0]       strb;
    int              burst;
    longint          first_cycle;
    longint          cycle;
    bit              consumed;
  } line_write_t;

  typedef struct {
    bit [511:0] data;
    bit [63:0]  strb;
  } image_line_t;

  typedef struct {
    bit [31:0] draw_id;
    bit        error;
    longint    cycle;
  } done_event_t;

  typedef struct {
    bit [31:0] draw_id;
    int        triangles;
    int        survivors;
    int        untested;
    int        dropped;
    bit        error;
  } draw_summary_t;

  draw_summary_t summaries[$];

  class draw_model;
    bit [1:0]        cull;
    bit              front_cw;
    bit              size32;
    bit [31:0]       draw_id;
    longint unsigned base;
    longint unsigned indices[$];
    longint unsigned highest;
    int              grouped;
    int              dropped;
    bit              closed;
    bit              resolved;
    int              triangles;
    int              survivors;
    int              untested;
    longint unsigned words[$];
  endclass

  class stream_model;
    bit [54:0]       vertices[longint unsigned];
    bit              delivered;
    int              beats;
    longint unsigned highest_pair;
    bit              closed;
    bit              overrun;
  endclass

  // end of an index stream
  typedef enum int {
    TAIL_COUNT,
    TAIL_EMPTY_BEAT,
    TAIL_OVER_COUNT,
    TAIL_NEXT_CONFIG
  } tail_t;

  class draw_plan;
    bit [1:0]        cull;
    bit              front_cw;
    bit              size32;
    bit [31:0]       draw_id;
    longint unsigned base;
    longint unsigned indices[$];
    bit [54:0]       positions[longint unsigned];
    vtx_beat_t       stream[$];
    tail_t           tail;
    int              config_delay;
    int              stream_delay;
    int              pause_beat;
    int              pause_cycles;
    bit              empty_last;
    int              empty_pair;
    int              backward_percent;
    int              stray_before;

    function new();
      tail = TAIL_COUNT;
      base = 0;
      config_delay = 0;
      stream_delay = 0;
      pause_beat = -1;
      pause_cycles = 0;
      empty_last = 1'b0;
      empty_pair = 0;
      backward_percent = 0;
      stray_before = 0;
    endfunction

    function void add_triangle(longint unsigned v0, longint unsigned v1, longint unsigned v2);
      indices.push_back(v0);
      indices.push_back(v1);
      indices.push_back(v2);
    endfunction
  endclass

  // expected survivors
  function automatic void resolve_draw(draw_model draw, stream_model stream);
    longint unsigned highest;
    highest = 0;
    draw.survivors = 0;
    draw.untested = 0;
    draw.words.delete();
    for (int k = 0; k < draw.triangles; k++) begin
      longint unsigned corner[3];
      longint unsigned lowest;
      bit keep;
      for (int c = 0; c < 3; c++) begin
        corner[c] = draw.indices[3 * k + c];
        if (corner[c] > highest) begin
          highest = corner[c];
        end
      end
      lowest = corner[0] < corner[1] ? corner[0] : corner[1];
      lowest = corner[2] < lowest ? corner[2] : lowest;

      if (corner[0] == corner[1] || corner[1] == corner[2] || corner[0] == corner[2]) begin
        keep = 1'b0;
      end else if (lowest / 2 + LOOK_BACK_PAIRS < highest / 2 || !stream.vertices.exists(corner[0])
                   || !stream.vertices.exists(corner[1]) || !stream.vertices.exists(corner[2])) begin
        keep = 1'b1;
        draw.untested++;
      end else begin
        bit [54:0] v0;
        bit [54:0] v1;
        bit [54:0] v2;
        longint area;
        bit front;
        v0 = stream.vertices[corner[0]];
        v1 = stream.vertices[corner[1]];
        v2 = stream.vertices[corner[2]];
        area = signed_area(v0, v1, v2);
        front = (area > 0 && !draw.front_cw) || (area < 0 && draw.front_cw);
        if ((v0[53:48] & v1[53:48] & v2[53:48]) != 6'd0) begin
          keep = 1'b0;
        end else if (v0[54] != v1[54] || v1[54] != v2[54]) begin
          keep = 1'b1;
        end else if (area == 0) begin
          keep = 1'b0;
        end else if (draw.cull == 2'd1) begin
          keep = front;
        end else if (draw.cull == 2'd2) begin
          keep = !front;
        end else begin
          keep = 1'b1;
        end
      end

      if (keep) begin
        draw.survivors++;
        for (int c = 0; c < 3; c++) begin
          draw.words.push_back(corner[c]);
        end
      end
    end
    draw.resolved = 1'b1;
  endfunction

  // shared bench state
  burst_t          bursts[$];
  line_write_t     line_writes[$];
  image_line_t     memory[longint unsigned];
  done_event_t     done_log[$];

  int errors = 0;
  int checked_draws = 0;
  int checked_lines = 0;

  // workload measurement
  bit [31:0] measure_id;
  bit        measure_enable;
  longint    measure_first_cycle;
  longint    measure_last_cycle;
  int        measure_triangles;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (t=%0t)", message, $realtime);
  endfunction

  function automatic void clear_shared();
    bursts.delete();
    line_writes.delete();
    memory.delete();
    done_log.delete();
  endfunction

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int k = 0; k < 8; k++) begin
        value[32*k +: 32] = next();
      end
      return value;
    endfunction
  endclass

  function automatic bit [54:0] make_vertex(int x, int y, bit [5:0] outcode, bit w_negative);
    bit [23:0] x_bits;
    bit [23:0] y_bits;
    x_bits = x[23:0];
    y_bits = y[23:0];
    return {w_negative, outcode, y_bits, x_bits};
  endfunction

  function automatic longint vertex_x(bit [54:0] vertex);
    return longint'($signed(vertex[23:0]));
  endfunction

  function automatic longint vertex_y(bit [54:0] vertex);
    return longint'($signed(vertex[47:24]));
  endfunction

  function automatic longint signed_area(bit [54:0] v0, bit [54:0] v1, bit [54:0] v2);
    longint x0;
    longint y0;
    x0 = vertex_x(v0);
    y0 = vertex_y(v0);
    return (vertex_x(v1) - x0) * (vertex_y(v2) - y0) - (vertex_x(v2) - x0) * (vertex_y(v1) - y0);
  endfunction

  function automatic idx_beat_t config_beat(bit [1:0] cull, bit front_cw, bit size32, bit [31:0] draw_id,
                                            longint unsigned base, bit [255:0] noise);
    idx_beat_t beat;
    beat.cfg = 1'b1;
    beat.last = noise[255];
    beat.count = noise[254:250];
    beat.data = noise;
    beat.data[1:0] = cull;
    beat.data[2] = front_cw;
    beat.data[3] = size32;
    beat.data[63:32] = draw_id;
    beat.data[111:70] = base[47:6];
    beat.delay = 0;
    return beat;
  endfunction

endpackage
