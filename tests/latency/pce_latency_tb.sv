`timescale 1ns/1ps

module pce_latency_tb;
  import pce_tb_pkg::*;

  `include "pce_tb_hookup.svh"

  // edge number of now
  function automatic longint edge_now();
    return longint'($floor($realtime * 1000.0 / real'(period_ps) + 0.01));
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
  longint index_edge[$];
  longint vertex_edge[longint unsigned];
  bit     draw_size32;

  always @(posedge clk) begin
    if (rst_n && idx_valid && idx_ready) begin
      if (idx_cfg) begin
        draw_size32 = idx_data[3];
      end else begin
        int capacity;
        int taken;
        capacity = draw_size32 ? 8 : 16;
        taken = idx_last && int'(idx_count) < capacity ? int'(idx_count) : capacity;
        repeat (taken) index_edge.push_back(edge_now());
      end
    end
    if (rst_n && vtx_valid && vtx_ready) begin
      longint unsigned pair;
      pair = longint'(vtx_data[140:110]);
      if (vtx_data[141] && !vertex_edge.exists(2 * pair)) vertex_edge[2 * pair] = edge_now();
      if (vtx_data[142] && !vertex_edge.exists(2 * pair + 1)) vertex_edge[2 * pair + 1] = edge_now();
    end
  end

  // scenario state
  random_source    content;
  longint unsigned indices[$];
  bit [54:0]       positions[longint unsigned];
  bit              keeps[$];
  int              failures;

  task automatic start_scenario();
    @(negedge clk);
    rst_n = 1'b0;
    flush_bench();
    repeat (10) @(negedge clk);
    staging_log.delete();
    index_edge.delete();
    vertex_edge.delete();
    indices.delete();
    positions.delete();
    keeps.delete();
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

  function automatic void queue_indices(bit [1:0] cull, bit [31:0] draw_id);
    idx_beat_t beat;
    int taken;
    u_idx_source.push(config_beat(cull, 1'b0, 1'b0, draw_id, 64'h0000_0040_0000, '0));
    taken = 0;
    while (1) begin
      int count;
      count = indices.size() - taken < 16 ? indices.size() - taken : 16;
      beat.cfg = 1'b0;
      beat.last = taken + count == indices.size();
      beat.count = 5'(count);
      beat.data = '0;
      for (int k = 0; k < count; k++) beat.data[16*k +: 16] = indices[taken + k][15:0];
      beat.delay = 0;
      u_idx_source.push(beat);
      taken += count;
      if (beat.last) break;
    end
  endfunction

  task automatic wait_done();
    longint start;
    start = edge_now();
    while (checked_draws == 0 || !u_idx_source.idle() || !u_vtx_source.idle()) begin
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
      $display("LATENCY FAIL: %s: %0d cycles, the limit is 17", scenario, worst);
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

  initial begin
    rst_n = 1'b0;
    failures = 0;
    content = new(64'd11);
    peak_rate();
    sparse_survivors();
    single_triangle();
    if (failures == 0 && errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d latency failures, %0d bench errors", failures, errors);
    end
    $finish;
  end

endmodule
