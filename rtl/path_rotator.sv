// One antenna lane of the projection rotator: four stages of two
// micro-rotations, directions supplied by the shared angle pipeline
module path_rotator (
  input  logic                clk,
  input  logic [3:0]          stage_valid,   // stage s input holds a point
  input  logic [7:0]          direction,     // bit 2s+t: micro-rotation 2s+t turns counterclockwise
  input  logic signed [17:0]  x_in,
  input  logic signed [17:0]  y_in,
  output logic signed [17:0]  x_out,
  output logic signed [17:0]  y_out
);

  logic signed [17:0] x_stage [5];
  logic signed [17:0] y_stage [5];

  assign x_stage[0] = x_in;
  assign y_stage[0] = y_in;

  for (genvar s = 0; s < 4; s++) begin : g_stage
    logic signed [17:0] x_half, y_half, x_next, y_next;

    always_comb begin
      if (direction[2 * s]) begin
        x_half = x_stage[s] - (y_stage[s] >>> (2 * s));
        y_half = y_stage[s] + (x_stage[s] >>> (2 * s));
      end else begin
        x_half = x_stage[s] + (y_stage[s] >>> (2 * s));
        y_half = y_stage[s] - (x_stage[s] >>> (2 * s));
      end
      if (direction[2 * s + 1]) begin
        x_next = x_half - (y_half >>> (2 * s + 1));
        y_next = y_half + (x_half >>> (2 * s + 1));
      end else begin
        x_next = x_half + (y_half >>> (2 * s + 1));
        y_next = y_half - (x_half >>> (2 * s + 1));
      end
    end

    logic signed [17:0] x_register, y_register;

    always_ff @(posedge clk) begin
      if (stage_valid[s]) begin
        x_register <= x_next;
        y_register <= y_next;
      end
    end

    assign x_stage[s + 1] = x_register;
    assign y_stage[s + 1] = y_register;
  end

  assign x_out = x_stage[4];
  assign y_out = y_stage[4];

endmodule
