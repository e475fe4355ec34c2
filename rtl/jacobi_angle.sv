// Angle path of the Jacobi core. It sums the angle of the second vectoring
// from the directions that rotator 0 reports, halves it to theta, and then
// generates the rotation directions for theta two micro-rotations a cycle,
// one cycle ahead of the first angle-pass datum in each rotator stage.
module jacobi_angle (
  input  logic        clk,
  input  logic        vector_active,
  input  logic        vector_theta,
  input  logic [2:0]  vector_stage,
  input  logic [1:0]  vector_dirs,
  input  logic        ascending,
  input  logic        zero_magnitude,
  input  logic        generate_en,
  input  logic [2:0]  generate_stage,
  output logic [15:0] theta_dirs
);

  // arctan(2^-i) in 2^20 steps a turn
  function automatic logic [19:0] atan(input logic [3:0] i);
    case (i)
      4'd0:    return 20'd131072;
      4'd1:    return 20'd77376;
      4'd2:    return 20'd40884;
      4'd3:    return 20'd20753;
      4'd4:    return 20'd10417;
      4'd5:    return 20'd5213;
      4'd6:    return 20'd2607;
      4'd7:    return 20'd1304;
      4'd8:    return 20'd652;
      4'd9:    return 20'd326;
      4'd10:   return 20'd163;
      4'd11:   return 20'd81;
      4'd12:   return 20'd41;
      4'd13:   return 20'd20;
      4'd14:   return 20'd10;
      default: return 20'd5;
    endcase
  endfunction

  logic        step_valid;
  logic [2:0]  step_stage;
  logic [1:0]  step_dirs;
  logic [19:0] angle;
  logic [2:0]  stage;
  logic [19:0] atan_even;
  logic [19:0] pair_sum;
  logic [19:0] pair_difference;
  logic [19:0] summed;
  logic [19:0] half;
  logic [19:0] generated_mid;
  logic [19:0] generated_cw;
  logic [19:0] generated_ccw;
  logic [19:0] generated;
  logic        clockwise_even;
  logic        clockwise_odd;

  // Vectoring directions, one cycle late
  always_ff @(posedge clk) begin
    step_valid <= vector_active & vector_theta;
    step_stage <= vector_stage;
    step_dirs  <= vector_dirs;
  end

  // Both micro-rotations of a stage are summed in one adder: the two angle
  // steps are combined first, as constants of the stage.
  assign stage           = generate_en ? generate_stage : step_stage;
  assign atan_even       = atan({stage, 1'b0});
  assign pair_sum        = atan({stage, 1'b0}) + atan({stage, 1'b1});
  assign pair_difference = atan({stage, 1'b0}) - atan({stage, 1'b1});

  // Accumulate; stage 0 starts from zero, stage 7 halves
  always_comb begin
    logic [19:0] base;
    logic [19:0] step;
    base = (step_stage == 3'd0) ? '0 : angle;
    case ({step_dirs[1] == ascending, step_dirs[0] == ascending})
      2'b11:   step = pair_sum;
      2'b01:   step = pair_difference;
      2'b10:   step = -pair_difference;
      default: step = -pair_sum;
    endcase
    summed = base + step;
    half   = zero_magnitude ? '0 : 20'($signed(summed) >>> 1);
  end

  // Generate directions for theta; the second direction selects between two
  // sums formed beside the first step.
  assign clockwise_even = angle[19];
  assign generated_mid  = clockwise_even ? angle + atan_even : angle - atan_even;
  assign generated_cw   = clockwise_even ? angle + pair_sum : angle - pair_difference;
  assign generated_ccw  = clockwise_even ? angle + pair_difference : angle - pair_sum;
  assign clockwise_odd  = generated_mid[19];
  assign generated      = clockwise_odd ? generated_cw : generated_ccw;

  always_ff @(posedge clk) begin
    if (generate_en) begin
      angle <= generated;
      theta_dirs[{generate_stage, 1'b0}] <= clockwise_even;
      theta_dirs[{generate_stage, 1'b1}] <= clockwise_odd;
    end else if (step_valid) begin
      angle <= (step_stage == 3'd7) ? half : summed;
    end
  end

endmodule
