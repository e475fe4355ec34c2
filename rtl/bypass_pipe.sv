// Two pipeline stages of the 576-bit baseband-to-host bus
// Stage 1 is placed in a column at the west edge and stage 2 in a column at
// the east edge, so the stage registers keep these names for the floorplan
// queries. Each data stage sits behind its own clock gate that opens only for
// a valid word, and only the valid bits are reset.
module bypass_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_se,
  input  logic         byp_in_valid,
  input  logic [575:0] byp_in_data,
  output logic         byp_out_valid,
  output logic [575:0] byp_out_data
);

  logic         stage1_valid;
  logic         stage2_valid;
  logic [575:0] stage1_data;
  logic [575:0] stage2_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= byp_in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Stage 1, west edge
  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (byp_in_valid),
    .test_se   (test_se),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= byp_in_data;
  end

  // Stage 2, east edge
  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .test_se   (test_se),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  // The port shows no word while this domain is in reset.
  assign byp_out_valid = stage2_valid & ~rst;
  assign byp_out_data  = stage2_data;

endmodule
