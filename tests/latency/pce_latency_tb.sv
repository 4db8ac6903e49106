`timescale 1ns/1ps

module pce_latency_tb;
  import pce_tb_pkg::*;

  `include "pce_tb_hookup.svh"

  // edge number of now
  // edges are counted at the falling edge, because a number computed from the time skips or repeats
  // at some edges (the simulator reads the time in whole nanoseconds here).
  longint falling_edges = 0;

  always @(negedge clk) begin
    falling_edges++;
  end

  function automatic longint edge_now();
    return falling_edges;
  endfunction

  // staging macro writes
  typedef struct {
    longint     edge_number;
    int         bank;
    int         half;
    int         addr;
    bit [255:0] data;
  } staging_write_t;

  staging_write_t staging_log[$];

  function automatic void log_write(int bank, int half, logic [5:0] addr, logic [255:0] data);
    staging_write_t write;
    write.edge_number = edge_now();
    write.bank = bank;
    write.half = half;
    write.addr = int'(addr);
    write.data = data;
    staging_log.push_back(write);
  endfunction

  always @(posedge dut.u_back.u_staging.u_ram_bank0_lo.clk) begin
    if (dut.u_back.u_staging.u_ram_bank0_lo.ce_in && dut.u_back.u_staging.u_ram_bank0_lo.we_in) begin
      log_write(0, 0, dut.u_back.u_staging.u_ram_bank0_lo.addr_in, dut.u_back.u_staging.u_ram_bank0_lo.wd_in);
    end
  end

  always @(posedge dut.u_back.u_staging.u_ram_bank0_hi.clk) begin
    if (dut.u_back.u_staging.u_ram_bank0_hi.ce_in && dut.u_back.u_staging.u_ram_bank0_hi.we_in) begin
      log_write(0, 1, dut.u_back.u_staging.u_ram_bank0_hi.addr_in, dut.u_back.u_staging.u_ram_bank0_hi.wd_in);
    end
  end

  always @(posedge dut.u_back.u_staging.u_ram_bank1_lo.clk) begin
    if (dut.u_back.u_staging.u_ram_bank1_lo.ce_in && dut.u_back.u_staging.u_ram_bank1_lo.we_in) begin
      log_write(1, 0, dut.u_back.u_staging.u_ram_bank1_lo.addr_in, dut.u_back.u_staging.u_ram_bank1_lo.wd_in);
    end
  end

  always @(posedge dut.u_back.u_staging.u_ram_bank1_hi.clk) begin
    if (dut.u_back.u_staging.u_ram_bank1_hi.ce_in && dut.u_back.u_staging.u_ram_bank1_hi.we_in) begin
      log_write(1, 1, dut.u_back.u_staging.u_ram_bank1_hi.addr_in, dut.u_back.u_staging.u_ram_bank1_hi.wd_in);
    end
  end

  // index and vertex arrival edges
  // vertex edges are keyed by stream number and vertex, the stream in the upper half.
  longint index_edge[$];
  int     draw_start[$];
  longint vertex_edge[longint unsigned];
  longint unsigned vertex_stream;
  bit     draw_size32;

  always @(posedge clk) begin
    if (rst_n && idx_valid && idx_ready) begin
      if (idx_cfg) begin
        draw_size32 = idx_data[3];
        draw_start.push_back(index_edge.size());
      end else begin
        int capacity;
        int taken;
        capacity = draw_size32 ? 8 : 16;
        taken = idx_last && int'(idx_count) < capacity ? int'(idx_count) : capacity;
        repeat (taken) index_edge.push_back(edge_now());
      end
    end
    if (rst_n && vtx_valid && vtx_ready) begin
      longint unsigned key;
      key = (vertex_stream << 32) | 2 * longint'(vtx_data[140:110]);
      if (vtx_data[141] && !vertex_edge.exists(key)) vertex_edge[key] = edge_now();
      if (vtx_data[142] && !vertex_edge.exists(key + 1)) vertex_edge[key + 1] = edge_now();
      if (vtx_data[143]) vertex_stream++;
    end
  end

  // scenario state
  random_source    content;
  longint unsigned indices[$];
  bit [54:0]       positions[longint unsigned];
  bit              keeps[$];
  int              draw_sizes[$];
  int              failures;

  task automatic start_scenario();
    @(negedge clk);
    rst_n = 1'b0;
    flush_bench();
    repeat (10) @(negedge clk);
    staging_log.delete();
    index_edge.delete();
    draw_start.delete();
    vertex_edge.delete();
    vertex_stream = 0;
    indices.delete();
    positions.delete();
    keeps.delete();
    draw_sizes.delete();
    rst_n = 1'b1;
    u_axi_slave.setup(100, 100, 100, 0, 0, 0, 64'd5);
  endtask

  function automatic void queue_stream();
    longint unsigned highest;
    highest = 0;
    foreach (positions[vertex]) highest = vertex;
    for (longint unsigned pair = 0; 2 * pair <= highest; pair++) begin
      vtx_beat_t beat;
      beat.data = '0;
      beat.data[140:110] = pair[30:0];
      beat.data[143] = 2 * pair + 2 > highest;
      if (positions.exists(2 * pair)) begin
        beat.data[54:0] = positions[2 * pair];
        beat.data[141] = 1'b1;
      end
      if (positions.exists(2 * pair + 1)) begin
        beat.data[109:55] = positions[2 * pair + 1];
        beat.data[142] = 1'b1;
      end
      beat.delay = 0;
      u_vtx_source.push(beat);
    end
  endfunction

  function automatic void queue_indices(bit [1:0] cull, bit [31:0] draw_id, longint unsigned base = 64'h0000_0040_0000,
                                        int first = 0, int length = -1);
    idx_beat_t beat;
    int taken;
    u_idx_source.push(config_beat(cull, 1'b0, 1'b0, draw_id, base, '0));
    if (length < 0) length = indices.size();
    taken = 0;
    while (1) begin
      int count;
      count = length - taken < 16 ? length - taken : 16;
      beat.cfg = 1'b0;
      beat.last = taken + count == length;
      beat.count = 5'(count);
      beat.data = '0;
      for (int k = 0; k < count; k++) beat.data[16*k +: 16] = indices[first + taken + k][15:0];
      beat.delay = 0;
      u_idx_source.push(beat);
      taken += count;
      if (beat.last) break;
    end
  endfunction

  task automatic wait_done(int draws = 1);
    longint start;
    start = edge_now();
    while (checked_draws < draws || !u_idx_source.idle() || !u_vtx_source.idle()) begin
      @(posedge clk);
      if (edge_now() - start > 100000) begin
        $display("LATENCY FAIL: draw did not complete");
        failures++;
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // first store of a value
  function automatic longint find_store(int bank, int half, int addr, int word, bit [31:0] value, longint after);
    foreach (staging_log[k]) begin
      if (staging_log[k].edge_number > after && staging_log[k].bank == bank && staging_log[k].half == half
          && staging_log[k].addr == addr && staging_log[k].data[32*word +: 32] == value) begin
        return staging_log[k].edge_number;
      end
    end
    return -1;
  endfunction

  // latency of survivors with early vertices
  function automatic void measure(string scenario);
    longint unsigned words[$];
    int slot_bank[int];
    int slot_addr[int];
    int worst;
    int best;
    int measured;
    int survivor;
    worst = 0;
    best = 1000;
    measured = 0;
    foreach (keeps[k]) begin
      if (keeps[k]) begin
        for (int c = 0; c < 3; c++) words.push_back(indices[3 * k + c]);
      end
    end

    // a write holding a whole triangle of a line names that line's slot, since no ordered triangle repeats.
    foreach (staging_log[k]) begin
      for (int first = 0; first + 3 <= 8; first++) begin
        for (int j = 0; j * 16 < words.size(); j++) begin
          int position;
          position = 16 * j + 8 * staging_log[k].half + first;
          if (!slot_bank.exists(j) && position % 3 == 0 && position + 2 < words.size()
              && staging_log[k].data[32*first +: 32] == words[position][31:0]
              && staging_log[k].data[32*(first+1) +: 32] == words[position + 1][31:0]
              && staging_log[k].data[32*(first+2) +: 32] == words[position + 2][31:0]) begin
            slot_bank[j] = staging_log[k].bank;
            slot_addr[j] = staging_log[k].addr;
          end
        end
      end
    end

    survivor = 0;
    foreach (keeps[k]) begin
      longint accepted;
      longint stored;
      bit early;
      if (!keeps[k]) continue;
      accepted = index_edge[3 * k + 2];
      early = 1'b1;
      for (int c = 0; c < 3; c++) begin
        if (!vertex_edge.exists(indices[3 * k + c]) || vertex_edge[indices[3 * k + c]] >= accepted) early = 1'b0;
      end
      stored = 0;
      for (int c = 0; c < 3 && early; c++) begin
        int position;
        int line;
        longint edge_number;
        position = 3 * survivor + c;
        line = position / 16;
        if (!slot_bank.exists(line)) begin
          $display("LATENCY FAIL: %s: no staging slot found for output line %0d", scenario, line);
          failures++;
          stored = -1;
          break;
        end
        edge_number = find_store(slot_bank[line], (position % 16) / 8, slot_addr[line], position % 8,
                                 words[position][31:0], accepted);
        if (edge_number < 0) begin
          $display("LATENCY FAIL: %s: triangle %0d never reached staging", scenario, k);
          failures++;
          stored = -1;
          break;
        end
        if (edge_number > stored) stored = edge_number;
      end
      if (early && stored > 0) begin
        int latency;
        latency = int'(stored - accepted) + 1;
        measured++;
        if (latency > worst) worst = latency;
        if (latency < best) best = latency;
      end
      survivor++;
    end

    $display("%s: %0d triangles measured, latency %0d to %0d cycles, over edges %0d to %0d", scenario, measured,
             best, worst, index_edge[0], index_edge[index_edge.size() - 1]);
    if (measured == 0) begin
      $display("LATENCY FAIL: %s: no triangle measured", scenario);
      failures++;
    end
    if (worst > 17) begin
      $display("LATENCY FAIL: %s: %0d cycles, %0d over the limit of 17", scenario, worst, worst - 17);
      failures++;
    end
  endfunction

  // first store of a line holding the wanted word
  // line l of a run is in bank l mod 2 at address (l mod 128) / 2. every word of the line up to the
  // wanted one must match, so that a word left over in the packer's line register is not taken for it.
  function automatic longint find_line_store(int line, bit [31:0] expected[16], int upto, longint after);
    int bank;
    int addr;
    int low;
    int high;
    bank = line % 2;
    addr = (line % 128) / 2;
    low = 0;
    high = staging_log.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (staging_log[middle].edge_number > after) high = middle;
      else low = middle + 1;
    end

    for (int k = low; k < staging_log.size(); k++) begin
      bit match;
      if (staging_log[k].bank != bank || staging_log[k].addr != addr || staging_log[k].half != upto / 8) continue;
      match = 1'b1;
      for (int word = 8 * (upto / 8); word <= upto; word++) begin
        if (staging_log[k].data[32*(word%8) +: 32] != expected[word]) match = 1'b0;
      end
      if (match && upto >= 8) begin
        bit lower;
        lower = 1'b0;
        foreach (staging_log[j]) begin
          if (staging_log[j].edge_number == staging_log[k].edge_number && staging_log[j].bank == bank
              && staging_log[j].addr == addr && staging_log[j].half == 0) begin
            lower = 1'b1;
            for (int word = 0; word < 8; word++) begin
              if (staging_log[j].data[32*word +: 32] != expected[word]) lower = 1'b0;
            end
          end
        end
        match = lower;
      end
      if (match) return staging_log[k].edge_number;
    end
    return -1;
  endfunction

  // latency of early survivors, draw by draw
  function automatic void measure_draws(string scenario, bit bounded);
    int worst;
    int best;
    int measured;
    int late;
    int late_worst;
    int late_best;
    int missing;
    int line_base;
    int first;
    worst = 0;
    best = 1000;
    measured = 0;
    late = 0;
    late_worst = 0;
    late_best = 1000;
    missing = 0;
    line_base = 0;
    first = 0;
    foreach (draw_sizes[d]) begin
      longint unsigned words[$];
      int survivor;
      for (int k = 0; k < draw_sizes[d]; k++) begin
        if (keeps[first + k]) begin
          for (int c = 0; c < 3; c++) words.push_back(indices[3 * (first + k) + c]);
        end
      end

      survivor = 0;
      for (int k = 0; k < draw_sizes[d]; k++) begin
        longint accepted;
        longint stored;
        bit early;
        if (!keeps[first + k]) continue;
        accepted = index_edge[draw_start[d] + 3 * k + 2];
        early = 1'b1;
        for (int c = 0; c < 3; c++) begin
          longint unsigned key;
          key = (longint'(d) << 32) | indices[3 * (first + k) + c];
          if (!vertex_edge.exists(key) || vertex_edge[key] >= accepted) early = 1'b0;
        end

        // every survivor must reach its line, early or not
        stored = 0;
        for (int c = 0; c < 3; c++) begin
          int position;
          bit [31:0] expected[16];
          longint edge_number;
          position = 3 * survivor + c;
          for (int word = 0; word < 16; word++) begin
            int source;
            source = 16 * (position / 16) + word;
            expected[word] = source < words.size() ? words[source][31:0] : '0;
          end
          edge_number = find_line_store(line_base + position / 16, expected, position % 16, accepted);
          if (edge_number < 0) begin
            if (missing < 5) begin
              $display("LATENCY FAIL: %s: draw %0d triangle %0d never reached staging line %0d", scenario, d, k,
                       line_base + position / 16);
            end
            missing++;
            stored = -1;
            break;
          end
          if (edge_number > stored) stored = edge_number;
        end
        if (stored > 0) begin
          int latency;
          latency = int'(stored - accepted) + 1;
          if (early) begin
            measured++;
            if (latency > worst) worst = latency;
            if (latency < best) best = latency;
          end else begin
            late++;
            if (latency > late_worst) late_worst = latency;
            if (latency < late_best) late_best = latency;
          end
        end
        survivor++;
      end
      line_base += (words.size() + 15) / 16;
      first += draw_sizes[d];
    end

    if (measured > 0) begin
      $display("%s: %0d triangles measured, latency %0d to %0d cycles, over edges %0d to %0d", scenario, measured,
               best, worst, index_edge[0], index_edge[index_edge.size() - 1]);
    end else begin
      $display("%s: no triangle measured, over edges %0d to %0d", scenario, index_edge[0],
               index_edge[index_edge.size() - 1]);
    end
    if (late > 0) begin
      $display("%s: %0d survivors with a corner delivered at or after their index beat, %0d to %0d cycles, not bounded",
               scenario, late, late_best, late_worst);
    end
    if (missing > 0) begin
      $display("LATENCY FAIL: %s: %0d survivors never reached staging", scenario, missing);
      failures++;
    end
    if (measured == 0 && bounded) begin
      $display("LATENCY FAIL: %s: no triangle measured", scenario);
      failures++;
    end
    if (worst > 17) begin
      $display("LATENCY FAIL: %s: %0d cycles, %0d over the limit of 17", scenario, worst, worst - 17);
      failures++;
    end
  endfunction

  function automatic void check_result(int survivors);
    if (summaries.size() == 0 || summaries[summaries.size() - 1].survivors != survivors
        || summaries[summaries.size() - 1].untested != 0) begin
      $display("LATENCY FAIL: the draw did not give %0d tested survivors", survivors);
      failures++;
    end
  endfunction

  // peak rate
  task automatic peak_rate();
    int triangles;
    int kept;
    triangles = 1200;
    start_scenario();
    for (int v = 4; v < triangles / 4 + 8; v++) begin
      positions[v] = make_vertex(v * 300 + content.range(-100, 100), content.range(-20000, 20000), 6'd0, 1'b0);
    end
    for (int v = 4; v + 2 < triangles / 4 + 8; v++) begin
      while (signed_area(positions[v], positions[v + 1], positions[v + 2]) == 0) begin
        positions[v + 2] = make_vertex((v + 2) * 300, content.range(-20000, 20000), 6'd0, 1'b0);
      end
    end
    for (int k = 0; k < triangles; k++) begin
      longint unsigned first;
      first = longint'(4 + k / 4);
      case (k % 4)
        0: indices = {indices, first, first + 1, first + 2};
        1: indices = {indices, first + 1, first + 2, first};
        2: indices = {indices, first + 2, first + 1, first};
        default: indices = {indices, first, first + 2, first + 1};
      endcase
      keeps.push_back(1'b1);
    end
    queue_stream();
    queue_indices(2'd0, 32'h1a7e_0001);
    wait_done();
    check_result(triangles);
    measure("peak rate");
  endtask

  // one survivor in 20
  // vertices lie on a parabola, so corner order alone sets the facing.
  task automatic sparse_survivors();
    int triangles;
    triangles = 1200;
    start_scenario();
    for (int v = 4; v < triangles / 4 + 8; v++) begin
      positions[v] = make_vertex(v * 64, 8 * v * v, 6'd0, 1'b0);
    end
    for (int k = 0; k < triangles; k++) begin
      longint unsigned first;
      first = longint'(4 + k / 4);
      if (k % 20 == 0) begin
        indices = {indices, first, first + 1, first + 2};
      end else if (k % 2 == 0) begin
        indices = {indices, first, first + 2, first + 1};
      end else begin
        indices = {indices, first + 1, first, first + 2};
      end
      keeps.push_back(k % 20 == 0);
    end
    queue_stream();
    queue_indices(2'd1, 32'h1a7e_0002);
    wait_done();
    check_result(triangles / 20);
    measure("one survivor in 20");
  endtask

  // single triangle
  task automatic single_triangle();
    start_scenario();
    for (int v = 4; v < 8; v++) begin
      positions[v] = make_vertex(v * 64, 8 * v * v, 6'd0, 1'b0);
    end
    indices = {indices, 64'd4, 64'd5, 64'd6};
    keeps.push_back(1'b1);
    queue_stream();
    while (!u_vtx_source.idle() || vtx_valid) @(posedge clk);
    repeat (20) @(posedge clk);
    queue_indices(2'd1, 32'h1a7e_0003);
    wait_done();
    check_result(1);
    measure("single triangle");
  endtask

  // back-to-back draws
  // every draw reads vertices 0 to 7 of its own stream, which the window takes before the draw has a
  // triangle. a draw may open with degenerate triangles, which dispatch without waiting for its stream.
  // a stale word in the packer's line register must never match, so with every triangle kept each draw
  // fills whole lines and survivor s has corners (s, s+1, s+3) mod 8, which differ from the words 32
  // and 2048 positions back. a sparse draw holds at most one survivor, alone in its line.
  task automatic back_to_back(string scenario, int draws, int triangles, int survivor_spacing, int lead,
                              bit empty_between, bit bounded = 1'b1);
    int number;
    int first;
    int serial;
    int survivors;
    start_scenario();
    for (int v = 0; v < 8; v++) begin
      positions[v] = make_vertex(v * 64, 8 * v * v, 6'd0, 1'b0);
    end

    number = 0;
    first = 0;
    serial = 0;
    survivors = 0;
    for (int d = 0; d < draws; d++) begin
      for (int k = 0; k < triangles; k++) begin
        longint unsigned low;
        if (k < lead) begin
          indices = {indices, 64'd0, 64'd0, 64'd1};
          keeps.push_back(1'b0);
          continue;
        end

        if (survivor_spacing == 1) begin
          low = longint'(survivors);
          indices = {indices, low % 8, (low + 1) % 8, (low + 3) % 8};
          keeps.push_back(1'b1);
          survivors++;
        end else if (serial % survivor_spacing == survivor_spacing - 1) begin
          case (survivors % 3)
            0: indices = {indices, 64'd0, 64'd1, 64'd2};
            1: indices = {indices, 64'd1, 64'd2, 64'd3};
            default: indices = {indices, 64'd0, 64'd1, 64'd3};
          endcase
          keeps.push_back(1'b1);
          survivors++;
        end else begin
          low = longint'(k % 6);
          indices = {indices, low, low + 2, low + 1};
          keeps.push_back(1'b0);
        end
        serial++;
      end
      draw_sizes.push_back(triangles);
      queue_indices(survivor_spacing == 1 ? 2'd0 : 2'd1, 32'h5d00_0000 + 32'(number),
                    64'h0040_0000 + 64'(number) * 64'h1000, 3 * first, 3 * triangles);
      queue_stream();
      number++;
      first += triangles;

      if (empty_between) begin
        vtx_beat_t beat;
        draw_sizes.push_back(0);
        queue_indices(2'd0, 32'h5d00_0000 + 32'(number), 64'h0040_0000 + 64'(number) * 64'h1000, 3 * first, 0);
        beat.data = '0;
        beat.data[143] = 1'b1;
        beat.delay = 0;
        u_vtx_source.push(beat);
        number++;
      end
    end

    wait_done(number);
    first = 0;
    for (int d = 0; d < number; d++) begin
      int expected;
      expected = 0;
      for (int k = 0; k < draw_sizes[d]; k++) expected += int'(keeps[first + k]);
      first += draw_sizes[d];
      if (summaries.size() < number || summaries[summaries.size() - number + d].survivors != expected
          || summaries[summaries.size() - number + d].untested != 0) begin
        $display("LATENCY FAIL: %s: draw %0d did not give %0d tested survivors", scenario, d, expected);
        failures++;
        break;
      end
    end
    measure_draws(scenario, bounded);
  endtask

  initial begin
    rst_n = 1'b0;
    failures = 0;
    content = new(64'd11);
    peak_rate();
    sparse_survivors();
    single_triangle();
    back_to_back("draws of 16, all kept", 300, 16, 1, 0, 1'b0);
    // every survivor's index beat is taken no later than its last corner, so the bound does not apply
    // (Pignut-PCE interface specification, Throughput and latency) and the case only prints its figures
    back_to_back("draws of 16, one survivor in 20", 300, 16, 20, 0, 1'b0, 1'b0);
    back_to_back("draws of 20, one survivor in 20", 200, 20, 20, 0, 1'b0);
    back_to_back("draws of 16 with empty draws between", 200, 16, 1, 0, 1'b1);
    back_to_back("draws of 32, all kept", 150, 32, 1, 0, 1'b0);
    back_to_back("draws of 64, 16 degenerate first", 100, 64, 1, 16, 1'b0);
    back_to_back("draws of 72, 24 degenerate first", 100, 72, 1, 24, 1'b0);
    if (failures == 0 && errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d latency failures, %0d bench errors", failures, errors);
    end
    $finish;
  end

endmodule
