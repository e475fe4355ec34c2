// CORDIC pipeline stage: two micro-rotations on four x/y paths and one angle
// path, fused into one four-term sum per output so that each output needs a
// single carry-propagate adder. In rotation the angle path runs one stage
// ahead and decides both directions for the next stage. In vectoring only
// one vector is carried, and the second direction (the sign of the
// intermediate y) is known late, so paths 0 and 1 compute both outcomes and
// the next stage picks one. A late select here would be folded into the
// adders by synthesis.
module cordic_stage #(
  parameter int          SHIFT       = 0,
  parameter logic [21:0] ATAN_FIRST  = 22'd0,
  parameter logic [21:0] ATAN_SECOND = 22'd0,
  parameter logic [21:0] ATAN_THIRD  = 22'd0,
  parameter logic [21:0] ATAN_FOURTH = 22'd0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_rotate,
  input  logic             in_vector,
  input  logic             in_tag,
  input  logic [1:0]       in_up,            // rotation: directions, 1 counterclockwise
                                             // vectoring: [1] vector in path 0, else path 1
  input  logic [3:0][19:0] in_x,
  input  logic [3:0][19:0] in_y,
  input  logic [21:0]      in_z,
  output logic             out_rotate,
  output logic             out_vector,
  output logic             out_tag,
  output logic [1:0]       out_up,
  output logic [3:0][19:0] out_x,
  output logic [3:0][19:0] out_y,
  output logic [21:0]      out_z
);

  localparam int CROSS = 2 * SHIFT + 1;

  // x - d1 (y >> i) - d2 (y >> i+1) - d1 d2 (x >> 2i+1) and
  // y + d1 (x >> i) + d2 (x >> i+1) - d1 d2 (y >> 2i+1), d = +1 when up
  function automatic logic [39:0] fused(input logic [19:0] x, input logic [19:0] y,
                                        input logic first_up, input logic second_up);
    logic [19:0] x_first;
    logic [19:0] x_second;
    logic [19:0] x_cross;
    logic [19:0] y_first;
    logic [19:0] y_second;
    logic [19:0] y_cross;
    logic        same;
    logic [19:0] next_x;
    logic [19:0] next_y;
    same     = first_up ~^ second_up;
    x_first  = 20'($signed(x) >>> SHIFT);
    x_second = 20'($signed(x) >>> (SHIFT + 1));
    x_cross  = 20'($signed(x) >>> CROSS);
    y_first  = 20'($signed(y) >>> SHIFT);
    y_second = 20'($signed(y) >>> (SHIFT + 1));
    y_cross  = 20'($signed(y) >>> CROSS);
    next_x = x + (y_first ^ {20{first_up}}) + (y_second ^ {20{second_up}}) + (x_cross ^ {20{same}})
           + 20'(first_up) + 20'(second_up) + 20'(same);
    next_y = y + (x_first ^ {20{~first_up}}) + (x_second ^ {20{~second_up}}) + (y_cross ^ {20{same}})
           + {19'd0, ~first_up} + {19'd0, ~second_up} + 20'(same);
    return {next_y, next_x};
  endfunction

  logic [19:0]      vector_x;
  logic [19:0]      vector_y;
  logic             vector_first_up;
  logic [19:0]      vector_mid_y;
  logic             vector_second_up;
  logic [3:0]       first_up;
  logic [3:0]       second_up;
  logic [3:0][19:0] path_x;
  logic [3:0][19:0] path_y;
  logic [3:0][19:0] next_x;
  logic [3:0][19:0] next_y;

  // The vector and the directions of its two steps
  assign vector_x         = in_up[1] ? in_x[0] : in_x[1];
  assign vector_y         = in_up[1] ? in_y[0] : in_y[1];
  assign vector_first_up  = vector_y[19];
  assign vector_mid_y     = vector_y + (20'($signed(vector_x) >>> SHIFT) ^ {20{~vector_first_up}})
                          + {19'd0, ~vector_first_up};
  assign vector_second_up = vector_mid_y[19];

  // Paths 0 and 1 take the vector with both second directions.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      path_x[a]    = in_x[a];
      path_y[a]    = in_y[a];
      first_up[a]  = in_up[0];
      second_up[a] = in_up[1];
    end
    if (in_vector) begin
      path_x[0]    = vector_x;
      path_y[0]    = vector_y;
      path_x[1]    = vector_x;
      path_y[1]    = vector_y;
      first_up[0]  = vector_first_up;
      first_up[1]  = vector_first_up;
      second_up[0] = 1'b1;
      second_up[1] = 1'b0;
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      {next_y[a], next_x[a]} = fused(path_x[a], path_y[a], first_up[a], second_up[a]);
    end
  end

  // Angle path. Vectoring accumulates this stage's two steps, rotation
  // decides the next stage's two directions. Every sum is one adder on a
  // selected constant, and the second direction only picks among them.
  localparam logic [21:0] VECTOR_SUM  = ATAN_FIRST + ATAN_SECOND;
  localparam logic [21:0] VECTOR_DIFF = ATAN_FIRST - ATAN_SECOND;
  localparam logic [21:0] ROTATE_SUM  = ATAN_THIRD + ATAN_FOURTH;
  localparam logic [21:0] ROTATE_DIFF = ATAN_THIRD - ATAN_FOURTH;

  logic        angle_first_up;
  logic        angle_second_up;
  logic [21:0] step_mid;
  logic [21:0] step_up;
  logic [21:0] step_down;
  logic [21:0] mid_z;
  logic [21:0] next_z_up;
  logic [21:0] next_z_down;

  assign angle_first_up = in_vector ? vector_first_up : ~in_z[21];

  always_comb begin
    case ({in_vector, angle_first_up})
      2'b11: begin
        step_mid  = -ATAN_FIRST;
        step_up   = -VECTOR_SUM;
        step_down = -VECTOR_DIFF;
      end
      2'b10: begin
        step_mid  = ATAN_FIRST;
        step_up   = VECTOR_DIFF;
        step_down = VECTOR_SUM;
      end
      2'b01: begin
        step_mid  = -ATAN_THIRD;
        step_up   = -ROTATE_SUM;
        step_down = -ROTATE_DIFF;
      end
      default: begin
        step_mid  = ATAN_THIRD;
        step_up   = ROTATE_DIFF;
        step_down = ROTATE_SUM;
      end
    endcase
  end

  assign mid_z       = in_z + step_mid;
  assign next_z_up   = in_z + step_up;
  assign next_z_down = in_z + step_down;

  assign angle_second_up = in_vector ? vector_second_up : ~mid_z[21];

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
      out_up  <= in_vector ? {vector_second_up, 1'b0} : {angle_second_up, angle_first_up};
      out_x   <= next_x;
      out_y   <= next_y;
      out_z   <= ({22{angle_second_up}} & next_z_up) | ({22{~angle_second_up}} & next_z_down);
    end
  end

endmodule
