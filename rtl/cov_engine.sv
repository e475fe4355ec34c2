// Covariance engine: the 8x8 smoothed covariance of one aperture set.
// LANES complex multiply-accumulate lanes share an eight-word window that
// slides one aperture word per offset; every lane owns 36 / LANES entries of
// the accumulator bank. A finished result is held and read through cv_index
// until the solver signals cv_load_done, so the next set can then start while
// the solver works. A set with cov_enable clear is passed on at once.
module cov_engine #(parameter int LANES = 2) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_se,
  input  logic         cov_ready,
  input  logic [39:0]  cov_desc,
  output logic         cov_start,
  output logic         cr_en,
  output logic [7:0]   cr_addr,
  input  logic [127:0] cr_data,
  output logic [15:0]  cov_remaining,
  output logic         cv_valid,
  output logic [39:0]  cv_desc,
  input  logic [5:0]   cv_index,
  output logic [87:0]  cv_data,
  input  logic         cv_load_done
);

  localparam int SLOTS = 36 / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;

  logic                 unit_enable;
  logic                 gated_clk;
  logic                 window_shift;
  logic [1:0]           issue_antenna;
  logic [SLOT_BITS-1:0] issue_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 read_first;
  logic                 write_valid;
  logic [SLOT_BITS-1:0] write_slot;
  logic                 hold_read;
  logic [LANE_BITS-1:0] hold_lane;
  logic [31:0]          sample [8];
  logic [87:0]          lane_data [2**LANE_BITS];

  clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_se   (test_se),
    .gated_clk (gated_clk)
  );

  cov_control #(
    .LANES     (LANES),
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS),
    .LANE_BITS (LANE_BITS)
  ) u_control (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst           (rst),
    .unit_enable   (unit_enable),
    .cov_ready     (cov_ready),
    .cov_desc      (cov_desc),
    .cov_start     (cov_start),
    .cr_en         (cr_en),
    .cr_addr       (cr_addr),
    .cov_remaining (cov_remaining),
    .cv_valid      (cv_valid),
    .cv_desc       (cv_desc),
    .cv_index      (cv_index),
    .cv_load_done  (cv_load_done),
    .window_shift  (window_shift),
    .issue_antenna (issue_antenna),
    .issue_slot    (issue_slot),
    .read_slot     (read_slot),
    .read_first    (read_first),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .hold_read     (hold_read),
    .hold_lane     (hold_lane)
  );

  cov_window u_window (
    .clk     (gated_clk),
    .shift   (window_shift),
    .word    (cr_data),
    .antenna (issue_antenna),
    .sample  (sample)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cov_lane #(
      .LANE      (l),
      .LANES     (LANES),
      .SLOTS     (SLOTS),
      .SLOT_BITS (SLOT_BITS)
    ) u_lane (
      .clk         (gated_clk),
      .sample      (sample),
      .issue_slot  (issue_slot),
      .read_slot   (read_slot),
      .read_first  (read_first),
      .write_valid (write_valid),
      .write_slot  (write_slot),
      .read_real   (lane_data[l][43:0]),
      .read_imag   (lane_data[l][87:44])
    );
  end

  for (genvar l = LANES; l < 2**LANE_BITS; l++) begin : g_no_lane
    assign lane_data[l] = '0;
  end

  // Result read port
  always_ff @(posedge gated_clk) begin
    if (hold_read) begin
      cv_data <= lane_data[hold_lane];
    end
  end

endmodule
