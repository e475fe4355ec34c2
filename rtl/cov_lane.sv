// One complex multiply-accumulate lane and its share of the accumulator bank.
// Lane l owns entries e = k * LANES + l (slot k). Each cycle it takes
// X(m+i) and X(m+j) of one antenna from the window, forms X(m+i) * conj(X(m+j))
// as real and imaginary sums of two products, and adds them to slot k four
// cycles later: operands, product rows, accumulator read with carry-save add,
// low half, high half and write.
module cov_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2,
  parameter int SLOTS = 18,
  parameter int SLOT_BITS = 5
) (
  input  logic                 clk,
  input  logic [31:0]          sample [8],
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic                 read_first,
  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  output logic [43:0]          read_real,
  output logic [43:0]          read_imag
);

  // Every entry receives 221 x 4 products, each biased by 2^17 x 21845 in
  // cov_product, so the first product is added to minus their sum.
  localparam longint PRODUCT_BIAS = 64'd2863267840;
  localparam logic [43:0] ACCUMULATOR_START = 44'(-884 * PRODUCT_BIAS);

  function automatic logic [5:0] entry_pair(input int entry);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        if (count == entry) begin
          return {3'(i), 3'(j)};
        end
        count++;
      end
    end
    return '0;
  endfunction

  function automatic logic [SLOTS-1:0] diagonal_slots();
    logic [5:0] pair;
    for (int k = 0; k < SLOTS; k++) begin
      pair = entry_pair(k * LANES + LANE);
      diagonal_slots[k] = pair[5:3] == pair[2:0];
    end
  endfunction

  logic [2:0]        row_of [2**SLOT_BITS];
  logic [2:0]        column_of [2**SLOT_BITS];
  logic [31:0]       x;
  logic [31:0]       y;
  logic [7:0]        negative_real;
  logic [7:0]        one_real;
  logic [7:0]        two_real;
  logic [7:0]        negative_imag;
  logic [7:0]        one_imag;
  logic [7:0]        two_imag;
  logic [7:0]        negative_minus_imag;
  logic signed [15:0] x_real_q;
  logic signed [15:0] x_imag_q;
  logic [7:0]        negative_real_q;
  logic [7:0]        one_real_q;
  logic [7:0]        two_real_q;
  logic [7:0]        negative_imag_q;
  logic [7:0]        one_imag_q;
  logic [7:0]        two_imag_q;
  logic [7:0]        negative_minus_imag_q;
  logic [32:0]       real_rows [3];
  logic [32:0]       imag_rows [3];
  logic [43:0]       bank_real;
  logic [43:0]       bank_imag;
  logic [43:0]       real_start;
  logic [43:0]       imag_start;
  logic [43:0]       real_total;
  logic [43:0]       imag_total;

  // Entry table
  for (genvar k = 0; k < 2**SLOT_BITS; k++) begin : g_entry
    if (k < SLOTS) begin : g_used
      localparam logic [5:0] PAIR = entry_pair(k * LANES + LANE);
      assign row_of[k]    = PAIR[5:3];
      assign column_of[k] = PAIR[2:0];
    end else begin : g_unused
      assign row_of[k]    = 3'd0;
      assign column_of[k] = 3'd0;
    end
  end

  // Operands, with conj(X(m+j)) as Booth digits of its real and imaginary part
  assign x = sample[row_of[issue_slot]];
  assign y = sample[column_of[issue_slot]];

  cov_booth u_booth_real (
    .value    (y[15:0]),
    .negative (negative_real),
    .one      (one_real),
    .two      (two_real)
  );

  cov_booth u_booth_imag (
    .value    (y[31:16]),
    .negative (negative_imag),
    .one      (one_imag),
    .two      (two_imag)
  );

  // Signs of the digits of minus the imaginary part
  assign negative_minus_imag = (one_imag | two_imag) & ~negative_imag;

  always_ff @(posedge clk) begin
    x_real_q              <= x[15:0];
    x_imag_q              <= x[31:16];
    negative_real_q       <= negative_real;
    one_real_q            <= one_real;
    two_real_q            <= two_real;
    negative_imag_q       <= negative_imag;
    one_imag_q            <= one_imag;
    two_imag_q            <= two_imag;
    negative_minus_imag_q <= negative_minus_imag;
  end

  // Real part xr yr + xi yi, imaginary part xi yr - xr yi
  cov_product u_product_real (
    .clk            (clk),
    .multiplicand_a (x_real_q),
    .negative_a     (negative_real_q),
    .one_a          (one_real_q),
    .two_a          (two_real_q),
    .multiplicand_b (x_imag_q),
    .negative_b     (negative_imag_q),
    .one_b          (one_imag_q),
    .two_b          (two_imag_q),
    .rows           (real_rows)
  );

  cov_product u_product_imag (
    .clk            (clk),
    .multiplicand_a (x_imag_q),
    .negative_a     (negative_real_q),
    .one_a          (one_real_q),
    .two_a          (two_real_q),
    .multiplicand_b (x_real_q),
    .negative_b     (negative_minus_imag_q),
    .one_b          (one_imag_q),
    .two_b          (two_imag_q),
    .rows           (imag_rows)
  );

  // Accumulate
  assign real_start = read_first ? ACCUMULATOR_START : bank_real;
  assign imag_start = read_first ? ACCUMULATOR_START : bank_imag;

  cov_accumulate u_accumulate_real (
    .clk         (clk),
    .rows        (real_rows),
    .accumulator (real_start),
    .total       (real_total)
  );

  cov_accumulate u_accumulate_imag (
    .clk         (clk),
    .rows        (imag_rows),
    .accumulator (imag_start),
    .total       (imag_total)
  );

  cov_bank #(
    .SLOTS     (SLOTS),
    .SLOT_BITS (SLOT_BITS),
    .DIAGONAL  (diagonal_slots())
  ) u_bank (
    .clk         (clk),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_real  (real_total),
    .write_imag  (imag_total),
    .read_slot   (read_slot),
    .read_real   (bank_real),
    .read_imag   (bank_imag)
  );

  assign read_real = bank_real;
  assign read_imag = bank_imag;

endmodule
