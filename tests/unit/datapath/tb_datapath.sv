// Datapath chain test, hop stream to aperture reads
`timescale 1ns / 1ps

module tb_datapath;

  localparam int SETS = 4;
  localparam int ERROR_SET = 2;
  localparam int CORDIC_LATENCY = 20;
  localparam int VECTORING = 40;
  localparam int COV_TOTAL = 15927;
  localparam int LOAD_CYCLES = 40;
  localparam int SOLVE_CYCLES = 7600;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_se = 1'b0;

  logic         hop_valid = 1'b0;
  logic         hop_ready;
  logic [111:0] hop_data = '0;
  logic         cfg_loaded = 1'b0;
  logic [39:0]  cfg_desc = 40'h00_0000_0000;
  logic         hw_en;
  logic [2:0]   hw_sel;
  logic [7:0]   hw_addr;
  logic [127:0] hw_data;
  logic [7:0]   hop_full;
  logic         hop_release = 1'b0;
  logic [2:0]   hop_release_sel = '0;
  logic [1:0]   buf_free;
  logic         cov_pending;
  logic [15:0]  cov_remaining = '0;
  logic         set_admit;
  logic         set_buf;
  logic [39:0]  set_desc;
  logic         set_index_error;
  logic         ingest_buf;
  logic         hr_en = 1'b0;
  logic [2:0]   hr_sel = '0;
  logic [7:0]   hr_addr = '0;
  logic [127:0] hr_data;
  logic         aln_valid = 1'b0;
  logic [2:0]   aln_hop = '0;
  logic [7:0]   aln_tone = '0;
  logic [127:0] aln_data = '0;
  logic         aw_en;
  logic [7:0]   aw_addr;
  logic [127:0] aw_data;
  logic         stitch_done;
  logic         cov_ready;
  logic [39:0]  cov_desc;
  logic         cov_start = 1'b0;
  logic         cr_en = 1'b0;
  logic [7:0]   cr_addr = '0;
  logic [127:0] cr_data;
  logic         sr_en = 1'b0;
  logic [7:0]   sr_addr = '0;
  logic [127:0] sr_data;
  logic         sol_release = 1'b0;
  logic [7:0]   hop_bist_mismatch;
  logic [1:0]   aperture_bist_mismatch;

  hop_ingest u_ingest (.*);

  hop_store u_hop_store (
    .clk, .rst, .test_se,
    .hw_en, .hw_sel, .hw_addr, .hw_data,
    .hr_en, .hr_sel, .hr_addr, .hr_data,
    .bist_sel (1'b0), .bist_ce ('0), .bist_we (1'b0), .bist_addr ('0),
    .bist_pattern ('0), .bist_check (1'b0), .bist_mismatch (hop_bist_mismatch)
  );

  stitcher u_stitcher (.*);

  aperture_store u_aperture_store (
    .clk, .rst, .test_se,
    .set_admit, .set_buf, .set_desc, .set_index_error, .ingest_buf,
    .buf_free, .cov_pending,
    .aw_en, .aw_addr, .aw_data, .stitch_done,
    .cov_ready, .cov_desc, .cov_start, .cr_en, .cr_addr, .cr_data,
    .sr_en, .sr_addr, .sr_data, .sol_release,
    .bist_sel (1'b0), .bist_ce ('0), .bist_we (1'b0), .bist_addr ('0),
    .bist_pattern ('0), .bist_check (1'b0), .bist_mismatch (aperture_bist_mismatch)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  logic [95:0]  raw_tones [SETS * 2048];
  logic [127:0] aperture [SETS * 228];

  // Per-set timestamps
  int admit_cycle [SETS];
  int last_tone_cycle [SETS];
  int stitch_cycle [SETS];
  int cov_start_cycle [SETS];
  int release_cycle [SETS];

  // Stream
  int tone_index = 0;

  // Aligner model. It keeps the aligner's read schedule but only scales
  // each raw sample by 4, so every aperture word follows from the stitch model.
  typedef enum {A_WAIT_FIRST, A_BODY, A_WAIT_NEXT, A_OVERLAP, A_VECTOR} aligner_state_t;
  aligner_state_t aligner_state = A_WAIT_FIRST;
  int aligner_hop = 0;
  int aligner_tone = 0;
  int body_last = 0;
  int overlap_step = 0;
  int vector_left = 0;
  bit release_next = 1'b0;
  int release_hop = 0;
  bit read_output_d1 = 1'b0;
  bit read_output_d2 = 1'b0;
  int read_tag_d1 = 0;
  int read_tag_d2 = 0;
  bit           out_valid [64];
  int           out_tag [64];
  logic [127:0] out_data [64];
  int aligned_tones = 0;

  // Covariance model
  bit cov_busy = 1'b0;
  bit cov_held = 1'b0;
  int cov_left = 0;
  int cov_set = 0;
  int cov_step = 0;
  bit cov_read_d1 = 1'b0;
  bit cov_read_d2 = 1'b0;
  logic [127:0] cov_expect_d1;
  logic [127:0] cov_expect_d2;
  int cov_words = 0;

  // Solver model
  typedef enum {S_IDLE, S_LOAD, S_WORK, S_ANGLE, S_RELEASE} solver_state_t;
  solver_state_t solver_state = S_IDLE;
  int solver_set = 0;
  int solver_left = 0;
  int solver_address = 0;
  bit sol_read_d1 = 1'b0;
  bit sol_read_d2 = 1'b0;
  logic [127:0] sol_expect_d1;
  logic [127:0] sol_expect_d2;
  int sol_words = 0;
  int sets_released = 0;
  int sets_admitted = 0;
  int sets_stitched = 0;

  function automatic logic [127:0] scale_tone(input logic [95:0] raw);
    logic [127:0] word;
    for (int a = 0; a < 4; a++) begin
      word[32 * a +: 16]      = {{2{raw[24 * a + 11]}}, raw[24 * a +: 12], 2'b00};
      word[32 * a + 16 +: 16] = {{2{raw[24 * a + 23]}}, raw[24 * a + 12 +: 12], 2'b00};
    end
    return word;
  endfunction

  // Issue one read of the aligner model
  task automatic aligner_read(input int hop, input int tone, input bit output_tone);
    hr_en = 1'b1;
    hr_sel = 3'(hop);
    hr_addr = 8'(tone);
    read_output_d1 = output_tone;
    read_tag_d1 = hop * 256 + tone;
    if (output_tone && tone == 255) begin
      release_next = 1'b1;
      release_hop = hop;
    end
  endtask

  initial begin
    string vectors;
    logic [111:0] word;
    int slot;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL: no +vectors directory");
      $finish;
    end
    $readmemh({vectors, "/chain_hops.hex"}, raw_tones);
    $readmemh({vectors, "/chain_aperture.hex"}, aperture);
    for (int i = 0; i < 64; i++) out_valid[i] = 1'b0;

    while (sets_released < SETS || sol_read_d1 || sol_read_d2) begin
      tick();
      cycle++;

      // Observed events of this cycle
      if (set_admit) begin
        check(set_desc[15:0] == 16'(sets_admitted), "sequence number");
        check(cycle == admit_cycle[sets_admitted] + 2, "set_admit two cycles after the first tone");
        sets_admitted++;
      end
      if (stitch_done) begin
        stitch_cycle[sets_stitched] = cycle;
        sets_stitched++;
      end
      if (cov_read_d2) begin
        cov_words++;
        check(cr_data === cov_expect_d2, $sformatf("aperture word %h, expected %h", cr_data, cov_expect_d2));
      end
      if (sol_read_d2) begin
        sol_words++;
        check(sr_data === sol_expect_d2, $sformatf("solver word %h, expected %h", sr_data, sol_expect_d2));
      end

      // Four-state runs: no control output unknown once the reset has been seen.
      // The XOR reduction is unknown exactly when a bit is, and works in Icarus.
      if (cycle > 4) begin
        check((^{hop_ready, hw_en, hop_full, set_admit, set_index_error, aw_en, stitch_done,
                 buf_free, cov_pending, cov_ready}) !== 1'bx, "control output unknown");
        if (hw_en) check((^{hw_sel, hw_addr}) !== 1'bx, "hop write address unknown");
        if (aw_en) check((^aw_addr) !== 1'bx, "aperture write address unknown");
        if (set_admit) check((^{set_buf, set_desc}) !== 1'bx, "admission unknown");
        if (set_index_error) check(ingest_buf !== 1'bx, "ingest_buf unknown");
      end

      rst = cycle < 4;
      cfg_loaded = cycle > 8;

      // Stream, sets back to back at one tone per cycle
      if (tone_index < SETS * 2048) begin
        word[95:0]    = raw_tones[tone_index];
        word[103:96]  = 8'(tone_index % 256);
        word[106:104] = 3'((tone_index / 256) % 8);
        word[107]     = tone_index % 2048 == 0;
        word[111:108] = '0;
        if (tone_index == ERROR_SET * 2048 + 3 * 256 + 17) word[103:96] = 8'd18;
        hop_valid = 1'b1;
        hop_data = word;
      end else begin
        hop_valid = 1'b0;
      end

      // Aligner model: hr_data of a read two cycles ago enters the CORDIC
      hr_en = 1'b0;
      hop_release = 1'b0;
      if (read_output_d2) begin
        slot = (cycle + CORDIC_LATENCY) % 64;
        out_valid[slot] = 1'b1;
        out_tag[slot] = read_tag_d2;
        out_data[slot] = scale_tone(hr_data[95:0]);
      end
      read_output_d2 = read_output_d1;
      read_tag_d2 = read_tag_d1;
      read_output_d1 = 1'b0;
      if (release_next) begin
        hop_release = 1'b1;
        hop_release_sel = 3'(release_hop);
        release_next = 1'b0;
      end
      case (aligner_state)
        A_WAIT_FIRST: begin
          if (hop_full[0]) begin
            aligner_hop = 0;
            aligner_tone = 0;
            body_last = 223;
            aligner_state = A_BODY;
          end
        end
        A_BODY: begin
          aligner_read(aligner_hop, aligner_tone, 1'b1);
          if (aligner_tone == body_last) begin
            aligner_state = aligner_hop == 7 ? A_WAIT_FIRST : A_WAIT_NEXT;
          end
          aligner_tone++;
        end
        A_WAIT_NEXT: begin
          if (hop_full[aligner_hop + 1]) begin
            overlap_step = 0;
            aligner_state = A_OVERLAP;
          end
        end
        A_OVERLAP: begin
          if (overlap_step % 2 == 0) aligner_read(aligner_hop, 224 + overlap_step / 2, 1'b1);
          else aligner_read(aligner_hop + 1, overlap_step / 2, 1'b0);
          overlap_step++;
          if (overlap_step == 64) begin
            vector_left = VECTORING;
            aligner_state = A_VECTOR;
          end
        end
        default: begin
          vector_left--;
          if (vector_left == 0) begin
            aligner_hop++;
            aligner_tone = 0;
            body_last = aligner_hop == 7 ? 255 : 223;
            aligner_state = A_BODY;
          end
        end
      endcase
      slot = cycle % 64;
      aln_valid = out_valid[slot];
      if (out_valid[slot]) begin
        aln_hop = 3'(out_tag[slot] / 256);
        aln_tone = 8'(out_tag[slot] % 256);
        aln_data = out_data[slot];
        aligned_tones++;
      end
      out_valid[slot] = 1'b0;

      // Covariance model: one aperture read every 64 cycles
      cov_start = 1'b0;
      cr_en = 1'b0;
      if (cov_busy) begin
        if (cov_step % 64 == 0 && cov_step / 64 < 228) begin
          cr_en = 1'b1;
          cr_addr = 8'(cov_step / 64);
        end
        cov_step++;
        cov_left--;
        if (cov_left == 0) begin
          cov_busy = 1'b0;
          cov_held = 1'b1;
        end
      end else if (!cov_held && cov_ready && !rst) begin
        cov_start = 1'b1;
        check(cov_desc[15:0] == 16'(cov_set), $sformatf("cov_desc sequence %0d", cov_desc[15:0]));
        check(cov_desc[39] == (cov_set == ERROR_SET), $sformatf("cov_desc index error of set %0d", cov_set));
        cov_start_cycle[cov_set] = cycle;
        cov_busy = 1'b1;
        cov_left = COV_TOTAL;
        cov_step = 0;
      end

      // Solver model: load, solve, then the angle step reads every word
      sr_en = 1'b0;
      sol_release = 1'b0;
      case (solver_state)
        S_IDLE: begin
          if (cov_held) begin
            solver_state = S_LOAD;
            solver_left = LOAD_CYCLES;
          end
        end
        S_LOAD: begin
          solver_left--;
          if (solver_left == 0) begin
            cov_held = 1'b0;
            solver_set = cov_set;
            cov_set++;
            solver_state = S_WORK;
            solver_left = SOLVE_CYCLES;
          end
        end
        S_WORK: begin
          solver_left--;
          if (solver_left == 0) begin
            solver_state = S_ANGLE;
            solver_address = 0;
          end
        end
        S_ANGLE: begin
          sr_en = 1'b1;
          sr_addr = 8'(solver_address);
          solver_address++;
          if (solver_address == 228) solver_state = S_RELEASE;
        end
        default: begin
          sol_release = 1'b1;
          release_cycle[solver_set] = cycle;
          sets_released++;
          solver_state = S_IDLE;
        end
      endcase

      // Work left, as the covariance engine reports it
      if (cov_held) cov_remaining = 16'hFFFF;
      else if (cov_busy) cov_remaining = 16'(cov_left - 1);
      else cov_remaining = 16'd0;

      #0.05;
      if (hop_valid && hop_ready) begin
        if (tone_index % 2048 == 0) admit_cycle[tone_index / 2048] = cycle;
        if (tone_index % 2048 == 2047) last_tone_cycle[tone_index / 2048] = cycle;
        tone_index++;
      end

      cov_read_d2 = cov_read_d1;
      cov_expect_d2 = cov_expect_d1;
      cov_read_d1 = cr_en;
      cov_expect_d1 = aperture[cov_set * 228 + int'(cr_addr)];
      sol_read_d2 = sol_read_d1;
      sol_expect_d2 = sol_expect_d1;
      sol_read_d1 = sr_en;
      sol_expect_d1 = aperture[solver_set * 228 + int'(sr_addr)];

      if (cycle > 200000) begin
        check(1'b0, "time-out");
        break;
      end
    end

    check(aligned_tones == SETS * 2048, $sformatf("%0d aligned tones", aligned_tones));
    check(cov_words == SETS * 228 && sol_words == SETS * 228, "every aperture word read twice");
    for (int s = 0; s < SETS; s++) begin
      $display("datapath: set %0d first tone %0d, last tone +%0d, stitched +%0d, covariance +%0d, released +%0d",
               s, admit_cycle[s], last_tone_cycle[s] - admit_cycle[s], stitch_cycle[s] - admit_cycle[s],
               cov_start_cycle[s] - admit_cycle[s], release_cycle[s] - admit_cycle[s]);
    end
    for (int s = 1; s < SETS; s++) begin
      $display("datapath: set %0d period %0d, stitched set waited %0d cycles for covariance",
               s, admit_cycle[s] - admit_cycle[s - 1], cov_start_cycle[s] - stitch_cycle[s]);
    end
    $display("datapath: %0d aperture words checked, %0d checks, %0d errors", cov_words + sol_words, checks, errors);
    if (errors == 0) $display("PASS tb_datapath");
    else $display("FAIL tb_datapath");
    $finish;
  end

endmodule
