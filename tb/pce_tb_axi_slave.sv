module pce_tb_axi_slave
  import pce_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [511:0] axi_wdata,
  input  logic [63:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp
);

  typedef struct {
    bit [511:0] data;
    bit [63:0]  strb;
    bit         last;
    longint     first_cycle;
    longint     cycle;
  } w_beat_t;

  typedef struct {
    int cycles;
    int aw_percent;
    int w_percent;
    int b_percent;
    bit w_toggle;
  } phase_t;

  typedef struct {
    int     burst;
    longint due;
    bit     error;
    bit     listed;
    bit     bad_id;
  } response_t;

  random_source random;
  int           aw_ready_percent;
  int           w_ready_percent;
  int           b_ready_percent;
  int           b_delay_max;
  int           error_percent;
  int           bad_id_percent;
  bit           error_lines[longint unsigned];
  phase_t       phases[$];
  int           phase;
  int           phase_left;
  bit           ready_after_valid;

  longint    cycle;
  w_beat_t   w_queue[$];
  response_t responses[$];
  int        filling;
  int        filled_beats;

  bit          aw_waiting;
  longint      aw_first;
  bit [63:0]   aw_payload;
  bit          w_waiting;
  longint      w_first;
  bit [576:0]  w_payload;

  bit aw_ready_reg;
  bit w_ready_reg;
  bit b_valid_reg;
  bit reset_seen;

  initial begin
    random = new(64'h3c);
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_ready_percent = 100;
    b_delay_max = 0;
    error_percent = 0;
    bad_id_percent = 0;
    phase = 0;
    phase_left = 0;
    ready_after_valid = 1'b0;
    cycle = 0;
    filling = 0;
    filled_beats = 0;
    aw_waiting = 1'b0;
    aw_first = 0;
    aw_payload = '0;
    w_waiting = 1'b0;
    w_first = 0;
    w_payload = '0;
    aw_ready_reg = 1'b0;
    w_ready_reg = 1'b0;
    b_valid_reg = 1'b0;
    reset_seen = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
  end

  assign axi_awready = aw_ready_reg && rst_n;
  assign axi_wready = w_ready_reg && rst_n;
  assign axi_bvalid = b_valid_reg && rst_n;

  function automatic void setup(int aw_percent, int w_percent, int b_percent, int delay_max,
                                int error_chance, int bad_id_chance, bit [63:0] seed);
    aw_ready_percent = aw_percent;
    w_ready_percent = w_percent;
    b_ready_percent = b_percent;
    b_delay_max = delay_max;
    error_percent = error_chance;
    bad_id_percent = bad_id_chance;
    random = new(seed);
    phases.delete();
    phase = 0;
    phase_left = 0;
    ready_after_valid = 1'b0;
  endfunction

  // stall phases, repeated in order until the next setup
  function automatic void add_phase(int cycles, int aw_percent, int w_percent, int b_percent, bit w_toggle = 1'b0);
    phase_t next;
    next.cycles = cycles;
    next.aw_percent = aw_percent;
    next.w_percent = w_percent;
    next.b_percent = b_percent;
    next.w_toggle = w_toggle;
    phases.push_back(next);
    if (phases.size() == 1) begin
      phase_left = cycles;
    end
  endfunction

  // AXI allows a slave to wait for valid before it raises ready
  function automatic void wait_for_valid(bit enable);
    ready_after_valid = enable;
  endfunction

  function automatic void add_error_line(longint unsigned addr);
    error_lines[addr] = 1'b1;
  endfunction

  function automatic void flush();
    w_queue.delete();
    responses.delete();
    error_lines.delete();
    filling = 0;
    filled_beats = 0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    b_valid_reg = 1'b0;
    aw_ready_reg = 1'b0;
    w_ready_reg = 1'b0;
  endfunction

  function automatic bit idle();
    return responses.size() == 0 && w_queue.size() == 0 && filling == bursts.size() && !b_valid_reg;
  endfunction

  function automatic void store_line(longint unsigned addr, w_beat_t beat);
    line_write_t write;
    image_line_t line;
    write.addr = addr;
    write.data = beat.data;
    write.strb = beat.strb;
    write.burst = filling;
    write.first_cycle = beat.first_cycle;
    write.cycle = beat.cycle;
    write.consumed = 1'b0;
    line_writes.push_back(write);

    if (memory.exists(addr)) begin
      line = memory[addr];
    end else begin
      line.data = '0;
      line.strb = '0;
    end
    for (int b = 0; b < 64; b++) begin
      if (beat.strb[b]) begin
        line.data[8*b +: 8] = beat.data[8*b +: 8];
      end
    end
    line.strb = line.strb | beat.strb;
    memory[addr] = line;
  endfunction

  // pair W beats with bursts in order, since W may run ahead of AW
  function automatic void match_beats();
    while (w_queue.size() > 0 && filling < bursts.size()) begin
      w_beat_t beat;
      longint unsigned addr;
      bit last_expected;
      beat = w_queue.pop_front();
      addr = bursts[filling].addr + 64 * longint'(filled_beats);
      last_expected = filled_beats == bursts[filling].beats - 1;
      if (beat.last != last_expected) begin
        fail($sformatf("WLAST %0b on beat %0d of a %0d-beat burst at %h", beat.last, filled_beats,
                       bursts[filling].beats, bursts[filling].addr));
      end
      store_line(addr, beat);
      filled_beats++;
      if (filled_beats == bursts[filling].beats) begin
        response_t response;
        bit error;
        bit listed;
        error = random.chance(error_percent);
        listed = 1'b0;
        for (int k = 0; k < bursts[filling].beats; k++) begin
          if (error_lines.exists(bursts[filling].addr + 64 * longint'(k))) begin
            listed = 1'b1;
          end
        end
        response.burst = filling;
        response.due = cycle + longint'(random.range(0, b_delay_max));
        response.error = error || listed;
        response.listed = listed;
        response.bad_id = 1'b0;
        if (error && !listed && random.chance(bad_id_percent)) begin
          response.bad_id = 1'b1;
        end
        responses.push_back(response);
        filling++;
        filled_beats = 0;
      end
    end
  endfunction

  always @(posedge clk) begin
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit b_next;
    int aw_percent;
    int w_percent;
    int b_percent;
    bit w_toggle;
    aw_fire = axi_awvalid && axi_awready;
    w_fire = axi_wvalid && axi_wready;
    b_fire = axi_bvalid && axi_bready;
    b_next = b_valid_reg;
    aw_percent = aw_ready_percent;
    w_percent = w_ready_percent;
    b_percent = b_ready_percent;
    w_toggle = 1'b0;
    if (phases.size() > 0) begin
      aw_percent = phases[phase].aw_percent;
      w_percent = phases[phase].w_percent;
      b_percent = phases[phase].b_percent;
      w_toggle = phases[phase].w_toggle;
    end

    if (rst_n) begin
      // fixed fields hold in every cycle, not only with awvalid
      if (reset_seen && (axi_awid != 4'd0 || axi_awsize != 3'd6 || axi_awburst != 2'd1)) begin
        fail($sformatf("AWID %0d, AWSIZE %0d, AWBURST %0d", axi_awid, axi_awsize, axi_awburst));
      end

      // address channel
      if (aw_waiting && (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} != aw_payload)) begin
        fail("AW payload or valid changed before awready");
      end
      if (axi_awvalid && !aw_waiting) begin
        aw_first = cycle;
      end
      if (aw_fire) begin
        burst_t burst;
        if (axi_awlen > 8'd15) fail($sformatf("AWLEN %0d", axi_awlen));
        if (axi_awaddr[5:0] != 6'd0) fail($sformatf("AWADDR %h not line aligned", axi_awaddr));
        if (int'(axi_awaddr[11:6]) + int'(axi_awlen) > 63) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", axi_awaddr, axi_awlen + 1));
        end
        burst.addr = {16'd0, axi_awaddr[47:6], 6'd0};
        burst.beats = int'(axi_awlen) + 1;
        burst.first_cycle = aw_first;
        burst.responded = 1'b0;
        burst.error = 1'b0;
        burst.response_cycle = 0;
        bursts.push_back(burst);
      end
      aw_waiting = axi_awvalid && !axi_awready;
      aw_payload = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};

      // write data channel
      if (w_waiting && (!axi_wvalid || {axi_wlast, axi_wstrb, axi_wdata} != w_payload)) begin
        fail("W payload or valid changed before wready");
      end
      if (axi_wvalid && !w_waiting) begin
        w_first = cycle;
      end
      if (w_fire) begin
        w_beat_t beat;
        beat.data = axi_wdata;
        beat.strb = axi_wstrb;
        beat.last = axi_wlast;
        beat.first_cycle = w_first;
        beat.cycle = cycle;
        w_queue.push_back(beat);
      end
      w_waiting = axi_wvalid && !axi_wready;
      w_payload = {axi_wlast, axi_wstrb, axi_wdata};

      match_beats();

      // write response channel
      if (b_fire) begin
        response_t done;
        done = responses.pop_front();
        bursts[done.burst].responded = 1'b1;
        bursts[done.burst].error = done.error;
        bursts[done.burst].response_cycle = cycle;
        b_next = 1'b0;
      end
      if (!b_next && responses.size() > 0 && responses[0].due <= cycle && random.chance(b_percent)) begin
        b_next = 1'b1;
        axi_bid <= responses[0].bad_id ? 4'(random.range(1, 15)) : 4'd0;
        if (responses[0].listed) begin
          axi_bresp <= 2'd2;
        end else if (responses[0].error && !responses[0].bad_id) begin
          axi_bresp <= 2'(random.range(2, 3));
        end else begin
          axi_bresp <= 2'd0;
        end
      end

      aw_ready_reg <= random.chance(aw_percent);
      w_ready_reg <= w_toggle ? !w_ready_reg : random.chance(w_percent);
      if (ready_after_valid && !(axi_awvalid && !aw_fire)) begin
        aw_ready_reg <= 1'b0;
      end
      if (ready_after_valid && !(axi_wvalid && !w_fire)) begin
        w_ready_reg <= 1'b0;
      end

      if (phases.size() > 0) begin
        phase_left--;
        if (phase_left <= 0) begin
          phase = (phase + 1) % phases.size();
          phase_left = phases[phase].cycles;
        end
      end
    end else begin
      reset_seen = 1'b1;
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      b_next = 1'b0;
      aw_ready_reg <= 1'b0;
      w_ready_reg <= 1'b0;
    end

    b_valid_reg <= b_next;
    cycle++;
  end

endmodule
