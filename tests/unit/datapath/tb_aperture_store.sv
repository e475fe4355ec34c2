// aperture_store unit test
`timescale 1ns / 1ps

module tb_aperture_store;

  localparam int SETS = 12;
  localparam int RESET_SET = 6;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_se = 1'b0;
  logic         set_admit = 1'b0;
  logic         set_buf = 1'b0;
  logic [39:0]  set_desc = '0;
  logic         set_index_error = 1'b0;
  logic         ingest_buf = 1'b0;
  logic [1:0]   buf_free;
  logic         cov_pending;
  logic         aw_en = 1'b0;
  logic [7:0]   aw_addr = '0;
  logic [127:0] aw_data = '0;
  logic         stitch_done = 1'b0;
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
  logic         bist_sel = 1'b0;
  logic [1:0]   bist_ce = '0;
  logic         bist_we = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic [1:0]   bist_pattern = '0;
  logic         bist_check = 1'b0;
  logic [1:0]   bist_mismatch;

  aperture_store dut (.*);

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

  // Set records, indexed by set number since the last reset
  logic [127:0] set_data [SETS * 2][228];
  logic [39:0]  set_descriptor [SETS * 2];
  bit           set_ingested [SETS * 2];
  bit           set_stitched [SETS * 2];

  // Modelled progress: the next set for each user
  int next_admit = 0;
  int next_stitch = 0;
  int next_cov = 0;
  int next_solve = 0;
  int sets_done = 0;
  int total_done = 0;

  int  ingest_left = 0;
  bit  ingesting = 1'b0;
  int  stitch_address = 0;
  int  stitch_wait = 0;
  bit  done_pending = 1'b0;

  typedef enum {C_IDLE, C_READ, C_HOLD} cov_state_t;
  cov_state_t cov_state = C_IDLE;
  int cov_set = 0;
  int cov_reads_left = 0;

  typedef enum {S_IDLE, S_WORK, S_READ, S_RELEASE} sol_state_t;
  sol_state_t sol_state = S_IDLE;
  int sol_set = 0;
  int sol_wait = 0;
  int sol_reads_left = 0;
  bit sol_has_read = 1'b0;

  // Read pipelines
  bit           cov_read_d1 = 1'b0;
  bit           cov_read_d2 = 1'b0;
  logic [127:0] cov_expect_d1;
  logic [127:0] cov_expect_d2;
  bit           sol_read_d1 = 1'b0;
  bit           sol_read_d2 = 1'b0;
  logic [127:0] sol_expect_d1;
  logic [127:0] sol_expect_d2;

  // Status model: admitted sets not yet released, and cov_start last cycle
  bit cov_start_d1 = 1'b0;
  int cov_reads = 0;
  int sol_reads = 0;
  int shared_cycles = 0;
  int write_read_cycles = 0;
  int first_tone_errors = 0;

  string inject = "";
  bit injected = 1'b0;
  int reset_at = -1;

  function automatic int buffer_of(input int set);
    return set % 2;
  endfunction

  initial begin
    bit expect_free [2];
    bit expect_pending;
    bit expect_ready;
    int sol_address;
    if ($value$plusargs("inject=%s", inject)) $display("injecting %s", inject);

    while (total_done < SETS) begin
      tick();
      cycle++;

      // Status outputs of this cycle
      for (int b = 0; b < 2; b++) begin
        expect_free[b] = 1'b1;
        for (int s = next_solve; s < next_admit; s++) begin
          if (buffer_of(s) == b) expect_free[b] = 1'b0;
        end
      end
      expect_pending = cov_start_d1 || next_cov < next_admit;
      expect_ready = next_cov < next_stitch && cov_state == C_IDLE;
      if (!rst) begin
        check(buf_free == {expect_free[1], expect_free[0]},
              $sformatf("buf_free %b, expected %b%b", buf_free, expect_free[1], expect_free[0]));
        check(cov_pending == expect_pending, $sformatf("cov_pending %b", cov_pending));
        if (cov_state == C_IDLE) begin
          check(cov_ready == expect_ready, $sformatf("cov_ready %b", cov_ready));
        end
        if (cov_ready && cov_state == C_IDLE) begin
          check(cov_desc == set_descriptor[next_cov],
                $sformatf("cov_desc %h, expected %h", cov_desc, set_descriptor[next_cov]));
        end
      end
      if (cov_read_d2) begin
        check(cr_data === cov_expect_d2, $sformatf("cr_data %h, expected %h", cr_data, cov_expect_d2));
      end
      if (sol_read_d2) begin
        check(sr_data === sol_expect_d2, $sformatf("sr_data %h, expected %h", sr_data, sol_expect_d2));
      end
      check(bist_mismatch == 2'b00, "bist_mismatch outside BIST");

      // Drive this cycle
      rst = cycle < 4 || (reset_at >= 0 && cycle >= reset_at && cycle < reset_at + 2);
      set_admit = 1'b0;
      set_index_error = 1'b0;
      aw_en = 1'b0;
      stitch_done = 1'b0;
      cov_start = 1'b0;
      cr_en = 1'b0;
      sr_en = 1'b0;
      sol_release = 1'b0;

      if (!rst) begin
        // Stitcher: 228 writes in address order, done after the set's ingest
        if (done_pending) begin
          stitch_done = 1'b1;
          done_pending = 1'b0;
          set_stitched[next_stitch] = 1'b1;
          next_stitch++;
          stitch_address = 0;
          stitch_wait = $urandom_range(0, 300);
        end else if (next_stitch < next_admit) begin
          if (stitch_wait > 0) begin
            stitch_wait--;
          end else if (stitch_address < 228 && $urandom_range(0, 3) != 0
                       && (stitch_address < 227 || set_ingested[next_stitch])) begin
            aw_en = 1'b1;
            aw_addr = 8'(stitch_address);
            aw_data = set_data[next_stitch][stitch_address];
            stitch_address++;
            if (stitch_address == 228) done_pending = 1'b1;
          end
        end

        // Ingest: admission by buffer and pending rule, then index errors
        if (!ingesting && next_admit < SETS * 2 && next_admit < total_done + SETS
            && expect_free[buffer_of(next_admit)] && !expect_pending && $urandom_range(0, 3) == 0) begin
          set_admit = 1'b1;
          set_buf = 1'(buffer_of(next_admit));
          set_desc = {1'b0, 23'($urandom), 16'(next_admit)};
          set_descriptor[next_admit] = set_desc;
          for (int a = 0; a < 228; a++) set_data[next_admit][a] = {$urandom, $urandom, $urandom, $urandom};
          set_ingested[next_admit] = 1'b0;
          set_stitched[next_admit] = 1'b0;
          ingesting = 1'b1;
          ingest_left = $urandom_range(200, 2100);
          if ($urandom_range(0, 2) == 0) begin
            set_index_error = 1'b1;
            ingest_buf = set_buf;
            set_descriptor[next_admit][39] = 1'b1;
            first_tone_errors++;
          end
          next_admit++;
        end else if (ingesting) begin
          if ($urandom_range(0, 399) == 0) begin
            set_index_error = 1'b1;
            ingest_buf = 1'(buffer_of(next_admit - 1));
            set_descriptor[next_admit - 1][39] = 1'b1;
          end
          ingest_left--;
          if (ingest_left == 0) begin
            ingesting = 1'b0;
            set_ingested[next_admit - 1] = 1'b1;
          end
        end

        // Covariance engine
        case (cov_state)
          C_IDLE: begin
            if (cov_ready && $urandom_range(0, 3) == 0) begin
              cov_start = 1'b1;
              cov_set = next_cov;
              next_cov++;
              cov_state = C_READ;
              cov_reads_left = $urandom_range(100, 1500);
            end
          end
          C_READ: begin
            if ($urandom_range(0, 2) != 0) begin
              cr_en = 1'b1;
              cr_addr = 8'($urandom_range(0, 227));
              cov_reads_left--;
              if (cov_reads_left == 0) cov_state = C_HOLD;
            end
          end
          default: begin
            // Waits until the solver has taken the result.
            if (sol_state == S_IDLE && next_solve == cov_set) begin
              sol_state = S_WORK;
              sol_set = cov_set;
              sol_wait = $urandom_range(0, 2500);
              cov_state = C_IDLE;
            end
          end
        endcase

        // Solver angle step
        case (sol_state)
          S_WORK: begin
            if (sol_wait > 0) sol_wait--;
            else begin
              sol_state = S_READ;
              sol_reads_left = $urandom_range(50, 900);
            end
          end
          S_READ: begin
            if ($urandom_range(0, 1) == 0) begin
              sr_en = 1'b1;
              sr_addr = 8'($urandom_range(0, 227));
              sol_has_read = 1'b1;
              sol_reads_left--;
              if (sol_reads_left == 0) sol_state = S_RELEASE;
            end
          end
          S_RELEASE: begin
            sol_release = 1'b1;
            sol_has_read = 1'b0;
            next_solve++;
            sets_done++;
            total_done++;
            sol_state = S_IDLE;
          end
          default: ;
        endcase

        // Injected violations
        if (inject == "done_write" && !injected && next_stitch == 3 && stitch_done) begin
          aw_en = 1'b1;
          aw_addr = 8'd0;
          injected = 1'b1;
        end
        if (inject == "early_write" && !injected && next_stitch == 3 && next_admit == 3 && !aw_en
            && !stitch_done) begin
          aw_en = 1'b1;
          aw_addr = 8'd0;
          injected = 1'b1;
        end
        if (inject == "shared_read" && !injected && cr_en && sol_state == S_IDLE && next_solve == cov_set) begin
          sr_en = 1'b1;
          sr_addr = 8'd1;
          injected = 1'b1;
        end
        if (inject == "early_done" && !injected && next_stitch >= 2 && next_stitch == next_admit
            && !aw_en && !stitch_done) begin
          stitch_done = 1'b1;
          injected = 1'b1;
        end
        if (inject == "start_unready" && !injected && cov_state == C_READ && cov_set == 1 && !cov_ready) begin
          cov_start = 1'b1;
          injected = 1'b1;
        end
        if (inject == "late_cov_read" && !injected && sol_has_read && !sr_en && cov_state == C_IDLE
            && next_cov == sol_set + 1) begin
          cr_en = 1'b1;
          cr_addr = 8'd3;
          injected = 1'b1;
        end
        if (inject == "early_solver_read" && !injected && sol_state == S_IDLE && !cr_en
            && next_solve == next_cov && next_solve < next_admit) begin
          sr_en = 1'b1;
          sr_addr = 8'd4;
          injected = 1'b1;
        end
        if (inject == "early_release" && !injected && sol_state == S_IDLE && next_solve < next_stitch
            && cov_state == C_IDLE && cov_ready && next_cov == next_solve) begin
          sol_release = 1'b1;
          injected = 1'b1;
        end
        if (inject == "early_admit" && !injected && next_admit == 3 && !set_admit && !expect_free[1]) begin
          set_admit = 1'b1;
          set_buf = 1'b1;
          injected = 1'b1;
        end
      end

      if (cr_en && sr_en) shared_cycles++;
      if (aw_en && (cr_en || sr_en)) write_read_cycles++;
      if (cr_en) cov_reads++;
      if (sr_en) sol_reads++;

      // Read pipelines
      cov_read_d2 = cov_read_d1;
      cov_expect_d2 = cov_expect_d1;
      cov_read_d1 = cr_en;
      cov_expect_d1 = set_data[cov_set][cr_addr];
      sol_read_d2 = sol_read_d1;
      sol_expect_d2 = sol_expect_d1;
      sol_read_d1 = sr_en;
      sol_address = sr_addr;
      sol_expect_d1 = set_data[sol_set][sol_address];
      cov_start_d1 = cov_start;

      // A reset in mid-traffic, while sets are in every state
      if (reset_at < 0 && total_done == RESET_SET && cov_state == C_READ && ingesting) begin
        reset_at = cycle + 1;
      end
      if (rst) begin
        next_admit = 0;
        next_stitch = 0;
        next_cov = 0;
        next_solve = 0;
        ingesting = 1'b0;
        stitch_address = 0;
        stitch_wait = 0;
        done_pending = 1'b0;
        cov_state = C_IDLE;
        sol_state = S_IDLE;
        sol_has_read = 1'b0;
        cov_start_d1 = 1'b0;
        cov_read_d1 = 1'b0;
        sol_read_d1 = 1'b0;
        cov_read_d2 = 1'b0;
        sol_read_d2 = 1'b0;
      end

      if (cycle > 300000) begin
        check(1'b0, "time-out");
        break;
      end
    end

    // BIST port: ones written to buffer 1, then read against ones and zeros
    tick();
    bist_sel = 1'b1;
    bist_ce = 2'b10;
    bist_we = 1'b1;
    bist_addr = 8'd9;
    bist_pattern = 2'd1;
    tick();
    bist_we = 1'b0;
    bist_check = 1'b1;
    tick();
    bist_pattern = 2'd0;
    tick();
    bist_ce = 2'b00;
    bist_check = 1'b0;
    check(bist_mismatch == 2'b00, "BIST read of ones");
    tick();
    check(bist_mismatch == 2'b10, "BIST read of ones against zeros");
    tick();
    bist_sel = 1'b0;

    check(shared_cycles > 0 && write_read_cycles > 0 && first_tone_errors > 0, "every overlap seen");
    $display("aperture_store: %0d sets released, %0d covariance reads, %0d solver reads, %0d cycles",
             total_done, cov_reads, sol_reads, cycle);
    $display("aperture_store: %0d cycles with both reads, %0d with a write and a read, %0d checks, %0d errors",
             shared_cycles, write_read_cycles, checks, errors);
    if (errors == 0) $display("PASS tb_aperture_store");
    else $display("FAIL tb_aperture_store");
    $finish;
  end

endmodule
