module pce_lane_harness #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  output logic first_reset_done,
  output logic done,
  output int   errors
);

  localparam int RESULT_CREDITS = 12;

  logic        rst_n;
  logic        tri_valid;
  logic        tri_token;
  logic        tri_untested;
  logic [1:0]  tri_cull;
  logic        tri_front_cw;
  logic [95:0] tri_index;
  logic        tri_credit;
  logic [5:0]  vw_addr;
  logic        vw_even_valid;
  logic        vw_odd_valid;
  logic [54:0] vw_even;
  logic [54:0] vw_odd;
  logic        res_valid;
  logic        res_token;
  logic        res_keep;
  logic        res_untested;
  logic [95:0] res_index;
  logic        res_credit;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  pce_lane #(
    .TRI_QUEUE_DEPTH (DEPTH),
    .RESULT_CREDITS  (RESULT_CREDITS)
  ) u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .tri_valid     (tri_valid),
    .tri_token     (tri_token),
    .tri_untested  (tri_untested),
    .tri_cull      (tri_cull),
    .tri_front_cw  (tri_front_cw),
    .tri_index     (tri_index),
    .tri_credit    (tri_credit),
    .vw_addr       (vw_addr),
    .vw_even_valid (vw_even_valid),
    .vw_odd_valid  (vw_odd_valid),
    .vw_even       (vw_even),
    .vw_odd        (vw_odd),
    .res_valid     (res_valid),
    .res_token     (res_token),
    .res_keep      (res_keep),
    .res_untested  (res_untested),
    .res_index     (res_index),
    .res_credit    (res_credit),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // spine state
  int          queue_credits;
  int          taken;
  int          returned;
  longint      return_due [$];
  logic [96:0] sent [$];
  longint      hold_until;
  int          send_percent;
  int          long_percent;
  logic [5:0]  last_write_addr;
  bit          last_write;

  // statistics
  longint cycle;
  longint full_cycles;
  longint zero_credit_cycles;
  longint triangles;
  longint tokens;
  longint untested;
  longint writes;
  longint dropped_writes;
  longint results;

  initial begin
    first_reset_done = 1'b0;
    done = 1'b0;
    errors = 0;
    cycle = 0;
    full_cycles = 0;
    zero_credit_cycles = 0;
    triangles = 0;
    tokens = 0;
    untested = 0;
    writes = 0;
    dropped_writes = 0;
    results = 0;
    send_percent = 90;
    long_percent = 10;
    last_write = 1'b0;
    last_write_addr = '0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("LANE FAIL depth %0d cycle %0d: %s", DEPTH, cycle, message);
    end
  endfunction

  function automatic void quiet();
    tri_valid = 1'b0;
    tri_token = 1'b0;
    tri_untested = 1'b0;
    tri_cull = '0;
    tri_front_cw = 1'b0;
    tri_index = '0;
    vw_addr = '0;
    vw_even_valid = 1'b0;
    vw_odd_valid = 1'b0;
    vw_even = '0;
    vw_odd = '0;
    res_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  function automatic void scramble();
    tri_valid = 1'($urandom);
    tri_token = 1'($urandom);
    tri_untested = 1'($urandom);
    tri_cull = 2'($urandom);
    tri_front_cw = 1'($urandom);
    tri_index = {$urandom, $urandom, $urandom};
    vw_addr = 6'($urandom);
    vw_even_valid = 1'($urandom);
    vw_odd_valid = 1'($urandom);
    vw_even = 55'({$urandom, $urandom});
    vw_odd = 55'({$urandom, $urandom});
    res_credit = 1'($urandom);
    scan_en = 1'($urandom);
    scan_in = 4'($urandom);
  endfunction

  function automatic void clear_spine();
    queue_credits = DEPTH;
    taken = 0;
    returned = 0;
    return_due.delete();
    sent.delete();
    hold_until = 0;
    last_write = 1'b0;
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
  endtask

  // The lane still takes its inputs at the first edge with rst_n low, so
  // they are quiet there unless rst_n is low from the start. Inputs are
  // random from the second low edge on, and quiet again at the first high
  // edge, where the lane's own reset still holds.
  task automatic reset_lane(int length, bit from_start);
    clear_spine();
    rst_n = 1'b0;
    if (from_start) begin
      scramble();
    end else begin
      quiet();
    end
    for (int edges = 1; edges <= length; edges++) begin
      next_cycle();
      if (edges >= 2 && (res_valid || tri_credit)) begin
        fail("res_valid or tri_credit high from the second edge of reset");
      end
      if (edges < length) begin
        scramble();
      end
    end
    rst_n = 1'b1;
    quiet();
    next_cycle();
    if (res_valid || tri_credit) begin
      fail("res_valid or tri_credit high at the first edge after reset");
    end
  endtask

  function automatic int credit_delay();
    if ($urandom_range(99) < long_percent) begin
      return $urandom_range(60, 10);
    end
    return $urandom_range(3, 0);
  endfunction

  // outputs as the spine takes them at the coming edge
  function automatic void observe();
    logic [96:0] expected;

    if (tri_credit) begin
      queue_credits++;
      if (queue_credits > DEPTH) begin
        fail("tri_credit beyond the queue depth");
      end
    end

    if (res_valid) begin
      results++;
      if (taken - returned >= RESULT_CREDITS) begin
        fail("result sent without a result credit");
      end
      if (sent.size() == 0) begin
        fail("result with no triangle outstanding");
      end else begin
        expected = sent.pop_front();
        if (res_token != expected[96]) begin
          fail($sformatf("res_token %0b, expected %0b", res_token, expected[96]));
        end else if (expected[96] && res_index[31:0] != expected[31:0]) begin
          fail($sformatf("token count %0h, expected %0h", res_index[31:0], expected[31:0]));
        end else if (!expected[96] && res_index != expected[95:0]) begin
          fail($sformatf("res_index %0h, expected %0h", res_index, expected[95:0]));
        end
      end
      taken++;
      return_due.push_back(cycle + longint'(credit_delay()));
    end
  endfunction

  function automatic logic [31:0] pick_corner(bit write, logic [5:0] write_addr);
    case ($urandom_range(9))
      0, 1: return write ? {25'($urandom), write_addr, 1'($urandom)} : 32'($urandom_range(15));
      2, 3: return last_write ? {25'($urandom), last_write_addr, 1'($urandom)} : 32'($urandom_range(15));
      4, 5: return 32'($urandom_range(15));
      6, 7: return 32'($urandom_range(127));
      default: return $urandom;
    endcase
  endfunction

  function automatic void drive(bit send);
    int kind;
    logic [6:0] slot;

    quiet();

    if (return_due.size() != 0 && return_due[0] <= cycle && cycle >= hold_until) begin
      res_credit = 1'b1;
      void'(return_due.pop_front());
      returned++;
    end

    // vertex write
    if ($urandom_range(99) < 40) begin
      vw_addr = $urandom_range(1) ? 6'($urandom_range(7)) : 6'($urandom);
      kind = $urandom_range(2);
      vw_even_valid = kind != 1;
      vw_odd_valid = kind != 0;
      vw_even = 55'({$urandom, $urandom});
      vw_odd = 55'({$urandom, $urandom});
    end

    // triangle or token
    if (send && queue_credits > 0 && $urandom_range(99) < send_percent) begin
      tri_valid = 1'b1;
      tri_cull = 2'($urandom);
      tri_front_cw = 1'($urandom);
      kind = $urandom_range(99);
      if (kind < 10) begin
        tri_token = 1'b1;
        tri_index = {$urandom, $urandom, $urandom};
        tokens++;
      end else begin
        tri_untested = kind < 25;
        for (int k = 0; k < 3; k++) begin
          tri_index[32*k +: 32] = pick_corner(vw_even_valid || vw_odd_valid, vw_addr);
        end
        if (tri_untested) begin
          untested++;
        end else begin
          triangles++;
        end
      end

      // a tested triangle never reads a vertex written in the same cycle
      if (!tri_token && !tri_untested) begin
        for (int k = 0; k < 3; k++) begin
          slot = tri_index[32*k +: 7];
          if (vw_addr == slot[6:1]) begin
            if (!slot[0] && vw_even_valid) begin
              vw_even_valid = 1'b0;
              dropped_writes++;
            end
            if (slot[0] && vw_odd_valid) begin
              vw_odd_valid = 1'b0;
              dropped_writes++;
            end
          end
        end
      end

      sent.push_back({tri_token, tri_index});
      queue_credits--;
    end

    last_write = vw_even_valid || vw_odd_valid;
    last_write_addr = vw_addr;
    if (last_write) begin
      writes++;
    end

    if (int'(u_lane.u_tri_queue.count) == DEPTH) begin
      full_cycles++;
    end
    if (taken - returned == RESULT_CREDITS) begin
      zero_credit_cycles++;
    end
  endfunction

  task automatic traffic(int length);
    repeat (length) begin
      if ($urandom_range(299) == 0) begin
        case ($urandom_range(4))
          0: send_percent = 100;
          1: send_percent = 90;
          2: send_percent = 60;
          3: send_percent = 25;
          default: send_percent = 5;
        endcase
        case ($urandom_range(2))
          0: long_percent = 0;
          1: long_percent = 5;
          default: long_percent = 30;
        endcase
      end
      if ($urandom_range(399) == 0) begin
        hold_until = cycle + longint'($urandom_range(120, 20));
      end
      observe();
      drive(1'b1);
      next_cycle();
    end
  endtask

  task automatic drain();
    longint limit;

    limit = cycle + 4000;
    long_percent = 0;
    hold_until = 0;
    while ((sent.size() != 0 || return_due.size() != 0 || queue_credits != DEPTH) && cycle < limit) begin
      observe();
      drive(1'b0);
      next_cycle();
    end
    if (cycle >= limit) begin
      fail($sformatf("no drain: %0d results due, %0d credits due, %0d queue credits",
                     sent.size(), return_due.size(), queue_credits));
    end
    repeat (20) begin
      observe();
      drive(1'b0);
      next_cycle();
    end
  endtask

  function automatic void send_triangle(logic [95:0] index);
    quiet();
    tri_valid = 1'b1;
    tri_index = index;
    sent.push_back({1'b0, index});
    queue_credits--;
  endfunction

  // one rule broken from the ports, or with the queue's pop forced
  task automatic violate(string violation);
    traffic(400);
    drain();
    quiet();
    repeat (4) next_cycle();

    case (violation)
      "credit": begin
        $display("VIOLATION credit depth %0d cycle %0d", DEPTH, cycle);
        res_credit = 1'b1;
        next_cycle();
      end

      "full": begin
        // spend every result credit, then fill the queue exactly
        for (int k = 0; k < RESULT_CREDITS + DEPTH; ) begin
          quiet();
          if (queue_credits > 0) begin
            send_triangle({32'd2, 32'd1, (k % 2 == 1) ? 32'd64 : 32'd0});
            k++;
          end
          next_cycle();
          if (tri_credit) begin
            queue_credits++;
          end
        end
        quiet();
        repeat (20) begin
          next_cycle();
          if (tri_credit) begin
            queue_credits++;
          end
        end
        if (int'(u_lane.u_tri_queue.count) != DEPTH || queue_credits != 0) begin
          fail($sformatf("queue holds %0d of %0d, %0d credits left", u_lane.u_tri_queue.count, DEPTH,
                         queue_credits));
        end
        $display("VIOLATION full depth %0d cycle %0d", DEPTH, cycle);
        send_triangle({32'd2, 32'd1, 32'd0});
        next_cycle();
      end

      "collision": begin
        $display("VIOLATION collision depth %0d cycle %0d", DEPTH, cycle);
        send_triangle({32'd71, 32'd33, 32'd10});
        vw_addr = 6'd5;
        vw_even_valid = 1'b1;
        vw_even = 55'({$urandom, $urandom});
        next_cycle();
      end

      "pop": begin
        $display("VIOLATION pop depth %0d cycle %0d", DEPTH, cycle);
        force u_lane.queue_pop = 1'b1;
        next_cycle();
        release u_lane.queue_pop;
      end

      default: begin
        fail($sformatf("unknown violation '%s'", violation));
      end
    endcase

    quiet();
    repeat (20) next_cycle();
    fail($sformatf("violation %s not caught", violation));
  endtask

  initial begin
    string violation;
    int    violate_depth;
    int    random_reset_edges;

    rst_n = 1'b0;
    if (!$value$plusargs("violate=%s", violation)) begin
      violation = "";
    end
    if (!$value$plusargs("violate_depth=%d", violate_depth)) begin
      violate_depth = 8;
    end
    if (!$value$plusargs("random_reset_edges=%d", random_reset_edges)) begin
      random_reset_edges = 0;
    end

    // random start
    // In pce_top the lane's rst_n passes two reset registers that start
    // random too, so +random_reset_edges=2 drives rst_n at random for two
    // edges before it is held low, with every other input random as well.
    for (int edges = 0; edges < random_reset_edges; edges++) begin
      rst_n = 1'($urandom);
      scramble();
      next_cycle();
    end
    reset_lane($urandom_range(20, 8), random_reset_edges == 0);
    first_reset_done = 1'b1;

    if (violation != "") begin
      if (violate_depth == DEPTH) begin
        violate(violation);
      end
    end else begin
      traffic(8000);

      // reset in mid-traffic
      reset_lane($urandom_range(20, 8), 1'b0);
      traffic(8000);
      drain();

      if (full_cycles == 0) begin
        fail("triangle queue never full");
      end
      if (zero_credit_cycles == 0) begin
        fail("lane never at zero result credits");
      end
      $display("depth %2d: %0d triangles, %0d untested, %0d tokens, %0d results, %0d vertex writes (%0d halves held back), queue full %0d cycles, zero result credits %0d cycles",
               DEPTH, triangles, untested, tokens, results, writes, dropped_writes, full_cycles, zero_credit_cycles);
    end

    done = 1'b1;
  end

endmodule
