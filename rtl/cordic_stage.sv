// One CORDIC pipeline stage: two micro-rotations on four x/y paths and one angle path
module cordic_stage #(
  parameter int          SHIFT       = 0,
  parameter logic [21:0] ATAN_FIRST  = 22'd0,
  parameter logic [21:0] ATAN_SECOND = 22'd0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_rotate,
  input  logic             in_vector,
  input  logic             in_tag,
  input  logic [3:0][19:0] in_x,
  input  logic [3:0][19:0] in_y,
  input  logic [21:0]      in_z,
  output logic             out_rotate,
  output logic             out_vector,
  output logic             out_tag,
  output logic [3:0][19:0] out_x,
  output logic [3:0][19:0] out_y,
  output logic [21:0]      out_z
);

  logic             first_up;
  logic             second_up;
  logic [3:0][19:0] mid_x;
  logic [3:0][19:0] mid_y;
  logic [3:0][19:0] next_x;
  logic [3:0][19:0] next_y;
  logic [21:0]      mid_z;
  logic [21:0]      next_z;

  // Rotation steers by the residual angle, vectoring by the sign of path 0 y.
  assign first_up = in_vector ? in_y[0][19] : ~in_z[21];
  assign mid_z    = first_up ? in_z - ATAN_FIRST : in_z + ATAN_FIRST;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      if (first_up) begin
        mid_x[a] = in_x[a] - 20'($signed(in_y[a]) >>> SHIFT);
        mid_y[a] = in_y[a] + 20'($signed(in_x[a]) >>> SHIFT);
      end else begin
        mid_x[a] = in_x[a] + 20'($signed(in_y[a]) >>> SHIFT);
        mid_y[a] = in_y[a] - 20'($signed(in_x[a]) >>> SHIFT);
      end
    end
  end

  assign second_up = in_vector ? mid_y[0][19] : ~mid_z[21];
  assign next_z    = second_up ? mid_z - ATAN_SECOND : mid_z + ATAN_SECOND;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      if (second_up) begin
        next_x[a] = mid_x[a] - 20'($signed(mid_y[a]) >>> (SHIFT + 1));
        next_y[a] = mid_y[a] + 20'($signed(mid_x[a]) >>> (SHIFT + 1));
      end else begin
        next_x[a] = mid_x[a] + 20'($signed(mid_y[a]) >>> (SHIFT + 1));
        next_y[a] = mid_y[a] - 20'($signed(mid_x[a]) >>> (SHIFT + 1));
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_rotate <= 1'b0;
      out_vector <= 1'b0;
    end else begin
      out_rotate <= in_rotate;
      out_vector <= in_vector;
    end
  end

  // data, held while the stage is empty
  always_ff @(posedge clk) begin
    if (in_rotate | in_vector) begin
      out_tag <= in_tag;
      out_x   <= next_x;
      out_y   <= next_y;
      out_z   <= next_z;
    end
  end

endmodule
