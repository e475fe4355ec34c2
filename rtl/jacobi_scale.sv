// Shift-add multiply by 1/K^2 or K, left in carry-save form
module jacobi_scale #(
  parameter bit INVERSE = 1'b1
) (
  input  logic [23:0] value,
  input  logic [27:0] bias,
  output logic [27:0] sum,
  output logic [27:0] carry
);

  localparam int TERMS = 12;

  logic [27:0] extended;
  logic [27:0] term [TERMS];

  // Each term is the value on three guard bits shifted right and truncated.
  // A subtracted term is inverted, and its +1 is among the constant terms.
  function automatic logic [27:0] shifted(input logic [27:0] v, input int shift, input bit negative);
    logic [27:0] t;
    t = $signed(v) >>> shift;
    return negative ? ~t : t;
  endfunction

  assign extended = {{1{value[23]}}, value, 3'b000};

  if (INVERSE) begin : g_inverse
    assign term[0]  = shifted(extended, 1, 1'b0);
    assign term[1]  = shifted(extended, 3, 1'b1);
    assign term[2]  = shifted(extended, 7, 1'b1);
    assign term[3]  = shifted(extended, 9, 1'b0);
    assign term[4]  = shifted(extended, 11, 1'b1);
    assign term[5]  = shifted(extended, 13, 1'b0);
    assign term[6]  = shifted(extended, 16, 1'b1);
    assign term[7]  = shifted(extended, 18, 1'b1);
    assign term[8]  = shifted(extended, 20, 1'b0);
    assign term[9]  = shifted(extended, 23, 1'b1);
    assign term[10] = bias;
    assign term[11] = 28'd6;
  end else begin : g_gain
    assign term[0]  = extended;
    assign term[1]  = shifted(extended, 1, 1'b0);
    assign term[2]  = shifted(extended, 3, 1'b0);
    assign term[3]  = shifted(extended, 5, 1'b0);
    assign term[4]  = shifted(extended, 7, 1'b1);
    assign term[5]  = shifted(extended, 9, 1'b1);
    assign term[6]  = shifted(extended, 12, 1'b0);
    assign term[7]  = shifted(extended, 15, 1'b0);
    assign term[8]  = shifted(extended, 20, 1'b0);
    assign term[9]  = bias;
    assign term[10] = 28'd2;
    assign term[11] = '0;
  end

  // Carry-save tree, 12 terms to 2 in five full-adder levels
  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b,
                                           input logic [27:0] c);
    logic [27:0] s;
    logic [27:0] k;
    s = a ^ b ^ c;
    k = ((a & b) | (a & c) | (b & c)) << 1;
    return {k, s};
  endfunction

  logic [27:0] level1 [8];
  logic [27:0] level2 [6];
  logic [27:0] level3 [4];
  logic [27:0] level4 [3];

  for (genvar g = 0; g < 4; g++) begin : g_level1
    assign {level1[2*g+1], level1[2*g]} = compress(term[3*g], term[3*g+1], term[3*g+2]);
  end

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {carry, sum} = compress(level4[0], level4[1], level4[2]);

endmodule
