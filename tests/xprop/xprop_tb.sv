`timescale 1ns / 1ps
// Four-state run of fulmar_dae: no control output unknown once reset has acted
module xprop_tb;

  localparam real CORE_HALF = 0.5208;
  localparam real BYP_HALF  = 0.625;
  localparam real REG_HALF  = 5.0;

  // Each control output must be known at every edge of its clock from this
  // edge after its reset pin first falls to the end of the run.
  localparam int SETTLE_EDGES = 8;

  localparam logic [31:0] ID_VALUE   = 32'h4644_4145;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0533;

  logic         clk_core = 1'b0;
  logic         clk_byp  = 1'b0;
  logic         clk_reg  = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_byp_n  = 1'b0;
  logic         rst_reg_n  = 1'b0;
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
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = 'x;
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

  // Clocks, with phase offsets because the three are asynchronous
  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #0.31;
    forever #(BYP_HALF) clk_byp = ~clk_byp;
  end

  initial begin
    #0.77;
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  // Edge counts from the first fall of each reset pin, which is at time zero
  int core_edges = 0;
  int byp_edges  = 0;
  int reg_edges  = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_byp) byp_edges++;
  always @(posedge clk_reg) reg_edges++;

  // Unknown checks, at mid-cycle of the output's own clock
  int errors = 0;
  int checks = 0;

  // XOR reduction instead of $isunknown, which Icarus 13 gets wrong on some
  // known concatenations.
  task automatic expect_known(string name, logic [575:0] value, int edge_count);
    checks++;
    if (^value === 1'bx) begin
      errors++;
      if (errors <= 20) $display("UNKNOWN %s at %0.3f ns, edge %0d of its clock", name, $realtime, edge_count);
    end
  endtask

  // scan_out is not checked: once the chains are stitched, each bit shows the
  // last flop of its chain, often a data register without reset, and it is
  // only defined in shift mode (the scan shift check covers it).
  always @(negedge clk_core) begin
    if (core_edges >= SETTLE_EDGES) begin
      expect_known("hop_ready", hop_ready, core_edges);
      expect_known("res_valid", res_valid, core_edges);
      expect_known("mbist_done", mbist_done, core_edges);
      expect_known("mbist_fail", mbist_fail, core_edges);
    end
  end

  always @(negedge clk_byp) begin
    if (byp_edges >= SETTLE_EDGES) begin
      expect_known("byp_out_valid", byp_out_valid, byp_edges);
    end
  end

  always @(negedge clk_reg) begin
    if (reg_edges >= SETTLE_EDGES) begin
      expect_known("reg_ack", reg_ack, reg_edges);
      if (reg_ack === 1'b1) begin
        expect_known("reg_rdata with reg_ack", reg_rdata, reg_edges);
      end
    end
  end

  // Register read, with the fields unknown outside the request
  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(posedge clk_reg);
    #0.1;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    waited    = 0;
    do begin
      @(posedge clk_reg);
      #0.1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < 8);
    data      = reg_rdata;
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("ERROR no reg_ack for a read of 0x%02h", address);
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    $display("read 0x%02h: 0x%08h at %0.3f ns", address, data, $realtime);
    if (data !== expected) begin
      errors++;
      $display("ERROR read 0x%02h gave 0x%08h, expected 0x%08h", address, data, expected);
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  // Sequence
  logic [31:0] status;

  initial begin
    // All three resets from time zero
    repeat (12) @(posedge clk_reg);
    #0.1;
    rst_core_n = 1'b1;
    core_cycles(3);
    rst_byp_n = 1'b1;
    core_cycles(20);
    rst_reg_n = 1'b1;

    // Idle stream, then register reads
    core_cycles(300);
    read_expect(8'h00, ID_VALUE);
    read_expect(8'h04, CTRL_RESET);
    reg_read(8'h0c, status);
    $display("read 0x0c: 0x%08h at %0.3f ns", status, $realtime);

    // Each reset alone
    rst_core_n = 1'b0;
    core_cycles(16);
    rst_core_n = 1'b1;
    core_cycles(150);
    rst_byp_n = 1'b0;
    repeat (16) @(posedge clk_byp);
    #0.1;
    rst_byp_n = 1'b1;
    core_cycles(60);
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #0.1;
    rst_reg_n = 1'b1;
    core_cycles(200);
    read_expect(8'h04, CTRL_RESET);

    $display("%0d core, %0d bypass and %0d register edges, %0d checks, %0d errors",
             core_edges, byp_edges, reg_edges, checks, errors);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XPROP FAIL time-out");
    $finish;
  end

endmodule
