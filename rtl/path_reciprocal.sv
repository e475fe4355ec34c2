// Reciprocal seed of a positive real part, about 0.4 % accurate; the engine
// refines it by Newton steps where full precision is needed
module path_reciprocal #(
  parameter  int MANT = 21,
  localparam int WIDE = 2 * MANT + 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue,
  input  logic [2*MANT+7:0] operand,
  input  logic [5:0]  dest,
  output logic        inject,
  output logic [5:0]  inject_dest,
  output logic [WIDE-1:0] inject_real,
  output logic signed [11:0] inject_exponent
);

  logic               loaded;
  logic signed [MANT-1:0] value;
  logic signed [7:0]  exponent;
  logic [5:0]         target;

  always_ff @(posedge clk) begin
    if (rst)
      loaded <= 1'b0;
    else
      loaded <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      value    <= operand[MANT-1:0];
      exponent <= operand[2*MANT+7:2*MANT];
      target   <= dest;
    end
  end

  // leading one and the six bits below it
  logic [4:0] width;
  logic [6:0] index;
  logic [8:0] seed;

  always_comb begin
    width = 5'd0;
    for (int bit_index = 0; bit_index < MANT - 1; bit_index++) begin
      if (value[bit_index])
        width = 5'(bit_index + 1);
    end
    if (width >= 5'd7)
      index = 7'(value >> (width - 5'd7));
    else
      index = 7'(value << (5'd7 - width));
  end

  path_reciprocal_table u_table (
    .index (index[5:0]),
    .seed  (seed)
  );

  always_ff @(posedge clk) begin
    if (rst)
      inject <= 1'b0;
    else
      inject <= loaded;
  end

  always_ff @(posedge clk) begin
    if (loaded) begin
      inject_dest     <= target;
      inject_real     <= (value > 0) ? WIDE'(seed) : '0;
      inject_exponent <= -12'sd7 - 12'(width) - 12'(exponent);
    end
  end

endmodule
