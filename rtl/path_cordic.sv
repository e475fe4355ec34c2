// Iterative CORDIC of the engine: vectoring of a register, or the sine of a
// delay difference (times one or times the point count) in rotation mode.
// One micro-rotation a cycle, because the shifts are variable here; two in
// series with barrel shifters would need about 24 logic levels. The result
// leaves through the MAC's normalizing stages 20 cycles after issue (sine)
// or 18 cycles (vectoring, which skips the two steps that form the phase).
// For a sine, x and y first hold the two delays, then their spread and its
// phase, so the unit keeps no separate operand registers.
module path_cordic #(
  parameter  int MANT = 21,
  localparam int WIDE = 2 * MANT + 5
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        issue,
  input  logic        sine,              // 0 vectoring, 1 sine
  input  logic        wide,              // sine of the spread times 228
  input  logic [2*MANT+7:0] operand,
  input  logic [15:0] delay_first,
  input  logic [15:0] delay_second,
  input  logic [5:0]  dest,

  output logic        busy,
  output logic        finish,            // result cycle, angle valid
  output logic [19:0] angle,
  output logic [5:0]  finish_dest,
  output logic [WIDE-1:0] result,
  output logic signed [11:0] result_exponent
);

  localparam int STEPS = 20;
  // 2^MANT over the gain of 16 micro-rotations
  localparam int SINE_START = int'(real'(2 ** MANT) / 1.6467602578654548);

  logic [4:0]         step;
  logic               mode_sine;
  logic               mode_wide;
  logic [5:0]         target;
  logic signed [7:0]  operand_exponent;
  logic signed [MANT+3:0] x, y;
  logic signed [20:0] z;

  logic [19:0] atan_value;

  always_comb begin
    case (step - 5'd4)
      5'd0:    atan_value = 20'd131072;
      5'd1:    atan_value = 20'd77376;
      5'd2:    atan_value = 20'd40884;
      5'd3:    atan_value = 20'd20753;
      5'd4:    atan_value = 20'd10417;
      5'd5:    atan_value = 20'd5213;
      5'd6:    atan_value = 20'd2607;
      5'd7:    atan_value = 20'd1304;
      5'd8:    atan_value = 20'd652;
      5'd9:    atan_value = 20'd326;
      5'd10:   atan_value = 20'd163;
      5'd11:   atan_value = 20'd81;
      5'd12:   atan_value = 20'd41;
      5'd13:   atan_value = 20'd20;
      5'd14:   atan_value = 20'd10;
      5'd15:   atan_value = 20'd5;
      default: atan_value = 20'd0;
    endcase
  end

  // quadrant of the sine phase, residual in 2^20 to a turn
  logic [19:0]        full_phase;
  logic [1:0]         quarter;
  logic [19:0]        residual;
  logic signed [MANT+3:0] start;

  // spread of the two delays, and its phase times one or times 228
  logic [15:0] first, second, spread;
  logic [16:0] phase;

  always_comb begin
    first      = x[15:0];
    second     = y[15:0];
    spread     = x[15:0];
    phase      = x[16:0];
    full_phase = {phase, 3'b000};
    quarter    = 2'((full_phase + 20'h20000) >> 18);
    residual   = full_phase - {quarter, 18'd0};
    start      = (MANT+4)'(SINE_START);
  end

  // micro-rotation
  logic [3:0]         shift;
  logic               clockwise;
  logic signed [MANT+3:0] x_shifted, y_shifted;

  always_comb begin
    shift     = 4'(step - 5'd4);
    clockwise = mode_sine ? z[20] : ~y[MANT+3];
    x_shifted = x >>> shift;
    y_shifted = y >>> shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (issue) begin
      busy <= 1'b1;
      step <= sine ? 5'd1 : 5'd3;
    end else if (busy) begin
      if (step == 5'(STEPS)) begin
        busy <= 1'b0;
        step <= 5'd0;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      mode_sine        <= sine;
      mode_wide        <= wide;
      target           <= dest;
      operand_exponent <= operand[2*MANT+7:2*MANT];
      if (sine) begin
        x <= (MANT+4)'(delay_first);
        y <= (MANT+4)'(delay_second);
      end else begin
        x <= (MANT+4)'(signed'(operand[MANT-1:0])) <<< 2;
        y <= (MANT+4)'(signed'(operand[2*MANT-1:MANT])) <<< 2;
      end
    end else if (busy) begin
      case (step)
        5'd1: begin
          if (mode_sine)
            x <= (MANT+4)'((first >= second) ? first - second : second - first);
        end
        5'd2: begin
          if (mode_sine)
            x <= (MANT+4)'(mode_wide ? 17'({spread, 8'd0}) - 17'({spread, 5'd0}) + 17'({spread, 2'd0})
                                     : 17'(spread));
        end
        5'd3: begin
          if (mode_sine) begin
            z <= 21'(signed'(residual));
            case (quarter)
              2'd0: begin x <= start; y <= '0; end
              2'd1: begin x <= '0; y <= start; end
              2'd2: begin x <= -start; y <= '0; end
              default: begin x <= '0; y <= -start; end
            endcase
          end else if (x < 0) begin
            x <= -x;
            y <= -y;
            z <= 21'sh80000;
          end else begin
            z <= 21'sd0;
          end
        end
        default: begin
          if (step >= 5'd4 && step < 5'd20) begin
            if (clockwise) begin
              x <= x + y_shifted;
              y <= y - x_shifted;
              z <= z + 21'(atan_value);
            end else begin
              x <= x - y_shifted;
              y <= y + x_shifted;
              z <= z - 21'(atan_value);
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    finish          = busy && step == 5'(STEPS);
    angle           = z[19:0];
    finish_dest     = target;
    result          = mode_sine ? WIDE'(y) : WIDE'(x);
    result_exponent = mode_sine ? -12'(MANT) : 12'(operand_exponent) - 12'sd2;
  end

endmodule
