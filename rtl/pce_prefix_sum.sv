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
  logic [LANES-1:0] valid;
  logic [LANES-1:0] token;
  logic [LANES-1:0] keep;
  logic [LANES-1:0] untested;
  logic [LANES-1:0] take;
  logic [LANES-1:0] survive;
  logic [LANES-1:0] select [LANES];
  logic [LANES-1:0] source [LANES];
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

  // heads in service order, from the lane after the last one taken
  always_comb begin
    for (int step = 0; step < LANES; step++) begin
      logic [1:0] lane;
      lane = turn + 2'(step);
      valid[step] = head_valid[lane];
      token[step] = head_token[lane];
      keep[step] = head_keep[lane];
      untested[step] = head_untested[lane];
    end
  end

  // take in strict order, up to the first missing head or a token
  always_comb begin
    logic open;
    open = space;
    for (int step = 0; step < LANES; step++) begin
      open = open && valid[step];
      take[step] = open;
      open = open && !token[step];
    end
  end

  assign survive = take & keep & ~token;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pop[lane] = take[2'(lane) - turn];
    end
  end

  // slot j takes the survivor with j survivors ahead of it
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      for (int step = 0; step < LANES; step++) begin
        logic [2:0] ahead;
        ahead = '0;
        for (int earlier = 0; earlier < step; earlier++) begin
          ahead = ahead + 3'(survive[earlier]);
        end
        select[slot][step] = survive[step] && ahead == 3'(slot);
      end
    end
  end

  // the indices are taken from the lanes' heads directly, so that they pass
  // one and-or and not a rotation as well
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        source[slot][lane] = select[slot][2'(lane) - turn];
      end
    end
  end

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
    for (int step = 0; step < LANES; step++) begin
      taken = taken + 3'(take[step]);
      read_count = read_count + 3'(take[step] && !token[step]);
      kept_count = kept_count + 3'(survive[step]);
      untested_count = untested_count + 3'(survive[step] && untested[step]);
      token_taken = token_taken || (take[step] && token[step]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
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
