// Pipelined CORDIC rotator of the Jacobi core, two micro-rotations a stage.
// A datum enters with its tags and passes eight stages. Each stage takes its
// two direction bits from the stored phase directions (or the rotation by
// zero on the p side), from the angle path, or, for a vectoring datum, from
// the sign of y. Only rotator 0 is built with vectoring.
module jacobi_rotator #(
  parameter bit PSIDE     = 1'b0,
  parameter bit VECTORING = 1'b0
) (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        in_theta,
  input  logic        in_invert,
  input  logic        in_vector,
  input  logic        in_matrix,
  input  logic [2:0]  in_item,
  input  logic [23:0] in_x,
  input  logic [23:0] in_y,
  input  logic [15:0] phase_dirs,
  input  logic [15:0] theta_dirs,
  output logic        out_valid,
  output logic        out_theta,
  output logic        out_matrix,
  output logic        out_vector,
  output logic [2:0]  out_item,
  output logic [23:0] out_x,
  output logic [23:0] out_y,
  output logic        vector_active,
  output logic        vector_theta,
  output logic [2:0]  vector_stage,
  output logic [1:0]  vector_dirs
);

  // Direction sequence of a rotation by zero, clockwise = 1
  localparam logic [15:0] NULL_DIRS = 16'b1100111100101110;

  // Stage registers are packed arrays, which synthesis does not infer as memories.
  logic [7:0]       valid;
  logic [7:0]       theta;
  logic [7:0]       invert;
  logic [7:0]       vector;
  logic [7:0]       matrix;
  logic [7:0][2:0]  item;
  logic [7:0][23:0] x;
  logic [7:0][23:0] y;
  logic [7:0][1:0]  dirs;

  // Input register
  always_ff @(posedge clk) begin
    valid[0]  <= in_valid;
    theta[0]  <= in_theta;
    invert[0] <= in_invert;
    vector[0] <= in_vector & VECTORING;
    matrix[0] <= in_matrix;
    item[0]   <= in_item;
    if (in_valid) begin
      x[0] <= in_x;
      y[0] <= in_y;
    end
  end

  // Micro-rotations i and i+1 merged: x2 = x - s0 y/2^i - s1 y/2^(i+1)
  // - s0 s1 x/2^(2i+1), and y2 alike. Each shifted term is rounded half up by
  // its first dropped bit, which enters a free carry slot of the two
  // carry-save levels or the carry-in of the final adder.
  function automatic logic [23:0] merged(input logic [23:0] base,
                                         input logic [23:0] term0, input logic round0,
                                         input logic subtract0,
                                         input logic [23:0] term1, input logic round1,
                                         input logic subtract1,
                                         input logic [23:0] term2, input logic round2,
                                         input logic subtract2);
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] c;
    logic [23:0] sum0;
    logic [23:0] carry0;
    logic [23:0] sum1;
    logic [23:0] carry1;
    logic [23:0] majority0;
    logic [23:0] majority1;
    logic [24:0] total;
    a      = term0 ^ {24{subtract0}};
    b      = term1 ^ {24{subtract1}};
    c      = term2 ^ {24{subtract2}};
    sum0   = base ^ a ^ b;
    majority0 = (base & a) | (base & b) | (a & b);
    carry0 = {majority0[22:0], round0 ^ subtract0};
    sum1   = sum0 ^ carry0 ^ c;
    majority1 = (sum0 & carry0) | (sum0 & c) | (carry0 & c);
    carry1 = {majority1[22:0], round1 ^ subtract1};
    total  = {sum1, 1'b1} + {carry1, round2 ^ subtract2};
    return total[24:1];
  endfunction

  for (genvar s = 0; s < 8; s++) begin : g_stage
    localparam int I0 = 2 * s;
    localparam int I1 = 2 * s + 1;
    localparam int I2 = 4 * s + 1;

    localparam int R1 = (I1 - 1 > 23) ? 23 : I1 - 1;
    localparam int R2 = (I2 - 1 > 23) ? 23 : I2 - 1;

    logic [1:0]  stored;
    logic        first;
    logic        second;
    logic [23:0] x_i0;
    logic [23:0] y_i0;
    logic        x_r0;
    logic        y_r0;
    logic [23:0] x_i1;
    logic [23:0] y_i1;
    logic [23:0] x_i2;
    logic [23:0] y_i2;
    logic [23:0] x_next;
    logic [23:0] y_next;

    assign stored = theta[s] ? theta_dirs[I1:I0]
                             : ((PSIDE ? NULL_DIRS[I1:I0] : phase_dirs[I1:I0]) ^ {2{invert[s]}});

    // Shifted terms; past the word a term is all sign bits and rounds by the sign
    if (I0 == 0) begin : g_exact
      assign x_i0 = x[s];
      assign y_i0 = y[s];
      assign x_r0 = 1'b0;
      assign y_r0 = 1'b0;
    end else begin : g_shift
      assign x_i0 = 24'($signed(x[s]) >>> I0);
      assign y_i0 = 24'($signed(y[s]) >>> I0);
      assign x_r0 = x[s][I0 - 1];
      assign y_r0 = y[s][I0 - 1];
    end
    assign x_i1 = 24'($signed(x[s]) >>> I1);
    assign y_i1 = 24'($signed(y[s]) >>> I1);
    assign x_i2 = 24'($signed(x[s]) >>> I2);
    assign y_i2 = 24'($signed(y[s]) >>> I2);

    assign first = vector[s] ? ~y[s][23] : stored[0];

    if (VECTORING) begin : g_vectoring
      // A vectoring datum takes its second direction from y after the first
      // micro-rotation, so both results are formed and one is chosen.
      logic [23:0] middle;
      logic [23:0] x_cw;
      logic [23:0] y_cw;
      logic [23:0] x_ccw;
      logic [23:0] y_ccw;

      assign middle = merged(y[s], x_i0, x_r0, first, 24'd0, 1'b0, 1'b0, 24'd0, 1'b0, 1'b0);
      assign second = vector[s] ? ~middle[23] : stored[1];
      assign x_cw   = merged(x[s], y_i0, y_r0, ~first, y_i1, y[s][R1], 1'b0,
                             x_i2, x[s][R2], first);
      assign y_cw   = merged(y[s], x_i0, x_r0, first, x_i1, x[s][R1], 1'b1,
                             y_i2, y[s][R2], first);
      assign x_ccw  = merged(x[s], y_i0, y_r0, ~first, y_i1, y[s][R1], 1'b1,
                             x_i2, x[s][R2], ~first);
      assign y_ccw  = merged(y[s], x_i0, x_r0, first, x_i1, x[s][R1], 1'b0,
                             y_i2, y[s][R2], ~first);
      assign x_next = second ? x_cw : x_ccw;
      assign y_next = second ? y_cw : y_ccw;
    end else begin : g_rotation
      assign second = stored[1];
      assign x_next = merged(x[s], y_i0, y_r0, ~first, y_i1, y[s][R1], ~second,
                             x_i2, x[s][R2], ~(first ^ second));
      assign y_next = merged(y[s], x_i0, x_r0, first, x_i1, x[s][R1], second,
                             y_i2, y[s][R2], ~(first ^ second));
    end

    assign dirs[s] = {second, first};

    if (s < 7) begin : g_register
      always_ff @(posedge clk) begin
        valid[s+1]  <= valid[s];
        theta[s+1]  <= theta[s];
        invert[s+1] <= invert[s];
        vector[s+1] <= vector[s];
        matrix[s+1] <= matrix[s];
        item[s+1]   <= item[s];
        if (valid[s]) begin
          x[s+1] <= x_next;
          y[s+1] <= y_next;
        end
      end
    end else begin : g_output
      assign out_x = x_next;
      assign out_y = y_next;
    end
  end

  assign out_valid  = valid[7];
  assign out_theta  = theta[7];
  assign out_matrix = matrix[7];
  assign out_vector = vector[7];
  assign out_item   = item[7];

  // Directions taken by the vectoring datum, wherever it is
  always_comb begin
    vector_active = 1'b0;
    vector_theta  = 1'b0;
    vector_stage  = '0;
    vector_dirs   = '0;
    for (int s = 0; s < 8; s++) begin
      if (valid[s] && vector[s]) begin
        vector_active = 1'b1;
        vector_theta  = theta[s];
        vector_stage  = 3'(s);
        vector_dirs   = dirs[s];
      end
    end
  end

endmodule
