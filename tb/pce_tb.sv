`timescale 1ns/1ps

module pce_tb;
  import pce_tb_pkg::*;

  `include "pce_tb_hookup.svh"

  // progress and watchdog
  longint cycle;
  longint last_progress;
  longint cycle_limit;

  initial begin
    cycle = 0;
    last_progress = 0;
    cycle_limit = 200000;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((idx_valid && idx_ready) || (vtx_valid && vtx_ready) || (axi_awvalid && axi_awready)
        || (axi_wvalid && axi_wready) || (axi_bvalid && axi_bready) || done_valid) begin
      last_progress <= cycle;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    if (errors > 200) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  end

  // longest backpressure on the index port
  longint index_stall;
  longint longest_index_stall;

  initial begin
    index_stall = 0;
    longest_index_stall = 0;
  end

  always @(posedge clk) begin
    if (idx_valid && !idx_ready) begin
      index_stall <= index_stall + 1;
      if (index_stall + 1 > longest_index_stall) begin
        longest_index_stall <= index_stall + 1;
      end
    end else begin
      index_stall <= 0;
    end
  end

  // outputs during reset
  bit reset_window;
  bit reset_low_before;
  bit ready_pending;
  int edges_after_reset;
  bit idx_ready_seen;
  bit vtx_ready_seen;

  initial begin
    reset_window = 1'b0;
    reset_low_before = 1'b0;
    ready_pending = 1'b0;
    edges_after_reset = 0;
    idx_ready_seen = 1'b0;
    vtx_ready_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (reset_window) begin
      if (axi_awvalid || axi_wvalid || done_valid) begin
        fail($sformatf("AXI valid or done_valid before the engine left reset (aw %0b w %0b done %0b)",
                       axi_awvalid, axi_wvalid, done_valid));
      end
      if (reset_low_before && (idx_ready || vtx_ready || axi_bready)) begin
        fail("idx_ready, vtx_ready or axi_bready high after an edge with rst_n low");
      end
    end

    if (!rst_n) begin
      reset_window = 1'b1;
      reset_low_before = 1'b1;
      ready_pending = 1'b1;
      edges_after_reset = 0;
      idx_ready_seen = 1'b0;
      vtx_ready_seen = 1'b0;
    end else begin
      reset_low_before = 1'b0;
      if (ready_pending) begin
        edges_after_reset++;
        idx_ready_seen = idx_ready_seen || idx_ready;
        vtx_ready_seen = vtx_ready_seen || vtx_ready;
        if (idx_ready_seen || vtx_ready_seen) begin
          reset_window = 1'b0;
        end
        if (edges_after_reset == 9 && !(idx_ready_seen && vtx_ready_seen)) begin
          fail($sformatf("ready not up 8 cycles after reset (idx %0b vtx %0b)", idx_ready_seen, vtx_ready_seen));
        end
        if (edges_after_reset >= 9 || (idx_ready_seen && vtx_ready_seen)) begin
          ready_pending = 1'b0;
        end
      end
    end
  end

  // test control
  localparam int              FIRST_ID = 32'h0000_0100;
  localparam longint unsigned FIRST_BASE = 64'h0000_0123_4000;

  random_source    content;
  string           test_name;
  int              seed;
  int              next_id;
  longint unsigned next_base;
  int              expected_draws;

  initial begin
    rst_n = 1'b0;
    checked_draws = 0;
    checked_lines = 0;
    measure_enable = 1'b0;
    measure_id = '0;
    expected_draws = 0;
    next_id = FIRST_ID;
    next_base = FIRST_BASE;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    content = new(64'(seed) * 64'h1000_0001 + 64'd7);
    flush_bench();

    case (test_name)
      "workload":  run_workload();
      "index32":   run_index32();
      "cull":      run_cull();
      "alignment": run_alignment();
      "window":    run_window();
      "boundary":  run_boundary();
      "empty_open": run_empty_open();
      "axi":       run_axi();
      "reset":     run_reset();
      "random":    run_random();
      "model":     run_model();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase

    finish_run();
  end

  // engine and bench reset together
  task automatic apply_reset(int length, bit offer_at_release = 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    flush_bench();
    expected_draws = 0;
    repeat (length - 1) @(negedge clk);

    // beats queued now are offered in the first cycle after reset
    if (offer_at_release) begin
      short_draw();
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_idle();
    return u_idx_source.idle() && u_vtx_source.idle() && u_axi_slave.idle()
           && checked_draws == expected_draws && !idx_valid && !vtx_valid;
  endfunction

  task automatic wait_idle(int stall_limit = 4000);
    while (!traffic_idle()) begin
      @(posedge clk);
      if (cycle - last_progress > longint'(stall_limit)) begin
        fail($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d draws done", stall_limit,
                       checked_draws, expected_draws));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    end
    wait_cycles(4);
  endtask

  task automatic finish_run();
    wait_idle();
    wait_cycles(40);
    u_scoreboard.final_check();
    if (errors == 0) begin
      $display("checked %0d lines in %0d cycles", checked_lines, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // draw construction
  function automatic draw_plan new_plan(bit size32, bit [1:0] cull, bit front_cw);
    draw_plan plan;
    plan = new();
    plan.size32 = size32;
    plan.cull = cull;
    plan.front_cw = front_cw;
    plan.draw_id = 32'(next_id);
    next_id++;
    return plan;
  endfunction

  function automatic bit [54:0] random_vertex(int spread);
    return make_vertex(content.range(-spread, spread), content.range(-spread, spread), 6'd0, 1'b0);
  endfunction

  function automatic longint unsigned allocate(int indices);
    longint unsigned base;
    base = next_base;
    next_base = next_base + 64 + 64 * longint'((4 * indices + 63) / 64) + 64 * longint'(content.range(0, 3));
    return base;
  endfunction

  function automatic bit [255:0] pack_indices(draw_plan plan, int first, int count);
    bit [255:0] data;
    data = content.wide();
    for (int k = 0; k < count; k++) begin
      if (plan.size32) begin
        data[32*k +: 32] = plan.indices[first + k][31:0];
      end else begin
        data[16*k +: 16] = plan.indices[first + k][15:0];
      end
    end
    return data;
  endfunction

  function automatic idx_beat_t index_beat(bit last, int count, bit [255:0] data, int delay);
    idx_beat_t beat;
    beat.cfg = 1'b0;
    beat.last = last;
    beat.count = 5'(count);
    beat.data = data;
    beat.delay = delay;
    return beat;
  endfunction

  function automatic void queue_indices(draw_plan plan);
    int capacity;
    int taken;
    int number;
    idx_beat_t beat;
    capacity = plan.size32 ? 8 : 16;
    taken = 0;
    number = 0;

    // stray beats carry idx_last and at most 8 indices, so their count does not depend on the index size.
    for (int k = 0; k < plan.stray_before; k++) begin
      u_idx_source.push(index_beat(1'b1, content.range(0, 8), content.wide(), 0));
    end

    beat = config_beat(plan.cull, plan.front_cw, plan.size32, plan.draw_id, plan.base, content.wide());
    beat.delay = plan.config_delay;
    u_idx_source.push(beat);

    forever begin
      int remaining;
      int delay;
      remaining = plan.indices.size() - taken;
      delay = number == plan.pause_beat ? plan.pause_cycles : 0;
      if (remaining > capacity || (remaining == capacity && plan.tail inside {TAIL_EMPTY_BEAT, TAIL_NEXT_CONFIG})) begin
        u_idx_source.push(index_beat(1'b0, content.range(0, 31), pack_indices(plan, taken, capacity), delay));
        taken += capacity;
      end else if (plan.tail == TAIL_NEXT_CONFIG) begin
        if (remaining != 0) begin
          fail("draw closed by the next packet needs whole beats");
        end
        break;
      end else begin
        int count;
        count = remaining;
        if (plan.tail == TAIL_OVER_COUNT && remaining == capacity) begin
          count = content.range(capacity + 1, 31);
        end
        u_idx_source.push(index_beat(1'b1, count, pack_indices(plan, taken, remaining), delay));
        break;
      end
      number++;
    end
  endfunction

  function automatic vtx_beat_t vertex_beat(longint unsigned pair, bit even_valid, bit [54:0] even,
                                            bit odd_valid, bit [54:0] odd, bit last);
    vtx_beat_t beat;
    bit [255:0] noise;
    noise = content.wide();
    beat.data = noise[143:0];
    beat.data[140:110] = pair[30:0];
    beat.data[141] = even_valid;
    beat.data[142] = odd_valid;
    beat.data[143] = last;
    if (even_valid) begin
      beat.data[54:0] = even;
    end
    if (odd_valid) begin
      beat.data[109:55] = odd;
    end
    beat.delay = 0;
    return beat;
  endfunction

  // stream from plan positions
  function automatic void build_stream(draw_plan plan);
    longint unsigned pair;
    bit              open_pair;
    bit              even_valid;
    bit              odd_valid;
    bit [54:0]       even;
    bit [54:0]       odd;
    open_pair = 1'b0;
    even_valid = 1'b0;
    odd_valid = 1'b0;
    even = '0;
    odd = '0;
    pair = 0;
    plan.stream.delete();
    foreach (plan.positions[vertex]) begin
      if (open_pair && vertex / 2 != pair) begin
        plan.stream.push_back(vertex_beat(pair, even_valid, even, odd_valid, odd, 1'b0));
        if (content.chance(plan.backward_percent)) begin
          plan.stream.push_back(vertex_beat(longint'(content.range(0, int'(pair))), 1'b1, random_vertex(4000),
                                            content.chance(50), random_vertex(4000), 1'b0));
        end
        even_valid = 1'b0;
        odd_valid = 1'b0;
      end
      open_pair = 1'b1;
      pair = vertex / 2;
      if (vertex % 2 == 0) begin
        even_valid = 1'b1;
        even = plan.positions[vertex];
      end else begin
        odd_valid = 1'b1;
        odd = plan.positions[vertex];
      end
    end
    if (open_pair) begin
      plan.stream.push_back(vertex_beat(pair, even_valid, even, odd_valid, odd, !plan.empty_last));
    end
    if (plan.empty_last || !open_pair) begin
      plan.stream.push_back(vertex_beat(longint'(plan.empty_pair), 1'b0, '0, 1'b0, '0, 1'b1));
    end
  endfunction

  function automatic void queue_draw(draw_plan plan);
    if (plan.base == 0) begin
      plan.base = allocate(plan.indices.size());
    end
    if (plan.stream.size() == 0) begin
      build_stream(plan);
    end
    plan.stream[0].delay += plan.stream_delay;
    queue_indices(plan);
    foreach (plan.stream[k]) begin
      u_vtx_source.push(plan.stream[k]);
    end
    expected_draws++;
  endfunction

  // meshes
  function automatic void fill_vertices(draw_plan plan, longint unsigned first, int count, int spread,
                                        int clip_percent, int missing_percent);
    for (int k = 0; k < count; k++) begin
      bit [54:0] vertex;
      vertex = random_vertex(spread);
      if (content.chance(clip_percent)) begin
        vertex[53:48] = 6'(1 << content.below(6));
        vertex[54] = content.chance(50);
      end
      if (!content.chance(missing_percent)) begin
        plan.positions[first + longint'(k)] = vertex;
      end
    end
  endfunction

  // grid mesh
  function automatic void add_grid(draw_plan plan, longint unsigned first, int width, int height, int clip_percent);
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < width; column++) begin
        bit [54:0] vertex;
        vertex = make_vertex(column * 4096 + content.range(-900, 900), row * 4096 + content.range(-900, 900), 6'd0, 1'b0);
        if (content.chance(clip_percent)) begin
          vertex[53:48] = 6'(1 << content.below(6));
        end
        plan.positions[first + longint'(row * width + column)] = vertex;
      end
    end
    for (int row = 0; row + 1 < height; row++) begin
      for (int column = 0; column + 1 < width; column++) begin
        longint unsigned corner;
        corner = first + longint'(row * width + column);
        plan.add_triangle(corner, corner + 1, corner + longint'(width));
        plan.add_triangle(corner + 1, corner + longint'(width) + 1, corner + longint'(width));
      end
    end
  endfunction

  // local triangle soup
  function automatic void add_local_triangles(draw_plan plan, longint unsigned first, int vertices, int triangles,
                                              int spread, int far_percent, int degenerate_percent);
    for (int k = 0; k < triangles; k++) begin
      longint unsigned corner[3];
      int centre;
      centre = triangles > 1 ? k * (vertices - 1) / (triangles - 1) : 0;
      for (int c = 0; c < 3; c++) begin
        int offset;
        offset = centre + content.range(-spread, spread);
        if (content.chance(far_percent)) begin
          offset = centre - content.range(100, 140);
        end
        if (offset < 0) offset = content.range(0, 2);
        if (offset >= vertices) offset = vertices - 1 - content.range(0, 2);
        corner[c] = first + longint'(offset);
      end
      if (!content.chance(degenerate_percent)) begin
        while (corner[1] == corner[0]) corner[1] = first + longint'(content.below(vertices));
        while (corner[2] == corner[0] || corner[2] == corner[1]) corner[2] = first + longint'(content.below(vertices));
      end
      plan.add_triangle(corner[0], corner[1], corner[2]);
    end
  endfunction

  function automatic draw_plan random_draw(int max_triangles);
    draw_plan plan;
    int vertices;
    int triangles;
    longint unsigned first;
    plan = new_plan(content.chance(40), 2'(content.below(4)), content.chance(50));
    triangles = content.range(0, max_triangles);
    vertices = content.range(3, 3 + triangles);
    first = plan.size32 && content.chance(30) ? longint'(content.next()) : longint'(content.below(2000));
    if (!plan.size32 && first + longint'(vertices) > 65535) first = 0;
    if (first + longint'(vertices) > 64'hffff_ffff) first = 64'hffff_ffff - longint'(vertices);
    fill_vertices(plan, first, vertices, content.chance(30) ? 3 : 200000, 10, content.chance(30) ? 5 : 0);
    case (content.below(3))
      0: add_local_triangles(plan, first, vertices, triangles, content.range(1, 12), 0, 3);
      1: add_local_triangles(plan, first, vertices, triangles, content.range(2, 60), 4, 3);
      default: begin
        int width;
        width = content.range(2, 12);
        plan.positions.delete();
        add_grid(plan, first, width, (triangles / (2 * width)) + 2, 8);
      end
    endcase
    case (content.below(8))
      0: plan.tail = TAIL_EMPTY_BEAT;
      1: plan.tail = TAIL_OVER_COUNT;
      default: plan.tail = TAIL_COUNT;
    endcase
    if (plan.indices.size() % (plan.size32 ? 8 : 16) == 0 && content.chance(30)) begin
      plan.tail = TAIL_NEXT_CONFIG;
    end
    plan.backward_percent = content.chance(20) ? 5 : 0;
    plan.empty_last = content.chance(20);
    plan.empty_pair = content.chance(50) ? 0 : int'(content.next() >> 1);
    plan.stream_delay = content.chance(30) ? content.range(0, 40) : 0;
    plan.config_delay = content.chance(20) ? content.range(0, 30) : 0;
    plan.stray_before = content.chance(10) ? content.range(1, 2) : 0;
    return plan;
  endfunction

  // a draw left open by TAIL_NEXT_CONFIG needs a packet after it.
  function automatic void queue_closing_draw();
    draw_plan plan;
    plan = new_plan(1'b0, 2'd0, 1'b0);
    fill_vertices(plan, 0, 8, 5000, 0, 0);
    add_local_triangles(plan, 0, 8, 3, 3, 0, 0);
    queue_draw(plan);
  endfunction

  function automatic draw_summary_t summary_of(bit [31:0] draw_id);
    foreach (summaries[k]) begin
      if (summaries[k].draw_id == draw_id) begin
        return summaries[k];
      end
    end
    fail($sformatf("no result for draw %0h", draw_id));
    return summaries[0];
  endfunction

  function automatic void expect_untested(bit [31:0] draw_id, int untested);
    draw_summary_t summary;
    summary = summary_of(draw_id);
    if (summary.untested != untested) begin
      fail($sformatf("draw %0h: %0d triangles kept untested, expected %0d", draw_id, summary.untested, untested));
    end
  endfunction

  function automatic void expect_survivors(bit [31:0] draw_id, int survivors);
    draw_summary_t summary;
    summary = summary_of(draw_id);
    if (summary.survivors != survivors) begin
      fail($sformatf("draw %0h: %0d triangles kept, expected %0d", draw_id, summary.survivors, survivors));
    end
  endfunction

  function automatic void set_gaps(int idx_percent, int vtx_percent);
    u_idx_source.setup(idx_percent, content.next());
    u_vtx_source.setup(vtx_percent, content.next());
  endfunction

  // four triangles on every three neighbouring vertices, none of zero area
  function automatic void add_strip(draw_plan plan, int triangles);
    int vertices;
    vertices = triangles / 4 + 3;
    for (int v = 0; v < vertices; v++) begin
      plan.positions[v] = make_vertex(v * 300 + content.range(-100, 100), content.range(-20000, 20000), 6'd0, 1'b0);
    end
    for (int v = 0; v + 2 < vertices; v++) begin
      while (signed_area(plan.positions[v], plan.positions[v + 1], plan.positions[v + 2]) == 0) begin
        plan.positions[v + 2] = make_vertex((v + 2) * 300, content.range(-20000, 20000), 6'd0, 1'b0);
      end
    end
    for (int k = 0; k < triangles; k++) begin
      longint unsigned first;
      first = longint'(k / 4);
      case (k % 4)
        0: plan.add_triangle(first, first + 1, first + 2);
        1: plan.add_triangle(first + 1, first + 2, first);
        2: plan.add_triangle(first + 2, first + 1, first);
        default: plan.add_triangle(first, first + 2, first + 1);
      endcase
    end
  endfunction

  // sustained 16-bit draw
  task automatic run_workload();
    draw_plan plan;
    int triangles;
    draw_summary_t summary;
    longint cycles;
    triangles = 4096;
    cycle_limit = 20000;
    apply_reset(10);
    set_gaps(0, 0);

    plan = new_plan(1'b0, 2'd0, 1'b0);
    add_strip(plan, triangles);
    measure_id = plan.draw_id;
    measure_enable = 1'b1;
    queue_draw(plan);
    wait_idle();

    summary = summary_of(plan.draw_id);
    if (summary.survivors != triangles) begin
      fail($sformatf("workload kept %0d of %0d triangles", summary.survivors, triangles));
    end
    cycles = measure_last_cycle - measure_first_cycle + 1;
    $display("FIGURE triangles_per_cycle %0.2f", real'(measure_triangles) / real'(cycles));
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE workload_start_ns %0.3f", (real'(measure_first_cycle) + 0.5) * period_ns);
    $display("FIGURE workload_end_ns %0.3f", (real'(measure_last_cycle) + 0.5) * period_ns);
  endtask

  // 32-bit draws
  task automatic run_index32();
    draw_plan plan;
    draw_plan grid;
    cycle_limit = 60000;
    apply_reset(10);

    set_gaps(0, 0);
    grid = new_plan(1'b1, 2'd1, 1'b0);
    add_grid(grid, 64'h0001_2340, 32, 32, 3);
    queue_draw(grid);
    wait_idle();
    expect_untested(grid.draw_id, 0);

    set_gaps(25, 25);
    for (int remainder = 0; remainder <= 8; remainder++) begin
      int count;
      count = 8 * content.range(0, 3) + remainder;
      plan = new_plan(1'b1, 2'(content.below(4)), content.chance(50));
      fill_vertices(plan, 64'h00ab_cd00, 40, 100000, 10, 0);
      add_local_triangles(plan, 64'h00ab_cd00, 40, count / 3, 6, 0, 5);
      repeat (count % 3) plan.indices.push_back(64'h00ab_cd00 + longint'(content.below(40)));
      if (remainder == 8 || remainder == 0) begin
        plan.tail = tail_t'(content.below(3));
      end
      queue_draw(plan);
    end

    plan = new_plan(1'b1, 2'd2, 1'b1);
    fill_vertices(plan, 64'hffff_ff00, 256, 300000, 5, 0);
    add_local_triangles(plan, 64'hffff_ff00, 256, 120, 8, 3, 2);
    plan.indices.push_back(64'hffff_ffff);
    plan.indices.push_back(64'hffff_fffe);
    plan.indices.push_back(64'hffff_fffd);
    queue_draw(plan);

    plan = new_plan(1'b1, 2'd3, 1'b0);
    fill_vertices(plan, 64'h7fff_ffc0, 128, 300000, 5, 10);
    add_local_triangles(plan, 64'h7fff_ffc0, 128, 60, 10, 3, 2);
    queue_draw(plan);

    for (int k = 0; k < 4; k++) begin
      plan = random_draw(150);
      plan.size32 = 1'b1;
      if (plan.tail == TAIL_NEXT_CONFIG && plan.indices.size() % 8 != 0) plan.tail = TAIL_COUNT;
      queue_draw(plan);
    end
    queue_closing_draw();
    wait_idle();

    queue_one_bit_draw(1'b1, 64'h7fff_f000);
    queue_one_bit_draw(1'b0, 64'd0);
  endtask

  // Corners that differ in one bit are not degenerate. Below bit 7 the triangle is built in range over
  // delivered vertices, since only a tested triangle shows the difference, and above it the triangle is
  // out of range. Each case is repeated on as many consecutive triangles as one cycle of beat alignments
  // holds, so that it meets every triangle position of a beat.
  function automatic void queue_one_bit_draw(bit size32, longint unsigned base);
    draw_plan plan;
    int bits;
    int repeats;
    longint unsigned next;
    bits = size32 ? 32 : 16;
    repeats = size32 ? 8 : 16;
    plan = new_plan(size32, 2'd1, 1'b0);
    next = base;
    for (int bit_number = 0; bit_number < bits; bit_number++) begin
      for (int pair = 0; pair < 3; pair++) begin
        for (int set = 0; set < 2; set++) begin
          for (int k = 0; k < repeats; k++) begin
            longint unsigned clear;
            longint unsigned other;
            longint unsigned first;
            longint unsigned second;
            if (bit_number < 7) begin
              clear = next;
              while (clear[0] || clear[bit_number]) clear++;
              other = clear + (64'd1 << bit_number) + 1;
              next = other + 1;
            end else begin
              bit [31:0] value;
              value = content.next();
              if (!size32) value[31:16] = '0;
              value[bit_number] = 1'b0;
              clear = longint'(value);
              other = longint'(value ^ (32'd1 << ((bit_number + 5) % bits)) ^ (32'd1 << ((bit_number + 11) % bits)));
            end
            first = set ? clear | (64'd1 << bit_number) : clear;
            second = first ^ (64'd1 << bit_number);
            case (pair)
              0: plan.add_triangle(first, second, other);
              1: plan.add_triangle(other, first, second);
              default: plan.add_triangle(first, other, second);
            endcase
          end
        end
      end
    end
    fill_vertices(plan, base, int'(next - base), 60000, 0, 0);
    queue_draw(plan);
  endfunction

  // cull cases
  function automatic longint unsigned add_vertex(draw_plan plan, ref longint unsigned next, input bit [54:0] vertex);
    plan.positions[next] = vertex;
    next++;
    return next - 1;
  endfunction

  function automatic void add_shape(draw_plan plan, ref longint unsigned next, input bit [54:0] v0,
                                    input bit [54:0] v1, input bit [54:0] v2);
    longint unsigned i0;
    longint unsigned i1;
    longint unsigned i2;
    i0 = add_vertex(plan, next, v0);
    i1 = add_vertex(plan, next, v1);
    i2 = add_vertex(plan, next, v2);
    plan.add_triangle(i0, i1, i2);
  endfunction

  function automatic void add_cull_cases(draw_plan plan);
    longint unsigned next;
    bit [54:0] a;
    bit [54:0] b;
    bit [54:0] c;
    int big;
    int low;
    next = 5;
    big = 8388607;
    low = -8388608;
    a = make_vertex(0, 0, 6'd0, 1'b0);
    b = make_vertex(256, 0, 6'd0, 1'b0);
    c = make_vertex(0, 256, 6'd0, 1'b0);

    // facing, both orders and rotations
    add_shape(plan, next, a, b, c);
    add_shape(plan, next, a, c, b);
    add_shape(plan, next, b, c, a);
    add_shape(plan, next, c, b, a);

    // zero area
    add_shape(plan, next, a, make_vertex(256, 256, 6'd0, 1'b0), make_vertex(512, 512, 6'd0, 1'b0));
    add_shape(plan, next, a, a, b);
    add_shape(plan, next, make_vertex(low, low, 6'd0, 1'b0), make_vertex(0, 0, 6'd0, 1'b0), make_vertex(big - 1, big - 1, 6'd0, 1'b0));

    // smallest and largest areas
    add_shape(plan, next, make_vertex(0, 0, 6'd0, 1'b0), make_vertex(1, 0, 6'd0, 1'b0), make_vertex(0, 1, 6'd0, 1'b0));
    add_shape(plan, next, make_vertex(0, 0, 6'd0, 1'b0), make_vertex(0, 1, 6'd0, 1'b0), make_vertex(1, 0, 6'd0, 1'b0));
    add_shape(plan, next, make_vertex(low, low, 6'd0, 1'b0), make_vertex(big, low, 6'd0, 1'b0), make_vertex(low, big, 6'd0, 1'b0));
    add_shape(plan, next, make_vertex(low, low, 6'd0, 1'b0), make_vertex(low, big, 6'd0, 1'b0), make_vertex(big, low, 6'd0, 1'b0));
    add_shape(plan, next, make_vertex(big, big, 6'd0, 1'b0), make_vertex(low, big, 6'd0, 1'b0), make_vertex(big, low + 1, 6'd0, 1'b0));
    add_shape(plan, next, make_vertex(low, big, 6'd0, 1'b0), make_vertex(big, low, 6'd0, 1'b0), make_vertex(big - 1, low + 1, 6'd0, 1'b0));
    add_shape(plan, next, make_vertex(low, 3, 6'd0, 1'b0), make_vertex(big, 4, 6'd0, 1'b0), make_vertex(0, 3, 6'd0, 1'b0));

    // off-frustum planes
    for (int bit_number = 0; bit_number < 6; bit_number++) begin
      bit [5:0] plane;
      plane = 6'(1 << bit_number);
      add_shape(plan, next, make_vertex(0, 0, plane | 6'(content.below(64)), 1'b0),
                make_vertex(256, 0, plane, 1'b0), make_vertex(0, 256, plane | 6'(content.below(64)), 1'b0));
    end
    add_shape(plan, next, make_vertex(0, 0, 6'b000011, 1'b0), make_vertex(256, 0, 6'b001100, 1'b0), make_vertex(0, 256, 6'b110000, 1'b0));
    add_shape(plan, next, make_vertex(0, 0, 6'b000001, 1'b0), make_vertex(256, 0, 6'b000011, 1'b0), make_vertex(0, 256, 6'b000010, 1'b0));

    // near plane
    add_shape(plan, next, a, make_vertex(256, 0, 6'd0, 1'b1), c);
    add_shape(plan, next, make_vertex(0, 0, 6'd0, 1'b1), c, b);
    add_shape(plan, next, a, make_vertex(256, 256, 6'd0, 1'b1), make_vertex(512, 512, 6'd0, 1'b0));
    add_shape(plan, next, make_vertex(0, 0, 6'd4, 1'b1), make_vertex(256, 0, 6'd4, 1'b0), make_vertex(0, 256, 6'd4, 1'b0));
    add_shape(plan, next, make_vertex(0, 0, 6'd0, 1'b1), make_vertex(256, 0, 6'd0, 1'b1), make_vertex(0, 256, 6'd0, 1'b1));
    add_shape(plan, next, make_vertex(0, 0, 6'd0, 1'b1), make_vertex(0, 256, 6'd0, 1'b1), make_vertex(256, 0, 6'd0, 1'b1));

    // degenerate triangles
    plan.positions[0] = a;
    plan.positions[1] = b;
    plan.positions[2] = make_vertex(0, 0, 6'd0, 1'b1);
    plan.add_triangle(0, 0, 1);
    plan.add_triangle(0, 1, 1);
    plan.add_triangle(1, 0, 1);
    plan.add_triangle(2, 3, 3);
    plan.add_triangle(4, 4, 4);

    // undelivered corners
    plan.add_triangle(0, 1, 3);
    plan.add_triangle(next - 2, next - 1, 4);

    // small coordinates
    for (int k = 0; k < 24; k++) begin
      add_shape(plan, next, make_vertex(content.range(-1, 1), content.range(-1, 1), 6'd0, 1'b0),
                make_vertex(content.range(-1, 1), content.range(-1, 1), 6'd0, 1'b0),
                make_vertex(content.range(-1, 1), content.range(-1, 1), 6'd0, 1'b0));
    end
    for (int k = 0; k < 12; k++) begin
      add_shape(plan, next, make_vertex(content.range(low, big), content.range(low, big), 6'd0, 1'b0),
                make_vertex(content.range(low, big), content.range(low, big), 6'd0, 1'b0),
                make_vertex(content.range(low, big), content.range(low, big), 6'd0, 1'b0));
    end
  endfunction

  task automatic run_cull();
    draw_plan plan;
    cycle_limit = 40000;
    apply_reset(10);
    set_gaps(20, 20);
    for (int mode = 0; mode < 4; mode++) begin
      for (int winding = 0; winding < 2; winding++) begin
        plan = new_plan(1'((mode + winding) % 2), 2'(mode), 1'(winding));
        add_cull_cases(plan);
        queue_draw(plan);
      end
    end
  endtask

  function automatic draw_plan sized_draw(bit size32, int count);
    draw_plan plan;
    plan = new_plan(size32, 2'(content.below(3)), content.chance(50));
    fill_vertices(plan, 300, 30, 50000, 5, 0);
    add_local_triangles(plan, 300, 30, count / 3, 5, 0, 5);
    repeat (count % 3) plan.indices.push_back(300 + longint'(content.below(30)));
    return plan;
  endfunction

  // last-beat alignment
  task automatic run_alignment();
    draw_plan plan;
    int short_counts[5];
    cycle_limit = 60000;
    short_counts = '{0, 1, 2, 3, 17};
    apply_reset(10);
    set_gaps(15, 15);

    for (int remainder = 0; remainder <= 16; remainder++) begin
      plan = sized_draw(1'b0, 16 * content.range(0, 3) + remainder);
      if (remainder == 16 || remainder == 0) begin
        plan.tail = tail_t'(content.below(4));
      end
      plan.stray_before = remainder % 5 == 4 ? 1 : 0;
      queue_draw(plan);
    end
    for (int remainder = 0; remainder < 3; remainder++) begin
      plan = sized_draw(1'b0, 48 + remainder);
      queue_draw(plan);
    end

    foreach (short_counts[k]) begin
      for (int size32 = 0; size32 < 2; size32++) begin
        queue_draw(sized_draw(1'(size32), 30));
        plan = sized_draw(1'(size32), short_counts[k]);
        plan.empty_last = content.chance(50);
        queue_draw(plan);
      end
    end

    // implicit close, stray beats
    plan = sized_draw(1'b0, 0);
    plan.tail = TAIL_NEXT_CONFIG;
    queue_draw(plan);
    plan = sized_draw(1'b1, 16);
    plan.tail = TAIL_NEXT_CONFIG;
    queue_draw(plan);
    plan = sized_draw(1'b0, 40);
    plan.stray_before = 2;
    queue_draw(plan);
    queue_closing_draw();
  endtask

  // single-triangle span draws
  function automatic void queue_span_draw(longint unsigned v0, longint unsigned v1, longint unsigned v2);
    draw_plan plan;
    plan = new_plan(content.chance(50), 2'd1, 1'b0);
    fill_vertices(plan, 0, 140, 60000, 0, 0);
    plan.add_triangle(v0, v1, v2);
    plan.add_triangle(v2, v1, v0);
    queue_draw(plan);
  endfunction

  task automatic run_window();
    draw_plan plan;
    draw_plan again;
    draw_plan grid;
    cycle_limit = 80000;
    apply_reset(10);

    // spans near the look-back
    set_gaps(0, 0);
    queue_span_draw(1, 2, 126);
    queue_span_draw(0, 1, 125);
    queue_span_draw(1, 2, 127);
    queue_span_draw(0, 1, 126);
    for (int span = 109; span <= 113; span++) begin
      queue_span_draw(0, 1, span);
      queue_span_draw(1, 2, span + 1);
    end
    plan = new_plan(1'b0, 2'd1, 1'b0);
    fill_vertices(plan, 0, 140, 60000, 0, 0);
    for (int span = 123; span <= 127; span++) begin
      for (int low = 0; low < 4; low++) begin
        plan.add_triangle(low, low + 1, low + span);
        plan.add_triangle(low + span, low + span - 1, low + 2);
      end
    end
    queue_draw(plan);
    wait_idle();

    // grid at full vertex rate
    grid = new_plan(1'b0, 2'd1, 1'b0);
    add_grid(grid, 0, 32, 32, 3);
    queue_draw(grid);
    wait_idle();
    expect_untested(grid.draw_id, 0);

    // stream ahead of its packet
    // With the packet late, the draw has no triangle and pairs 0 to 8 pass on the look-ahead alone, one
    // beat a cycle. The scoreboard checks vtx_ready behind each of them.
    for (int size32 = 0; size32 < 2; size32++) begin
      plan = new_plan(1'(size32), 2'd1, 1'b0);
      fill_vertices(plan, 0, 40, 60000, 0, size32 ? 20 : 0);
      add_local_triangles(plan, 0, 40, 24, 4, 0, 0);
      plan.config_delay = 40;
      queue_draw(plan);
      wait_idle();
    end

    // pair after a gap on read slots
    set_gaps(0, 0);
    for (int shift = 0; shift < 4; shift++) begin
      longint unsigned base;
      base = longint'(2 * shift);
      plan = new_plan(1'(shift % 2), 2'd0, 1'b0);
      fill_vertices(plan, base, 22, 60000, 0, 0);
      fill_vertices(plan, base + 110, 4, 60000, 0, 0);
      fill_vertices(plan, base + 128, 4, 60000, 0, 0);
      plan.add_triangle(base, base + 1, base + 2);
      plan.add_triangle(base, base + 1, base + 110);
      plan.add_triangle(base + 1, base + 2, base + 111);
      plan.add_triangle(base, base + 1, base + 112);
      plan.add_triangle(base + 128, base + 129, base + 112);
      plan.add_triangle(base + 2, base + 3, base + 113);
      plan.add_triangle(base + 130, base + 131, base + 128);
      plan.add_triangle(base + 112, base + 113, base + 129);
      queue_draw(plan);
    end
    wait_idle();

    // index source pause
    set_gaps(0, 0);
    for (int size32 = 0; size32 < 2; size32++) begin
      plan = new_plan(1'(size32), 2'd1, 1'b0);
      fill_vertices(plan, 0, 60, 60000, 5, 0);
      add_local_triangles(plan, 0, 60, 40, 8, 0, 0);
      again = new_plan(1'(size32), 2'd1, 1'b0);
      again.positions = plan.positions;
      again.indices = plan.indices;
      again.pause_beat = size32 ? 2 : 1;
      again.pause_cycles = 60;
      queue_draw(plan);
      queue_draw(again);
      wait_idle();
      if (summary_of(plan.draw_id).survivors != summary_of(again.draw_id).survivors) begin
        fail("a pause of the index source changed the result");
      end
    end

    // empty last vertex beat
    plan = new_plan(1'b0, 2'd0, 1'b0);
    fill_vertices(plan, 0, 20, 60000, 0, 0);
    add_local_triangles(plan, 0, 32, 30, 3, 0, 0);
    plan.empty_last = 1'b1;
    plan.empty_pair = 0;
    plan.stream_delay = 40;
    queue_draw(plan);

    // backward and repeated pairs
    plan = new_plan(1'b1, 2'd0, 1'b0);
    fill_vertices(plan, 0, 20, 60000, 0, 0);
    add_local_triangles(plan, 0, 20, 24, 3, 0, 0);
    for (int pair = 0; pair < 4; pair++) begin
      plan.stream.push_back(vertex_beat(pair, 1'b1, plan.positions[2 * pair], 1'b1, plan.positions[2 * pair + 1], 1'b0));
    end
    plan.stream.push_back(vertex_beat(6, 1'b1, plan.positions[12], 1'b1, plan.positions[13], 1'b0));
    plan.stream.push_back(vertex_beat(4, 1'b1, random_vertex(60000), 1'b1, random_vertex(60000), 1'b0));
    plan.stream.push_back(vertex_beat(7, 1'b0, '0, 1'b1, plan.positions[15], 1'b0));
    plan.stream.push_back(vertex_beat(7, 1'b1, random_vertex(60000), 1'b0, '0, 1'b0));
    plan.stream.push_back(vertex_beat(8, 1'b1, plan.positions[16], 1'b0, '0, 1'b0));
    plan.stream.push_back(vertex_beat(3, 1'b0, '0, 1'b0, '0, 1'b0));
    plan.stream.push_back(vertex_beat(9, 1'b1, plan.positions[18], 1'b1, plan.positions[19], 1'b1));
    queue_draw(plan);

    // wide triangles, skipped pairs
    set_gaps(20, 30);
    for (int k = 0; k < 4; k++) begin
      plan = new_plan(1'(k % 2), 2'(k % 3), 1'(k / 2));
      fill_vertices(plan, 1000, 400, 80000, 5, 8);
      add_local_triangles(plan, 1000, 400, 150, 40 + 5 * k, 6, 2);
      plan.backward_percent = 6;
      queue_draw(plan);
    end
    wait_idle();

    queue_undelivered_draws();
  endtask

  function automatic bit [54:0] clipped_vertex();
    return make_vertex(content.range(-60000, 60000), content.range(-60000, 60000), 6'b000100 | 6'(content.below(64)),
                       1'b0);
  endfunction

  // Every vertex here is off-frustum in the same plane, and the first draw leaves such a vertex in every
  // cache slot. A triangle with one undelivered corner would then be culled if it were tested, but it
  // must be kept untested. The undelivered corner walks over all 128 slots in each corner position.
  function automatic void queue_undelivered_draws();
    draw_plan plan;
    int vertices;
    vertices = 264;

    plan = new_plan(1'b0, 2'd1, 1'b0);
    for (int v = 0; v < vertices; v++) begin
      plan.positions[v] = clipped_vertex();
    end
    for (int v = 0; v + 2 < vertices; v++) begin
      plan.add_triangle(v, v + 1, v + 2);
    end
    queue_draw(plan);

    // one vertex of every pair invalid
    for (int missing = 0; missing < 2; missing++) begin
      plan = new_plan(1'(missing), 2'd1, 1'b0);
      for (int v = 0; v < vertices; v++) begin
        if (v % 2 != missing) plan.positions[v] = clipped_vertex();
      end
      for (int v = 2 + missing; v + 1 < vertices; v += 2) begin
        add_around(plan, v, v - 1, v + 1);
      end
      queue_draw(plan);
    end

    // whole pairs skipped
    plan = new_plan(1'b0, 2'd2, 1'b1);
    for (int v = 0; v < vertices; v++) begin
      if ((v / 2) % 3 != 1) plan.positions[v] = clipped_vertex();
    end
    for (int pair = 1; 2 * pair + 2 < vertices; pair += 3) begin
      add_around(plan, 2 * pair, 2 * pair - 1, 2 * pair + 2);
      add_around(plan, 2 * pair + 1, 2 * pair - 1, 2 * pair + 2);
    end
    queue_draw(plan);
  endfunction

  // The missing vertex goes in as corner 0, 1 and 2, each four times in a row so that every lane of
  // the round-robin dispatch gets one copy.
  function automatic void add_around(draw_plan plan, longint unsigned missing, longint unsigned low,
                                     longint unsigned high);
    repeat (4) plan.add_triangle(missing, low, high);
    repeat (4) plan.add_triangle(low, missing, high);
    repeat (4) plan.add_triangle(low, high, missing);
  endfunction

  // mirrored back-to-back draws
  function automatic void queue_mirrored(draw_plan first, int delay, bit empty_between);
    draw_plan second;
    queue_draw(first);
    if (empty_between) begin
      draw_plan empty;
      empty = new_plan(first.size32, 2'd0, 1'b0);
      queue_draw(empty);
    end
    second = new_plan(first.size32, first.cull, first.front_cw);
    second.indices = first.indices;
    foreach (first.positions[v]) begin
      bit [54:0] vertex;
      vertex = first.positions[v];
      vertex[23:0] = -vertex[23:0];
      second.positions[v] = vertex;
    end
    second.stream_delay = delay;
    queue_draw(second);
  endfunction

  task automatic run_boundary();
    draw_plan plan;
    int delays[10];
    cycle_limit = 60000;
    delays = '{0, 1, 2, 3, 5, 8, 13, 20, 30, 40};
    apply_reset(10);
    set_gaps(0, 0);

    foreach (delays[k]) begin
      plan = new_plan(1'(k % 2), 2'd1, 1'(k % 3 == 0));
      fill_vertices(plan, 0, 10, 60000, 0, 0);
      add_local_triangles(plan, 0, 10, 12 + k, 9, 0, 0);
      queue_mirrored(plan, delays[k], 1'b0);
    end
    wait_idle();

    for (int k = 0; k < 5; k++) begin
      plan = new_plan(1'(k % 2), 2'(1 + k % 2), 1'b0);
      fill_vertices(plan, 0, 10, 60000, 0, 0);
      add_local_triangles(plan, 0, 10, 14, 9, 0, 0);
      queue_mirrored(plan, 10 * k, 1'b1);
    end
    wait_idle();

    set_gaps(30, 10);
    for (int k = 0; k < 6; k++) begin
      plan = new_plan(1'b0, 2'd2, 1'b1);
      fill_vertices(plan, 0, 10, 60000, 0, 0);
      add_local_triangles(plan, 0, 10, 3 + k, 9, 0, 0);
      queue_mirrored(plan, content.range(0, 40), k % 2 == 1);
    end
    wait_idle();

    // look-ahead across an empty draw
    set_gaps(0, 0);
    for (int k = 0; k < 4; k++) begin
      draw_plan later;
      plan = new_plan(1'b0, 2'd1, 1'b0);
      fill_vertices(plan, 1000, 60, 60000, 0, 0);
      add_local_triangles(plan, 1000, 60, 30, 4, 0, 0);
      queue_draw(plan);
      if (k > 0) begin
        draw_plan empty;
        empty = new_plan(1'b0, 2'd0, 1'b0);
        if (k == 3) empty.tail = TAIL_NEXT_CONFIG;
        queue_draw(empty);
      end
      later = new_plan(1'b0, 2'd1, 1'b0);
      fill_vertices(later, 960, 100, 60000, 0, 0);
      add_local_triangles(later, 960, 100, 40, 4, 0, 0);
      later.config_delay = k < 2 ? 60 : 0;
      queue_draw(later);
    end
  endtask

  // packets that meet an open draw with no index and no started stream
  int unstarted_meetings;

  initial begin
    unstarted_meetings = 0;
  end

  always @(negedge clk) begin
    if (rst_n && idx_valid && idx_cfg && u_scoreboard.open_draw_unstarted()) begin
      unstarted_meetings++;
    end
  end

  // an open draw with no index whose stream begins above the look-ahead
  function automatic draw_plan empty_open_draw(longint unsigned first_pair, int shape);
    draw_plan plan;
    plan = new_plan(1'(shape % 2), 2'd1, 1'b0);
    plan.tail = TAIL_NEXT_CONFIG;
    case (shape)
      0: plan.positions[2 * first_pair] = random_vertex(60000);
      1: plan.positions[2 * first_pair + 1] = random_vertex(60000);
      default: fill_vertices(plan, 2 * first_pair, 2, 60000, 0, 0);
    endcase
    if (shape != 3) begin
      fill_vertices(plan, 2 * first_pair + 2, 3, 60000, 0, 0);
      fill_vertices(plan, 2 * first_pair + 8, 2, 60000, 0, 0);
    end
    return plan;
  endfunction

  function automatic draw_plan local_draw(int triangles);
    draw_plan plan;
    plan = new_plan(content.chance(50), 2'(content.below(3)), content.chance(50));
    fill_vertices(plan, 0, 24, 60000, 0, 0);
    add_local_triangles(plan, 0, 24, triangles, 4, 0, 0);
    return plan;
  endfunction

  // The packet of the next draw must close the empty draw at once, which releases its stream. A packet
  // that waited for that stream to start would never be taken, and the watchdog ends the run.
  task automatic run_empty_open();
    longint unsigned first_pairs[7];
    cycle_limit = 40000;
    first_pairs = '{LOOK_AHEAD_PAIRS + 1, LOOK_AHEAD_PAIRS + 2, 40, 63, 64, 1000, 31'h7fff_fff0};
    apply_reset(10);
    set_gaps(0, 0);

    foreach (first_pairs[k]) begin
      for (int order = 0; order < 4; order++) begin
        draw_plan empty;
        draw_plan next;
        int meetings;
        meetings = unstarted_meetings;

        // right after reset, or behind a draw with triangles
        if (order == 0) begin
          apply_reset(8);
        end else begin
          queue_draw(local_draw(10));
        end

        empty = empty_open_draw(first_pairs[k], (k + order) % 4);
        if (order == 2) begin
          empty.stream_delay = 40;
        end
        queue_draw(empty);

        // a second empty draw, closed by the packet of the third
        if (order == 3) begin
          queue_draw(empty_open_draw(first_pairs[k] + 5, k % 4));
        end

        next = local_draw(12);
        next.config_delay = order == 2 ? 0 : 60;
        queue_draw(next);
        wait_idle();

        expect_survivors(empty.draw_id, 0);
        expect_untested(next.draw_id, 0);
        if (unstarted_meetings == meetings) begin
          fail($sformatf("first pair %0d, order %0d: no packet met the empty draw before its stream started",
                         first_pairs[k], order));
        end
      end
    end
  endtask

  // AXI stalls, errors, 4 KB pages
  task automatic run_axi();
    draw_plan plan;
    cycle_limit = 80000;
    apply_reset(10);
    set_gaps(5, 5);
    u_axi_slave.setup(40, 50, 60, 20, 6, 30, content.next());

    for (int k = 0; k < 8; k++) begin
      next_base = 64'h0000_7fff_f000 + 64'h1000 * longint'(k) - 64 * longint'(content.range(0, 12));
      plan = new_plan(1'(k % 2), 2'd0, 1'b0);
      fill_vertices(plan, 0, 200, 60000, 0, 0);
      add_local_triangles(plan, 0, 200, content.range(60, 260), 6, 0, 0);
      plan.base = allocate(plan.indices.size());
      if (k == 2) u_axi_slave.add_error_line(plan.base + 64 * 3);
      if (k == 4) u_axi_slave.add_error_line(plan.base);
      if (k == 5) begin
        u_axi_slave.add_error_line(plan.base);
        u_axi_slave.add_error_line(plan.base + 64);
      end
      queue_draw(plan);
    end
    wait_idle(8000);

    // record at a page end
    u_axi_slave.setup(100, 100, 10, 40, 0, 0, content.next());
    for (int k = 0; k < 3; k++) begin
      plan = new_plan(1'b0, 2'd0, 1'b0);
      fill_vertices(plan, 0, 40, 60000, 0, 0);
      add_local_triangles(plan, 0, 40, 50, 4, 0, 0);
      plan.base = 64'h0000_ffff_ffc0 - 64'h10000 * longint'(k);
      queue_draw(plan);
    end
    wait_idle(8000);

    u_axi_slave.setup(30, 30, 30, 5, 15, 20, content.next());
    set_gaps(20, 20);
    for (int k = 0; k < 6; k++) begin
      next_base = next_base + 64'h1000 - 64 * longint'(content.range(0, 20));
      queue_draw(random_draw(120));
    end
    queue_closing_draw();
    wait_idle(8000);

    run_backlog();
  endtask

  // Each pattern stalls the slave long enough to fill the 128 staging lines at peak rate, so the result
  // FIFOs, the lane queues and at last idx_ready are held back. The phases repeat until the draw is done.
  task automatic run_backlog();
    draw_plan plan;
    set_gaps(0, 0);
    longest_index_stall = 0;
    for (int pattern = 0; pattern < 7; pattern++) begin
      u_axi_slave.setup(100, 100, 100, 0, 0, 0, content.next());
      case (pattern)
        0: begin
          u_axi_slave.add_phase(400, 0, 0, 100);
          u_axi_slave.add_phase(120, 100, 100, 100);
        end
        1: begin
          u_axi_slave.add_phase(300, 0, 100, 100);
          u_axi_slave.add_phase(300, 100, 0, 100);
          u_axi_slave.add_phase(60, 100, 100, 100);
        end
        2: begin
          u_axi_slave.add_phase(200, 0, 0, 100);
          u_axi_slave.add_phase(400, 100, 0, 100, 1'b1);
        end
        3: begin
          u_axi_slave.add_phase(250, 0, 0, 0);
          u_axi_slave.add_phase(300, 100, 100, 0);
          u_axi_slave.add_phase(80, 100, 100, 100);
        end
        4: begin
          u_axi_slave.wait_for_valid(1'b1);
          u_axi_slave.add_phase(300, 0, 0, 100);
          u_axi_slave.add_phase(200, 100, 100, 100);
        end
        5: begin
          u_axi_slave.add_phase(350, 100, 0, 100);
          u_axi_slave.add_phase(30, 0, 100, 100);
          u_axi_slave.add_phase(150, 0, 100, 100, 1'b1);
          u_axi_slave.add_phase(40, 100, 100, 100);
        end
        default: begin
          u_axi_slave.add_phase(content.range(150, 400), 0, 0, content.range(0, 100));
          u_axi_slave.add_phase(content.range(20, 200), content.range(20, 100), content.range(20, 100), 100);
        end
      endcase
      plan = new_plan(1'b0, 2'd0, 1'b0);
      add_strip(plan, 3000 + 4 * content.range(0, 100));
      queue_draw(plan);
      wait_idle(8000);
      expect_survivors(plan.draw_id, plan.indices.size() / 3);
    end

    // without a stall at the index port the FIFOs never filled
    $display("longest idx_ready stall %0d cycles", longest_index_stall);
    if (longest_index_stall < 100) begin
      fail($sformatf("slave stalls held idx_ready low for at most %0d cycles", longest_index_stall));
    end
  endtask

  // resets
  function automatic void short_draw();
    draw_plan plan;
    plan = new_plan(content.chance(50), 2'd1, 1'b0);
    fill_vertices(plan, 0, 24, 60000, 5, 0);
    add_local_triangles(plan, 0, 24, 20, 5, 0, 0);
    queue_draw(plan);
  endfunction

  task automatic run_reset();
    draw_plan plan;
    cycle_limit = 80000;
    // the first reset is the shortest allowed and starts from whatever state the simulator gave.
    u_idx_source.flush();
    short_draw();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_idle();

    // beats before the first packet
    apply_reset(8);
    u_idx_source.push(index_beat(1'b1, 5, content.wide(), 0));
    u_idx_source.push(index_beat(1'b1, 7, content.wide(), 0));
    short_draw();
    wait_idle();
    if (summaries[summaries.size() - 1].dropped < 12) begin
      fail("beats before the first packet after reset were not counted");
    end

    // reset mid-burst
    u_axi_slave.setup(100, 30, 100, 0, 0, 0, content.next());
    set_gaps(0, 0);
    for (int k = 0; k < 3; k++) begin
      plan = new_plan(1'b0, 2'd0, 1'b0);
      fill_vertices(plan, 0, 120, 60000, 0, 0);
      add_local_triangles(plan, 0, 120, 300, 4, 0, 0);
      queue_draw(plan);
      while (!(u_axi_slave.filled_beats > 0 && u_axi_slave.filling < bursts.size())) begin
        @(posedge clk);
        if (cycle - last_progress > 4000) begin
          fail("no partial burst seen");
          break;
        end
      end
      wait_cycles(k);
      apply_reset(8 + k);
      u_axi_slave.setup(100, 100, 100, 0, 0, 0, content.next());
      short_draw();
      wait_idle();
      u_axi_slave.setup(100, 30, 100, 0, 0, 0, content.next());
    end

    // reset mid-draw
    u_axi_slave.setup(80, 80, 80, 4, 0, 0, content.next());
    set_gaps(20, 20);
    for (int k = 0; k < 4; k++) begin
      queue_draw(random_draw(200));
      queue_draw(random_draw(200));
      wait_cycles(content.range(20, 400));
      apply_reset(8, 1'b1);
      wait_idle();
    end

    // minimum resets in a row
    for (int k = 0; k < 6; k++) begin
      short_draw();
      apply_reset(8, 1'b1);
      wait_cycles(content.range(0, 6));
    end
    apply_reset(8, 1'b1);
    short_draw();
    wait_idle();

    // reset before a record response
    u_axi_slave.setup(100, 100, 100, 60, 0, 0, content.next());
    short_draw();
    while (bursts.size() < 2) @(posedge clk);
    apply_reset(8);
    u_axi_slave.setup(100, 100, 100, 0, 0, 0, content.next());
    short_draw();
  endtask

  // random draws, a round for each seed from +seed on
  task automatic run_random();
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 1;
    end
    for (int round = 0; round < rounds; round++) begin
      if (round > 0) begin
        wait_idle();
        content = new(64'(seed + round) * 64'h1000_0001 + 64'd7);
        next_id = FIRST_ID;
        next_base = FIRST_BASE;
      end
      random_round();
    end
  endtask

  // one seed's draws, as a run of their own would give them
  task automatic random_round();
    int draws;
    cycle_limit = cycle + 150000;
    apply_reset(10);
    set_gaps(content.range(0, 40), content.range(0, 40));
    u_axi_slave.setup(content.range(30, 100), content.range(30, 100), content.range(30, 100), content.range(0, 12),
                      content.chance(50) ? 3 : 0, 20, content.next());
    draws = 40;
    for (int k = 0; k < draws; k++) begin
      if (content.chance(25)) begin
        next_base = (next_base | 64'hfff) + 1 - 64 * longint'(content.range(0, 8));
      end
      queue_draw(random_draw(content.chance(20) ? 400 : 80));
      if (k % 5 == 4) begin
        set_gaps(content.range(0, 60), content.range(0, 60));
      end
    end
    queue_closing_draw();
  endtask

  // reference model cases
  task automatic replay_case(string name);
    string path;
    int file;
    bit [31:0]  counts[5];
    bit [263:0] index_beats[65536];
    bit [143:0] vertex_beats[65536];
    bit [47:0]  error_addresses[4096];
    bit [623:0] lines[32768];
    bit [35:0]  done_events[4096];
    path = {"tests/cases/", name};
    foreach (counts[k]) counts[k] = 0;
    file = $fopen({path, ".len.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s.len.hex", path));
      return;
    end
    $fclose(file);
    $readmemh({path, ".len.hex"}, counts);
    if (counts[0] > 65536 || counts[1] > 65536 || counts[2] > 32768 || counts[3] > 4096 || counts[4] > 4096) begin
      fail($sformatf("case %s is larger than the bench can hold", name));
      return;
    end
    if (counts[0] > 0) $readmemh({path, ".idx.hex"}, index_beats, 0, counts[0] - 1);
    if (counts[1] > 0) $readmemh({path, ".vtx.hex"}, vertex_beats, 0, counts[1] - 1);
    if (counts[2] > 0) $readmemh({path, ".exp.hex"}, lines, 0, counts[2] - 1);
    if (counts[3] > 0) $readmemh({path, ".done.hex"}, done_events, 0, counts[3] - 1);
    if (counts[4] > 0) $readmemh({path, ".err.hex"}, error_addresses, 0, counts[4] - 1);

    apply_reset(10);
    set_gaps(15, 15);
    u_axi_slave.setup(70, 70, 70, 6, 0, 0, content.next());
    for (int k = 0; k < int'(counts[4]); k++) begin
      if (error_addresses[k] != 48'hffff_ffff_ffff) begin
        u_axi_slave.add_error_line(longint'(error_addresses[k]));
      end
    end
    for (int k = 0; k < int'(counts[0]); k++) begin
      idx_beat_t beat;
      beat.cfg = index_beats[k][263];
      beat.last = index_beats[k][262];
      beat.count = index_beats[k][260:256];
      beat.data = index_beats[k][255:0];
      beat.delay = 0;
      if (beat.cfg) expected_draws++;
      u_idx_source.push(beat);
    end
    for (int k = 0; k < int'(counts[1]); k++) begin
      vtx_beat_t beat;
      beat.data = vertex_beats[k];
      beat.delay = 0;
      u_vtx_source.push(beat);
    end
    wait_idle(8000);

    if (done_log.size() != int'(counts[3])) begin
      fail($sformatf("%0d done events, the case has %0d", done_log.size(), counts[3]));
    end
    for (int k = 0; k < int'(counts[3]) && k < done_log.size(); k++) begin
      if (done_log[k].draw_id != done_events[k][31:0] || done_log[k].error != done_events[k][32]) begin
        fail($sformatf("done event %0d is %0h/%0b, the case has %0h/%0b", k, done_log[k].draw_id,
                       done_log[k].error, done_events[k][31:0], done_events[k][32]));
      end
    end
    if (memory.size() != int'(counts[2])) begin
      fail($sformatf("%0d lines written, the case has %0d", memory.size(), counts[2]));
    end
    for (int k = 0; k < int'(counts[2]); k++) begin
      longint unsigned addr;
      bit [511:0] mask;
      addr = longint'(lines[k][623:576]);
      if (!memory.exists(addr)) begin
        fail($sformatf("case line %h not written", addr));
        continue;
      end
      for (int b = 0; b < 64; b++) mask[8*b +: 8] = {8{lines[k][512 + b]}};
      if (memory[addr].strb != lines[k][575:512] || (memory[addr].data & mask) != (lines[k][511:0] & mask)) begin
        fail($sformatf("line %h differs from the case", addr));
      end
    end
    $display("case %s: %0d lines and %0d draws compared", name, counts[2], counts[3]);
  endtask

  task automatic run_model();
    string names;
    string name;
    cycle_limit = 400000;
    if (!$value$plusargs("case=%s", names)) begin
      fail("model run needs +case=NAME[,NAME...]");
      return;
    end
    name = "";
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names[k] == ",") begin
        if (name.len() > 0) begin
          replay_case(name);
        end
        name = "";
      end else begin
        name = {name, names[k]};
      end
    end
  endtask

endmodule
