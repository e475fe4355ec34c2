// Complex block-floating-point multiply-accumulate, d = c +/- a * b
//
// Six stages from issue to register write: operand capture, Booth products
// reduced to carry-save rows, carry-propagate addition, alignment, addition,
// then leading-bit search with shift, and the rounding in the write cycle.
// The other engine units hand their results to the last two stages through
// the inject port, so every register write is normalized the same way. The
// issue logic reserves the write cycle, so an injected value never meets a
// MAC result in stage 5.
module path_mac #(
  parameter  int MANT    = 21,
  localparam int WORD    = 2 * MANT + 8,
  localparam int SPAN    = MANT + 1,
  localparam int WIDE    = 2 * SPAN + 3,
  localparam int PRODUCT = 2 * MANT + 3
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        issue,
  input  logic [5:0]  dest,
  input  logic [WORD-1:0] a,
  input  logic [WORD-1:0] b,
  input  logic [WORD-1:0] c,
  input  logic        b_ev,
  input  logic        negate,
  input  logic        conj_a,
  input  logic        conj_b,
  input  logic [35:0] ev_data,

  input  logic        inject,
  input  logic [5:0]  inject_dest,
  input  logic [WIDE-1:0] inject_real,
  input  logic [WIDE-1:0] inject_imag,
  input  logic signed [11:0] inject_exponent,

  output logic        write,
  output logic [5:0]  write_index,
  output logic [WORD-1:0] write_value
);

  // stage 1: operands
  logic               s1_valid;
  logic [5:0]         s1_dest;
  logic signed [MANT-1:0] s1_ar, s1_ai, s1_br, s1_bi, s1_cr, s1_ci;
  logic signed [7:0]  s1_ae, s1_be, s1_ce;
  logic               s1_ev, s1_negate, s1_conj_a, s1_conj_b;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_dest   <= dest;
      s1_ar     <= a[MANT-1:0];
      s1_ai     <= a[2*MANT-1:MANT];
      s1_ae     <= a[WORD-1:2*MANT];
      s1_br     <= b[MANT-1:0];
      s1_bi     <= b[2*MANT-1:MANT];
      s1_be     <= b[WORD-1:2*MANT];
      s1_cr     <= c[MANT-1:0];
      s1_ci     <= c[2*MANT-1:MANT];
      s1_ce     <= c[WORD-1:2*MANT];
      s1_ev     <= b_ev;
      s1_negate <= negate;
      s1_conj_a <= conj_a;
      s1_conj_b <= conj_b;
    end
  end

  // eigenvector entries enter as 18-bit fixed point, 1.0 = 2^16
  logic signed [MANT-1:0] b_real, b_imag;
  logic signed [11:0] b_exponent;

  always_comb begin
    if (s1_ev) begin
      b_real     = MANT'(signed'(ev_data[17:0]));
      b_imag     = MANT'(signed'(ev_data[35:18]));
      b_exponent = -12'sd16;
    end else begin
      b_real     = s1_br;
      b_imag     = s1_bi;
      b_exponent = 12'(s1_be);
    end
  end

  // complex product down to three carry-save rows a part
  logic [PRODUCT-1:0] real_rows [3];
  logic [PRODUCT-1:0] imag_rows [3];

  path_product #(.MANT (MANT)) u_product (
    .a_real      (s1_ar),
    .a_imag      (s1_ai),
    .b_real      (b_real),
    .b_imag      (b_imag),
    .rr_negative (s1_negate),
    .ii_negative (~(s1_conj_a ^ s1_conj_b) ^ s1_negate),
    .ri_negative (s1_conj_b ^ s1_negate),
    .ir_negative (s1_conj_a ^ s1_negate),
    .real_rows   (real_rows),
    .imag_rows   (imag_rows)
  );

  // exponents of the product and of c, and the alignment shifts
  logic signed [11:0] product_exponent, top, low, shift_product, shift_c;

  always_comb begin
    product_exponent = 12'(s1_ae) + b_exponent;
    if (product_exponent + 12'(2 * SPAN) >= 12'(s1_ce) + 12'(SPAN))
      top = product_exponent + 12'(2 * SPAN);
    else
      top = 12'(s1_ce) + 12'(SPAN);
    low           = top - 12'(2 * SPAN);
    shift_product = low - product_exponent;
    shift_c       = 12'(s1_ce) - low;
  end

  // stage 2: carry-save rows
  logic                   s2_valid;
  logic [5:0]             s2_dest;
  logic [2:0][PRODUCT-1:0] s2_real_rows;
  logic [2:0][PRODUCT-1:0] s2_imag_rows;
  logic signed [MANT-1:0] s2_cr, s2_ci;
  logic signed [11:0]     s2_low, s2_shift_product, s2_shift_c;

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_dest          <= s1_dest;
      for (int row = 0; row < 3; row++) begin
        s2_real_rows[row] <= real_rows[row];
        s2_imag_rows[row] <= imag_rows[row];
      end
      s2_cr            <= s1_cr;
      s2_ci            <= s1_ci;
      s2_low           <= low;
      s2_shift_product <= shift_product;
      s2_shift_c       <= shift_c;
    end
  end

  // stage 3: last compressor and the carry-propagate adders
  logic [PRODUCT-1:0] real_sum, real_carry, imag_sum, imag_carry;
  logic [PRODUCT-1:0] real_product, imag_product;

  always_comb begin
    real_sum   = s2_real_rows[0] ^ s2_real_rows[1] ^ s2_real_rows[2];
    real_carry = ((s2_real_rows[0] & s2_real_rows[1]) | (s2_real_rows[0] & s2_real_rows[2])
               | (s2_real_rows[1] & s2_real_rows[2])) << 1;
    imag_sum   = s2_imag_rows[0] ^ s2_imag_rows[1] ^ s2_imag_rows[2];
    imag_carry = ((s2_imag_rows[0] & s2_imag_rows[1]) | (s2_imag_rows[0] & s2_imag_rows[2])
               | (s2_imag_rows[1] & s2_imag_rows[2])) << 1;
    real_product = real_sum + real_carry;
    imag_product = imag_sum + imag_carry;
  end

  logic                   s3_valid;
  logic [5:0]             s3_dest;
  logic signed [PRODUCT-1:0] s3_pr, s3_pi;
  logic signed [MANT-1:0] s3_cr, s3_ci;
  logic signed [11:0]     s3_low, s3_shift_product, s3_shift_c;

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_dest          <= s2_dest;
      s3_pr            <= real_product;
      s3_pi            <= imag_product;
      s3_cr            <= s2_cr;
      s3_ci            <= s2_ci;
      s3_low           <= s2_low;
      s3_shift_product <= s2_shift_product;
      s3_shift_c       <= s2_shift_c;
    end
  end

  // stage 4: alignment to the common low exponent, shifted-out bits dropped
  logic [5:0]         product_right;
  logic [5:0]         c_right;
  logic [4:0]         c_left;
  logic signed [WIDE-1:0] c_real_wide, c_imag_wide;

  always_comb begin
    product_right = (s3_shift_product > 12'(WIDE)) ? 6'(WIDE) : s3_shift_product[5:0];
    c_real_wide   = WIDE'(s3_cr);
    c_imag_wide   = WIDE'(s3_ci);
    if (s3_shift_c >= 12'sd0) begin
      c_left  = s3_shift_c[4:0];
      c_right = 6'd0;
    end else begin
      c_left  = 5'd0;
      c_right = (s3_shift_c < -12'(WIDE)) ? 6'(WIDE) : 6'((-s3_shift_c));
    end
  end

  logic               s4_valid;
  logic [5:0]         s4_dest;
  // The products stay at their own width, and the sum in stage 5 extends their sign.
  logic signed [PRODUCT-1:0] s4_pr, s4_pi;
  logic signed [WIDE-1:0] s4_cr, s4_ci;
  logic signed [11:0] s4_low;

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_dest <= s3_dest;
      s4_pr   <= s3_pr >>> product_right;
      s4_pi   <= s3_pi >>> product_right;
      s4_cr   <= (c_real_wide <<< c_left) >>> c_right;
      s4_ci   <= (c_imag_wide <<< c_left) >>> c_right;
      s4_low  <= s3_low;
    end
  end

  // stage 5: sum, or an injected value from another unit
  logic               s5_valid;
  logic [5:0]         s5_dest;
  logic signed [WIDE-1:0] s5_real, s5_imag;
  logic signed [11:0] s5_low;

  always_ff @(posedge clk) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid | inject;
  end

  always_ff @(posedge clk) begin
    if (inject) begin
      s5_dest <= inject_dest;
      s5_real <= inject_real;
      s5_imag <= inject_imag;
      s5_low  <= inject_exponent;
    end else if (s4_valid) begin
      s5_dest <= s4_dest;
      s5_real <= s4_pr + s4_cr;
      s5_imag <= s4_pi + s4_ci;
      s5_low  <= s4_low;
    end
  end

  // stage 6: leading-bit search and shift to one bit below the mantissa
  logic [WIDE-1:0]    magnitude_bits;
  logic [5:0]         width;
  logic signed [6:0]  step_shift;
  logic signed [WIDE:0] real_step, imag_step;

  always_comb begin
    magnitude_bits = (s5_real ^ {WIDE{s5_real[WIDE-1]}}) | (s5_imag ^ {WIDE{s5_imag[WIDE-1]}});
    width = 6'd0;
    for (int bit_index = 0; bit_index < WIDE; bit_index++) begin
      if (magnitude_bits[bit_index])
        width = 6'(bit_index + 1);
    end
    step_shift = 7'(width) - 7'(MANT);
    if (step_shift >= 7'sd0) begin
      real_step = (WIDE+1)'(s5_real) >>> step_shift;
      imag_step = (WIDE+1)'(s5_imag) >>> step_shift;
    end else begin
      real_step = (WIDE+1)'(s5_real) <<< (-step_shift);
      imag_step = (WIDE+1)'(s5_imag) <<< (-step_shift);
    end
  end

  logic               s6_valid;
  logic [5:0]         s6_dest;
  logic signed [MANT:0]   s6_real, s6_imag;
  logic signed [11:0] s6_exponent;
  logic               s6_zero;

  always_ff @(posedge clk) begin
    if (rst)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_dest     <= s5_dest;
      s6_real     <= (MANT+1)'(real_step);
      s6_imag     <= (MANT+1)'(imag_step);
      s6_exponent <= s5_low + 12'(width) - 12'(MANT - 1);
      s6_zero     <= (width == 6'd0);
    end
  end

  // rounding half up, exponent range limits, register write
  // A component that rounds up to 2^(MANT-1) is held at 2^(MANT-1) - 1.
  localparam logic signed [MANT+1:0] OVERFLOW = (MANT+2)'(1) <<< (MANT - 1);
  localparam logic signed [MANT-1:0] LARGEST  = {1'b0, {(MANT - 1){1'b1}}};

  logic signed [MANT+1:0] real_round, imag_round;
  logic signed [MANT-1:0] real_result, imag_result;

  always_comb begin
    real_round  = ((MANT+2)'(s6_real) + (MANT+2)'(1)) >>> 1;
    imag_round  = ((MANT+2)'(s6_imag) + (MANT+2)'(1)) >>> 1;
    real_result = (real_round == OVERFLOW) ? LARGEST : MANT'(real_round);
    imag_result = (imag_round == OVERFLOW) ? LARGEST : MANT'(imag_round);
    write       = s6_valid;
    write_index = s6_dest;
    if (s6_zero || s6_exponent < -12'sd128)
      write_value = {8'h80, {(2 * MANT){1'b0}}};
    else if (s6_exponent > 12'sd127)
      write_value = {8'sd127, imag_result, real_result};
    else
      write_value = {8'(s6_exponent), imag_result, real_result};
  end

endmodule
