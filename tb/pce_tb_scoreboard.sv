module pce_tb_scoreboard
  import pce_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         idx_valid,
  input  logic         idx_ready,
  input  logic [255:0] idx_data,
  input  logic         idx_cfg,
  input  logic         idx_last,
  input  logic [4:0]   idx_count,
  input  logic         vtx_valid,
  input  logic         vtx_ready,
  input  logic [143:0] vtx_data,
  input  logic         done_valid,
  input  logic [31:0]  done_draw_id,
  input  logic         done_error
);

  typedef struct {
    int              stream;
    bit              first;
    bit              limited;
    longint unsigned pair;
    longint          cycle;
  } vertex_hold_t;

  draw_model    draws[$];
  stream_model  streams[$];
  done_event_t  done_queue[$];
  idx_beat_t    index_late;
  bit           index_late_valid;
  vertex_hold_t hold;
  bit           holding;
  bit           ready_due;
  longint       ready_due_cycle;
  longint unsigned ready_due_pair;
  bit           draw_open;
  bit           last_size32;
  int           pending_dropped;
  int           next_check;
  int           scanned;
  int           writes_at[longint unsigned][$];
  longint       cycle;
  bit           trace;

  initial begin
    trace = $test$plusargs("trace");
    index_late_valid = 1'b0;
    holding = 1'b0;
    ready_due = 1'b0;
    draw_open = 1'b0;
    last_size32 = 1'b0;
    pending_dropped = 0;
    next_check = 0;
    scanned = 0;
    cycle = 0;
  end

  function automatic void flush();
    draws.delete();
    streams.delete();
    done_queue.delete();
    writes_at.delete();
    index_late_valid = 1'b0;
    holding = 1'b0;
    ready_due = 1'b0;
    draw_open = 1'b0;
    last_size32 = 1'b0;
    pending_dropped = 0;
    next_check = 0;
    scanned = 0;
  endfunction

  function automatic void close_draw(draw_model draw);
    draw.closed = 1'b1;
    draw.triangles = draw.indices.size() / 3;
    draw.dropped += draw.indices.size() % 3;
    draw_open = 1'b0;
  endfunction

  // index beats, split into draws
  function automatic void take_index_beat(bit cfg, bit last, bit [4:0] count, bit [255:0] data);
    int capacity;
    int taken;
    if (cfg) begin
      draw_model draw;
      if (draw_open) begin
        close_draw(draws[draws.size() - 1]);
      end
      draw = new();
      draw.cull = data[1:0];
      draw.front_cw = data[2];
      draw.size32 = data[3];
      draw.draw_id = data[63:32];
      draw.base = {16'd0, data[111:70], 6'd0};
      draw.dropped = pending_dropped;
      draw.highest = 0;
      draw.grouped = 0;
      draw.closed = 1'b0;
      draw.resolved = 1'b0;
      pending_dropped = 0;
      draws.push_back(draw);
      draw_open = 1'b1;
      last_size32 = data[3];
      return;
    end

    capacity = last_size32 ? 8 : 16;
    taken = last && int'(count) < capacity ? int'(count) : capacity;
    if (!draw_open) begin
      pending_dropped += taken;
      return;
    end
    for (int k = 0; k < taken; k++) begin
      if (last_size32) begin
        draws[draws.size() - 1].indices.push_back(longint'(data[32*k +: 32]));
      end else begin
        draws[draws.size() - 1].indices.push_back(longint'(data[16*k +: 16]));
      end
    end
    begin
      draw_model draw;
      draw = draws[draws.size() - 1];
      for (; draw.grouped + 3 <= draw.indices.size(); draw.grouped += 3) begin
        for (int c = 0; c < 3; c++) begin
          if (draw.indices[draw.grouped + c] > draw.highest) begin
            draw.highest = draw.indices[draw.grouped + c];
          end
        end
      end
    end
    if (last) begin
      close_draw(draws[draws.size() - 1]);
    end
  endfunction

  // vertex port rules
  // the bench knows triangles only as the index port takes them, so its highest corner is never below the
  // engine's. Dispatch is not visible at the ports, so a draw counts as finished once its last index beat,
  // or the packet that closes it, has been taken.
  // The simulator may evaluate both operands of && and ||, so a queue of class handles is never indexed
  // past its end inside one condition, where the null handle would stop the simulation.
  function automatic bit draw_closed(int number);
    if (number < 0 || number >= draws.size()) begin
      return 1'b0;
    end
    return draws[number].closed;
  endfunction

  function automatic longint unsigned draw_highest(int number);
    return number < draws.size() ? draws[number].highest : 0;
  endfunction

  function automatic bit beat_allowed(vertex_hold_t beat);
    if (beat.first && !draw_closed(beat.stream - 1)) begin
      return 1'b0;
    end
    if (!beat.limited || draw_closed(beat.stream)) begin
      return 1'b1;
    end
    return beat.pair <= draw_highest(beat.stream) / 2 + LOOK_AHEAD_PAIRS;
  endfunction

  function automatic string hold_reason(vertex_hold_t beat);
    if (beat.first && !draw_closed(beat.stream - 1)) begin
      return $sformatf("first beat of stream %0d, draw %0d still open", beat.stream, beat.stream - 1);
    end
    return $sformatf("pair %0d of stream %0d, highest corner %0d", beat.pair, beat.stream,
                     draw_highest(beat.stream));
  endfunction

  // The open draw has no index yet and no beat of its stream has been allowed. A held first beat above the
  // look-ahead then waits for the packet that closes the draw. While an index beat taken at the last edge is
  // not yet in the model, the answer is no, since that beat may have closed the draw.
  function automatic bit open_draw_unstarted();
    int open;
    if (!draw_open || index_late_valid) begin
      return 1'b0;
    end
    open = draws.size() - 1;
    if (draws[open].indices.size() != 0) begin
      return 1'b0;
    end
    if (streams.size() <= open) begin
      return 1'b1;
    end
    return streams.size() == open + 1 && holding && streams[open].beats == 1;
  endfunction

  // vertex beats, split into streams
  function automatic void take_vertex_beat(bit [143:0] data);
    stream_model stream;
    vertex_hold_t beat;
    longint unsigned pair;
    bit opened;

    // the port holds at most one beat that the rules do not allow yet
    if (holding) begin
      if (!streams[hold.stream].overrun) begin
        streams[hold.stream].overrun = 1'b1;
        fail($sformatf("vertex beat taken at cycle %0d while the beat taken at cycle %0d was not yet allowed (%s)",
                       cycle, hold.cycle, hold_reason(hold)));
      end
    end

    beat.first = 1'b0;
    opened = streams.size() > 0;
    if (opened) begin
      opened = !streams[streams.size() - 1].closed;
    end
    if (!opened) begin
      stream = new();
      stream.delivered = 1'b0;
      stream.beats = 0;
      stream.closed = 1'b0;
      stream.overrun = 1'b0;
      streams.push_back(stream);
      beat.first = streams.size() > 1;
    end
    stream = streams[streams.size() - 1];
    stream.beats++;
    pair = longint'(data[140:110]);
    beat.stream = streams.size() - 1;
    beat.pair = pair;
    beat.cycle = cycle;

    // a beat at or below the highest delivered pair is ignored
    beat.limited = (data[141] || data[142]) && (!stream.delivered || pair > stream.highest_pair);
    if (beat.limited) begin
      if (data[141]) begin
        stream.vertices[2 * pair] = data[54:0];
      end
      if (data[142]) begin
        stream.vertices[2 * pair + 1] = data[109:55];
      end
      stream.delivered = 1'b1;
      stream.highest_pair = pair;
    end
    if (data[143]) begin
      stream.closed = 1'b1;
    end

    hold = beat;
    holding = !beat_allowed(beat);

    // The port stalls only behind a beat that the rules do not yet allow (interface specification, Vertex
    // beats and Residency). A beat with no valid vertex, or one within the look-ahead of pair 0, is allowed
    // whatever the draw's triangles are, so vtx_ready must still be high at the next edge. The first beat
    // of a later stream waits for a dispatch that the ports do not show, and is left out.
    ready_due = !beat.first && (!(data[141] || data[142]) || pair <= LOOK_AHEAD_PAIRS);
    ready_due_cycle = cycle;
    ready_due_pair = pair;
    if (trace && holding) begin
      $display("%0d: vertex beat held (%s)", cycle, hold_reason(beat));
    end
  endfunction

  function automatic int take_write(longint unsigned addr);
    for (; scanned < line_writes.size(); scanned++) begin
      writes_at[line_writes[scanned].addr].push_back(scanned);
    end
    if (!writes_at.exists(addr) || writes_at[addr].size() == 0) begin
      return -1;
    end
    line_writes[writes_at[addr][0]].consumed = 1'b1;
    return writes_at[addr].pop_front();
  endfunction

  function automatic void check_draw(draw_model draw, done_event_t done);
    int lines;
    bit index_error;
    longint last_response;
    longint last_write;
    longint first_write;
    bit [511:0] record;
    bit [511:0] mask;
    int position;
    string name;
    name = $sformatf("draw %0h", draw.draw_id);
    lines = (12 * draw.survivors + 63) / 64;
    index_error = 1'b0;
    last_response = -1;
    last_write = -1;
    first_write = -1;

    if (done.draw_id != draw.draw_id) begin
      fail($sformatf("%s: done_draw_id %0h", name, done.draw_id));
    end

    // index lines
    for (int j = 0; j < lines; j++) begin
      longint unsigned addr;
      int found;
      bit [511:0] expected;
      bit [63:0] strobe;
      addr = draw.base + 64 + 64 * longint'(j);
      found = take_write(addr);
      if (found < 0) begin
        fail($sformatf("%s: index line %0d at %h not written", name, j, addr));
        continue;
      end
      expected = '0;
      strobe = '0;
      for (int p = 0; p < 16; p++) begin
        position = 16 * j + p;
        if (position < draw.words.size()) begin
          expected[32*p +: 32] = draw.words[position][31:0];
          strobe[4*p +: 4] = 4'hf;
        end
      end
      mask = '0;
      for (int b = 0; b < 64; b++) begin
        mask[8*b +: 8] = {8{strobe[b]}};
      end
      if (line_writes[found].strb != strobe) begin
        fail($sformatf("%s: line %0d at %h strobe %h, expected %h", name, j, addr, line_writes[found].strb, strobe));
      end
      if ((line_writes[found].data & mask) != expected) begin
        fail($sformatf("%s: line %0d at %h data %h, expected %h", name, j, addr, line_writes[found].data & mask, expected));
      end
      if (line_writes[found].cycle <= last_write) begin
        fail($sformatf("%s: line %0d at %h written out of address order", name, j, addr));
      end
      if (first_write < 0) begin
        first_write = line_writes[found].cycle;
      end
      last_write = line_writes[found].cycle;
      if (!bursts[line_writes[found].burst].responded) begin
        fail($sformatf("%s: line %0d has no response before done", name, j));
      end else begin
        index_error = index_error | bursts[line_writes[found].burst].error;
        if (bursts[line_writes[found].burst].response_cycle > last_response) begin
          last_response = bursts[line_writes[found].burst].response_cycle;
        end
      end
    end

    // argument record
    record = '0;
    record[0 +: 32] = 32'(3 * draw.survivors);
    record[32 +: 32] = 32'd1;
    record[64 +: 32] = 32'd16;
    record[160 +: 32] = draw.draw_id;
    record[192 +: 32] = 32'(draw.survivors);
    record[224 +: 32] = 32'(draw.triangles);
    record[256 +: 32] = 32'(draw.untested);
    record[288 +: 32] = 32'(draw.dropped);
    record[320 +: 32] = {31'd0, index_error};
    begin
      int found;
      found = take_write(draw.base);
      if (found < 0) begin
        fail($sformatf("%s: record at %h not written", name, draw.base));
      end else begin
        burst_t burst;
        burst = bursts[line_writes[found].burst];
        if (line_writes[found].strb != '1) begin
          fail($sformatf("%s: record strobe %h", name, line_writes[found].strb));
        end
        if (line_writes[found].data != record) begin
          fail($sformatf("%s: record %h, expected %h", name, line_writes[found].data, record));
        end
        if (burst.beats != 1) begin
          fail($sformatf("%s: record sent in a burst of %0d beats", name, burst.beats));
        end
        if (burst.first_cycle <= last_response || line_writes[found].first_cycle <= last_response) begin
          fail($sformatf("%s: record offered before the last index line response", name));
        end
        if (!burst.responded) begin
          fail($sformatf("%s: done before the record response", name));
        end else begin
          if (done.cycle <= burst.response_cycle) begin
            fail($sformatf("%s: done_valid not after the record response", name));
          end
          if (done.error != (index_error | burst.error)) begin
            fail($sformatf("%s: done_error %0b, expected %0b", name, done.error, index_error | burst.error));
          end
        end
      end
    end

    if (measure_enable && draw.draw_id == measure_id) begin
      measure_first_cycle = first_write;
      measure_last_cycle = last_write;
      measure_triangles = draw.triangles;
    end
    begin
      draw_summary_t summary;
      summary.draw_id = draw.draw_id;
      summary.triangles = draw.triangles;
      summary.survivors = draw.survivors;
      summary.untested = draw.untested;
      summary.dropped = draw.dropped;
      summary.error = done.error;
      summaries.push_back(summary);
      if ($test$plusargs("verbose")) begin
        $display("draw %0h: %0d triangles, %0d kept, %0d untested, %0d dropped, error %0b, %0d lines",
                 draw.draw_id, draw.triangles, draw.survivors, draw.untested, draw.dropped, done.error, lines);
      end
    end
    checked_draws++;
    checked_lines += lines + 1;
  endfunction

  function automatic void check_ready_draws();
    while (next_check < draws.size()) begin
      if (!draws[next_check].closed || streams.size() <= next_check) begin
        break;
      end
      if (!streams[next_check].closed) begin
        break;
      end
      if (!draws[next_check].resolved) begin
        resolve_draw(draws[next_check], streams[next_check]);
      end
      if (done_queue.size() == 0) begin
        break;
      end
      check_draw(draws[next_check], done_queue.pop_front());
      next_check++;
    end
    if (done_queue.size() > 0 && next_check >= draws.size()) begin
      fail($sformatf("done_valid for draw %0h with no draw waiting", done_queue[0].draw_id));
      void'(done_queue.pop_front());
    end
  endfunction

  // end-of-run checks
  function automatic void final_check();
    for (; scanned < line_writes.size(); scanned++) begin
      writes_at[line_writes[scanned].addr].push_back(scanned);
    end
    if (draw_open) begin
      fail("a draw is still open at the end");
    end
    if (next_check != draws.size()) begin
      fail($sformatf("%0d of %0d draws completed", next_check, draws.size()));
    end
    if (streams.size() != draws.size()) begin
      fail($sformatf("%0d vertex streams for %0d draws", streams.size(), draws.size()));
    end
    foreach (line_writes[k]) begin
      if (!line_writes[k].consumed) begin
        fail($sformatf("unexpected or repeated write of line %h", line_writes[k].addr));
      end
    end
    foreach (bursts[k]) begin
      if (!bursts[k].responded) begin
        fail($sformatf("burst at %h never completed", bursts[k].addr));
      end
    end
  endfunction

  // vtx_ready is a register and every input is registered before use, so a vertex beat taken at one edge
  // can only depend on index beats taken two or more edges before. index beats therefore reach the model
  // one edge late, and a held beat is judged again in every cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      if (holding && beat_allowed(hold)) begin
        holding = 1'b0;
      end
      if (ready_due && !vtx_ready) begin
        fail($sformatf("vtx_ready low at cycle %0d behind pair %0d taken at cycle %0d, a beat the look-ahead always allows",
                       cycle, ready_due_pair, ready_due_cycle));
      end
      ready_due = 1'b0;
      if (vtx_valid && vtx_ready) begin
        if (trace) begin
          $display("%0d: vertex beat last %0b odd %0b even %0b pair %0d", cycle, vtx_data[143], vtx_data[142],
                   vtx_data[141], vtx_data[140:110]);
        end
        take_vertex_beat(vtx_data);
      end

      if (index_late_valid) begin
        take_index_beat(index_late.cfg, index_late.last, index_late.count, index_late.data);
      end
      index_late_valid = idx_valid && idx_ready;
      if (index_late_valid) begin
        if (trace) begin
          $display("%0d: index beat cfg %0b last %0b count %0d data %h", cycle, idx_cfg, idx_last, idx_count, idx_data[127:0]);
        end
        index_late.cfg = idx_cfg;
        index_late.last = idx_last;
        index_late.count = idx_count;
        index_late.data = idx_data;
      end

      if (done_valid) begin
        done_event_t done;
        done.draw_id = done_draw_id;
        done.error = done_error;
        done.cycle = cycle;
        done_queue.push_back(done);
        done_log.push_back(done);
      end
      check_ready_draws();
    end
    cycle++;
  end

endmodule
