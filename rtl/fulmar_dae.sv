// Fulmar-DAE delay and angle estimator, top level.
// Hops stream in on the north edge, pass ingest, alignment, stitching,
// covariance and the pencil solver, and leave as result words on the south
// edge. The register port and the bypass bus have clock domains of their own.
module fulmar_dae #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         clk_byp,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_byp_n,
  input  logic         rst_reg_n,

  input  logic         hop_valid,
  output logic         hop_ready,
  input  logic [111:0] hop_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         byp_in_valid,
  input  logic [575:0] byp_in_data,
  output logic         byp_out_valid,
  output logic [575:0] byp_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Reset synchronizers
  logic rst_core;
  logic rst_byp;
  logic rst_reg;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  reset_sync u_byp_reset (
    .clk       (clk_byp),
    .rst_n_pin (rst_byp_n),
    .test_mode (test_mode),
    .rst       (rst_byp)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_pin (rst_reg_n),
    .test_mode (test_mode),
    .rst       (rst_reg)
  );

  // Unit reset, one cycle behind the core reset
  // Every unit takes this one register, because synthesis would merge copies.
  logic rst_unit;
  logic rst_bypass;

  always_ff @(posedge clk_core) begin
    rst_unit <= rst_core;
  end

  always_ff @(posedge clk_byp) begin
    rst_bypass <= rst_byp;
  end

  // BIST select
  logic bist_mode;

  sync_bit u_bist_mode_sync (
    .clk      (clk_core),
    .rst      (rst_core),
    .async_in (mbist_en),
    .sync_out (bist_mode)
  );

  // Core-domain signals
  logic         cfg_loaded;
  logic [39:0]  cfg_desc;
  logic         hw_en;
  logic [2:0]   hw_sel;
  logic [7:0]   hw_addr;
  logic [127:0] hw_data;
  logic         hr_en;
  logic [2:0]   hr_sel;
  logic [7:0]   hr_addr;
  logic [127:0] hr_data;
  logic [7:0]   hop_full;
  logic         hop_release;
  logic [2:0]   hop_release_sel;
  logic [1:0]   buf_free;
  logic         cov_pending;
  logic [15:0]  cov_remaining;
  logic         set_admit;
  logic         set_buf;
  logic [39:0]  set_desc;
  logic         set_index_error;
  logic         ingest_buf;
  logic         aln_valid;
  logic [2:0]   aln_hop;
  logic [7:0]   aln_tone;
  logic [127:0] aln_data;
  logic         aw_en;
  logic [7:0]   aw_addr;
  logic [127:0] aw_data;
  logic         stitch_done;
  logic         cov_ready;
  logic [39:0]  cov_desc;
  logic         cov_start;
  logic         cr_en;
  logic [7:0]   cr_addr;
  logic [127:0] cr_data;
  logic         sr_en;
  logic [7:0]   sr_addr;
  logic [127:0] sr_data;
  logic         sol_release;
  logic         cv_valid;
  logic [39:0]  cv_desc;
  logic [5:0]   cv_index;
  logic [87:0]  cv_data;
  logic         cv_load_done;
  logic         tx_push;
  logic [63:0]  tx_word;
  logic [3:0]   tx_free;
  logic         set_sent;
  logic         solver_busy;
  logic [9:0]   bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [1:0]   bist_pattern;
  logic         bist_check;
  logic [9:0]   bist_mismatch;
  logic         core_busy;

  // Ingest and hop SRAMs
  hop_ingest u_hop_ingest (
    .clk             (clk_core),
    .rst             (rst_unit),
    .test_se         (scan_en),
    .hop_valid       (hop_valid),
    .hop_ready       (hop_ready),
    .hop_data        (hop_data),
    .cfg_loaded      (cfg_loaded & ~bist_mode),
    .cfg_desc        (cfg_desc),
    .hw_en           (hw_en),
    .hw_sel          (hw_sel),
    .hw_addr         (hw_addr),
    .hw_data         (hw_data),
    .hop_full        (hop_full),
    .hop_release     (hop_release),
    .hop_release_sel (hop_release_sel),
    .buf_free        (buf_free),
    .cov_pending     (cov_pending),
    .cov_remaining   (cov_remaining),
    .set_admit       (set_admit),
    .set_buf         (set_buf),
    .set_desc        (set_desc),
    .set_index_error (set_index_error),
    .ingest_buf      (ingest_buf)
  );

  hop_store u_hop_store (
    .clk           (clk_core),
    .rst           (rst_unit),
    .test_se       (scan_en),
    .hw_en         (hw_en),
    .hw_sel        (hw_sel),
    .hw_addr       (hw_addr),
    .hw_data       (hw_data),
    .hr_en         (hr_en),
    .hr_sel        (hr_sel),
    .hr_addr       (hr_addr),
    .hr_data       (hr_data),
    .bist_sel      (bist_mode),
    .bist_ce       (bist_ce[7:0]),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_mismatch (bist_mismatch[7:0])
  );

  // Alignment and stitching
  aligner u_aligner (
    .clk             (clk_core),
    .rst             (rst_unit),
    .test_se         (scan_en),
    .hop_full        (hop_full),
    .hop_release     (hop_release),
    .hop_release_sel (hop_release_sel),
    .hr_en           (hr_en),
    .hr_sel          (hr_sel),
    .hr_addr         (hr_addr),
    .hr_data         (hr_data),
    .aln_valid       (aln_valid),
    .aln_hop         (aln_hop),
    .aln_tone        (aln_tone),
    .aln_data        (aln_data)
  );

  stitcher u_stitcher (
    .clk         (clk_core),
    .rst         (rst_unit),
    .test_se     (scan_en),
    .aln_valid   (aln_valid),
    .aln_hop     (aln_hop),
    .aln_tone    (aln_tone),
    .aln_data    (aln_data),
    .aw_en       (aw_en),
    .aw_addr     (aw_addr),
    .aw_data     (aw_data),
    .stitch_done (stitch_done)
  );

  aperture_store u_aperture_store (
    .clk             (clk_core),
    .rst             (rst_unit),
    .test_se         (scan_en),
    .set_admit       (set_admit),
    .set_buf         (set_buf),
    .set_desc        (set_desc),
    .set_index_error (set_index_error),
    .ingest_buf      (ingest_buf),
    .buf_free        (buf_free),
    .cov_pending     (cov_pending),
    .aw_en           (aw_en),
    .aw_addr         (aw_addr),
    .aw_data         (aw_data),
    .stitch_done     (stitch_done),
    .cov_ready       (cov_ready),
    .cov_desc        (cov_desc),
    .cov_start       (cov_start),
    .cr_en           (cr_en),
    .cr_addr         (cr_addr),
    .cr_data         (cr_data),
    .sr_en           (sr_en),
    .sr_addr         (sr_addr),
    .sr_data         (sr_data),
    .sol_release     (sol_release),
    .bist_sel        (bist_mode),
    .bist_ce         (bist_ce[9:8]),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_check      (bist_check),
    .bist_mismatch   (bist_mismatch[9:8])
  );

  // Covariance and solve
  cov_engine #(
    .LANES (LANES)
  ) u_cov_engine (
    .clk           (clk_core),
    .rst           (rst_unit),
    .test_se       (scan_en),
    .cov_ready     (cov_ready),
    .cov_desc      (cov_desc),
    .cov_start     (cov_start),
    .cr_en         (cr_en),
    .cr_addr       (cr_addr),
    .cr_data       (cr_data),
    .cov_remaining (cov_remaining),
    .cv_valid      (cv_valid),
    .cv_desc       (cv_desc),
    .cv_index      (cv_index),
    .cv_data       (cv_data),
    .cv_load_done  (cv_load_done)
  );

  pencil_solver u_pencil_solver (
    .clk          (clk_core),
    .rst          (rst_unit),
    .test_se      (scan_en),
    .cv_valid     (cv_valid),
    .cv_desc      (cv_desc),
    .cv_index     (cv_index),
    .cv_data      (cv_data),
    .cv_load_done (cv_load_done),
    .sr_en        (sr_en),
    .sr_addr      (sr_addr),
    .sr_data      (sr_data),
    .sol_release  (sol_release),
    .tx_push      (tx_push),
    .tx_word      (tx_word),
    .tx_free      (tx_free),
    .busy         (solver_busy)
  );

  result_tx u_result_tx (
    .clk       (clk_core),
    .rst       (rst_unit),
    .test_se   (scan_en),
    .tx_push   (tx_push),
    .tx_word   (tx_word),
    .tx_free   (tx_free),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .set_sent  (set_sent)
  );

  // Memory BIST
  mbist u_mbist (
    .clk           (clk_core),
    .rst           (rst_unit),
    .test_se       (scan_en),
    .mbist_en      (mbist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_check    (bist_check),
    .bist_mismatch (bist_mismatch),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Register port and its crossings
  logic        cfg_toggle;
  logic [22:0] cfg_word;
  logic        cfg_echo;
  logic        status_toggle;
  logic [23:0] status_word;
  logic        status_echo;

  always_ff @(posedge clk_core) begin
    if (rst_unit) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= ~&buf_free | (|hop_full) | solver_busy;
    end
  end

  reg_core_port u_reg_core_port (
    .clk             (clk_core),
    .rst             (rst_unit),
    .test_se         (scan_en),
    .reg_rst         (rst_reg),
    .cfg_toggle      (cfg_toggle),
    .cfg_word        (cfg_word),
    .cfg_echo        (cfg_echo),
    .cfg_loaded      (cfg_loaded),
    .cfg_desc        (cfg_desc),
    .busy            (core_busy),
    .set_sent        (set_sent),
    .set_index_error (set_index_error),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .status_toggle   (status_toggle),
    .status_word     (status_word),
    .status_echo     (status_echo)
  );

  reg_block u_reg_block (
    .clk           (clk_reg),
    .rst           (rst_reg),
    .core_rst      (rst_core),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cfg_toggle    (cfg_toggle),
    .cfg_word      (cfg_word),
    .cfg_echo      (cfg_echo),
    .cfg_loaded    (cfg_loaded),
    .status_toggle (status_toggle),
    .status_word   (status_word),
    .status_echo   (status_echo)
  );

  // Bypass bus
  bypass_pipe u_bypass_pipe (
    .clk           (clk_byp),
    .rst           (rst_bypass),
    .test_se       (scan_en),
    .byp_in_valid  (byp_in_valid),
    .byp_in_data   (byp_in_data),
    .byp_out_valid (byp_out_valid),
    .byp_out_data  (byp_out_data)
  );

  // Scan chains are stitched in layout; the ports stand here so RTL and layout agree.
  assign scan_out = '0;

endmodule
