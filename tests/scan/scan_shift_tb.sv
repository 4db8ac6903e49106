module scan_shift_tb;

  localparam int Chains = `SCAN_CHAINS;
  localparam int Walk = 64;
  localparam int Random = 256;
  localparam int ReportLimit = 4;

  logic clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

`ifdef SCAN_TOP
  pce_top dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .idx_valid    (1'b0),
    .idx_data     (256'd0),
    .idx_cfg      (1'b0),
    .idx_last     (1'b0),
    .idx_count    (5'd0),
    .vtx_valid    (1'b0),
    .vtx_data     (144'd0),
    .axi_awready  (1'b0),
    .axi_wready   (1'b0),
    .axi_bvalid   (1'b0),
    .axi_bid      (4'd0),
    .axi_bresp    (2'd0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  pce_lane dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .tri_valid     (1'b0),
    .tri_token     (1'b0),
    .tri_untested  (1'b0),
    .tri_cull      (2'd0),
    .tri_front_cw  (1'b0),
    .tri_index     (96'd0),
    .vw_addr       (6'd0),
    .vw_even_valid (1'b0),
    .vw_odd_valid  (1'b0),
    .vw_even       (55'd0),
    .vw_odd        (55'd0),
    .res_credit    (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  int length [Chains];
  bit invert [Chains];
  int errors [Chains];
  int ones [Chains];
  int checked;
  int longest;
  int cycles;

  // shift clock of mode shift
  always #5 clk = ~clk;

  // walking one, walking zero, then random bits, each chain its own
  // positions and bits so that swapped chains of equal length differ. the
  // bits are a hash of chain and cycle, since dynamic arrays of arrays came
  // out all zero in Verilator.
  function automatic bit pattern_bit(int k, int t);
    logic [31:0] mixed;
    if (t < Walk) begin
      return t == 8 + k;
    end
    if (t < 2 * Walk) begin
      return t != Walk + 8 + k;
    end
    if (t >= cycles) begin
      return 1'b0;
    end
    mixed = t * 32'h9e3779b1 ^ (k + 1) * 32'h85ebca6b;
    mixed ^= mixed >> 16;
    mixed *= 32'h7feb352d;
    mixed ^= mixed >> 15;
    mixed *= 32'h846ca68b;
    mixed ^= mixed >> 16;
    return mixed[0];
  endfunction

  initial begin
    // chain lengths from the netlist trace
    longest = 0;
    for (int k = 0; k < Chains; k++) begin
      int flops;
      flops = 0;
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), flops) || flops < 1) begin
        $display("SHIFT FAIL: no length for chain %0d", k);
        $finish;
      end
      length[k] = flops;
      invert[k] = length[k] % 2 == 1;
      longest = length[k] > longest ? length[k] : longest;
      errors[k] = 0;
      ones[k] = 0;
    end
    cycles = 2 * Walk + longest + Random;

    // drive each bit after a falling edge and compare the outputs there,
    // which show the state after the rising edge before it
    checked = 0;
    for (int m = 0; m < cycles + longest; m++) begin
      @(negedge clk);
      for (int k = 0; k < Chains; k++) begin
        if (m >= length[k]) begin
          logic expected;
          expected = pattern_bit(k, m - length[k]) ^ invert[k];
          ones[k] += pattern_bit(k, m - length[k]);
          checked++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < ReportLimit) begin
              $display("chain %0d: bit %0d of the pattern leaves as %b after %0d clocks, expected %b",
                       k, m - length[k], scan_out[k], length[k], expected);
            end
            errors[k]++;
          end
        end
        scan_in[k] = pattern_bit(k, m);
      end
    end

    begin
      int failed;
      failed = 0;
      for (int k = 0; k < Chains; k++) begin
        $display("chain %0d: %0d flops, %0d wrong bits, %0d ones and %0d zeros checked",
                 k, length[k], errors[k], ones[k], cycles + longest - length[k] - ones[k]);
        failed += errors[k] != 0;
        if (ones[k] < Random / 4 || cycles + longest - length[k] - ones[k] < Random / 4) begin
          $display("chain %0d: too few ones or zeros in the pattern", k);
          failed++;
        end
      end
      if (failed != 0) begin
        $display("SHIFT FAIL: %0d of %0d chains", failed, Chains);
      end else begin
        $display("SHIFT PASS: %0d chains, %0d bits checked in %0d clocks", Chains, checked, cycles + longest);
      end
    end
    $finish;
  end

endmodule
