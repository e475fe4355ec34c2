// Complex product of the engine MAC as carry-save rows. Each real product
// takes radix-4 Booth digits of the b part, and its sign is applied by
// flipping the digit signs. The two products of the real part, and those of
// the imaginary part, share one 3:2 compressor tree that stops at three rows.
module path_product #(
  parameter int MANT = 21
) (
  input  logic signed [MANT-1:0]  a_real,
  input  logic signed [MANT-1:0]  a_imag,
  input  logic signed [MANT-1:0]  b_real,
  input  logic signed [MANT-1:0]  b_imag,
  input  logic                    rr_negative,
  input  logic                    ii_negative,
  input  logic                    ri_negative,
  input  logic                    ir_negative,
  output logic [2*MANT+2:0]       real_rows [3],
  output logic [2*MANT+2:0]       imag_rows [3]
);

  localparam int WIDE   = 2 * MANT + 3;
  localparam int DIGITS = (MANT + 1) / 2;
  localparam int ROWS   = 2 * DIGITS + 2;
  localparam int LEVELS = tree_levels(ROWS);

  function automatic int after(input int rows);
    return rows / 3 * 2 + rows % 3;
  endfunction

  function automatic int tree_levels(input int rows);
    int count;
    count = 0;
    while (rows > 3) begin
      rows  = after(rows);
      count = count + 1;
    end
    return count;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++)
      rows = after(rows);
    return rows;
  endfunction

  // Each row is stored unsigned with its top bit inverted, so the sign
  // extensions of all rows collapse into this one constant.
  function automatic logic [WIDE-1:0] extension();
    logic [WIDE-1:0] sum;
    sum = '0;
    for (int k = 0; k < DIGITS; k++)
      sum = sum - (WIDE'(2) << (MANT + 2 * k));
    return sum;
  endfunction

  // Booth digits of the b parts
  logic [DIGITS-1:0] real_minus, real_one, real_two;
  logic [DIGITS-1:0] imag_minus, imag_one, imag_two;
  logic [2*DIGITS:0] real_bits, imag_bits;

  always_comb begin
    real_bits = {(2 * DIGITS)'(b_real), 1'b0};
    imag_bits = {(2 * DIGITS)'(b_imag), 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      real_minus[k] = real_bits[2 * k + 2];
      real_one[k]   = real_bits[2 * k + 1] ^ real_bits[2 * k];
      real_two[k]   = (real_bits[2 * k + 2] & ~real_bits[2 * k + 1] & ~real_bits[2 * k])
                    | (~real_bits[2 * k + 2] & real_bits[2 * k + 1] & real_bits[2 * k]);
      imag_minus[k] = imag_bits[2 * k + 2];
      imag_one[k]   = imag_bits[2 * k + 1] ^ imag_bits[2 * k];
      imag_two[k]   = (imag_bits[2 * k + 2] & ~imag_bits[2 * k + 1] & ~imag_bits[2 * k])
                    | (~imag_bits[2 * k + 2] & imag_bits[2 * k + 1] & imag_bits[2 * k]);
    end
  end

  function automatic logic [WIDE-1:0] partial(input logic signed [MANT-1:0] multiplicand,
                                              input logic one, input logic two,
                                              input logic minus, input int k);
    logic [MANT:0] magnitude;
    logic [MANT:0] row;
    if (one)
      magnitude = {multiplicand[MANT-1], multiplicand};
    else if (two)
      magnitude = {multiplicand, 1'b0};
    else
      magnitude = '0;
    row = magnitude ^ {(MANT + 1){minus}};
    return WIDE'({~row[MANT], row[MANT-1:0]}) << (2 * k);
  endfunction

  // rows: partial products, then the sign corrections of each product
  logic [WIDE-1:0] real_tree [LEVELS+1][ROWS];
  logic [WIDE-1:0] imag_tree [LEVELS+1][ROWS];
  logic [WIDE-1:0] rr_carry, ii_carry, ri_carry, ir_carry;

  always_comb begin
    rr_carry = '0;
    ii_carry = '0;
    ri_carry = '0;
    ir_carry = '0;
    for (int k = 0; k < DIGITS; k++) begin
      real_tree[0][k]          = partial(a_real, real_one[k], real_two[k], real_minus[k] ^ rr_negative, k);
      real_tree[0][DIGITS + k] = partial(a_imag, imag_one[k], imag_two[k], imag_minus[k] ^ ii_negative, k);
      imag_tree[0][k]          = partial(a_real, imag_one[k], imag_two[k], imag_minus[k] ^ ri_negative, k);
      imag_tree[0][DIGITS + k] = partial(a_imag, real_one[k], real_two[k], real_minus[k] ^ ir_negative, k);
      rr_carry[2 * k] = real_minus[k] ^ rr_negative;
      ii_carry[2 * k] = imag_minus[k] ^ ii_negative;
      ri_carry[2 * k] = imag_minus[k] ^ ri_negative;
      ir_carry[2 * k] = real_minus[k] ^ ir_negative;
    end
    real_tree[0][2 * DIGITS]     = rr_carry | extension();
    real_tree[0][2 * DIGITS + 1] = ii_carry;
    imag_tree[0][2 * DIGITS]     = ri_carry | extension();
    imag_tree[0][2 * DIGITS + 1] = ir_carry;

    // 3:2 compressor levels
    for (int level = 0; level < LEVELS; level++) begin
      for (int r = 0; r < ROWS; r++) begin
        real_tree[level + 1][r] = '0;
        imag_tree[level + 1][r] = '0;
      end
      for (int g = 0; g < ROWS / 3; g++) begin
        if (3 * g + 2 < rows_at(level)) begin
          real_tree[level + 1][2 * g]     = real_tree[level][3 * g] ^ real_tree[level][3 * g + 1]
                                          ^ real_tree[level][3 * g + 2];
          real_tree[level + 1][2 * g + 1] = ((real_tree[level][3 * g] & real_tree[level][3 * g + 1])
                                          | (real_tree[level][3 * g] & real_tree[level][3 * g + 2])
                                          | (real_tree[level][3 * g + 1] & real_tree[level][3 * g + 2])) << 1;
          imag_tree[level + 1][2 * g]     = imag_tree[level][3 * g] ^ imag_tree[level][3 * g + 1]
                                          ^ imag_tree[level][3 * g + 2];
          imag_tree[level + 1][2 * g + 1] = ((imag_tree[level][3 * g] & imag_tree[level][3 * g + 1])
                                          | (imag_tree[level][3 * g] & imag_tree[level][3 * g + 2])
                                          | (imag_tree[level][3 * g + 1] & imag_tree[level][3 * g + 2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (rows_at(level) % 3 > r) begin
          real_tree[level + 1][rows_at(level) / 3 * 2 + r] = real_tree[level][rows_at(level) / 3 * 3 + r];
          imag_tree[level + 1][rows_at(level) / 3 * 2 + r] = imag_tree[level][rows_at(level) / 3 * 3 + r];
        end
      end
    end

    for (int r = 0; r < 3; r++) begin
      real_rows[r] = real_tree[LEVELS][r];
      imag_rows[r] = imag_tree[LEVELS][r];
    end
  end

endmodule
