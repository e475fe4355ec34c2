// Eight-word aperture window and its antenna select
module cov_window (
  input  logic         clk,
  input  logic         shift,
  input  logic [127:0] word,
  input  logic [1:0]   antenna,
  output logic [31:0]  sample [8]
);

  logic [127:0] window [8];

  // Position 7 takes the newest word, position 0 the oldest.
  always_ff @(posedge clk) begin
    if (shift) begin
      for (int p = 0; p < 7; p++) begin
        window[p] <= window[p + 1];
      end
      window[7] <= word;
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      sample[p] = window[p][32 * antenna +: 32];
    end
  end

endmodule
