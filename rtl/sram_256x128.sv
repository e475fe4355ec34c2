// Hop or aperture SRAM with its clock gate and BIST port
module sram_256x128 (
  input  logic         clk,
  input  logic         test_se,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_check,
  output logic         bist_mismatch
);

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] bist_word;
  logic         mem_clk;

  // BIST data background
  always_comb begin
    case (bist_pattern)
      2'd0:    bist_word = '0;
      2'd1:    bist_word = '1;
      2'd2:    bist_word = {64{2'b10}} ^ {128{bist_addr[0]}};
      default: bist_word = {64{2'b01}} ^ {128{bist_addr[0]}};
    endcase
  end

  assign mem_ce    = bist_sel ? bist_ce : ce;
  assign mem_we    = bist_sel ? bist_we : we;
  assign mem_addr  = bist_sel ? bist_addr : addr;
  assign mem_wdata = bist_sel ? bist_word : wdata;

  // The macro sees a clock edge only in a cycle with an access.
  clock_gate u_gate (
    .clk       (clk),
    .enable    (mem_ce),
    .test_se   (test_se),
    .gated_clk (mem_clk)
  );

  fakeram_256x128 u_mem (
    .clk     (mem_clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_addr),
    .wd_in   (mem_wdata),
    .rd_out  (rdata)
  );

  // BIST compare, one cycle behind the macro output
  // Every background repeats with a period of two bits, so only its lowest
  // two bits are kept and the expected word is rebuilt from them.
  logic       check_q;
  logic [1:0] expect_q;

  always_ff @(posedge clk) begin
    check_q  <= bist_sel & bist_ce & ~bist_we & bist_check;
    expect_q <= bist_word[1:0];
  end

  always_ff @(posedge clk) begin
    bist_mismatch <= check_q & (rdata != {64{expect_q}});
  end

endmodule
