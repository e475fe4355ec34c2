// 44-bit accumulate of a product in carry-save form, in two 22-bit halves
module cov_accumulate (
  input  logic        clk,
  input  logic [32:0] sum,
  input  logic [32:0] carry,
  input  logic [43:0] accumulator,
  output logic [43:0] total
);

  logic [43:0] partial_sum;
  logic [43:0] partial_carry;
  logic [22:0] low;
  logic [21:0] low_q;
  logic        low_carry_q;
  logic [21:0] high_sum_q;
  logic [21:0] high_carry_q;

  // Three rows to two, then the low half
  assign partial_sum   = accumulator ^ 44'(sum) ^ 44'(carry);
  assign partial_carry = ((accumulator & 44'(sum)) | (accumulator & 44'(carry)) | 44'(sum & carry)) << 1;
  assign low           = 23'(partial_sum[21:0]) + 23'(partial_carry[21:0]);

  always_ff @(posedge clk) begin
    low_q        <= low[21:0];
    low_carry_q  <= low[22];
    high_sum_q   <= partial_sum[43:22];
    high_carry_q <= partial_carry[43:22];
  end

  // High half
  assign total = {high_sum_q + high_carry_q + 22'(low_carry_q), low_q};

endmodule
