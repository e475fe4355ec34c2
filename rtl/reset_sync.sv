// Reset synchronizer: active-low pin in, active-high reset out
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic held;

  // No ASAP7 scan flop has an asynchronous reset, so assertion waits for a clock edge too.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_pin;
    held <= meta;
  end

  // test_mode hands the reset straight to the scan port
  assign rst = test_mode ? ~rst_n_pin : held;

endmodule
