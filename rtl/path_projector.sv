// Projection of the four antennas' aperture on one path delay. Point n is
// read from the aperture SRAM, turned by (n - 113.5) times the delay on four
// rotator lanes that share one angle pipeline, and summed; the phase origin at
// the middle point makes the mutual projections of two paths real.
module path_projector (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [15:0]  delay,
  output logic         busy,

  output logic         sr_en,
  output logic [7:0]   sr_addr,
  input  logic [127:0] sr_data,

  input  logic [1:0]   sum_select,
  output logic [25:0]  sum_real,
  output logic [25:0]  sum_imag
);

  localparam int POINTS = 228;

  // read requests and their phases, 2^17 to a turn
  logic [16:0] step, phase;
  logic        reading;
  logic [16:2] phase_read;
  logic        valid_read, valid_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      sr_en   <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      sr_en   <= 1'b0;
    end else if (reading) begin
      sr_en <= 1'b1;
      if (sr_en && sr_addr == 8'(POINTS - 1)) begin
        reading <= 1'b0;
        sr_en   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step    <= {delay, 1'b0};
      phase   <= 17'(({1'b0, delay} << 5) - ({1'b0, delay} << 8) - ({1'b0, delay} << 2) + {1'b0, delay});
      sr_addr <= 8'd0;
    end else if (sr_en) begin
      phase   <= phase + step;
      sr_addr <= sr_addr + 8'd1;
    end
  end

  // SRAM data arrives two cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_read <= 1'b0;
      valid_wait <= 1'b0;
    end else begin
      valid_read <= sr_en;
      valid_wait <= valid_read;
    end
  end

  always_ff @(posedge clk) begin
    if (sr_en)
      phase_read <= phase[16:2];
  end

  // quarter turn and residual, 2^20 to a turn, taken a cycle before the data
  // The angle pipeline drops the residual's five low bits, so the phase's two
  // low bits are not kept.
  logic [19:0] full_phase;
  logic [1:0]  quarter;
  logic [19:0] residual;

  always_comb begin
    full_phase = {phase_read, 5'b00000};
    quarter    = 2'((full_phase + 20'h20000) >> 18);
    residual   = full_phase - {quarter, 18'd0};
  end

  logic signed [15:0] lane_x [4];
  logic signed [15:0] lane_y [4];
  logic signed [13:0] angle_stage [4];
  logic [1:0]         quarter_wait;
  logic [4:0][1:0]    quarter_stage;
  logic [4:0]         valid_stage;

  always_ff @(posedge clk) begin
    if (rst)
      valid_stage[0] <= 1'b0;
    else
      valid_stage[0] <= valid_wait;
  end

  always_ff @(posedge clk) begin
    if (valid_read) begin
      angle_stage[0] <= 14'(signed'(residual) >>> 5);
      quarter_wait   <= quarter;
    end
    if (valid_wait) begin
      quarter_stage[0] <= quarter_wait;
      for (int a = 0; a < 4; a++) begin
        lane_x[a] <= sr_data[32 * a +: 16];
        lane_y[a] <= sr_data[32 * a + 16 +: 16];
      end
    end
  end

  // Shared angle pipeline at 2^15 to a turn, a counterclockwise turn wherever
  // the residual is not negative. It runs one cycle ahead of the lanes, so
  // every lane stage takes its two directions from a register; the angle
  // adders would otherwise sit in series with the lane adders and the
  // fanout to four lanes.
  logic [7:0] direction;
  logic [3:0] angle_step;

  always_comb
    angle_step = {valid_stage[2:0], valid_wait};

  for (genvar s = 0; s < 4; s++) begin : g_angle
    localparam logic [13:0] ATAN_EVEN = 14'(path_atan(2 * s));
    localparam logic [13:0] ATAN_ODD  = 14'(path_atan(2 * s + 1));
    logic               turn_even, turn_odd;
    logic signed [13:0] half, next;

    always_comb begin
      turn_even = ~angle_stage[s][13];
      half      = turn_even ? angle_stage[s] - ATAN_EVEN : angle_stage[s] + ATAN_EVEN;
      turn_odd  = ~half[13];
      next      = turn_odd ? half - ATAN_ODD : half + ATAN_ODD;
    end

    always_ff @(posedge clk) begin
      if (angle_step[s])
        direction[2 * s +: 2] <= {turn_odd, turn_even};
    end

    if (s < 3) begin : g_next
      always_ff @(posedge clk) begin
        if (angle_step[s])
          angle_stage[s + 1] <= next;
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        valid_stage[s + 1] <= 1'b0;
      else
        valid_stage[s + 1] <= valid_stage[s];
    end

    always_ff @(posedge clk) begin
      if (valid_stage[s])
        quarter_stage[s + 1] <= quarter_stage[s];
    end
  end

  // arctangents of the micro-rotations, 2^15 to a turn
  function automatic int path_atan(input int index);
    case (index)
      0:  return 4096;
      1:  return 2418;
      2:  return 1278;
      3:  return 649;
      4:  return 326;
      5:  return 163;
      6:  return 81;
      default: return 41;
    endcase
  endfunction

  // four lanes and their sums; the quarter turn is applied at the sum, as a
  // swap of the lane outputs and a subtraction
  logic signed [17:0] out_x [4];
  logic signed [17:0] out_y [4];
  logic signed [25:0] acc_real [4];
  logic signed [25:0] acc_imag [4];
  logic               real_minus, imag_minus, swap;

  always_comb begin
    swap       = quarter_stage[4][0];
    real_minus = quarter_stage[4] == 2'd1 || quarter_stage[4] == 2'd2;
    imag_minus = quarter_stage[4][1];
  end

  for (genvar a = 0; a < 4; a++) begin : g_lane
    logic signed [17:0] real_term, imag_term;

    path_rotator u_lane (
      .clk         (clk),
      .stage_valid (valid_stage[3:0]),
      .direction   (direction),
      .x_in        (18'(lane_x[a])),
      .y_in        (18'(lane_y[a])),
      .x_out       (out_x[a]),
      .y_out       (out_y[a])
    );

    always_comb begin
      real_term = swap ? out_y[a] : out_x[a];
      imag_term = swap ? out_x[a] : out_y[a];
      if (real_minus)
        real_term = ~real_term;
      if (imag_minus)
        imag_term = ~imag_term;
    end

    always_ff @(posedge clk) begin
      if (start) begin
        acc_real[a] <= 26'sd0;
        acc_imag[a] <= 26'sd0;
      end else if (valid_stage[4]) begin
        acc_real[a] <= acc_real[a] + 26'(real_term) + 26'(real_minus);
        acc_imag[a] <= acc_imag[a] + 26'(imag_term) + 26'(imag_minus);
      end
    end
  end

  always_comb begin
    busy     = reading | sr_en | valid_read | valid_wait | (|valid_stage);
    sum_real = acc_real[sum_select];
    sum_imag = acc_imag[sum_select];
  end

endmodule
