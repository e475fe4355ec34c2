// Hop aligner. Hops are read from the hop SRAMs in order and rotated on one
// pipelined CORDIC, hop 0 at angle zero. Before tone 224 of hop k the read
// port alternates between hop k tone 224+t and hop k+1 tone t, so each
// aligned overlap tone meets the raw tone of the next hop in the correlator.
// The correlation sums are then vectored on the same CORDIC, and hop k+1 is
// rotated by its phase plus slope times (t - 15.5).
module aligner (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_se,
  input  logic [7:0]   hop_full,
  output logic         hop_release,
  output logic [2:0]   hop_release_sel,
  output logic         hr_en,
  output logic [2:0]   hr_sel,
  output logic [7:0]   hr_addr,
  input  logic [127:0] hr_data,
  output logic         aln_valid,
  output logic [2:0]   aln_hop,
  output logic [7:0]   aln_tone,
  output logic [127:0] aln_data
);

  // Current reads trail the reference reads by 9 cycles, so the raw tone is
  // registered in the same cycle as the aligned tone leaves the CORDIC.
  localparam int CURRENT_LAG  = 9;
  localparam int OVERLAP_LAST = 2 * 31 + CURRENT_LAG;

  typedef enum logic [1:0] {
    WAIT,
    MAIN,
    OVERLAP,
    ESTIMATE
  } state_t;

  logic        gated_clk;
  logic        work_q;
  logic        work;

  state_t      state;
  logic        wait_main;
  logic [2:0]  hop;
  logic [7:0]  tone;
  logic [6:0]  step;
  logic [2:0]  wait_hop;
  logic [2:0]  next_hop;
  logic        read_rotate;
  logic        read_current;
  logic [2:0]  read_sel;
  logic [7:0]  read_addr;
  logic        release_soon;
  logic [2:0]  release_soon_sel;

  logic [2:0]  arrive_rotate;
  logic [2:0]  arrive_zero;
  logic [2:0]  arrive_current;
  logic [21:0] theta_phase;
  logic [21:0] theta_slope;
  logic [21:0] lag_angle;
  logic        theta_ready;
  logic [22:0] angle_acc;
  logic [22:0] angle_start;
  logic [21:0] tone_angle;

  logic             vector;
  logic             vector_tag;
  logic [17:0]      vector_x;
  logic [17:0]      vector_y;
  logic             correlator_busy;
  logic             cordic_busy;
  logic             out_rotate;
  logic             out_vector;
  logic             out_tag;
  logic [3:0][19:0] out_x;
  logic [3:0][19:0] out_y;
  logic [21:0]      out_z;
  logic [2:0]       out_hop;
  logic [7:0]       out_tone;
  logic             reference_load;
  logic [7:0][15:0] out_rounded;
  logic [14:0]      out_magnitude;
  logic [14:0]      level;
  logic [3:0]       level_bits;
  logic [2:0]       reference_shift;
  logic [3:0]       q_shift;

  // Unit clock gate. work_q stays on the root clock.
  assign next_hop = hop + 3'd1;
  assign wait_hop = wait_main ? hop : next_hop;

  assign work = (state != WAIT) | hop_full[wait_hop] | hr_en | (|arrive_rotate) | (|arrive_current)
              | release_soon | hop_release | aln_valid | cordic_busy | correlator_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      work_q <= 1'b1;
    end else begin
      work_q <= work;
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | work_q),
    .test_se   (test_se),
    .gated_clk (gated_clk)
  );

  // Read schedule
  always_comb begin
    read_rotate = 1'b0;
    read_current    = 1'b0;
    read_sel    = hop;
    read_addr   = tone;
    case (state)
      MAIN: begin
        read_rotate = 1'b1;
      end
      OVERLAP: begin
        if (!step[0] && step <= 7'd62) begin
          read_rotate = 1'b1;
          read_addr   = {3'b111, step[5:1]};
        end else if (step[0] && step >= 7'(CURRENT_LAG)) begin
          read_current  = 1'b1;
          read_sel  = next_hop;
          read_addr = 8'(step - 7'(CURRENT_LAG)) >> 1;
        end
      end
      default: begin
      end
    endcase
  end

  assign angle_start = {theta_phase, 1'b0} - {theta_slope[17:0], 5'd0} + {theta_slope[21], theta_slope};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state            <= WAIT;
      wait_main        <= 1'b1;
      hop              <= '0;
      tone             <= '0;
      step             <= '0;
      hr_en            <= 1'b0;
      release_soon     <= 1'b0;
      hop_release      <= 1'b0;
      release_soon_sel <= '0;
      hop_release_sel  <= '0;
    end else begin
      hr_en            <= read_rotate | read_current;
      hop_release      <= release_soon;
      hop_release_sel  <= release_soon_sel;
      release_soon     <= 1'b0;
      case (state)
        WAIT: begin
          if (hop_full[wait_hop]) begin
            if (wait_main) begin
              state <= MAIN;
            end else begin
              state <= OVERLAP;
            end
            wait_main <= 1'b0;
            tone      <= '0;
            step      <= '0;
          end
        end
        MAIN: begin
          tone <= tone + 8'd1;
          if (hop == 3'd7 && tone == 8'd255) begin
            state            <= WAIT;
            wait_main        <= 1'b1;
            hop              <= '0;
            release_soon     <= 1'b1;
            release_soon_sel <= hop;
          end else if (hop != 3'd7 && tone == 8'd223) begin
            state <= WAIT;
          end
        end
        OVERLAP: begin
          step <= step + 7'd1;
          if (step == 7'd62) begin
            release_soon     <= 1'b1;
            release_soon_sel <= hop;
          end
          if (step == 7'(OVERLAP_LAST)) begin
            state <= ESTIMATE;
          end
        end
        default: begin
          if (theta_ready) begin
            state <= MAIN;
            hop   <= next_hop;
            tone  <= '0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_rotate | read_current) begin
      hr_sel  <= read_sel;
      hr_addr <= read_addr;
    end
  end

  // Read data arrives two cycles after hr_en, three after the read decision.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      arrive_rotate <= '0;
      arrive_current    <= '0;
      arrive_zero   <= '0;
    end else begin
      arrive_rotate <= {arrive_rotate[1:0], read_rotate};
      arrive_current    <= {arrive_current[1:0], read_current};
      arrive_zero   <= {arrive_zero[1:0], hop == 3'd0};
    end
  end

  // Tone angle: phase + slope (t - 15.5), kept doubled so the half step is exact
  assign tone_angle = arrive_zero[2] ? 22'd0 : angle_acc[22:1];

  always_ff @(posedge gated_clk) begin
    if (state == ESTIMATE && theta_ready) begin
      angle_acc <= angle_start;
    end else if (arrive_rotate[2]) begin
      angle_acc <= angle_acc + {theta_slope, 1'b0};
    end
  end

  cordic_pipeline u_cordic (
    .clk        (gated_clk),
    .rst        (rst),
    .rotate     (arrive_rotate[2]),
    .tone       (hr_data[95:0]),
    .angle      (tone_angle),
    .vector     (vector),
    .vector_tag (vector_tag),
    .vector_x   (vector_x),
    .vector_y   (vector_y),
    .busy       (cordic_busy),
    .out_rotate (out_rotate),
    .out_vector (out_vector),
    .out_tag    (out_tag),
    .out_x      (out_x),
    .out_y      (out_y),
    .out_z      (out_z)
  );

  // Vectoring results
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      theta_ready <= 1'b0;
    end else if (out_vector & out_tag) begin
      theta_ready <= 1'b1;
    end else if (state == ESTIMATE) begin
      theta_ready <= 1'b0;
    end
  end

  // C1 spans 16 tones, so the slope is its angle over 16, rounded.
  assign lag_angle = out_z + 22'd8;

  always_ff @(posedge gated_clk) begin
    if (out_vector & ~out_tag) begin
      theta_phase <= out_z;
    end
    if (out_vector & out_tag) begin
      theta_slope <= {{4{lag_angle[21]}}, lag_angle[21:4]};
    end
  end

  // Aligned tones leave in hop and tone order, so counters name them.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      aln_valid <= 1'b0;
      out_hop   <= '0;
      out_tone  <= '0;
    end else begin
      aln_valid <= out_rotate;
      if (out_rotate) begin
        out_tone <= out_tone + 8'd1;
        if (out_tone == 8'd255) begin
          out_hop <= out_hop + 3'd1;
        end
      end
    end
  end

  always_comb begin
    out_magnitude = '0;
    for (int a = 0; a < 4; a++) begin
      logic [19:0] x;
      logic [19:0] y;
      x = out_x[a];
      y = out_y[a];
      out_rounded[2*a]   = x[19:4] + 16'(x[3]);
      out_rounded[2*a+1] = y[19:4] + 16'(y[3]);
    end
    for (int k = 0; k < 8; k++) begin
      logic [15:0] value;
      value         = out_rounded[k];
      out_magnitude = out_magnitude | (value[14:0] ^ {15{value[15]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_rotate) begin
      aln_hop  <= out_hop;
      aln_tone <= out_tone;
      for (int a = 0; a < 4; a++) begin
        aln_data[32*a +: 16]    <= out_rounded[2*a];
        aln_data[32*a+16 +: 16] <= out_rounded[2*a+1];
      end
    end
  end

  // Level of tones 0 to 223 of the hop leaving the CORDIC. It scales the
  // correlation of that hop's overlap, which leaves at least two cycles after
  // tone 223, time enough for the registered shifts.
  always_ff @(posedge gated_clk) begin
    if (out_rotate && out_tone == 8'd0) begin
      level <= out_magnitude;
    end else if (out_rotate && out_tone[7:5] != 3'b111) begin
      level <= level | out_magnitude;
    end
  end

  always_comb begin
    level_bits = '0;
    for (int i = 0; i < 15; i++) begin
      if (level[i]) begin
        level_bits = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (aln_valid) begin
      reference_shift <= (level_bits > 4'd11) ? 3'(level_bits - 4'd11) : 3'd0;
      q_shift         <= (level_bits > 4'd4) ? level_bits - 4'd4 : 4'd0;
    end
  end

  assign reference_load = out_rotate & (out_tone[7:5] == 3'b111) & (out_hop != 3'd7);

  aligner_correlator u_correlator (
    .clk             (gated_clk),
    .rst             (rst),
    .reference_load  (reference_load),
    .reference_x     (out_x),
    .reference_y     (out_y),
    .current_load    (arrive_current[2]),
    .current_tone    (hr_data[95:0]),
    .reference_shift (reference_shift),
    .q_shift         (q_shift),
    .vector          (vector),
    .vector_tag      (vector_tag),
    .vector_x        (vector_x),
    .vector_y        (vector_y),
    .busy            (correlator_busy)
  );

  // The schedule keeps rotation and vectoring entries apart.
  always @(posedge gated_clk) begin
    if (!rst) begin
      assert (!(arrive_rotate[2] && vector));
    end
  end

endmodule
