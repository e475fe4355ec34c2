// Radix-4 Booth digits of a signed 16-bit multiplier
module cov_booth (
  input  logic [15:0] value,
  output logic [7:0]  negative,
  output logic [7:0]  one,
  output logic [7:0]  two
);

  logic [16:0] bits;

  assign bits = {value, 1'b0};

  // Digit k is -2 b[2k+1] + b[2k] + b[2k-1]; minus zero is coded as zero.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      negative[k] = bits[2 * k + 2] & ~(bits[2 * k + 1] & bits[2 * k]);
      one[k]      = bits[2 * k + 1] ^ bits[2 * k];
      two[k]      = (bits[2 * k + 2] & ~bits[2 * k + 1] & ~bits[2 * k])
                  | (~bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
    end
  end

endmodule
