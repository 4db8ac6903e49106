module pce_lane #(
  parameter int TRI_QUEUE_DEPTH = pce_pkg::TRI_QUEUE_DEPTH,
  parameter int RESULT_CREDITS = pce_pkg::RESULT_FIFO_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tri_valid,
  input  logic        tri_token,
  input  logic        tri_untested,
  input  logic [1:0]  tri_cull,
  input  logic        tri_front_cw,
  input  logic [95:0] tri_index,
  output logic        tri_credit,
  input  logic [5:0]  vw_addr,
  input  logic        vw_even_valid,
  input  logic        vw_odd_valid,
  input  logic [54:0] vw_even,
  input  logic [54:0] vw_odd,
  output logic        res_valid,
  output logic        res_token,
  output logic        res_keep,
  output logic        res_untested,
  output logic [95:0] res_index,
  input  logic        res_credit,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  typedef struct packed {
    logic        token;
    logic        decided;
    logic        early_keep;
    logic        kept_untested;
    logic        cull_positive;
    logic        cull_negative;
    logic [95:0] index;
  } verdict_t;

  typedef struct packed {
    verdict_t    verdict;
    logic [23:0] x0;
    logic [23:0] y0;
    logic [23:0] x1;
    logic [23:0] y1;
    logic [23:0] x2;
    logic [23:0] y2;
  } queue_entry_t;

  // chains are stitched in the layout
  assign scan_out = '0;

  // lane reset register
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // stage 1: input registers
  logic        in_valid;
  logic        in_token;
  logic        in_untested;
  logic [1:0]  in_cull;
  logic        in_front_cw;
  logic [95:0] in_index;
  logic [5:0]  in_vw_addr;
  logic        in_vw_even_valid;
  logic        in_vw_odd_valid;
  logic [54:0] in_vw_even;
  logic [54:0] in_vw_odd;
  logic        in_res_credit;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      in_valid <= 1'b0;
      in_token <= 1'b0;
      in_untested <= 1'b0;
      in_cull <= '0;
      in_front_cw <= 1'b0;
      in_index <= '0;
      in_vw_addr <= '0;
      in_vw_even_valid <= 1'b0;
      in_vw_odd_valid <= 1'b0;
      in_vw_even <= '0;
      in_vw_odd <= '0;
      in_res_credit <= 1'b0;
    end else begin
      in_valid <= tri_valid;
      in_token <= tri_token;
      in_untested <= tri_untested;
      in_cull <= tri_cull;
      in_front_cw <= tri_front_cw;
      in_index <= tri_index;
      in_vw_addr <= vw_addr;
      in_vw_even_valid <= vw_even_valid;
      in_vw_odd_valid <= vw_odd_valid;
      in_vw_even <= vw_even;
      in_vw_odd <= vw_odd;
      in_res_credit <= res_credit;
    end
  end

  // stage 2: cache read, degenerate and facing setup
  logic [31:0] corner0;
  logic [31:0] corner1;
  logic [31:0] corner2;
  logic        degenerate;
  logic        cull_back;
  logic        cull_front;

  assign corner0 = in_index[31:0];
  assign corner1 = in_index[63:32];
  assign corner2 = in_index[95:64];
  assign degenerate = corner0 == corner1 || corner1 == corner2 || corner0 == corner2;
  assign cull_back = in_cull == 2'd1;
  assign cull_front = in_cull == 2'd2;

  logic        stage2_valid;
  logic        stage2_token;
  logic        stage2_untested;
  logic        stage2_degenerate;
  logic        stage2_cull_positive;
  logic        stage2_cull_negative;
  logic [95:0] stage2_index;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      stage2_valid <= 1'b0;
      stage2_token <= 1'b0;
      stage2_untested <= 1'b0;
      stage2_degenerate <= 1'b0;
      stage2_cull_positive <= 1'b0;
      stage2_cull_negative <= 1'b0;
      stage2_index <= '0;
    end else begin
      stage2_valid <= in_valid;
      stage2_token <= in_token;
      stage2_untested <= in_untested;
      stage2_degenerate <= degenerate;
      stage2_cull_positive <= (cull_back && in_front_cw) || (cull_front && !in_front_cw);
      stage2_cull_negative <= (cull_back && !in_front_cw) || (cull_front && in_front_cw);
      stage2_index <= in_index;
    end
  end

  logic        cache_read;
  logic [54:0] position0;
  logic [54:0] position1;
  logic [54:0] position2;

  assign cache_read = in_valid && !in_token && !in_untested;

  pce_position_cache u_position_cache (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .write_addr      (in_vw_addr),
    .write_even      (in_vw_even_valid),
    .write_odd       (in_vw_odd_valid),
    .write_even_data (in_vw_even),
    .write_odd_data  (in_vw_odd),
    .read            (cache_read),
    .read_slot0      (corner0[6:0]),
    .read_slot1      (corner1[6:0]),
    .read_slot2      (corner2[6:0]),
    .position0       (position0),
    .position1       (position1),
    .position2       (position2)
  );

  // stage 3: read-data registers
  logic        stage3_valid;
  logic        stage3_token;
  logic        stage3_untested;
  logic        stage3_degenerate;
  logic        stage3_cull_positive;
  logic        stage3_cull_negative;
  logic [95:0] stage3_index;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      stage3_valid <= 1'b0;
      stage3_token <= 1'b0;
      stage3_untested <= 1'b0;
      stage3_degenerate <= 1'b0;
      stage3_cull_positive <= 1'b0;
      stage3_cull_negative <= 1'b0;
      stage3_index <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_token <= stage2_token;
      stage3_untested <= stage2_untested;
      stage3_degenerate <= stage2_degenerate;
      stage3_cull_positive <= stage2_cull_positive;
      stage3_cull_negative <= stage2_cull_negative;
      stage3_index <= stage2_index;
    end
  end

  // stage 4: early tests and triangle queue
  logic         off_frustum;
  logic         straddles_near;
  queue_entry_t queue_in;

  assign off_frustum = |(position0[53:48] & position1[53:48] & position2[53:48]);
  assign straddles_near = !(position0[54] == position1[54] && position1[54] == position2[54]);

  assign queue_in.verdict.token = stage3_token;
  assign queue_in.verdict.decided = stage3_degenerate || stage3_untested || off_frustum || straddles_near;
  assign queue_in.verdict.early_keep = !stage3_degenerate && (stage3_untested || (!off_frustum && straddles_near));
  assign queue_in.verdict.kept_untested = !stage3_degenerate && stage3_untested;
  assign queue_in.verdict.cull_positive = stage3_cull_positive;
  assign queue_in.verdict.cull_negative = stage3_cull_negative;
  assign queue_in.verdict.index = stage3_index;
  assign queue_in.x0 = position0[23:0];
  assign queue_in.y0 = position0[47:24];
  assign queue_in.x1 = position1[23:0];
  assign queue_in.y1 = position1[47:24];
  assign queue_in.x2 = position2[23:0];
  assign queue_in.y2 = position2[47:24];

  logic         queue_empty;
  logic         queue_pop;
  queue_entry_t queue_head;

  pce_tri_queue #(
    .DEPTH (TRI_QUEUE_DEPTH),
    .WIDTH ($bits(queue_entry_t))
  ) u_tri_queue (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .push      (stage3_valid),
    .push_data (queue_in),
    .pop       (queue_pop),
    .empty     (queue_empty),
    .head      (queue_head)
  );

  // result credits
  localparam int CREDIT_BITS = $clog2(RESULT_CREDITS + 1);

  logic [CREDIT_BITS-1:0] result_credits;

  assign queue_pop = !queue_empty && result_credits != '0;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      result_credits <= CREDIT_BITS'(RESULT_CREDITS);
    end else if (queue_pop && !in_res_credit) begin
      result_credits <= result_credits - 1'b1;
    end else if (!queue_pop && in_res_credit) begin
      result_credits <= result_credits + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      tri_credit <= 1'b0;
    end else begin
      tri_credit <= queue_pop;
    end
  end

  // stage 5: edge vectors
  logic        stage5_valid;
  verdict_t    stage5_verdict;
  logic [24:0] x1_x0;
  logic [24:0] y2_y0;
  logic [24:0] x2_x0;
  logic [24:0] y1_y0;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      stage5_valid <= 1'b0;
      stage5_verdict <= '0;
    end else begin
      stage5_valid <= queue_pop;
      stage5_verdict <= queue_head.verdict;
    end
  end

  pce_edge_vectors u_edge_vectors (
    .clk   (clk),
    .rst_n (lane_rst_n),
    .x0    (queue_head.x0),
    .y0    (queue_head.y0),
    .x1    (queue_head.x1),
    .y1    (queue_head.y1),
    .x2    (queue_head.x2),
    .y2    (queue_head.y2),
    .x1_x0 (x1_x0),
    .y2_y0 (y2_y0),
    .x2_x0 (x2_x0),
    .y1_y0 (y1_y0)
  );

  // stages 6 and 7: products
  logic        stage6_valid;
  verdict_t    stage6_verdict;
  logic        stage7_valid;
  verdict_t    stage7_verdict;
  logic [48:0] area_left;
  logic [48:0] area_right;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      stage6_valid <= 1'b0;
      stage6_verdict <= '0;
      stage7_valid <= 1'b0;
      stage7_verdict <= '0;
    end else begin
      stage6_valid <= stage5_valid;
      stage6_verdict <= stage5_verdict;
      stage7_valid <= stage6_valid;
      stage7_verdict <= stage6_verdict;
    end
  end

  pce_mul25 u_mul_left (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .multiplicand (x1_x0),
    .multiplier   (y2_y0),
    .product      (area_left)
  );

  pce_mul25 u_mul_right (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .multiplicand (x2_x0),
    .multiplier   (y1_y0),
    .product      (area_right)
  );

  // stage 8: area sign and decision
  logic        decision_valid;
  logic        decision_token;
  logic        decision_keep;
  logic        decision_untested;
  logic [95:0] decision_index;

  pce_cull_decision u_cull_decision (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .valid           (stage7_valid),
    .token           (stage7_verdict.token),
    .decided         (stage7_verdict.decided),
    .early_keep      (stage7_verdict.early_keep),
    .kept_untested   (stage7_verdict.kept_untested),
    .cull_positive   (stage7_verdict.cull_positive),
    .cull_negative   (stage7_verdict.cull_negative),
    .area_left       (area_left),
    .area_right      (area_right),
    .result_valid    (decision_valid),
    .result_token    (decision_token),
    .result_keep     (decision_keep),
    .result_untested (decision_untested)
  );

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      decision_index <= '0;
    end else begin
      decision_index <= stage7_verdict.index;
    end
  end

  // stage 9: output registers
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      res_valid <= 1'b0;
      res_token <= 1'b0;
      res_keep <= 1'b0;
      res_untested <= 1'b0;
      res_index <= '0;
    end else begin
      res_valid <= decision_valid;
      res_token <= decision_token;
      res_keep <= decision_keep;
      res_untested <= decision_untested;
      res_index <= decision_index;
    end
  end

  // The spine returns a result credit only for a result it has taken, so
  // the count never rises above RESULT_CREDITS. The check is armed by the
  // triangle queue's flag, which sees the same reset.
`ifndef SYNTHESIS
  always @(posedge clk) begin
    assert (!u_tri_queue.reset_seen || !(in_res_credit && !queue_pop && result_credits == CREDIT_BITS'(RESULT_CREDITS)))
      else $error("pce_lane: result credit returned beyond %0d", RESULT_CREDITS);
  end
`endif

endmodule
