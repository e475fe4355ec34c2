// mbist testbench on ten SRAM wrappers with the overwrite SRAM model
// +sram_stuck=NAME makes one macro faulty, and +expect_fail says so.
`timescale 1ps/1fs
module tb_mbist;

  localparam realtime HALF = 520.833;
  localparam int MARCH_READS  = 5 * 256;
  localparam int MARCH_WRITES = 5 * 256;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       mbist_en = 1'b0;
  logic [9:0] bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic [1:0] bist_pattern;
  logic       bist_check;
  logic [9:0] bist_mismatch;
  logic [9:0] sram_mismatch;
  logic [9:0] inject = '0;
  logic       mbist_done;
  logic       mbist_fail;

  int errors = 0;
  bit expect_fail;

  always #HALF clk = ~clk;

  mbist dut (
    .clk           (clk),
    .rst           (rst),
    .test_se       (1'b0),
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

  for (genvar i = 0; i < 10; i++) begin : g_sram
    logic [127:0] rdata;
    sram_256x128 u_sram (
      .clk           (clk),
      .test_se       (1'b0),
      .ce            (1'b0),
      .we            (1'b0),
      .addr          (8'd0),
      .wdata         ('0),
      .rdata         (rdata),
      .bist_sel      (mbist_en),
      .bist_ce       (bist_ce[i]),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_pattern  (bist_pattern),
      .bist_check    (bist_check),
      .bist_mismatch (sram_mismatch[i])
    );
  end

  assign bist_mismatch = sram_mismatch | inject;

  task automatic error(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Access monitor: reads and writes of each macro and background, and the
  // direction of every read sweep
  int reads [10][2];
  int writes [10][2];
  int patterns_seen [10][4];
  int most_enabled = 0;
  int accesses = 0;

  always @(posedge clk) begin
    if (!rst && bist_ce != '0) begin
      if ($countones(bist_ce) > most_enabled) most_enabled = $countones(bist_ce);
      if (!(bist_ce inside {10'h00F, 10'h0F0, 10'h300})) error($sformatf("macro group %h", bist_ce));
      if (bist_we == bist_check) error("access is neither one write nor one checked read");
      for (int i = 0; i < 10; i++) begin
        if (bist_ce[i]) begin
          accesses++;
          patterns_seen[i][bist_pattern]++;
          if (bist_we) writes[i][bist_pattern[1]]++;
          else reads[i][bist_pattern[1]]++;
        end
      end
    end
  end

  task automatic clear_counts();
    for (int i = 0; i < 10; i++) begin
      for (int b = 0; b < 2; b++) begin
        reads[i][b] = 0;
        writes[i][b] = 0;
      end
      for (int p = 0; p < 4; p++) patterns_seen[i][p] = 0;
    end
    most_enabled = 0;
  endtask

  task automatic check_counts();
    for (int i = 0; i < 10; i++) begin
      for (int b = 0; b < 2; b++) begin
        if (reads[i][b] != MARCH_READS || writes[i][b] != MARCH_WRITES) begin
          error($sformatf("macro %0d background %0d: %0d reads, %0d writes", i, b, reads[i][b], writes[i][b]));
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (patterns_seen[i][p] == 0) error($sformatf("macro %0d never saw pattern %0d", i, p));
      end
    end
    if (most_enabled != 4) error($sformatf("%0d macros enabled at most", most_enabled));
  endtask

  // Late mismatch: one flag on the last checked read of the run, which the
  // engine must still count before it raises mbist_done.
  bit arm_late = 1'b0;
  int last_group_reads = 0;

  always @(posedge clk) begin
    if (rst || !mbist_en) begin
      last_group_reads = 0;
    end else if (bist_ce[9] && bist_check && bist_pattern[1]) begin
      last_group_reads++;
      if (arm_late && last_group_reads == MARCH_READS) begin
        fork
          begin
            @(posedge clk);
            #100 inject[9] = 1'b1;
            @(posedge clk);
            #100 inject[9] = 1'b0;
          end
        join_none
      end
    end
  end

  task automatic run_to_done(output int cycles);
    cycles = 0;
    while (!mbist_done && cycles < 40000) begin
      @(posedge clk);
      cycles++;
    end
    if (!mbist_done) error("mbist_done never rose");
  endtask

  int gated_edges = 0;
  always @(posedge dut.gated_clk) gated_edges++;

  initial begin
    int cycles;
    int edges;
    $timeformat(-9, 3, " ns", 0);

    expect_fail = $test$plusargs("expect_fail");
    repeat (5) @(posedge clk);
    #100 rst = 1'b0;
    repeat (20) @(posedge clk);
    if (bist_ce != '0 || mbist_done || mbist_fail) error("engine active without mbist_en");

    // Full run
    clear_counts();
    #100 mbist_en = 1'b1;
    run_to_done(cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (mbist_fail !== expect_fail) error($sformatf("mbist_fail %b, expected %b", mbist_fail, expect_fail));
    check_counts();

    // Result holds, unit clock closed
    edges = gated_edges;
    repeat (500) @(posedge clk);
    if (!mbist_done || mbist_fail !== expect_fail) error("result did not hold");
    if (gated_edges != edges) error("unit clock ran after the test ended");
    if (bist_ce != '0) error("macros enabled after the test ended");

    // mbist_en low clears the result
    #100 mbist_en = 1'b0;
    repeat (4) @(posedge clk);
    if (mbist_done || mbist_fail) error("result not cleared by mbist_en");

    if (!expect_fail) begin
      // Abort in mid-run, then a full run
      #100 mbist_en = 1'b1;
      repeat (5000) @(posedge clk);
      #100 mbist_en = 1'b0;
      repeat (4) @(posedge clk);
      if (bist_ce != '0 || mbist_done || mbist_fail) error("abort left the engine running");
      #100 mbist_en = 1'b1;
      run_to_done(cycles);
      if (mbist_fail) error("fail after an aborted run");

      // Core reset in mid-run restarts the test
      #100 mbist_en = 1'b0;
      repeat (4) @(posedge clk);
      #100 mbist_en = 1'b1;
      repeat (9000) @(posedge clk);
      #100 rst = 1'b1;
      repeat (3) @(posedge clk);
      if (bist_ce != '0 || mbist_done) error("core reset left the engine running");
      #100 rst = 1'b0;
      clear_counts();
      run_to_done(cycles);
      if (mbist_fail) error("fail after a core reset");
      check_counts();

      // A mismatch on the very last read is still counted
      #100 mbist_en = 1'b0;
      repeat (4) @(posedge clk);
      arm_late = 1'b1;
      #100 mbist_en = 1'b1;
      run_to_done(cycles);
      if (!mbist_fail) error("mismatch on the last read missed");
      arm_late = 1'b0;
    end

    $display("tb_mbist: %0d macro accesses, %0d errors", accesses, errors);
    if (errors == 0) $display("PASS tb_mbist");
    else $display("FAIL tb_mbist");
    $finish;
  end

endmodule
