// Four-state model of ICGx1_ASAP7_75t_R for the unknown-output check
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Transparent while CLK is low. An unknown CLK makes the latch unknown
  // unless the enable already matches what it holds.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latched !== (ENA | SE)) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
