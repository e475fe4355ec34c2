// Aligner unit testbench: behavioral hop SRAMs, an ingest model and a
// bit-exact check of every aligned tone against the model.
`timescale 1ns / 1ps

module tb_aligner;

  localparam int MAX_SETS = 16;
  localparam int WORDS    = MAX_SETS * 8 * 256;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [7:0]   hop_full;
  logic         hop_release;
  logic [2:0]   hop_release_sel;
  logic         hr_en;
  logic [2:0]   hr_sel;
  logic [7:0]   hr_addr;
  logic [127:0] hr_data;
  logic         aln_valid;
  logic [2:0]   aln_hop;
  logic [7:0]   aln_tone;
  logic [127:0] aln_data;

  always #0.5 clk = ~clk;

  aligner dut (
    .clk             (clk),
    .rst             (rst),
    .test_se         (1'b0),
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

  logic [95:0]  tones    [WORDS];
  logic [127:0] expected [WORDS];
  logic [15:0]  delays   [MAX_SETS * 8];
  logic [95:0]  sram     [8][256];
  int           sets;
  int           errors;
  longint       cycle;
  longint       reset_at;
  int           restart_set;
  logic         restarted;

  // Hop SRAMs: request registered at the end of cycle c, data valid in c+2
  logic [95:0] read_stage;
  logic        read_valid;

  always_ff @(posedge clk) begin
    read_valid <= hr_en;
    read_stage <= hr_en ? sram[hr_sel][hr_addr] : 'x;
    hr_data    <= read_valid ? {32'h0, read_stage} : 'x;
    if (hr_en && !hop_full[hr_sel]) begin
      $display("ERROR cycle %0d: read of hop SRAM %0d while it is not full", cycle, hr_sel);
      errors++;
    end
  end

  // Ingest model: one tone a cycle into a released SRAM, after the hop's delay
  int     write_set;
  int     write_hop;
  int     write_tone;
  int     write_wait;
  longint full_cycle [MAX_SETS];

  always_ff @(posedge clk) begin
    if (rst) begin
      hop_full   <= '0;
      write_set  <= restart_set;
      write_hop  <= 0;
      write_tone <= 0;
      write_wait <= int'(delays[restart_set * 8]);
    end else begin
      if (hop_release) begin
        if (!hop_full[hop_release_sel]) begin
          $display("ERROR cycle %0d: release of hop %0d that is not full", cycle, hop_release_sel);
          errors++;
        end
        hop_full[hop_release_sel] <= 1'b0;
      end
      if (write_set < sets) begin
        if (write_wait > 0) begin
          write_wait <= write_wait - 1;
        end else if (!hop_full[write_hop]) begin
          sram[write_hop][write_tone] <= tones[(write_set * 8 + write_hop) * 256 + write_tone];
          if (write_tone == 255) begin
            hop_full[write_hop] <= 1'b1;
            write_tone <= 0;
            if (write_hop == 7) begin
              full_cycle[write_set] <= cycle + 1;
              write_hop <= 0;
              write_set <= write_set + 1;
              write_wait <= int'(delays[(write_set + 1) * 8]);
            end else begin
              write_hop  <= write_hop + 1;
              write_wait <= int'(delays[write_set * 8 + write_hop + 1]);
            end
          end else begin
            write_tone <= write_tone + 1;
          end
        end
      end
    end
  end

  // No control output is unknown once reset has been applied, and nothing
  // that a valid qualifies is unknown with it. This bites in Icarus only.
  int reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1;
    end else if (reset_seen > 0) begin
      // One signal per $isunknown, because Icarus misjudges concatenations.
      if ($isunknown(hr_en) || $isunknown(aln_valid) || $isunknown(hop_release)
          || (hr_en && ($isunknown(hr_sel) || $isunknown(hr_addr)))
          || (aln_valid && ($isunknown(aln_hop) || $isunknown(aln_tone) || $isunknown(aln_data)))
          || (hop_release && $isunknown(hop_release_sel))) begin
        $display("ERROR cycle %0d: unknown value on an output", cycle);
        errors++;
      end
    end
  end

  // Output check
  int     out_count;
  int     mismatches;
  longint last_cycle [MAX_SETS];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= restart_set * 2048;
    end else if (aln_valid) begin
      int set_index;
      int hop_index;
      int tone_index;
      set_index  = out_count / 2048;
      hop_index  = (out_count / 256) % 8;
      tone_index = out_count % 256;
      if (aln_hop != 3'(hop_index) || aln_tone != 8'(tone_index)) begin
        $display("ERROR cycle %0d: tone %0d/%0d out, expected %0d/%0d", cycle, aln_hop, aln_tone,
                 hop_index, tone_index);
        errors++;
      end
      if (aln_data !== expected[out_count]) begin
        if (mismatches < 10) begin
          $display("ERROR set %0d hop %0d tone %0d: %h, model %h", set_index, hop_index, tone_index,
                   aln_data, expected[out_count]);
        end
        mismatches++;
        errors++;
      end
      if (hop_index == 7 && tone_index == 255) begin
        last_cycle[set_index] = cycle;
      end
      out_count <= out_count + 1;
    end
  end

  // Gated clock activity
  longint gated_cycles;

  // Reset in mid-traffic: the set being written is dropped and ingest
  // restarts with the next one in the first cycle after the reset.
  always @(posedge clk) begin
    if (cycle == reset_at) begin
      rst         <= 1'b1;
      restart_set <= write_set + 1;
      restarted   <= 1'b1;
      $display("reset at cycle %0d, in set %0d; set %0d follows", cycle, write_set, write_set + 1);
    end else if (cycle == reset_at + 4) begin
      rst <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.work_q) begin
      gated_cycles <= gated_cycles + 1;
    end
  end

  initial begin
    string  path;
    int     file;
    string  name;
    longint latency;
    longint worst;
    longint worst_idle;
    errors       = 0;
    reset_seen   = 0;
    restart_set  = 0;
    restarted    = 1'b0;
    mismatches   = 0;
    cycle        = 0;
    gated_cycles = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors";
    end
    $readmemh({path, "/tones.hex"}, tones);
    $readmemh({path, "/expected.hex"}, expected);
    $readmemh({path, "/delays.hex"}, delays);
    if ($test$plusargs("inject=flip")) begin
      expected[4 * 2048 + 5 * 256 + 100][17] = ~expected[4 * 2048 + 5 * 256 + 100][17];
    end
    file = $fopen({path, "/cases.txt"}, "r");
    sets = 0;
    while ($fscanf(file, "%s", name) == 1) begin
      sets++;
    end
    $fclose(file);
    delays[sets * 8] = '0;

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    while (out_count < sets * 2048 && cycle < 200000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    // A set whose ingest started after an idle gap finds the aligner idle.
    worst = 0;
    worst_idle = 0;
    for (int s = restarted ? restart_set : 0; s < sets; s++) begin
      latency = last_cycle[s] - full_cycle[s];
      if (delays[s * 8] > 0) begin
        $display("set %0d: hop 7 full at cycle %0d, last aligned tone at %0d, %0d cycles", s,
                 full_cycle[s], last_cycle[s], latency);
      end else begin
        $display("set %0d: hop 7 full at cycle %0d, last aligned tone at %0d, %0d cycles, back to back", s,
                 full_cycle[s], last_cycle[s], latency);
      end
      if (latency > worst) begin
        worst = latency;
      end
      if (delays[s * 8] > 0 && latency > worst_idle) begin
        worst_idle = latency;
      end
    end
    $display("aligned_tones: %0d of %0d", out_count - restart_set * 2048, (sets - restart_set) * 2048);
    $display("mismatches: %0d", mismatches);
    $display("latency_from_idle_cycles: %0d", worst_idle);
    $display("worst_latency_cycles: %0d", worst);
    $display("gated_clock_on: %0d of %0d cycles", gated_cycles, cycle);
    if (out_count != sets * 2048) begin
      $display("ERROR: %0d aligned tones, expected %0d", out_count, sets * 2048);
      errors++;
    end
    if (hr_en !== 1'b0 || aln_valid !== 1'b0 || hop_release !== 1'b0 || dut.work_q !== 1'b0) begin
      $display("ERROR: aligner not idle at the end");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_aligner");
    end else begin
      $display("FAIL tb_aligner: %0d errors", errors);
    end
    $finish;
  end

endmodule
