module pce_mul25 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [24:0] multiplicand,
  input  logic signed [24:0] multiplier,
  output logic signed [48:0] product
);

  // both operands are edge vectors and never reach -2^24, so the product fits
  // in 49 bits and every row below is kept modulo 2^49

  // radix-4 booth rows
  logic [48:0] times_one;
  logic [48:0] times_two;
  logic [26:0] digit_bits;
  logic [12:0] negative;
  logic [48:0] row [14];

  assign times_one = 49'(multiplicand);
  assign times_two = {times_one[47:0], 1'b0};
  assign digit_bits = {multiplier[24], multiplier, 1'b0};

  for (genvar i = 0; i < 13; i++) begin : g_row
    logic [2:0] bits;
    logic       one;
    logic       two;
    logic [48:0] magnitude;

    assign bits = digit_bits[2 * i + 2 -: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    assign negative[i] = bits[2];
    assign magnitude = ({49{one}} & times_one) | ({49{two}} & times_two);
    assign row[i] = (magnitude ^ {49{negative[i]}}) << (2 * i);
  end

  // the +1 of every negative row
  logic [48:0] correction;

  for (genvar i = 0; i < 13; i++) begin : g_correction
    assign correction[2 * i] = negative[i];
    assign correction[2 * i + 1] = 1'b0;
  end
  assign correction[48:26] = '0;
  assign row[13] = correction;

  // carry-save tree, 14 rows to 2 in six levels
  function automatic logic [48:0] save_sum(logic [48:0] a, logic [48:0] b, logic [48:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [48:0] save_carry(logic [48:0] a, logic [48:0] b, logic [48:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [48:0] level1 [10];
  logic [48:0] level2 [7];
  logic [48:0] level3 [5];
  logic [48:0] level4 [4];
  logic [48:0] level5 [3];
  logic [48:0] level6 [2];

  for (genvar i = 0; i < 4; i++) begin : g_level1
    assign level1[2 * i] = save_sum(row[3 * i], row[3 * i + 1], row[3 * i + 2]);
    assign level1[2 * i + 1] = save_carry(row[3 * i], row[3 * i + 1], row[3 * i + 2]);
  end
  assign level1[8] = row[12];
  assign level1[9] = row[13];

  for (genvar i = 0; i < 3; i++) begin : g_level2
    assign level2[2 * i] = save_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    assign level2[2 * i + 1] = save_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
  end
  assign level2[6] = level1[9];

  for (genvar i = 0; i < 2; i++) begin : g_level3
    assign level3[2 * i] = save_sum(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    assign level3[2 * i + 1] = save_carry(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
  end
  assign level3[4] = level2[6];

  assign level4[0] = save_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = save_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];
  assign level4[3] = level3[4];

  assign level5[0] = save_sum(level4[0], level4[1], level4[2]);
  assign level5[1] = save_carry(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign level6[0] = save_sum(level5[0], level5[1], level5[2]);
  assign level6[1] = save_carry(level5[0], level5[1], level5[2]);

  // stage 6: sum and carry vectors
  logic [48:0] partial_sum;
  logic [48:0] partial_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
    end else begin
      partial_sum <= level6[0];
      partial_carry <= level6[1];
    end
  end

  // stage 7: carry-propagate add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= partial_sum + partial_carry;
    end
  end

endmodule
