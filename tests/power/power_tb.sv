// Activity window of the power runs, around the top-level testbench
module power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  fulmar_tb bench ();

  // Idle starts well after the configuration is loaded.
  localparam longint IDLE_START = 10000;

  string  run = "workload";
  string  dump_file;
  longint window_cycles = 0;
  longint start_cycle;
  real    start_ns;

  // Sets arrive at one a period, so the admissions of sets 2 and 3 bound one
  // whole period after the pipeline has filled.
  task automatic wait_admission(int set);
    while (bench.first_tone_cycle.size() <= set) @(posedge bench.clk_core);
  endtask

  initial begin : window
    void'($value$plusargs("test=%s", run));
    if (!$value$plusargs("power_vcd=%s", dump_file)) disable window;
    void'($value$plusargs("power_cycles=%d", window_cycles));

    if (run == "idle") begin
      if (window_cycles <= 0) begin
        $display("POWER ERROR idle needs +power_cycles");
        $finish;
      end
      while (bench.core_cycle < IDLE_START) @(posedge bench.clk_core);
    end else begin
      wait_admission(2);
    end
    start_cycle = bench.core_cycle;
    start_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);

    if (run == "idle") begin
      while (bench.core_cycle < start_cycle + window_cycles) @(posedge bench.clk_core);
    end else begin
      wait_admission(3);
    end
    $display("POWER window_start_ns %0.3f", start_ns);
    $display("POWER window_end_ns %0.3f", $realtime);
    $display("POWER window_cycles %0d", bench.core_cycle - start_cycle);
    $display("POWER bench_errors %0d", bench.errors);
    $dumpflush;
    $finish;
  end

endmodule
