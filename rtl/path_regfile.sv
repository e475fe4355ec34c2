// Engine register file: 40 complex numbers, three read ports, one write port
module path_regfile (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_index,
  input  logic [51:0] write_value,
  input  logic [5:0]  index_a,
  input  logic [5:0]  index_b,
  input  logic [5:0]  index_c,
  output logic [51:0] value_a,
  output logic [51:0] value_b,
  output logic [51:0] value_c
);

  localparam int ENTRIES = 40;

  logic [51:0] entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && write_index == 6'(e))
        entry[e] <= write_value;
    end
  end

  always_comb begin
    value_a = (index_a < 6'(ENTRIES)) ? entry[index_a] : 52'd0;
    value_b = (index_b < 6'(ENTRIES)) ? entry[index_b] : 52'd0;
    value_c = (index_c < 6'(ENTRIES)) ? entry[index_c] : 52'd0;
  end

endmodule
