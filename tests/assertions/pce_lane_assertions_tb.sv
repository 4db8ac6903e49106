module pce_lane_assertions_tb;

  localparam int FIRST_DEPTH = 4;
  localparam int LAST_DEPTH = 16;
  localparam int LANES = LAST_DEPTH - FIRST_DEPTH + 1;

  logic             clk;
  logic [LANES-1:0] first_reset_done;
  logic [LANES-1:0] done;
  int               errors [LANES];

  initial begin
    clk = 1'b0;
    forever begin
      #1;
      clk = ~clk;
    end
  end

  // one lane at every queue depth the architecture allows
  for (genvar depth = FIRST_DEPTH; depth <= LAST_DEPTH; depth++) begin : g_depth
    pce_lane_harness #(
      .DEPTH (depth)
    ) u_harness (
      .clk              (clk),
      .first_reset_done (first_reset_done[depth-FIRST_DEPTH]),
      .done             (done[depth-FIRST_DEPTH]),
      .errors           (errors[depth-FIRST_DEPTH])
    );
  end

  // +assertions_after_reset holds every assertion off until each lane's
  // first reset is over. Their actions do not run while they are off
  // (IEEE 1800-2017, section 20.12), so the checks must be armed without them.
  initial begin
    if ($test$plusargs("assertions_after_reset")) begin
      $assertoff;
      wait (&first_reset_done);
      $asserton;
    end
  end

  initial begin
    int total;

    @(posedge clk);
    wait (&done);
    total = 0;
    for (int k = 0; k < LANES; k++) begin
      total += errors[k];
    end
    if (total == 0) begin
      $display("LANE PASS");
    end else begin
      $display("LANE FAIL: %0d errors", total);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("LANE FAIL: watchdog");
    $finish;
  end

endmodule
