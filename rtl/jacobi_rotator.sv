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

  logic        valid  [0:7];
  logic        theta  [0:7];
  logic        invert [0:7];
  logic        vector [0:7];
  logic        matrix [0:7];
  logic [2:0]  item   [0:7];
  logic [23:0] x      [0:7];
  logic [23:0] y      [0:7];
  logic [1:0]  dirs   [0:7];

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

  for (genvar s = 0; s < 8; s++) begin : g_stage
    localparam int I0 = 2 * s;
    localparam int I1 = 2 * s + 1;

    logic [1:0]  stored;
    logic        first;
    logic        second;
    logic [24:0] x_step0;
    logic [24:0] y_step0;
    logic [24:0] x_step1;
    logic [24:0] y_step1;
    logic [24:0] sum_x0;
    logic [24:0] sum_y0;
    logic [24:0] sum_x1;
    logic [24:0] sum_y1;
    logic [23:0] x_mid;
    logic [23:0] y_mid;

    assign stored = theta[s] ? theta_dirs[I1:I0]
                             : ((PSIDE ? NULL_DIRS[I1:I0] : phase_dirs[I1:I0]) ^ {2{invert[s]}});

    // Shifted operands carry the first dropped bit, which the adder takes
    // as carry-in to round half up.
    if (I0 == 0) begin : g_exact
      assign x_step0 = {x[s], 1'b0};
      assign y_step0 = {y[s], 1'b0};
    end else begin : g_shift
      assign x_step0 = 25'($signed(x[s]) >>> (I0 - 1));
      assign y_step0 = 25'($signed(y[s]) >>> (I0 - 1));
    end

    // First micro-rotation
    assign first  = vector[s] ? ~y[s][23] : stored[0];
    assign sum_x0 = {x[s], 1'b1} + (y_step0 ^ {25{~first}});
    assign sum_y0 = {y[s], 1'b1} + (x_step0 ^ {25{first}});
    assign x_mid  = sum_x0[24:1];
    assign y_mid  = sum_y0[24:1];

    // Second micro-rotation
    assign x_step1 = 25'($signed(x_mid) >>> (I1 - 1));
    assign y_step1 = 25'($signed(y_mid) >>> (I1 - 1));
    assign second  = vector[s] ? ~y_mid[23] : stored[1];
    assign sum_x1  = {x_mid, 1'b1} + (y_step1 ^ {25{~second}});
    assign sum_y1  = {y_mid, 1'b1} + (x_step1 ^ {25{second}});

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
          x[s+1] <= sum_x1[24:1];
          y[s+1] <= sum_y1[24:1];
        end
      end
    end else begin : g_output
      assign out_x = sum_x1[24:1];
      assign out_y = sum_y1[24:1];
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
