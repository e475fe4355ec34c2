// Engine register file: 40 complex numbers, three read ports, one write port.
// The reads are AND-OR selects on decoded indices, which map to far fewer
// cells than the mux trees of an indexed read.
module path_regfile #(
  parameter  int MANT = 21,
  localparam int WORD = 2 * MANT + 8
) (
  input  logic            clk,
  input  logic            write,
  input  logic [5:0]      write_index,
  input  logic [WORD-1:0] write_value,
  input  logic [5:0]      index_a,
  input  logic [5:0]      index_b,
  input  logic [5:0]      index_c,
  output logic [WORD-1:0] value_a,
  output logic [WORD-1:0] value_b,
  output logic [WORD-1:0] value_c
);

  localparam int ENTRIES = 40;

  // Packed, so that synthesis keeps the entries as plain registers. As an
  // unpacked array they are inferred as a memory, whose mapping renumbers them.
  logic [ENTRIES-1:0][WORD-1:0] entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && write_index == 6'(e))
        entry[e] <= write_value;
    end
  end

  // indices from 40 up read zero
  always_comb begin
    value_a = '0;
    value_b = '0;
    value_c = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      value_a = value_a | (entry[e] & {WORD{index_a == 6'(e)}});
      value_b = value_b | (entry[e] & {WORD{index_b == 6'(e)}});
      value_c = value_c | (entry[e] & {WORD{index_c == 6'(e)}});
    end
  end

endmodule
