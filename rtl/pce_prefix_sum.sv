module pce_prefix_sum
  import pce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [LANES-1:0]     head_valid,
  input  logic [LANES-1:0]     head_token,
  input  logic [LANES-1:0]     head_keep,
  input  logic [LANES-1:0]     head_untested,
  input  logic [LANES*96-1:0]  head_index,
  output logic [LANES-1:0]     pop,

  output logic                 group_valid,
  output logic [2:0]           group_count,
  output logic [LANES*96-1:0]  group_index,
  output logic                 group_token,
  output logic [31:0]          draw_read,
  output logic [31:0]          draw_kept,
  output logic [31:0]          draw_untested,
  output logic [31:0]          draw_dropped,
  input  logic                 group_accept
);

  logic [1:0] turn;
  logic space;
  logic [LANES-1:0] pass;
  logic [LANES-1:0] take_from [LANES];
  logic [LANES-1:0] source_from [LANES][LANES];
  logic [LANES-1:0] source [LANES];
  logic [LANES-1:0] survive;
  logic [2:0] taken;
  logic [2:0] read_count;
  logic [2:0] kept_count;
  logic [2:0] untested_count;
  logic token_taken;
  logic [31:0] token_count;
  logic [LANES*96-1:0] compacted;
  logic [2:0] group_read;
  logic [2:0] group_untested;
  logic [31:0] prior_read;
  logic [31:0] prior_kept;
  logic [31:0] prior_untested;

  assign space = !group_valid || group_accept;
  assign pass = head_valid & ~head_token;

  // take and rank for every value of turn, straight from the lane-ordered
  // heads. The registered turn then picks one result at the end, so that the
  // heads pass no rotation on their way to the compaction selects.
  always_comb begin
    for (int first = 0; first < LANES; first++) begin
      logic open;
      logic [2:0] ahead;
      open = 1'b1;
      ahead = '0;
      for (int step = 0; step < LANES; step++) begin
        logic [1:0] lane;
        lane = 2'(first) + 2'(step);
        take_from[first][lane] = open && head_valid[lane];
        open = open && pass[lane];
        for (int slot = 0; slot < LANES; slot++) begin
          source_from[first][slot][lane] = open && head_keep[lane] && ahead == 3'(slot);
        end
        ahead = ahead + 3'(head_keep[lane]);
      end
    end
  end

  // space is left out of the selects, because group_index only loads with it
  assign pop = take_from[turn] & {LANES{space}};
  assign source = source_from[turn];
  assign survive = pop & head_keep & ~head_token;

  always_comb begin
    compacted = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        compacted[slot*96 +: 96] = compacted[slot*96 +: 96] | (head_index[lane*96 +: 96] & {96{source[slot][lane]}});
      end
    end
  end

  // group counts
  always_comb begin
    taken = '0;
    read_count = '0;
    kept_count = '0;
    untested_count = '0;
    token_taken = 1'b0;
    token_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken = taken + 3'(pop[lane]);
      read_count = read_count + 3'(pop[lane] && !head_token[lane]);
      kept_count = kept_count + 3'(survive[lane]);
      untested_count = untested_count + 3'(survive[lane] && head_untested[lane]);
      token_taken = token_taken || (pop[lane] && head_token[lane]);
      token_count = token_count | (head_index[lane*96 +: 32] & {32{pop[lane] && head_token[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + taken[1:0];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (space) begin
      group_valid <= taken != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= '0;
      group_token <= 1'b0;
      group_read <= '0;
      group_untested <= '0;
    end else if (space) begin
      group_count <= kept_count;
      group_token <= token_taken;
      group_read <= read_count;
      group_untested <= untested_count;
    end
  end

  // survivor indices and the token's count, read only behind group_valid
  logic group_clk;

  pce_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (space),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_index <= compacted;
    draw_dropped <= token_count;
  end

  // draw totals run one group behind, so the wide adders start from registers
  // and not from the lane inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_read <= '0;
      prior_kept <= '0;
      prior_untested <= '0;
    end else if (group_accept) begin
      prior_read <= group_token ? '0 : draw_read;
      prior_kept <= group_token ? '0 : draw_kept;
      prior_untested <= group_token ? '0 : draw_untested;
    end
  end

  assign draw_read = prior_read + 32'(group_read);
  assign draw_kept = prior_kept + 32'(group_count);
  assign draw_untested = prior_untested + 32'(group_untested);

endmodule
