// 44-bit accumulate of three product rows: carry-save, then two 22-bit halves
module cov_accumulate (
  input  logic        clk,
  input  logic [32:0] rows [3],
  input  logic [43:0] accumulator,
  output logic [43:0] total
);

  logic [43:0] level0 [4];
  logic [43:0] level1 [3];
  logic [43:0] sum;
  logic [43:0] carry;
  logic [22:0] low;
  logic [21:0] low_q;
  logic        low_carry_q;
  logic [21:0] high_sum_q;
  logic [21:0] high_carry_q;

  function automatic logic [43:0] carry_save_sum(input logic [43:0] a, b, c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [43:0] carry_save_carry(input logic [43:0] a, b, c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Four rows to two
  always_comb begin
    level0[0] = accumulator;
    for (int r = 0; r < 3; r++) begin
      level0[r + 1] = 44'(rows[r]);
    end
    level1[0] = carry_save_sum(level0[0], level0[1], level0[2]);
    level1[1] = carry_save_carry(level0[0], level0[1], level0[2]);
    level1[2] = level0[3];
  end

  always_ff @(posedge clk) begin
    sum   <= carry_save_sum(level1[0], level1[1], level1[2]);
    carry <= carry_save_carry(level1[0], level1[1], level1[2]);
  end

  // Low half
  assign low = 23'(sum[21:0]) + 23'(carry[21:0]);

  always_ff @(posedge clk) begin
    low_q        <= low[21:0];
    low_carry_q  <= low[22];
    high_sum_q   <= sum[43:22];
    high_carry_q <= carry[43:22];
  end

  // High half
  assign total = {high_sum_q + high_carry_q + 22'(low_carry_q), low_q};

endmodule
