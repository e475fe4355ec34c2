// Ping-pong aperture SRAMs and the life of each buffer
// Sets use buffer 0 and 1 in turn. A buffer is taken at admission, filled by
// the stitcher, read by the covariance engine and finally by the solver's
// angle step, which releases it. Each of the three users follows its own
// pointer, and every pointer moves to the other buffer when its user is done.
module aperture_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_se,
  input  logic         set_admit,
  input  logic         set_buf,
  input  logic [39:0]  set_desc,
  input  logic         set_index_error,
  input  logic         ingest_buf,
  output logic [1:0]   buf_free,
  output logic         cov_pending,
  input  logic         aw_en,
  input  logic [7:0]   aw_addr,
  input  logic [127:0] aw_data,
  input  logic         stitch_done,
  output logic         cov_ready,
  output logic [39:0]  cov_desc,
  input  logic         cov_start,
  input  logic         cr_en,
  input  logic [7:0]   cr_addr,
  output logic [127:0] cr_data,
  input  logic         sr_en,
  input  logic [7:0]   sr_addr,
  output logic [127:0] sr_data,
  input  logic         sol_release,
  input  logic         bist_sel,
  input  logic [1:0]   bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_check,
  output logic [1:0]   bist_mismatch
);

  typedef enum logic [2:0] {
    FREE       = 3'd0,
    FILL       = 3'd1,
    STITCHED   = 3'd2,
    COVARIANCE = 3'd3,
    SOLVE      = 3'd4
  } buffer_state_t;

  buffer_state_t state [2];
  logic [39:0]   descriptor [2];

  logic         gated_clk;
  logic         unit_enable;
  logic         stitch_ptr;
  logic         cov_ptr;
  logic         cov_buf;
  logic         sol_ptr;
  logic         cov_start_q;
  logic         cov_read_pending;
  logic         sol_read_pending;
  logic         cov_read_buf;
  logic         sol_read_buf;
  logic [1:0]   write_hit;
  logic [1:0]   cov_hit;
  logic [1:0]   sol_hit;
  logic [127:0] macro_data [2];

  // Always-on flops
  always_ff @(posedge clk) begin
    if (rst) begin
      cov_start_q      <= 1'b0;
      cov_read_pending <= 1'b0;
      sol_read_pending <= 1'b0;
    end else begin
      cov_start_q      <= cov_start;
      cov_read_pending <= cr_en;
      sol_read_pending <= sr_en;
    end
  end

  // Unit clock
  assign unit_enable = rst | bist_sel | set_admit | set_index_error | aw_en | stitch_done
                     | cov_start | cr_en | sr_en | sol_release
                     | cov_read_pending | sol_read_pending;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_se   (test_se),
    .gated_clk (gated_clk)
  );

  // User pointers
  assign cov_buf = ~cov_ptr;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stitch_ptr <= 1'b0;
      cov_ptr    <= 1'b0;
      sol_ptr    <= 1'b0;
    end else begin
      if (stitch_done) begin
        stitch_ptr <= ~stitch_ptr;
      end
      if (cov_start) begin
        cov_ptr <= ~cov_ptr;
      end
      if (sol_release) begin
        sol_ptr <= ~sol_ptr;
      end
    end
  end

  // Buffer states
  for (genvar b = 0; b < 2; b++) begin : g_state
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        state[b] <= FREE;
      end else begin
        case (state[b])
          FREE: begin
            if (set_admit && set_buf == 1'(b)) begin
              state[b] <= FILL;
            end
          end
          FILL: begin
            if (stitch_done && stitch_ptr == 1'(b)) begin
              state[b] <= STITCHED;
            end
          end
          STITCHED: begin
            if (cov_start && cov_ptr == 1'(b)) begin
              state[b] <= COVARIANCE;
            end
          end
          COVARIANCE: begin
            if (sol_release && sol_ptr == 1'(b)) begin
              state[b] <= FREE;
            end else if ((cov_start && cov_ptr != 1'(b)) || (sr_en && sol_ptr == 1'(b))) begin
              state[b] <= SOLVE;
            end
          end
          default: begin
            if (sol_release && sol_ptr == 1'(b)) begin
              state[b] <= FREE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge gated_clk) begin
      if (set_admit && set_buf == 1'(b)) begin
        descriptor[b] <= {set_desc[39] | (set_index_error & ingest_buf == 1'(b)), set_desc[38:0]};
      end else if (set_index_error && ingest_buf == 1'(b)) begin
        descriptor[b][39] <= 1'b1;
      end
    end

    assign buf_free[b] = state[b] == FREE;
  end

  // Covariance hand-over. cov_pending is held through the cycle after
  // cov_start, so cov_remaining has two cycles to show the new set's work
  // before ingest may admit against it.
  assign cov_pending = cov_start_q
                     | state[0] == FILL | state[0] == STITCHED
                     | state[1] == FILL | state[1] == STITCHED;
  assign cov_ready   = state[cov_ptr] == STITCHED;
  assign cov_desc    = descriptor[cov_ptr];

  // Port decode
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_hit[b] = aw_en & (stitch_ptr == 1'(b));
      cov_hit[b]   = cr_en & (cov_buf == 1'(b));
      sol_hit[b]   = sr_en & (sol_ptr == 1'(b));
    end
  end

  // Aperture SRAMs
  for (genvar b = 0; b < 2; b++) begin : g_aperture
    sram_256x128 u_sram (
      .clk           (gated_clk),
      .test_se       (test_se),
      .ce            (write_hit[b] | cov_hit[b] | sol_hit[b]),
      .we            (write_hit[b]),
      .addr          (write_hit[b] ? aw_addr : (cov_hit[b] ? cr_addr : sr_addr)),
      .wdata         (aw_data),
      .rdata         (macro_data[b]),
      .bist_sel      (bist_sel),
      .bist_ce       (bist_ce[b]),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_pattern  (bist_pattern),
      .bist_check    (bist_check),
      .bist_mismatch (bist_mismatch[b])
    );
  end

  // Read capture
  always_ff @(posedge gated_clk) begin
    if (cr_en) begin
      cov_read_buf <= cov_buf;
    end
    if (sr_en) begin
      sol_read_buf <= sol_ptr;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cov_read_pending) begin
      cr_data <= macro_data[cov_read_buf];
    end
    if (sol_read_pending) begin
      sr_data <= macro_data[sol_read_buf];
    end
  end

  // Ownership checks
  always @(posedge clk) begin
    if (!rst && !bist_sel) begin
      assert (!set_admit || state[set_buf] == FREE);
      assert (!aw_en || state[stitch_ptr] == FILL);
      assert (!stitch_done || state[stitch_ptr] == FILL);
      assert (!(aw_en && stitch_done));
      assert (!cov_start || cov_ready);
      assert (!cr_en || state[cov_buf] == COVARIANCE);
      assert (!sr_en || state[sol_ptr] == COVARIANCE || state[sol_ptr] == SOLVE);
      assert (!sol_release || state[sol_ptr] == COVARIANCE || state[sol_ptr] == SOLVE);
      assert (!(cr_en && sr_en && cov_buf == sol_ptr));
    end
  end

endmodule
