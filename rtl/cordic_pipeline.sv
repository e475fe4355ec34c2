// Sixteen-iteration CORDIC, two micro-rotations a stage, shared by rotation and vectoring
module cordic_pipeline (
  input  logic             clk,
  input  logic             rst,
  input  logic             rotate,
  input  logic [95:0]      tone,
  input  logic [21:0]      angle,
  input  logic             vector,
  input  logic             vector_tag,
  input  logic [17:0]      vector_x,
  input  logic [17:0]      vector_y,
  output logic             busy,
  output logic             out_rotate,
  output logic             out_vector,
  output logic             out_tag,
  output logic [3:0][19:0] out_x,
  output logic [3:0][19:0] out_y,
  output logic [21:0]      out_z
);

  // round(2^22 atan(2^-i) / 2 pi), zero past the last iteration for the
  // last stage's look-ahead
  function automatic logic [21:0] atan_step(input int i);
    case (i)
      0:       return 22'd524288;
      1:       return 22'd309505;
      2:       return 22'd163534;
      3:       return 22'd83012;
      4:       return 22'd41667;
      5:       return 22'd20854;
      6:       return 22'd10430;
      7:       return 22'd5215;
      8:       return 22'd2608;
      9:       return 22'd1304;
      10:      return 22'd652;
      11:      return 22'd326;
      12:      return 22'd163;
      13:      return 22'd81;
      14:      return 22'd41;
      15:      return 22'd20;
      default: return 22'd0;
    endcase
  endfunction

  logic [8:0]            stage_rotate;
  logic [8:0]            stage_vector;
  logic [8:0]            stage_tag;
  logic [8:0][1:0]       stage_up;
  logic [8:0][3:0][19:0] stage_x;
  logic [8:0][3:0][19:0] stage_y;
  logic [8:0][21:0]      stage_z;

  cordic_prerotate #(
    .ATAN_FIRST  (atan_step(0)),
    .ATAN_SECOND (atan_step(1))
  ) u_prerotate (
    .clk        (clk),
    .rst        (rst),
    .rotate     (rotate),
    .tone       (tone),
    .angle      (angle),
    .vector     (vector),
    .vector_tag (vector_tag),
    .vector_x   (vector_x),
    .vector_y   (vector_y),
    .out_rotate (stage_rotate[0]),
    .out_vector (stage_vector[0]),
    .out_tag    (stage_tag[0]),
    .out_up     (stage_up[0]),
    .out_x      (stage_x[0]),
    .out_y      (stage_y[0]),
    .out_z      (stage_z[0])
  );

  for (genvar s = 0; s < 8; s++) begin : g_stage
    cordic_stage #(
      .SHIFT       (2 * s),
      .ATAN_FIRST  (atan_step(2 * s)),
      .ATAN_SECOND (atan_step(2 * s + 1)),
      .ATAN_THIRD  (atan_step(2 * s + 2)),
      .ATAN_FOURTH (atan_step(2 * s + 3))
    ) u_stage (
      .clk        (clk),
      .rst        (rst),
      .in_rotate  (stage_rotate[s]),
      .in_vector  (stage_vector[s]),
      .in_tag     (stage_tag[s]),
      .in_up      (stage_up[s]),
      .in_x       (stage_x[s]),
      .in_y       (stage_y[s]),
      .in_z       (stage_z[s]),
      .out_rotate (stage_rotate[s + 1]),
      .out_vector (stage_vector[s + 1]),
      .out_tag    (stage_tag[s + 1]),
      .out_up     (stage_up[s + 1]),
      .out_x      (stage_x[s + 1]),
      .out_y      (stage_y[s + 1]),
      .out_z      (stage_z[s + 1])
    );
  end

  assign busy = rotate | vector | (|stage_rotate) | (|stage_vector);

  assign out_rotate = stage_rotate[8];
  assign out_vector = stage_vector[8];
  assign out_tag    = stage_tag[8];
  assign out_x      = stage_x[8];
  assign out_y      = stage_y[8];
  assign out_z      = stage_z[8];

endmodule
