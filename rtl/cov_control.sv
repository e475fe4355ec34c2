// Covariance sequencer: set hand-off, aperture reads and product order.
// A set starts with eight reads that fill the window, then issues 221 offsets
// of 4 x SLOTS cycles, antenna by antenna, every lane on slot k of its own
// entries in the same cycle. One aperture read per offset lands in its last
// cycle, when the window shifts. The result is held until the solver has
// copied it.
module cov_control #(
  parameter int LANES = 2,
  parameter int SLOTS = 18,
  parameter int SLOT_BITS = 5,
  parameter int LANE_BITS = 1
) (
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 rst,
  output logic                 unit_enable,
  input  logic                 cov_ready,
  input  logic [39:0]          cov_desc,
  output logic                 cov_start,
  output logic                 cr_en,
  output logic [7:0]           cr_addr,
  output logic [15:0]          cov_remaining,
  output logic                 cv_valid,
  output logic [39:0]          cv_desc,
  input  logic [5:0]           cv_index,
  input  logic                 cv_load_done,
  output logic                 window_shift,
  output logic [1:0]           issue_antenna,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic [SLOT_BITS-1:0] read_slot,
  output logic                 read_first,
  output logic                 write_valid,
  output logic [SLOT_BITS-1:0] write_slot,
  output logic                 hold_read,
  output logic [LANE_BITS-1:0] hold_lane
);

  localparam int OFFSETS = 221;
  localparam int PERIOD = 4 * SLOTS;
  // Cycles from cov_start to cv_valid: fill 10, issue, pipeline drain 4
  localparam int TOTAL = 1 + 10 + OFFSETS * PERIOD + 4;
  localparam logic [15:0] REMAINING_START = 16'(TOTAL - 1);

  logic                 busy;
  logic                 held;
  logic                 start_enabled;
  logic                 finish;
  logic [15:0]          remaining;
  logic                 filling;
  logic [3:0]           fill_count;
  logic                 issuing;
  logic [SLOT_BITS-1:0] slot;
  logic [1:0]           antenna;
  logic [7:0]           offset;
  logic                 last_slot;
  logic                 last_issue;
  logic                 read_next;
  logic                 read_delay;
  logic [3:0]           stage_valid;
  logic [SLOT_BITS-1:0] stage_slot [4];
  logic [1:0]           stage_first;

  // Hand-off
  assign cov_start     = ~rst & cov_ready & ~busy & ~held;
  assign start_enabled = cov_start & cov_desc[16];
  assign finish        = busy & (remaining == 16'd1);
  assign unit_enable   = rst | busy | held | cov_start;

  // Enable-deciding state on the root clock
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      held <= 1'b0;
    end else begin
      if (start_enabled) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (cov_start && !cov_desc[16]) begin
        held <= 1'b1;
      end else if (finish) begin
        held <= 1'b1;
      end else if (cv_load_done) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cov_start) begin
      cv_desc <= cov_desc;
    end
  end

  assign cv_valid = held;

  // Work left
  always_ff @(posedge gated_clk) begin
    if (start_enabled) begin
      remaining <= REMAINING_START;
    end else if (busy) begin
      remaining <= remaining - 16'd1;
    end
  end

  always_comb begin
    if (held) begin
      cov_remaining = 16'hFFFF;
    end else if (busy) begin
      cov_remaining = remaining;
    end else begin
      cov_remaining = 16'd0;
    end
  end

  // Window fill
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      filling    <= 1'b0;
      fill_count <= 4'd0;
    end else if (start_enabled) begin
      filling    <= 1'b1;
      fill_count <= 4'd0;
    end else if (filling) begin
      fill_count <= fill_count + 4'd1;
      if (fill_count == 4'd9) begin
        filling <= 1'b0;
      end
    end
  end

  // Issue counters: slot, then antenna, then offset
  assign last_slot  = slot == SLOT_BITS'(SLOTS - 1);
  assign last_issue = last_slot & (antenna == 2'd3) & (offset == 8'(OFFSETS - 1));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (filling && fill_count == 4'd9) begin
      issuing <= 1'b1;
    end else if (issuing && last_issue) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_enabled) begin
      slot    <= '0;
      antenna <= 2'd0;
      offset  <= 8'd0;
    end else if (issuing) begin
      if (last_slot) begin
        slot    <= '0;
        antenna <= antenna + 2'd1;
        if (antenna == 2'd3) begin
          offset <= offset + 8'd1;
        end
      end else begin
        slot <= slot + SLOT_BITS'(1);
      end
    end
  end

  assign issue_antenna = antenna;
  assign issue_slot    = slot;

  // Aperture reads. The word for offset m + 1 is requested three cycles
  // before the end of offset m, so it arrives in the cycle the window shifts.
  assign read_next = start_enabled
                   | (filling & (fill_count < 4'd7))
                   | (issuing & (antenna == 2'd3) & (slot == SLOT_BITS'(SLOTS - 4))
                      & (offset != 8'(OFFSETS - 1)));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cr_en        <= 1'b0;
      read_delay   <= 1'b0;
      window_shift <= 1'b0;
    end else begin
      cr_en        <= read_next;
      read_delay   <= cr_en;
      window_shift <= read_delay;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || start_enabled) begin
      cr_addr <= 8'd0;
    end else if (cr_en) begin
      cr_addr <= cr_addr + 8'd1;
    end
  end

  // Product pipeline: operands, rows, accumulator read, low half, write
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], issuing};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_slot[0]  <= slot;
    stage_slot[1]  <= stage_slot[0];
    stage_slot[2]  <= stage_slot[1];
    stage_slot[3]  <= stage_slot[2];
    stage_first[0] <= (offset == 8'd0) & (antenna == 2'd0);
    stage_first[1] <= stage_first[0];
  end

  // Reads of a held result reuse the accumulator read port.
  assign hold_read = held;

  always_comb begin
    if (held) begin
      read_slot = SLOT_BITS'(cv_index / 6'(LANES));
    end else begin
      read_slot = stage_slot[1];
    end
  end

  assign hold_lane   = LANE_BITS'(cv_index % 6'(LANES));
  assign read_first  = stage_valid[1] & stage_first[1];
  assign write_valid = stage_valid[3];
  assign write_slot  = stage_slot[3];

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      // Read-modify-write: no slot is read while its update is in flight.
      assert (!(stage_valid[1] && stage_valid[2] && stage_slot[1] == stage_slot[2]));
      assert (!(stage_valid[1] && stage_valid[3] && stage_slot[1] == stage_slot[3]));
      assert (!finish || (!issuing && stage_valid[2:0] == 3'd0 && stage_valid[3]));
      assert (!cv_load_done || held);
    end
  end

endmodule
