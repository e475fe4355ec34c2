`timescale 1ns / 1ps
// Scan shift of fulmar_dae: a pseudo-random stream into every scan_in, one trace line per shift cycle
module scan_shift_tb;

  localparam real PERIOD = 10.0;

  logic         clk_core = 1'b0;
  logic         clk_byp  = 1'b0;
  logic         clk_reg  = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_byp_n  = 1'b1;
  logic         rst_reg_n  = 1'b1;
  logic         hop_valid  = 1'b0;
  logic         hop_ready;
  logic [111:0] hop_data   = 'x;
  logic         res_valid;
  logic         res_ready  = 1'b1;
  logic [63:0]  res_data;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'bx;
  logic [7:0]   reg_addr   = 'x;
  logic [31:0]  reg_wdata  = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         byp_in_valid = 1'b0;
  logic [575:0] byp_in_data  = 'x;
  logic         byp_out_valid;
  logic [575:0] byp_out_data;
  logic         test_mode = 1'b1;
  logic         scan_en   = 1'b1;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;
  logic         mbist_en  = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  fulmar_dae dut (
    .clk_core      (clk_core),
    .clk_byp       (clk_byp),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_byp_n     (rst_byp_n),
    .rst_reg_n     (rst_reg_n),
    .hop_valid     (hop_valid),
    .hop_ready     (hop_ready),
    .hop_data      (hop_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .byp_in_valid  (byp_in_valid),
    .byp_in_data   (byp_in_data),
    .byp_out_valid (byp_out_valid),
    .byp_out_data  (byp_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // One 31-bit LFSR (x^31 + x^28 + 1) per chain, each from its own seed
  logic [30:0] lfsr [16];

  function automatic logic [30:0] lfsr_next(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Shift cycle k: scan_in changes 1 ns after the cycle starts, scan_out is
  // strobed at 4 ns and every clock rises at 5 ns. The strobe of cycle k
  // therefore sees the chain after k rising edges.
  int cycles;
  int trace;
  string trace_file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    if (!$value$plusargs("trace=%s", trace_file)) trace_file = "scan_trace.txt";
    if (cycles < 1) begin
      $display("SCAN ERROR: no +cycles=N given");
      $finish;
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("SCAN ERROR: cannot write %s", trace_file);
      $finish;
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      lfsr[bit_index] = 31'h1234_5677 + 31'(bit_index) * 31'h0101_3579;
    end

    for (int k = 0; k < cycles; k++) begin
      #1.0;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        scan_in[bit_index] = lfsr[bit_index][0];
        lfsr[bit_index] = lfsr_next(lfsr[bit_index]);
      end
      #3.0;
      $fdisplay(trace, "%0d %b %b", k, scan_in, scan_out);
      #1.0;
      clk_core = 1'b1;
      clk_byp  = 1'b1;
      clk_reg  = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_byp  = 1'b0;
      clk_reg  = 1'b0;
    end

    $fclose(trace);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
