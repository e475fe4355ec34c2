// Overlap correlator of the aligner. Each overlap tone pair gives
// p = sum over antennas of reference x conj(current), computed over two cycles
// (real part, then imaginary part). C0 sums p, C1 sums q(t) x conj(q(t-16))
// with q a rounded p, and the slope is the angle of C1 over 16. Both roundings
// follow the level of the reference hop, so weak hops keep their precision.
// After the last pair both sums are normalized in place and sent to the CORDIC
// for vectoring, C0 first.
module aligner_correlator (
  input  logic             clk,
  input  logic             rst,
  input  logic             reference_load,   // overlap tone leaves the CORDIC
  input  logic [3:0][19:0] reference_x,
  input  logic [3:0][19:0] reference_y,
  input  logic             current_load,     // raw tone of the next hop arrives
  input  logic [95:0]      current_tone,
  input  logic [2:0]       reference_shift,  // 0 to 4
  input  logic [3:0]       q_shift,          // 0 to 11
  output logic             vector,
  output logic             vector_tag,       // 0 for C0, 1 for C1
  output logic [17:0]      vector_x,
  output logic [17:0]      vector_y,
  output logic             busy
);

  localparam int PAIRS = 32;
  localparam int LAG   = 16;

  // pair phase: 0 real part, 1 imaginary part
  logic pair_real;
  logic pair_imag;

  // Reference rounded to 12 bits at 2^(4 + reference_shift) and saturated
  logic [7:0][11:0]      reference_rounded;
  logic [7:0][11:0]      reference_q;
  logic [95:0]           current_q;

  function automatic logic [11:0] reference_round(input logic [19:0] value, input logic [2:0] shift);
    logic [16:0] shifted;
    logic [15:0] rounded;
    shifted = 17'($signed(value) >>> (3 + shift));
    rounded = 16'(($signed(shifted) + 17'sd1) >>> 1);
    if ($signed(rounded) > 16'sd2047) begin
      return 12'h7FF;
    end
    if ($signed(rounded) < -16'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      reference_rounded[2*a]   = reference_round(reference_x[a], reference_shift);
      reference_rounded[2*a+1] = reference_round(reference_y[a], reference_shift);
    end
  end

  // The reference swaps I and Q after the real-part cycle, so the imaginary
  // part finds its operands in place and the products need no select.
  always_ff @(posedge clk) begin
    if (reference_load) begin
      reference_q <= reference_rounded;
    end else if (pair_real) begin
      for (int a = 0; a < 4; a++) begin
        reference_q[2*a]   <= reference_q[2*a+1];
        reference_q[2*a+1] <= reference_q[2*a];
      end
    end
    if (current_load) begin
      current_q <= current_tone;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_real <= 1'b0;
      pair_imag <= 1'b0;
    end else begin
      pair_real <= reference_load;
      pair_imag <= pair_real;
    end
  end

  // Half products: the raw sample is split into a signed high and an unsigned low half.
  logic                  mul_valid;
  logic                  mul_imag;
  logic [7:0][17:0]      half_high;
  logic [7:0][17:0]      half_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= pair_real | pair_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_real | pair_imag) begin
      mul_imag <= pair_imag;
      for (int a = 0; a < 4; a++) begin
        for (int k = 0; k < 2; k++) begin
          logic signed [17:0] reference_operand;
          logic signed [17:0] current_high;
          logic signed [17:0] current_low;
          reference_operand = $signed(reference_q[2*a+k]);
          current_high    = $signed(current_q[24*a+12*k+6 +: 6]);
          current_low     = $signed({1'b0, current_q[24*a+12*k +: 6]});
          half_high[2*a+k] <= reference_operand * current_high;
          half_low[2*a+k]  <= reference_operand * current_low;
        end
      end
    end
  end

  // Antenna terms: real rI cI + rQ cQ, imaginary rQ cI - rI cQ
  logic             term_valid;
  logic             term_imag;
  logic [3:0][24:0] term;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mul_valid) begin
      term_imag <= mul_imag;
      for (int a = 0; a < 4; a++) begin
        logic signed [24:0] high_i;
        logic signed [24:0] low_i;
        logic signed [24:0] high_q;
        logic signed [24:0] low_q;
        logic signed [24:0] with_i;
        logic signed [24:0] with_q;
        high_i = $signed(half_high[2*a]);
        low_i  = $signed(half_low[2*a]);
        high_q = $signed(half_high[2*a+1]);
        low_q  = $signed(half_low[2*a+1]);
        with_i = (high_i <<< 6) + low_i;
        with_q = (high_q <<< 6) + low_q;
        term[a] <= mul_imag ? with_i - with_q : with_i + with_q;
      end
    end
  end

  // p(t), real then imaginary
  logic        p_valid;
  logic        p_imag;
  logic [26:0] p;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      p_imag <= term_imag;
      p      <= 27'($signed(term[0])) + 27'($signed(term[1])) + 27'($signed(term[2])) + 27'($signed(term[3]));
    end
  end

  // q = p rounded at 2^q_shift and saturated to 16 bits. The pair
  // (q(t), q(t-16)) changes only when q(t) is complete, and q(t) swaps its
  // parts a cycle later for the same reason as the reference. The lag of 16
  // tones spreads the slope estimate over the whole overlap, where adjacent
  // tones would leave it to the two end tones alone.
  logic [27:0] p_shifted;
  logic [27:0] p_rounded;
  logic [15:0] q_new;
  logic [15:0] q_real_new;
  logic [15:0] q_first;
  logic [15:0] q_second;
  logic [15:0] q_last_real;
  logic [15:0] q_last_imag;
  logic        q_swap;
  logic [LAG-1:0][31:0] q_history;
  logic [4:0]  q_count;
  logic        cross_start;

  assign p_shifted = $signed({p, 1'b0}) >>> q_shift;
  assign p_rounded = $signed(p_shifted + 28'd1) >>> 1;

  always_comb begin
    if ($signed(p_rounded) > 28'sd32767) begin
      q_new = 16'h7FFF;
    end else if ($signed(p_rounded) < -28'sd32768) begin
      q_new = 16'h8000;
    end else begin
      q_new = p_rounded[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_swap <= 1'b0;
    end else begin
      q_swap <= p_valid & p_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid & ~p_imag) begin
      q_real_new <= q_new;
    end
    if (p_valid & p_imag) begin
      q_history   <= {q_history[LAG-2:0], q_new, q_real_new};
      q_last_real <= q_history[LAG-1][15:0];
      q_last_imag <= q_history[LAG-1][31:16];
      q_first     <= q_real_new;
      q_second    <= q_new;
    end else if (q_swap) begin
      q_first  <= q_second;
      q_second <= q_first;
    end
  end

  // C1 products over two cycles: real a c + b d, imaginary b c - a d. Each
  // product is formed from four 16 x 4 slices to keep the adder tree short.
  logic                  cross_real;
  logic                  cross_imag;
  logic                  cross_valid;
  logic                  cross_is_imag;
  logic [7:0][19:0]      cross_slice;

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_real  <= 1'b0;
      cross_imag  <= 1'b0;
      cross_valid <= 1'b0;
    end else begin
      cross_real  <= cross_start;
      cross_imag  <= cross_real;
      cross_valid <= cross_real | cross_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (cross_real | cross_imag) begin
      logic signed [19:0] first;
      logic signed [19:0] second;
      logic signed [19:0] real_slice;
      logic signed [19:0] imag_slice;
      first  = $signed(q_first);
      second = $signed(q_second);
      cross_is_imag <= cross_imag;
      for (int j = 0; j < 4; j++) begin
        if (j == 3) begin
          real_slice = $signed(q_last_real[15:12]);
          imag_slice = $signed(q_last_imag[15:12]);
        end else begin
          real_slice = $signed({1'b0, q_last_real[4*j +: 4]});
          imag_slice = $signed({1'b0, q_last_imag[4*j +: 4]});
        end
        cross_slice[j]   <= first * real_slice;
        cross_slice[4+j] <= second * imag_slice;
      end
    end
  end

  logic             cross_product_valid;
  logic             cross_product_imag;
  logic [1:0][31:0] cross_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_product_valid <= 1'b0;
    end else begin
      cross_product_valid <= cross_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cross_valid) begin
      cross_product_imag <= cross_is_imag;
      for (int m = 0; m < 2; m++) begin
        logic signed [31:0] sum;
        sum = 32'(signed'(cross_slice[4*m]));
        for (int j = 1; j < 4; j++) begin
          sum = sum + (32'(signed'(cross_slice[4*m+j])) <<< (4 * j));
        end
        cross_product[m] <= sum;
      end
    end
  end

  // C1 term, real a c + b d or imaginary b c - a d
  logic        cross_term_valid;
  logic        cross_term_imag;
  logic [32:0] cross_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_term_valid <= 1'b0;
    end else begin
      cross_term_valid <= cross_product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cross_product_valid) begin
      cross_term_imag <= cross_product_imag;
      // One adder with a carry-in serves both signs, so the stage has a single
      // carry chain; as a selected sum or difference it missed the cycle.
      cross_term <= 33'($signed(cross_product[0])) + (33'($signed(cross_product[1])) ^ {33{cross_product_imag}})
                  + 33'(cross_product_imag);
    end
  end

  // Accumulation, normalization and vectoring requests
  typedef enum logic [1:0] {
    ACCUMULATE,
    NORMALIZE,
    SEND_C0,
    SEND_C1
  } phase_t;

  phase_t      phase;
  logic [2:0]  normalize_step;
  logic [4:0]  cross_count;
  logic [31:0] c0_real;
  logic [31:0] c0_imag;
  logic [37:0] c1_real;
  logic [37:0] c1_imag;
  logic        c0_by8;
  logic        c0_by4;
  logic        c0_by1;
  logic        c1_by8;
  logic        c1_by4;
  logic        c1_by1;

  function automatic logic same_bits(input logic [8:0] bits, input int count);
    logic ones;
    logic zeros;
    ones  = 1'b1;
    zeros = 1'b1;
    for (int i = 0; i < 9; i++) begin
      if (i < count) begin
        ones  = ones & bits[8-i];
        zeros = zeros & ~bits[8-i];
      end
    end
    return ones | zeros;
  endfunction

  assign c0_by8 = same_bits(c0_real[31:23], 9) & same_bits(c0_imag[31:23], 9);
  assign c0_by4 = same_bits(c0_real[31:23], 5) & same_bits(c0_imag[31:23], 5);
  assign c0_by1 = same_bits(c0_real[31:23], 2) & same_bits(c0_imag[31:23], 2);
  assign c1_by8 = same_bits(c1_real[37:29], 9) & same_bits(c1_imag[37:29], 9);
  assign c1_by4 = same_bits(c1_real[37:29], 5) & same_bits(c1_imag[37:29], 5);
  assign c1_by1 = same_bits(c1_real[37:29], 2) & same_bits(c1_imag[37:29], 2);

  assign cross_start = p_valid & p_imag & (q_count >= 5'(LAG));

  always_ff @(posedge clk) begin
    if (rst) begin
      phase          <= ACCUMULATE;
      normalize_step <= '0;
      cross_count    <= '0;
      q_count        <= '0;
      c0_real        <= '0;
      c0_imag        <= '0;
      c1_real        <= '0;
      c1_imag        <= '0;
    end else begin
      case (phase)
        ACCUMULATE: begin
          if (p_valid & ~p_imag) begin
            c0_real <= c0_real + 32'($signed(p));
          end
          if (p_valid & p_imag) begin
            c0_imag <= c0_imag + 32'($signed(p));
            q_count <= q_count + 5'd1;
          end
          if (cross_term_valid & ~cross_term_imag) begin
            c1_real <= c1_real + 38'($signed(cross_term));
          end
          if (cross_term_valid & cross_term_imag) begin
            c1_imag     <= c1_imag + 38'($signed(cross_term));
            cross_count <= cross_count + 5'd1;
            if (cross_count == 5'(PAIRS - LAG - 1)) begin
              phase <= NORMALIZE;
            end
          end
        end
        NORMALIZE: begin
          normalize_step <= normalize_step + 3'd1;
          if (normalize_step == 3'd7) begin
            phase <= SEND_C0;
          end
          if (c0_by8) begin
            c0_real <= c0_real << 8;
            c0_imag <= c0_imag << 8;
          end else if (c0_by4) begin
            c0_real <= c0_real << 4;
            c0_imag <= c0_imag << 4;
          end else if (c0_by1) begin
            c0_real <= c0_real << 1;
            c0_imag <= c0_imag << 1;
          end
          if (c1_by8) begin
            c1_real <= c1_real << 8;
            c1_imag <= c1_imag << 8;
          end else if (c1_by4) begin
            c1_real <= c1_real << 4;
            c1_imag <= c1_imag << 4;
          end else if (c1_by1) begin
            c1_real <= c1_real << 1;
            c1_imag <= c1_imag << 1;
          end
        end
        SEND_C0: begin
          phase <= SEND_C1;
        end
        default: begin
          phase       <= ACCUMULATE;
          cross_count <= '0;
          q_count     <= '0;
          c0_real     <= '0;
          c0_imag     <= '0;
          c1_real     <= '0;
          c1_imag     <= '0;
        end
      endcase
    end
  end

  assign vector     = (phase == SEND_C0) | (phase == SEND_C1);
  assign vector_tag = (phase == SEND_C1);
  assign vector_x   = vector_tag ? c1_real[37:20] : c0_real[31:14];
  assign vector_y   = vector_tag ? c1_imag[37:20] : c0_imag[31:14];

  assign busy = pair_real | pair_imag | mul_valid | term_valid | p_valid | cross_real | cross_imag
              | cross_valid | cross_product_valid | cross_term_valid | (phase != ACCUMULATE);

endmodule
