// Sum of two signed 16x16 products, reduced to three carry-save rows.
// Each multiplier comes Booth-encoded (radix 4, eight digits). A partial
// product is kept as 17 bits with its sign bit inverted, which adds 2^16 to
// it, so every row is non-negative and needs no sign extension. The rows
// therefore sum to the true result plus 2^17 x 21845, always within 0 to
// 2^33, and the accumulator starts from minus the bias of all its products.
module cov_product (
  input  logic              clk,
  input  logic signed [15:0] multiplicand_a,
  input  logic [7:0]        negative_a,
  input  logic [7:0]        one_a,
  input  logic [7:0]        two_a,
  input  logic signed [15:0] multiplicand_b,
  input  logic [7:0]        negative_b,
  input  logic [7:0]        one_b,
  input  logic [7:0]        two_b,
  output logic [32:0]       rows [3]
);

  logic [32:0] level0 [18];
  logic [32:0] level1 [12];
  logic [32:0] level2 [8];
  logic [32:0] level3 [6];
  logic [32:0] level4 [4];
  logic [32:0] level5 [3];

  function automatic logic [32:0] partial_row(
    input logic signed [15:0] multiplicand,
    input logic               negative,
    input logic               one,
    input logic               two,
    input int                 digit
  );
    logic [16:0] magnitude;
    logic [16:0] term;
    magnitude = ({17{one}} & {multiplicand[15], multiplicand})
              | ({17{two}} & {multiplicand, 1'b0});
    term = magnitude ^ {17{negative}};
    return 33'({~term[16], term[15:0]}) << (2 * digit);
  endfunction

  function automatic logic [32:0] carry_save_sum(input logic [32:0] a, b, c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [32:0] carry_save_carry(input logic [32:0] a, b, c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Partial products; the +1 of each negative digit goes into two sparse rows
  always_comb begin
    level0[16] = '0;
    level0[17] = '0;
    for (int k = 0; k < 8; k++) begin
      level0[k]     = partial_row(multiplicand_a, negative_a[k], one_a[k], two_a[k], k);
      level0[8 + k] = partial_row(multiplicand_b, negative_b[k], one_b[k], two_b[k], k);
      level0[16][2 * k] = negative_a[k];
      level0[17][2 * k] = negative_b[k];
    end
  end

  // Five carry-save levels, 18 rows down to 3
  always_comb begin
    for (int g = 0; g < 6; g++) begin
      level1[2 * g]     = carry_save_sum(level0[3 * g], level0[3 * g + 1], level0[3 * g + 2]);
      level1[2 * g + 1] = carry_save_carry(level0[3 * g], level0[3 * g + 1], level0[3 * g + 2]);
    end
    for (int g = 0; g < 4; g++) begin
      level2[2 * g]     = carry_save_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      level2[2 * g + 1] = carry_save_carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2 * g]     = carry_save_sum(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
      level3[2 * g + 1] = carry_save_carry(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      level4[2 * g]     = carry_save_sum(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
      level4[2 * g + 1] = carry_save_carry(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end
    level5[0] = carry_save_sum(level4[0], level4[1], level4[2]);
    level5[1] = carry_save_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      rows[r] <= level5[r];
    end
  end

endmodule
