// Eigenvector matrix V, one column per slot, shifted with the matrix slots
module jacobi_vectors (
  input  logic        clk,
  input  logic        init,
  input  logic [1:0]  shift_op,
  input  logic        wb_valid  [6],
  input  logic        wb_theta  [6],
  input  logic        wb_matrix [6],
  input  logic [2:0]  wb_item   [6],
  input  logic [17:0] wb_x      [6],
  input  logic [17:0] wb_y      [6],
  output logic [17:0] column_p_re [8],
  output logic [17:0] column_p_im [8],
  output logic [17:0] column_q_re [8],
  output logic [17:0] column_q_im [8],
  input  logic        read_en,
  input  logic [2:0]  read_row,
  input  logic [2:0]  read_slot,
  output logic [35:0] read_data
);

  localparam logic [1:0]  SHIFT_NONE  = 2'd0;
  localparam logic [1:0]  SHIFT_INNER = 2'd1;
  localparam logic [17:0] ONE         = 18'd65536;

  function automatic int source(input int slot, input bit inner);
    if (!inner) return (slot + 1) % 8;
    if (slot == 0) return 0;
    if (slot == 7) return 1;
    return slot + 1;
  endfunction

  logic [17:0] re [8][8];
  logic [17:0] im [8][8];

  for (genvar k = 0; k < 8; k++) begin : g_row
    // Row k is item k + 6 of the rotator pairs
    localparam int PAIR = (k + 6) / 5;
    localparam int ITEM = (k + 6) % 5;
    localparam int P    = 2 * PAIR;
    localparam int Q    = 2 * PAIR + 1;

    logic write;

    assign write = wb_valid[P] && !wb_matrix[P] && wb_item[P] == 3'(ITEM);

    for (genvar j = 0; j < 8; j++) begin : g_column
      localparam int IN  = source(j, 1'b1);
      localparam int ALL = source(j, 1'b0);

      logic        take;
      logic [17:0] next_re;
      logic [17:0] next_im;

      always_comb begin
        take    = shift_op != SHIFT_NONE;
        next_re = (shift_op == SHIFT_INNER) ? re[k][IN] : re[k][ALL];
        next_im = (shift_op == SHIFT_INNER) ? im[k][IN] : im[k][ALL];
        if (j == 0 && write) begin
          take    = 1'b1;
          next_re = wb_x[P];
          next_im = wb_theta[P] ? wb_x[Q] : wb_y[P];
        end else if (j == 1 && write) begin
          take    = 1'b1;
          next_re = wb_theta[P] ? wb_y[P] : wb_x[Q];
          next_im = wb_y[Q];
        end
      end

      always_ff @(posedge clk) begin
        if (init) begin
          re[k][j] <= (j == k) ? ONE : '0;
          im[k][j] <= '0;
        end else if (take) begin
          re[k][j] <= next_re;
          im[k][j] <= next_im;
        end
      end
    end

    assign column_p_re[k] = re[k][0];
    assign column_p_im[k] = im[k][0];
    assign column_q_re[k] = re[k][1];
    assign column_q_im[k] = im[k][1];
  end

  // Eigenvector read, data in the next cycle
  always_ff @(posedge clk) begin
    if (read_en) begin
      read_data <= {im[read_row][read_slot], re[read_row][read_slot]};
    end
  end

endmodule
