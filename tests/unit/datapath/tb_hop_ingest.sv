// hop_ingest and hop_store unit test
`timescale 1ns / 1ps

module tb_hop_ingest;

  localparam int SETS = 10;
  localparam int RESET_SET = 5;
  localparam int ADMIT_LEAD = 2860;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_se = 1'b0;
  logic         hop_valid = 1'b0;
  logic         hop_ready;
  logic [111:0] hop_data = '0;
  logic         cfg_loaded = 1'b0;
  logic [39:0]  cfg_desc = '0;
  logic         hw_en;
  logic [2:0]   hw_sel;
  logic [7:0]   hw_addr;
  logic [127:0] hw_data;
  logic [7:0]   hop_full;
  logic         hop_release = 1'b0;
  logic [2:0]   hop_release_sel = '0;
  logic [1:0]   buf_free = 2'b11;
  logic         cov_pending = 1'b0;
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
  logic [7:0]   bist_mismatch;
  logic         bist_sel = 1'b0;
  logic [7:0]   bist_ce = '0;
  logic         bist_we = 1'b0;
  logic [1:0]   bist_pattern = '0;
  logic         bist_check = 1'b0;

  hop_ingest u_ingest (.*);

  hop_store u_store (
    .clk, .rst, .test_se,
    .hw_en, .hw_sel, .hw_addr, .hw_data,
    .hr_en, .hr_sel, .hr_addr, .hr_data,
    .bist_sel, .bist_ce, .bist_we, .bist_addr (8'd9),
    .bist_pattern, .bist_check, .bist_mismatch
  );

  always #0.5 clk = ~clk;

  // Checks
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Models
  int cycle = 0;
  logic [127:0] hop_memory [8][256];
  logic [7:0]   full_model = '0;
  logic [10:0]  position = '0;
  logic [15:0]  set_number = '1;
  int           set_index = 0;
  int           errors_sent [SETS + 2];
  int           errors_seen [SETS + 2];
  int           sets_admitted = 0;
  int           tones_accepted = 0;
  int           words_written = 0;
  int           reads_checked = 0;
  int           ready_stalls = 0;
  int           full_stalls = 0;
  int           full_stalls_inside = 0;
  int           admit_waits = 0;
  int           lead_bound = 0;

  // Write queue: accepted words expected at the hop SRAM two cycles later
  typedef struct {
    int           due;
    int           set;
    logic [10:0]  position;
    logic [127:0] word;
  } pending_write_t;
  pending_write_t write_queue [$];

  // Status history for the ready prediction
  logic rst_d1 = 1'b1;
  logic rst_d2 = 1'b1;
  logic cfg_loaded_d1 = 1'b0;
  logic [7:0] full_d1 = '0;
  logic admit_cond_d1 = 1'b0;
  logic admit_cond_d2 = 1'b0;

  // Stream state
  logic         offer_valid = 1'b0;
  logic [111:0] offer_word;
  logic         offer_error;
  int           idle_left = 0;

  // Aligner model
  typedef enum {A_WAIT, A_READ, A_DRAIN, A_RELEASE} aligner_state_t;
  aligner_state_t aligner_state = A_WAIT;
  logic [2:0] aligner_hop = '0;
  int         aligner_delay = 0;
  int         aligner_tone = 0;
  int         drain_left = 0;
  logic         read_valid_d1 = 1'b0;
  logic         read_valid_d2 = 1'b0;
  logic [127:0] read_expect_d1;
  logic [127:0] read_expect_d2;

  // Covariance and aperture status model
  int  cov_start_at = -1;
  int  release_at [2] = '{-1, -1};
  bit  admit_seen = 1'b0;
  bit  fast_set = 1'b0;
  logic admit_buffer;

  // Injections
  string inject = "";
  bit injected = 1'b0;

  // Reset and configuration schedule
  int reset_at = -1;
  int cfg_at = 30;

  function automatic logic [39:0] random_config();
    logic [39:0] value;
    value = {$urandom, $urandom};
    value[15:0] = '0;
    value[39] = 1'b0;
    return value;
  endfunction

  function automatic logic [111:0] stream_word(input logic [10:0] at, output logic bad);
    logic [111:0] word;
    int kind;
    word = {$urandom, $urandom, $urandom, $urandom};
    word[103:96]  = at[7:0];
    word[106:104] = at[10:8];
    word[107]     = at == 0;
    bad = 1'b0;
    if ($urandom_range(0, 299) == 0) begin
      kind = $urandom_range(0, 2);
      if (kind == 0) word[103:96] = word[103:96] ^ 8'($urandom_range(1, 255));
      if (kind == 1) word[106:104] = word[106:104] ^ 3'($urandom_range(1, 7));
      if (kind == 2) word[107] = ~word[107];
      bad = 1'b1;
    end
    return word;
  endfunction

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    logic ready_early;
    logic ready_expect;
    logic admit_cond;
    logic accepted;
    bit in_reset;
    if ($value$plusargs("inject=%s", inject)) $display("injecting %s", inject);
    for (int s = 0; s < SETS + 2; s++) begin
      errors_sent[s] = 0;
      errors_seen[s] = 0;
    end
    cfg_desc = random_config();

    while (set_index < SETS) begin
      tick();
      cycle++;

      // Outputs of this cycle
      check(!(rst && hop_ready), "hop_ready in reset");
      check(hop_full == full_model, $sformatf("hop_full %b, model %b", hop_full, full_model));

      if (write_queue.size() > 0 && write_queue[0].due < cycle) begin
        check(1'b0, "accepted word not written");
        void'(write_queue.pop_front());
      end
      if (hw_en) begin
        words_written++;
        if (write_queue.size() == 0) begin
          check(1'b0, "write without an accepted word");
        end else begin
          check(write_queue[0].due == cycle, "write two cycles after acceptance");
          check({hw_sel, hw_addr} == write_queue[0].position,
                $sformatf("write at %h, expected %h", {hw_sel, hw_addr}, write_queue[0].position));
          check(hw_data === write_queue[0].word,
                $sformatf("hop word %h, expected %h", hw_data, write_queue[0].word));
          if (hw_data[108]) errors_seen[write_queue[0].set]++;
          void'(write_queue.pop_front());
        end
        hop_memory[hw_sel][hw_addr] = hw_data;
      end

      if (set_admit) begin
        set_number = set_number + 16'd1;
        sets_admitted++;
        check(hw_en && hw_sel == 0 && hw_addr == 0, "set_admit with the first tone's write");
        check(set_buf == set_number[0], "set_buf alternates from buffer 0");
        check(set_desc == {1'b0, cfg_desc[38:16], set_number},
              $sformatf("set_desc %h", set_desc));
        admit_seen = 1'b1;
        admit_buffer = set_buf;
      end
      if (set_index_error) begin
        check(hw_en && hw_data[108], "set_index_error with the flagged write");
        check(ingest_buf == set_number[0], "ingest_buf is the set's buffer");
      end
      if (!set_index_error && hw_en) check(!hw_data[108], "bit 108 without set_index_error");

      if (read_valid_d2) begin
        reads_checked++;
        check(hr_data === read_expect_d2, $sformatf("hop read %h, expected %h", hr_data, read_expect_d2));
      end

      // Reset and configuration
      if (set_index == RESET_SET && position == 11'h260 && reset_at < 0) reset_at = cycle;
      rst = cycle < 6 || (reset_at >= 0 && cycle >= reset_at && cycle < reset_at + 3);
      if (rst) begin
        cfg_loaded = 1'b0;
        // The second reset leaves the configuration loaded in the first cycle after it.
        cfg_at = reset_at >= 0 ? cycle + 1 : cycle + 25;
      end
      if (cycle == cfg_at) cfg_loaded = 1'b1;

      // Covariance and aperture status
      if (cov_remaining > 0) cov_remaining = cov_remaining - 16'd1;
      if (admit_seen) begin
        admit_seen = 1'b0;
        buf_free[admit_buffer] = 1'b0;
        cov_pending = 1'b1;
        // Every other set or so is let through at once, so that ingest runs
        // into hops the aligner still holds.
        fast_set = $urandom_range(0, 1) == 1;
        cov_start_at = cycle + (fast_set ? $urandom_range(2100, 2300) : $urandom_range(2100, 5000));
      end
      if (cov_start_at == cycle) begin
        cov_pending = 1'b0;
        if (fast_set) begin
          cov_remaining = 16'($urandom_range(0, 2000));
          release_at[admit_buffer] = cycle + $urandom_range(0, 500);
        end else begin
          cov_remaining = 16'($urandom_range(0, 3) == 0 ? $urandom_range(0, 2000) : $urandom_range(2500, 9000));
          release_at[admit_buffer] = cycle + $urandom_range(0, 14000);
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (release_at[b] == cycle) buf_free[b] = 1'b1;
      end

      // Aligner model
      hr_en = 1'b0;
      hop_release = 1'b0;
      if (!rst) case (aligner_state)
        A_WAIT: begin
          if (full_model[aligner_hop]) begin
            if (aligner_delay == 0) begin
              aligner_state = A_READ;
              aligner_tone = 0;
            end else begin
              aligner_delay--;
            end
          end
        end
        A_READ: begin
          if ($urandom_range(0, 7) != 0) begin
            hr_en = 1'b1;
            hr_sel = aligner_hop;
            hr_addr = 8'(aligner_tone);
            aligner_tone++;
            if (aligner_tone == 256) begin
              aligner_state = A_DRAIN;
              drain_left = 2;
            end
          end
        end
        A_DRAIN: begin
          drain_left--;
          if (drain_left == 0) aligner_state = A_RELEASE;
        end
        default: begin
          hop_release = 1'b1;
          hop_release_sel = aligner_hop;
          aligner_hop = aligner_hop + 3'd1;
          aligner_state = A_WAIT;
          // Now and then the aligner falls far behind, so ingest meets a full hop.
          aligner_delay = $urandom_range(0, 9) == 0 ? $urandom_range(1800, 6000) : $urandom_range(0, 60);
        end
      endcase

      // Injected protocol violations
      if (inject == "sram_conflict" && !injected && set_index == 1 && hw_en && hw_sel == 2) begin
        hr_en = 1'b1;
        hr_sel = hw_sel;
        hr_addr = 8'd0;
        injected = 1'b1;
      end
      if (inject == "early_release" && !injected && set_index == 0 && position == 11'h164) begin
        hop_release = 1'b1;
        hop_release_sel = 3'd1;
        injected = 1'b1;
      end

      // Stream source
      if (rst) begin
        offer_valid = 1'b0;
      end else if (!offer_valid) begin
        if (idle_left > 0) begin
          idle_left--;
        end else begin
          offer_word = stream_word(position, offer_error);
          offer_valid = 1'b1;
        end
      end
      #0.05;
      ready_early = hop_ready;
      hop_valid = offer_valid;
      hop_data = offer_word;

      #0.05;
      // Transfer of this cycle
      check(hop_ready == ready_early, "hop_ready follows hop_valid in the same cycle");
      admit_cond = buf_free[~set_number[0]] && !cov_pending && cov_remaining <= ADMIT_LEAD;
      ready_expect = !rst && !rst_d1 && cfg_loaded_d1 && !full_d1[position[10:8]]
                   && (position != 0 || (!rst_d2 && admit_cond_d2));
      check(hop_ready == ready_expect,
            $sformatf("hop_ready %b, expected %b at position %h", hop_ready, ready_expect, position));
      accepted = hop_valid && hop_ready;
      if (hop_valid && !hop_ready) begin
        ready_stalls++;
        if (full_d1[position[10:8]]) full_stalls++;
        if (full_d1[position[10:8]] && position[10:8] != 0) full_stalls_inside++;
        else if (position == 0) admit_waits++;
      end
      if (accepted) begin
        tones_accepted++;
        check(!full_model[position[10:8]], "tone accepted into a full hop");
        if (position == 0) begin
          check(buf_free[~set_number[0]] && !cov_pending, "first tone admitted without a free buffer");
          if (cov_remaining >= ADMIT_LEAD - 4) lead_bound++;
        end
        write_queue.push_back('{cycle + 2, set_index, position,
                                {19'd0, offer_error, offer_word[107:0]}});
        if (offer_error) errors_sent[set_index]++;
        offer_valid = 1'b0;
        if ($urandom_range(0, 7) == 0) idle_left = $urandom_range(1, 4);
        position = position + 11'd1;
        if (position == 0) begin
          set_index++;
          cfg_desc = random_config();
        end
      end

      // Read pipeline
      read_valid_d2 = read_valid_d1;
      read_expect_d2 = read_expect_d1;
      read_valid_d1 = hr_en && !rst;
      read_expect_d1 = hop_memory[hr_sel][hr_addr];

      // Hop occupancy after this cycle
      full_d1 = full_model;
      if (hop_release) full_model[hop_release_sel] = 1'b0;
      if (hw_en && hw_addr == 8'd255) full_model[hw_sel] = 1'b1;

      // History
      rst_d2 = rst_d1;
      rst_d1 = rst;
      cfg_loaded_d1 = cfg_loaded;
      admit_cond_d2 = admit_cond_d1;
      admit_cond_d1 = admit_cond;

      // Reset of every model at the end of a reset cycle
      if (rst) begin
        if (cycle > 6) begin
          errors_sent[set_index] = 0;
          errors_seen[set_index] = 0;
        end
        position = '0;
        full_model = '0;
        full_d1 = '0;
        set_number = '1;
        write_queue.delete();
        aligner_state = A_WAIT;
        aligner_hop = '0;
        aligner_delay = 0;
        hop_release = 1'b0;
        buf_free = 2'b11;
        cov_pending = 1'b0;
        cov_remaining = '0;
        cov_start_at = -1;
        release_at = '{-1, -1};
        admit_seen = 1'b0;
        idle_left = 0;
      end

      if (cycle > 400000) begin
        check(1'b0, "time-out");
        break;
      end
    end

    // BIST port: ones into one SRAM at a time, then every SRAM read against zeros
    check(bist_mismatch == '0, "bist_mismatch outside BIST");
    for (int k = 0; k < 8; k++) begin
      tick();
      bist_sel = 1'b1;
      bist_ce = '1;
      bist_we = 1'b1;
      bist_pattern = 2'd0;
      tick();
      bist_ce = 8'(1 << k);
      bist_pattern = 2'd1;
      tick();
      bist_ce = '1;
      bist_we = 1'b0;
      bist_pattern = 2'd0;
      bist_check = 1'b1;
      tick();
      bist_ce = '0;
      bist_check = 1'b0;
      tick();
      check(bist_mismatch == 8'(1 << k), $sformatf("BIST mismatch %b after ones into SRAM %0d", bist_mismatch, k));
    end
    bist_sel = 1'b0;

    for (int s = 0; s < SETS; s++) begin
      check(errors_sent[s] == errors_seen[s],
            $sformatf("set %0d: %0d index errors sent, %0d reported", s, errors_sent[s], errors_seen[s]));
    end
    check(reads_checked > 0 && full_stalls_inside > 0 && admit_waits > 0 && lead_bound > 0, "every stall kind seen");
    $display("hop_ingest: %0d sets admitted, %0d tones, %0d writes, %0d reads checked, %0d cycles",
             sets_admitted, tones_accepted, words_written, reads_checked, cycle);
    $display("hop_ingest: %0d stalled cycles (%0d on a full hop, %0d of them inside a set, %0d waiting for admission)",
             ready_stalls, full_stalls, full_stalls_inside, admit_waits);
    $display("hop_ingest: %0d sets admitted on the lead", lead_bound);
    $display("hop_ingest: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS tb_hop_ingest");
    else $display("FAIL tb_hop_ingest");
    $finish;
  end

endmodule
