// Hop SRAMs with the ingest write port and the aligner read port
// Each of the eight SRAMs takes either the ingest write or the aligner read
// in a cycle, never both. The aligner's hop select is registered with the
// request, so the cycle after it only has the macro output, the 8:1 select and
// the capture flop.
module hop_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_se,
  input  logic         hw_en,
  input  logic [2:0]   hw_sel,
  input  logic [7:0]   hw_addr,
  input  logic [127:0] hw_data,
  input  logic         hr_en,
  input  logic [2:0]   hr_sel,
  input  logic [7:0]   hr_addr,
  output logic [127:0] hr_data,
  input  logic         bist_sel,
  input  logic [7:0]   bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_check,
  output logic [7:0]   bist_mismatch
);

  logic         gated_clk;
  logic         unit_enable;
  logic         read_pending;
  logic [7:0]   read_select;
  logic [7:0]   write_hit;
  logic [7:0]   read_hit;
  logic [127:0] macro_data [8];
  logic [127:0] selected;

  // Unit clock
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= hr_en;
    end
  end

  assign unit_enable = rst | bist_sel | hw_en | hr_en | read_pending;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_se   (test_se),
    .gated_clk (gated_clk)
  );

  // Port decode
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_hit[k] = hw_en & (hw_sel == 3'(k));
      read_hit[k]  = hr_en & (hr_sel == 3'(k));
    end
  end

  // Hop SRAMs
  for (genvar k = 0; k < 8; k++) begin : g_hop
    sram_256x128 u_sram (
      .clk           (gated_clk),
      .test_se       (test_se),
      .ce            (write_hit[k] | read_hit[k]),
      .we            (write_hit[k]),
      .addr          (write_hit[k] ? hw_addr : hr_addr),
      .wdata         (hw_data),
      .rdata         (macro_data[k]),
      .bist_sel      (bist_sel),
      .bist_ce       (bist_ce[k]),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_pattern  (bist_pattern),
      .bist_check    (bist_check),
      .bist_mismatch (bist_mismatch[k])
    );
  end

  // Hop select, one-hot
  always_ff @(posedge gated_clk) begin
    if (hr_en) begin
      read_select <= read_hit;
    end
  end

  always_comb begin
    selected = '0;
    for (int k = 0; k < 8; k++) begin
      selected = selected | (macro_data[k] & {128{read_select[k]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      hr_data <= selected;
    end
  end

  // One requester per SRAM
  always @(posedge clk) begin
    if (!rst && !bist_sel) begin
      assert (!(hw_en && hr_en && hw_sel == hr_sel));
    end
  end

endmodule
