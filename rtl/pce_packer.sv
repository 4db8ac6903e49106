module pce_packer
  import pce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 group_valid,
  input  logic [2:0]           group_count,
  input  logic [LANES*96-1:0]  group_index,
  input  logic                 group_token,
  input  logic [31:0]          draw_read,
  input  logic [31:0]          draw_kept,
  input  logic [31:0]          draw_untested,
  input  logic [31:0]          draw_dropped,
  output logic                 group_accept,

  output logic [1:0]           write_request,
  output logic [11:0]          write_address,
  output logic [1023:0]        write_data,

  output logic [7:0]           closed_sequence,
  input  logic [7:0]           freed_sequence,

  output logic                 summary_push,
  output logic [31:0]          summary_read,
  output logic [31:0]          summary_kept,
  output logic [31:0]          summary_untested,
  output logic [31:0]          summary_dropped,
  output logic [7:0]           summary_end_sequence,
  output logic [3:0]           summary_end_words
);

  logic [7:0] line_sequence;
  logic [3:0] fill;
  logic open_dirty;
  logic [1:0] close_pending;

  logic stall;
  logic current;
  logic [4:0] group_words;
  logic [4:0] total;
  logic crosses;
  logic [3:0] remainder;
  logic close_current;
  logic close_next;
  logic [7:0] next_sequence;
  logic [5:0] following_slot;
  logic [15:0][31:0] words;
  logic [15:0][31:0] placed;
  logic [15:0] enable_current;
  logic [15:0] enable_next;

  // a group can open one new line, so one slot is kept in hand. the stall is
  // registered and the line sequence moves by at most two a cycle, so it is
  // raised two slots early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= 8'(line_sequence - freed_sequence) >= 8'd125;
    end
  end

  assign group_accept = group_valid && !stall;

  assign current = line_sequence[0];
  assign group_words = 5'(group_count) * 5'd3;
  assign total = 5'(fill) + group_words;
  assign crosses = total[4];
  assign remainder = total[3:0];

  assign close_current = group_accept && (crosses || (group_token && total != '0));
  assign close_next = group_accept && crosses && group_token && remainder != '0;
  assign next_sequence = line_sequence + 8'(close_current) + 8'(close_next);
  assign following_slot = line_sequence[6:1] + 6'(line_sequence[0]);

  // place group word j at line word (fill + j) mod 16, rotating by one fill
  // bit at a time so that every line word shares the same four stages
  assign words = {128'd0, group_index};

  always_comb begin
    logic [15:0][31:0] rotated;
    logic [15:0][31:0] shifted;
    rotated = words;
    for (int stage = 0; stage < 4; stage++) begin
      for (int word = 0; word < 16; word++) begin
        shifted[word] = rotated[(word + 16 - (1 << stage)) % 16];
      end
      if (fill[stage]) begin
        rotated = shifted;
      end
    end
    placed = rotated;
  end

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      enable_current[word] = group_accept && 5'(word) >= 5'(fill) && 5'(word) < total;
      enable_next[word] = group_accept && crosses && 4'(word) < remainder;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_sequence <= '0;
      fill <= '0;
    end else if (group_accept) begin
      line_sequence <= next_sequence;
      fill <= group_token ? 4'd0 : remainder;
    end
  end

  // line registers, one a staging bank, gated a word at a time
  for (genvar bank = 0; bank < 2; bank++) begin : g_line
    logic [15:0] word_enable;
    logic [5:0] slot;

    assign word_enable = (current == 1'(bank)) ? enable_current : enable_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot <= '0;
      end else if (word_enable != '0) begin
        slot <= (current == 1'(bank)) ? line_sequence[6:1] : following_slot;
      end
    end

    for (genvar word = 0; word < 16; word++) begin : g_word
      logic word_clk;
      logic [31:0] inverted;

      pce_clock_gate u_gate (
        .clk       (clk),
        .enable    (word_enable[word]),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      // words past the fill go to staging unset and leave with a clear
      // strobe. the word is held inverted because the kit's flops have only a
      // QN output, which then drives the macro pin without an inverter
      always_ff @(posedge word_clk) begin
        inverted <= ~placed[word];
      end

      assign write_data[bank*512 + word*32 +: 32] = ~inverted;
    end

    // an open line that the group now accepted will close is not written,
    // because its closed-line write follows at the next edge. this leaves the
    // bank to AXI reads at full rate and costs at most one cycle
    assign write_request[bank] = close_pending[bank]
                              || (open_dirty && current == 1'(bank) && !close_current);
    assign write_address[bank*6 +: 6] = slot;
  end

  // write requests, each good for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= '0;
      open_dirty <= 1'b0;
    end else begin
      close_pending[current] <= close_current;
      close_pending[!current] <= close_next;
      open_dirty <= group_accept && !group_token && group_words != '0 && remainder != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_sequence <= '0;
    end else begin
      closed_sequence <= closed_sequence + 8'(close_pending[0]) + 8'(close_pending[1]);
    end
  end

  // draw summary at the token
  assign summary_push = group_accept && group_token;
  assign summary_read = draw_read;
  assign summary_kept = draw_kept;
  assign summary_untested = draw_untested;
  assign summary_dropped = draw_dropped;
  assign summary_end_sequence = next_sequence;
  assign summary_end_words = remainder;

endmodule
