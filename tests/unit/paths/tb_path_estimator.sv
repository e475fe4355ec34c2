// Bit-exact testbench of path_estimator against vectors from model/paths.py
module tb_path_estimator;

  localparam int RECORD    = 264;
  localparam int MAX_CASES = 64;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic [2:0]   num_paths = 3'd1;
  logic [1:0]   ev_col;
  logic [2:0]   ev_row;
  logic [35:0]  ev_data;
  logic         sr_en;
  logic [7:0]   sr_addr;
  logic [127:0] sr_data;
  logic         done;
  logic [63:0]  path_delay;
  logic [143:0] path_phase;
  logic [31:0]  path_amp;

  always #0.52 clk = ~clk;

  path_estimator dut (
    .clk        (clk),
    .rst        (rst),
    .test_se    (1'b0),
    .start      (start),
    .num_paths  (num_paths),
    .ev_col     (ev_col),
    .ev_row     (ev_row),
    .ev_data    (ev_data),
    .sr_en      (sr_en),
    .sr_addr    (sr_addr),
    .sr_data    (sr_data),
    .done       (done),
    .path_delay (path_delay),
    .path_phase (path_phase),
    .path_amp   (path_amp)
  );

  logic [143:0] vectors [RECORD * MAX_CASES];
  int           base;

  // eigenvector port, data the cycle after the address
  always_ff @(posedge clk)
    ev_data <= vectors[base + 1 + 4 * ev_row + ev_col][35:0];

  // aperture SRAM read, data two cycles after the request
  logic       read_pending;
  logic [7:0] read_addr;

  always_ff @(posedge clk) begin
    read_pending <= sr_en;
    if (sr_en)
      read_addr <= sr_addr;
    if (read_pending)
      sr_data <= vectors[base + 33 + read_addr][127:0];
  end

  int     count, passed, failed, cycles, worst [5];
  string  folder;
  integer handle;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = ".";
    $readmemh({folder, "/vectors.hex"}, vectors);
    handle = $fopen({folder, "/count.txt"}, "r");
    void'($fscanf(handle, "%d", count));
    $fclose(handle);
    passed = 0;
    failed = 0;
    base = 0;
    for (int l = 0; l < 5; l++)
      worst[l] = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // reset in the middle of a four-path run; no done may follow it
    base = 4 * RECORD;
    @(negedge clk);
    num_paths <= 3'd4;
    start     <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    repeat (1500) @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    cycles = 0;
    repeat (4000) begin
      @(posedge clk);
      if (done)
        cycles++;
    end
    if (cycles == 0 && !sr_en) begin
      passed++;
      $display("reset in mid-run: no done and no SRAM read afterwards");
    end else begin
      failed++;
      $display("reset in mid-run: %0d done pulses after the reset", cycles);
    end

    for (int index = 0; index < count; index++) begin
      base = index * RECORD;
      // start is driven on the falling edge, clear of the gated clock's rising edge
      @(negedge clk);
      num_paths <= vectors[base][2:0];
      start     <= 1'b1;
      @(negedge clk);
      start  <= 1'b0;
      @(posedge clk);
      cycles = 1;
      while (!done && cycles < 20000) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles > worst[vectors[base][2:0]])
        worst[vectors[base][2:0]] = cycles;
      if (done && path_delay == vectors[base + 261][63:0] && path_phase == vectors[base + 262]
          && path_amp == vectors[base + 263][31:0]) begin
        passed++;
        $display("case %0d (%0d paths): match, %0d cycles", index, vectors[base][2:0], cycles);
      end else begin
        failed++;
        $display("case %0d (%0d paths): MISMATCH after %0d cycles, done %0b", index, vectors[base][2:0], cycles, done);
        $display("  delay %h expected %h", path_delay, vectors[base + 261][63:0]);
        $display("  phase %h expected %h", path_phase, vectors[base + 262]);
        $display("  amp   %h expected %h", path_amp, vectors[base + 263][31:0]);
      end
      repeat (4) @(posedge clk);
    end

    for (int l = 1; l <= 4; l++)
      $display("FIGURE path_estimator_cycles_%0d_paths %0d", l, worst[l]);
    // delay step 1,000, angle step 912 and the set's 1,454 spare cycles
    if (worst[4] > 3366) begin
      $display("cycle budget exceeded: %0d cycles at four paths against 3366", worst[4]);
      failed++;
    end
    $display("paths: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
