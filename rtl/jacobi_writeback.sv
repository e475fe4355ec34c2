// Rotator output to register format. Phase-pass results are scaled by 1/K^2
// (one cycle of carry-save tree, one of carry-propagate add) and reach the
// registers two cycles after the last rotator stage; angle-pass results skip
// the tree, are only rounded, and arrive one cycle after it.
module jacobi_writeback (
  input  logic        clk,
  input  logic        rot_valid,
  input  logic        rot_theta,
  input  logic        rot_vector,
  input  logic        rot_matrix,
  input  logic [2:0]  rot_item,
  input  logic [23:0] rot_x,
  input  logic [23:0] rot_y,
  output logic        wb_valid,
  output logic        wb_theta,
  output logic        wb_matrix,
  output logic [2:0]  wb_item,
  output logic [21:0] wb_matrix_x,
  output logic [21:0] wb_matrix_y,
  output logic [17:0] wb_vector_x,
  output logic [17:0] wb_vector_y
);

  // Half an output step on three guard bits: matrix drops 1 bit, vectors 4
  localparam logic [27:0] ROUND_MATRIX = 28'd8;
  localparam logic [27:0] ROUND_VECTOR = 28'd64;

  logic        phase_valid;
  logic        phase_matrix;
  logic [2:0]  phase_item;
  logic [23:0] phase_x;
  logic [23:0] phase_y;
  logic [27:0] scaled_x_sum;
  logic [27:0] scaled_x_carry;
  logic [27:0] scaled_y_sum;
  logic [27:0] scaled_y_carry;
  logic [27:0] sum_x;
  logic [27:0] carry_x;
  logic [27:0] sum_y;
  logic [27:0] carry_y;
  logic [27:0] total_x;
  logic [27:0] total_y;

  // Phase-pass capture
  always_ff @(posedge clk) begin
    phase_valid <= rot_valid & ~rot_theta & ~rot_vector;
    if (rot_valid & ~rot_theta & ~rot_vector) begin
      phase_matrix <= rot_matrix;
      phase_item   <= rot_item;
      phase_x      <= rot_x;
      phase_y      <= rot_y;
    end
  end

  jacobi_scale #(.INVERSE(1'b1)) u_scale_x (
    .value (phase_x),
    .bias  (phase_matrix ? ROUND_MATRIX : ROUND_VECTOR),
    .sum   (scaled_x_sum),
    .carry (scaled_x_carry)
  );

  jacobi_scale #(.INVERSE(1'b1)) u_scale_y (
    .value (phase_y),
    .bias  (phase_matrix ? ROUND_MATRIX : ROUND_VECTOR),
    .sum   (scaled_y_sum),
    .carry (scaled_y_carry)
  );

  // Carry-save register, fed by the tree or straight by the angle pass
  always_ff @(posedge clk) begin
    wb_valid <= phase_valid | (rot_valid & rot_theta & ~rot_vector);
    if (phase_valid) begin
      wb_theta  <= 1'b0;
      wb_matrix <= phase_matrix;
      wb_item   <= phase_item;
      sum_x     <= scaled_x_sum;
      carry_x   <= scaled_x_carry;
      sum_y     <= scaled_y_sum;
      carry_y   <= scaled_y_carry;
    end else if (rot_valid & rot_theta & ~rot_vector) begin
      wb_theta  <= 1'b1;
      wb_matrix <= rot_matrix;
      wb_item   <= rot_item;
      sum_x     <= {rot_x[23], rot_x, 3'b000};
      carry_x   <= rot_matrix ? ROUND_MATRIX : ROUND_VECTOR;
      sum_y     <= {rot_y[23], rot_y, 3'b000};
      carry_y   <= rot_matrix ? ROUND_MATRIX : ROUND_VECTOR;
    end
  end

  assign total_x = sum_x + carry_x;
  assign total_y = sum_y + carry_y;

  assign wb_matrix_x = total_x[25:4];
  assign wb_matrix_y = total_y[25:4];
  assign wb_vector_x = total_x[24:7];
  assign wb_vector_y = total_y[24:7];

endmodule
