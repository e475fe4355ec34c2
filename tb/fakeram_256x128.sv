// Simulation model of fakeram_256x128 with overwrite semantics.
// The kit's model ORs a write into the old word; this one replaces it and
// keeps the kit's unknown output after a clock edge without chip enable.
// +sram_stuck=NAME forces bit 0 of word 5 to 1 in every instance whose path
// contains NAME, to show that BIST finds a fault.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
  logic         stuck;

  function automatic bit path_has(string path, string name);
    int n = name.len();
    for (int i = 0; i + n <= path.len(); i++) begin
      if (path.substr(i, i + n - 1) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string name;
    stuck = 1'b0;
    if ($value$plusargs("sram_stuck=%s", name)) stuck = path_has($sformatf("%m"), name);
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      if (stuck && addr_in == 8'd5) rd_out[0] <= 1'b1;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
