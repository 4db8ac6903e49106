`timescale 1ns/1ps

module reset_tb;

  localparam int ResetCycles = 8;
  localparam int ReadyCycles = 8;
  localparam int PhaseCycles = 400;
  localparam int MaxBeats = 16384;
  localparam int ReportLimit = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         idx_valid = 1'b0;
  logic         idx_ready;
  logic [255:0] idx_data = '0;
  logic         idx_cfg = 1'b0;
  logic         idx_last = 1'b0;
  logic [4:0]   idx_count = '0;

  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic [143:0] vtx_data = '0;

  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;

  logic         done_valid;
  logic [31:0]  done_draw_id;
  logic         done_error;

  logic [19:0]  scan_out;

  pce_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_data     (idx_data),
    .idx_cfg      (idx_cfg),
    .idx_last     (idx_last),
    .idx_count    (idx_count),
    .vtx_valid    (vtx_valid),
    .vtx_ready    (vtx_ready),
    .vtx_data     (vtx_data),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .done_valid   (done_valid),
    .done_draw_id (done_draw_id),
    .done_error   (done_error),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  always #5 clk = ~clk;

  // Icarus gives $isunknown of a concatenation wrongly, so the reduction
  // is used
  function automatic bit unknown(logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  // case beats
  logic [31:0]  counts [0:4];
  logic [263:0] idx_beats [0:MaxBeats-1];
  logic [143:0] vtx_beats [0:MaxBeats-1];
  int           idx_total;
  int           vtx_total;
  string        case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("RESET FAIL: no +case");
      $finish;
    end
    $readmemh({case_name, ".len.hex"}, counts);
    if (unknown(counts[0]) || unknown(counts[1]) || counts[0] > MaxBeats || counts[1] > MaxBeats) begin
      $display("RESET FAIL: cannot read %s.len.hex", case_name);
      $finish;
    end
    idx_total = counts[0];
    vtx_total = counts[1];
    $readmemh({case_name, ".idx.hex"}, idx_beats, 0, idx_total - 1);
    $readmemh({case_name, ".vtx.hex"}, vtx_beats, 0, vtx_total - 1);
  end

  // sources and AXI slave, reset with the engine
  int      idx_next;
  int      vtx_next;
  int      aw_accepted;
  int      bursts_written;
  int      responses;
  int      done_count;
  longint  cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      idx_next = 0;
      vtx_next = 0;
      aw_accepted = 0;
      bursts_written = 0;
      responses = 0;
      idx_valid <= 1'b0;
      vtx_valid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'd0;
    end else begin
      if (idx_valid && idx_ready) begin
        idx_next++;
      end
      if (!(idx_valid && !idx_ready)) begin
        if (idx_next < idx_total && $urandom % 4 != 0) begin
          idx_valid <= 1'b1;
          {idx_cfg, idx_last, idx_count, idx_data} <= {idx_beats[idx_next][263:262], idx_beats[idx_next][260:0]};
        end else begin
          idx_valid <= 1'b0;
        end
      end

      if (vtx_valid && vtx_ready) begin
        vtx_next++;
      end
      if (!(vtx_valid && !vtx_ready)) begin
        if (vtx_next < vtx_total && $urandom % 4 != 0) begin
          vtx_valid <= 1'b1;
          vtx_data <= vtx_beats[vtx_next];
        end else begin
          vtx_valid <= 1'b0;
        end
      end

      // one response a burst, after its address and its last beat
      if (axi_awvalid === 1'b1 && axi_awready) begin
        aw_accepted++;
      end
      if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1) begin
        bursts_written++;
      end
      if (axi_bvalid && axi_bready === 1'b1) begin
        responses++;
      end
      if (!(axi_bvalid && axi_bready !== 1'b1)) begin
        if (responses < aw_accepted && responses < bursts_written && $urandom % 3 != 0) begin
          axi_bvalid <= 1'b1;
          axi_bresp <= $urandom % 8 == 0 ? 2'd2 : 2'd0;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end
      axi_awready <= $urandom % 4 != 0;
      axi_wready <= $urandom % 4 != 0;
    end
  end

  // reset from the unknown start state, traffic, then a reset in the middle
  // of traffic and more traffic
  int phase_done [0:1];
  int idx_taken [0:1];
  int vtx_taken [0:1];

  initial begin
    cycle = 0;
    done_count = 0;
    rst_n = 1'b0;
    for (int phase = 0; phase < 2; phase++) begin
      repeat (ResetCycles) @(posedge clk);
      #1 rst_n = 1'b1;
      repeat (PhaseCycles) @(posedge clk);
      phase_done[phase] = done_count;
      idx_taken[phase] = idx_next;
      vtx_taken[phase] = vtx_next;
      #1 rst_n = 1'b0;
    end
    repeat (ResetCycles) @(posedge clk);
    finish_run();
  end

  // checks after each edge
  // control outputs are checked from the first edge of reset on, and a
  // payload only while its valid is high, since storage may start unknown
  int errors;
  int checked;
  int reset_seen;
  int released;
  bit idx_ready_seen;
  bit vtx_ready_seen;
  bit reset_at_edge;

  always @(posedge clk) begin
    reset_at_edge <= !rst_n;
  end

  task automatic report(string what);
    if (errors < ReportLimit) begin
      $display("cycle %0d: %s", cycle, what);
    end
    errors++;
  endtask

  initial begin
    errors = 0;
    checked = 0;
    reset_seen = 0;
    released = 0;

    // the check means nothing unless the engine starts unknown
    #1;
    if (!unknown({idx_ready, vtx_ready, axi_awvalid, axi_wvalid, axi_bready, done_valid})) begin
      report("control outputs known before the first edge, so the start state is not unknown");
    end

    @(posedge clk);
    forever begin
      @(negedge clk);
      checked++;

      if (unknown({idx_ready, vtx_ready, axi_awvalid, axi_wvalid, axi_bready, done_valid})) begin
        report($sformatf("unknown control output idx_ready %b vtx_ready %b axi_awvalid %b axi_wvalid %b axi_bready %b done_valid %b",
                         idx_ready, vtx_ready, axi_awvalid, axi_wvalid, axi_bready, done_valid));
      end
      if (reset_at_edge && {idx_ready, vtx_ready, axi_awvalid, axi_wvalid, axi_bready, done_valid} !== 6'b0) begin
        report($sformatf("control output high in reset idx_ready %b vtx_ready %b axi_awvalid %b axi_wvalid %b axi_bready %b done_valid %b",
                         idx_ready, vtx_ready, axi_awvalid, axi_wvalid, axi_bready, done_valid));
      end

      if (axi_awvalid === 1'b1 && unknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst})) begin
        report($sformatf("unknown write address %h len %h", axi_awaddr, axi_awlen));
      end
      if (axi_wvalid === 1'b1) begin
        if (unknown({axi_wstrb, axi_wlast})) begin
          report($sformatf("unknown write strobe %h or last %b", axi_wstrb, axi_wlast));
        end
        for (int b = 0; b < 64; b++) begin
          if (axi_wstrb[b] === 1'b1 && unknown(axi_wdata[8*b +: 8])) begin
            report($sformatf("unknown strobed write data in byte %0d", b));
            break;
          end
        end
      end
      if (done_valid === 1'b1) begin
        done_count++;
        if (unknown({done_draw_id, done_error})) begin
          report($sformatf("unknown done_draw_id %h or done_error %b", done_draw_id, done_error));
        end
      end

      // readiness within the specified time after rst_n rises
      if (reset_at_edge) begin
        reset_seen = 1;
        released = 0;
        idx_ready_seen = 1'b0;
        vtx_ready_seen = 1'b0;
      end else if (reset_seen) begin
        released++;
        idx_ready_seen |= idx_ready === 1'b1;
        vtx_ready_seen |= vtx_ready === 1'b1;
        if (released == ReadyCycles && !(idx_ready_seen && vtx_ready_seen)) begin
          report($sformatf("idx_ready %b vtx_ready %b not yet high %0d cycles after reset", idx_ready, vtx_ready, ReadyCycles));
        end
      end
    end
  end

  task automatic finish_run();
    if (phase_done[0] < 1 || phase_done[1] - phase_done[0] < 1) begin
      report($sformatf("too little traffic, %0d draws done before the second reset and %0d after",
                       phase_done[0], phase_done[1] - phase_done[0]));
    end
    if (errors != 0) begin
      $display("RESET FAIL: %0d unknown or wrong outputs in %0d cycles", errors, checked);
    end else begin
      $display("RESET PASS: %0d cycles checked, draws done %0d and %0d, index beats taken %0d and %0d, vertex beats %0d and %0d",
               checked, phase_done[0], phase_done[1] - phase_done[0], idx_taken[0], idx_taken[1], vtx_taken[0], vtx_taken[1]);
    end
    $finish;
  endtask

endmodule
