// Accumulator slots of one lane, one write and one read port.
// Diagonal entries are real, so their slots hold no imaginary part.
module cov_bank #(
  parameter int SLOTS = 18,
  parameter int SLOT_BITS = 5,
  parameter logic [SLOTS-1:0] DIAGONAL = '0
) (
  input  logic                 clk,
  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [43:0]          write_real,
  input  logic [43:0]          write_imag,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [43:0]          read_real,
  output logic [43:0]          read_imag
);

  logic [43:0] real_of [2**SLOT_BITS];
  logic [43:0] imag_of [2**SLOT_BITS];

  for (genvar s = 0; s < 2**SLOT_BITS; s++) begin : g_slot
    if (s < SLOTS) begin : g_used
      logic        write_here;
      logic [43:0] real_part;

      assign write_here = write_valid & (write_slot == SLOT_BITS'(s));

      always_ff @(posedge clk) begin
        if (write_here) begin
          real_part <= write_real;
        end
      end

      assign real_of[s] = real_part;

      if (DIAGONAL[s]) begin : g_real_only
        assign imag_of[s] = '0;
      end else begin : g_complex
        logic [43:0] imag_part;

        always_ff @(posedge clk) begin
          if (write_here) begin
            imag_part <= write_imag;
          end
        end

        assign imag_of[s] = imag_part;
      end
    end else begin : g_unused
      assign real_of[s] = '0;
      assign imag_of[s] = '0;
    end
  end

  assign read_real = real_of[read_slot];
  assign read_imag = imag_of[read_slot];

endmodule
