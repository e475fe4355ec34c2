// CORDIC entry stage: exact quarter-turn pre-rotation, the start angle and
// the directions of the first micro-rotations
module cordic_prerotate #(
  parameter logic [21:0] ATAN_FIRST  = 22'd0,
  parameter logic [21:0] ATAN_SECOND = 22'd0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rotate,           // raw tone at angle
  input  logic [95:0]      tone,
  input  logic [21:0]      angle,
  input  logic             vector,           // 18-bit vector on path 0
  input  logic             vector_tag,
  input  logic [17:0]      vector_x,
  input  logic [17:0]      vector_y,
  output logic             out_rotate,
  output logic             out_vector,
  output logic             out_tag,
  output logic [1:0]       out_up,
  output logic [3:0][19:0] out_x,
  output logic [3:0][19:0] out_y,
  output logic [21:0]      out_z
);

  logic [3:0][19:0] start_x;
  logic [3:0][19:0] start_y;
  logic [3:0][19:0] negated_x;
  logic [3:0][19:0] negated_y;
  logic [2:0]       angle_top;
  logic [1:0]       quadrant;
  logic [21:0]      start_z;
  logic             first_up;
  logic             second_up;
  logic [21:0]      mid_z;
  logic [21:0]      next_z;
  logic [21:0]      next_z_up;
  logic [21:0]      next_z_down;
  logic [3:0][19:0] next_x;
  logic [3:0][19:0] next_y;

  // Operands: a tone is scaled by 4 and given four guard bits, a vector is sign-extended.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      if (vector) begin
        start_x[a] = (a == 0) ? {{2{vector_x[17]}}, vector_x} : 20'd0;
        start_y[a] = (a == 0) ? {{2{vector_y[17]}}, vector_y} : 20'd0;
      end else begin
        start_x[a] = {{2{tone[24*a+11]}}, tone[24*a +: 12], 6'd0};
        start_y[a] = {{2{tone[24*a+23]}}, tone[24*a+12 +: 12], 6'd0};
      end
      negated_x[a] = -start_x[a];
      negated_y[a] = -start_y[a];
    end
  end

  // Rounding the angle to the nearest quarter turn leaves at most an eighth.
  assign angle_top = angle[21:19] + 3'd1;

  always_comb begin
    if (vector) begin
      quadrant = start_x[0][19] ? 2'd2 : 2'd0;
      start_z  = start_x[0][19] ? 22'h200000 : 22'd0;
    end else begin
      quadrant = angle_top[2:1];
      start_z  = {{3{~angle_top[0]}}, angle[18:0]};
    end
  end

  // Rotation directions one stage ahead of the x/y paths, with both second
  // steps formed beside the first
  localparam logic [21:0] STEP_SUM  = ATAN_FIRST + ATAN_SECOND;
  localparam logic [21:0] STEP_DIFF = ATAN_FIRST - ATAN_SECOND;

  assign first_up  = ~start_z[21];
  assign mid_z     = start_z + (first_up ? -ATAN_FIRST : ATAN_FIRST);
  assign second_up = ~mid_z[21];
  assign next_z_up   = start_z + (first_up ? -STEP_SUM : STEP_DIFF);
  assign next_z_down = start_z + (first_up ? -STEP_DIFF : STEP_SUM);
  assign next_z      = second_up ? next_z_up : next_z_down;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      case (quadrant)
        2'd0: begin
          next_x[a] = start_x[a];
          next_y[a] = start_y[a];
        end
        2'd1: begin
          next_x[a] = negated_y[a];
          next_y[a] = start_x[a];
        end
        2'd2: begin
          next_x[a] = negated_x[a];
          next_y[a] = negated_y[a];
        end
        default: begin
          next_x[a] = start_y[a];
          next_y[a] = negated_x[a];
        end
      endcase
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_rotate <= 1'b0;
      out_vector <= 1'b0;
    end else begin
      out_rotate <= rotate;
      out_vector <= vector;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (rotate | vector) begin
      out_tag <= vector_tag;
      out_up  <= vector ? 2'b10 : {second_up, first_up};
      out_x   <= next_x;
      out_y   <= next_y;
      out_z   <= vector ? start_z : next_z;
    end
  end

endmodule
