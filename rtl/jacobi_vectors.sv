// Eigenvector matrix V in index order. Columns p and q of the pivot are
// read a row at a time into a register for the rotators, and written back
// from them; the eigenvector port shares that read. The identity is written
// through the write port, two columns of a row a cycle.
module jacobi_vectors (
  input  logic        clk,
  input  logic        fill,
  input  logic [2:0]  fill_row,
  input  logic [2:0]  fill_p,
  input  logic        read_en,
  input  logic [2:0]  read_row,
  input  logic [2:0]  read_p,
  input  logic [2:0]  read_q,
  output logic [17:0] p_re,
  output logic [17:0] p_im,
  output logic [17:0] q_re,
  output logic [17:0] q_im,
  input  logic [2:0]  write_p,
  input  logic [2:0]  write_q,
  input  logic        wb_valid  [2],
  input  logic        wb_theta  [2],
  input  logic        wb_matrix [2],
  input  logic [2:0]  wb_item   [2],
  input  logic [17:0] wb_x      [2],
  input  logic [17:0] wb_y      [2],
  output logic [35:0] port_data
);

  localparam logic [17:0] ONE = 18'd65536;

  logic [17:0] re [8][8];
  logic [17:0] im [8][8];
  logic [17:0] row_re [8];
  logic [17:0] row_im [8];
  logic        write;
  logic [2:0]  write_row;
  logic [2:0]  column_p;
  logic [2:0]  column_q;
  logic [17:0] write_p_re;
  logic [17:0] write_p_im;
  logic [17:0] write_q_re;
  logic [17:0] write_q_im;

  // Write-back fields: p side from rotator 0, q side from rotator 1
  assign write      = (wb_valid[0] & ~wb_matrix[0]) | fill;
  assign write_row  = fill ? fill_row : wb_item[0];
  assign column_p   = fill ? fill_p : write_p;
  assign column_q   = fill ? fill_p + 3'd1 : write_q;
  assign write_p_re = fill ? ((fill_row == fill_p) ? ONE : '0) : wb_x[0];
  assign write_p_im = fill ? '0 : (wb_theta[0] ? wb_x[1] : wb_y[0]);
  assign write_q_re = fill ? ((fill_row == fill_p + 3'd1) ? ONE : '0)
                           : (wb_theta[0] ? wb_y[0] : wb_x[1]);
  assign write_q_im = fill ? '0 : wb_y[1];

  for (genvar k = 0; k < 8; k++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      always_ff @(posedge clk) begin
        if (write && write_row == 3'(k) && column_p == 3'(j)) begin
          re[k][j] <= write_p_re;
          im[k][j] <= write_p_im;
        end else if (write && write_row == 3'(k) && column_q == 3'(j)) begin
          re[k][j] <= write_q_re;
          im[k][j] <= write_q_im;
        end
      end
    end
  end

  // Row select, then the two columns
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      row_re[j] = re[read_row][j];
      row_im[j] = im[read_row][j];
    end
  end

  // Read register, data in the next cycle
  always_ff @(posedge clk) begin
    if (read_en) begin
      p_re <= row_re[read_p];
      p_im <= row_im[read_p];
      q_re <= row_re[read_q];
      q_im <= row_im[read_q];
    end
  end

  assign port_data = {p_im, p_re};

endmodule
