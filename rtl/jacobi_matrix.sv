// Working copy of the normalized covariance, upper triangle in slot order.
// The pivot always sits on slots 0 and 1. Between pivots the slots are
// renumbered by one of two cyclic shifts, so the next index pair comes to
// slots 0 and 1. An entry that a shift moves below the diagonal is stored
// conjugated.
module jacobi_matrix (
  input  logic        clk,
  input  logic [1:0]  shift_op,
  input  logic        load_en,
  input  logic [5:0]  load_entry,
  input  logic [21:0] load_re,
  input  logic [21:0] load_im,
  input  logic        diagonal_en,
  input  logic [21:0] diagonal_pp,
  input  logic [21:0] diagonal_qq,
  input  logic        wb_valid  [2],
  input  logic        wb_theta  [2],
  input  logic        wb_matrix [2],
  input  logic [2:0]  wb_item   [2],
  input  logic [21:0] wb_x      [2],
  input  logic [21:0] wb_y      [2],
  output logic [21:0] pivot_pp,
  output logic [21:0] pivot_qq,
  output logic [21:0] pivot_re,
  output logic [21:0] pivot_im,
  output logic [21:0] row_p_re [2:7],
  output logic [21:0] row_p_im [2:7],
  output logic [21:0] row_q_re [2:7],
  output logic [21:0] row_q_im [2:7],
  output logic [21:0] diagonal [8]
);

  localparam logic [1:0] SHIFT_NONE  = 2'd0;
  localparam logic [1:0] SHIFT_INNER = 2'd1;

  function automatic int entry(input int i, input int j);
    return i * 8 - (i * (i - 1)) / 2 + (j - i);
  endfunction

  function automatic int source(input int slot, input bit inner);
    if (!inner) return (slot + 1) % 8;
    if (slot == 0) return 0;
    if (slot == 7) return 1;
    return slot + 1;
  endfunction

  logic [35:0][21:0] re;
  logic [21:0] im [36];
  logic [21:0] next_re [36];
  logic [21:0] next_im [36];

  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = i; j < 8; j++) begin : g_column
      localparam int E        = entry(i, j);
      localparam int IN_I     = source(i, 1'b1);
      localparam int IN_J     = source(j, 1'b1);
      localparam int ALL_I    = source(i, 1'b0);
      localparam int ALL_J    = source(j, 1'b0);
      localparam bit IN_CONJ  = IN_I > IN_J;
      localparam bit ALL_CONJ = ALL_I > ALL_J;
      localparam int IN_E     = IN_CONJ ? entry(IN_J, IN_I) : entry(IN_I, IN_J);
      localparam int ALL_E    = ALL_CONJ ? entry(ALL_J, ALL_I) : entry(ALL_I, ALL_J);

      logic [21:0] inner_im;
      logic [21:0] all_im;

      assign inner_im = IN_CONJ ? -im[IN_E] : im[IN_E];
      assign all_im   = ALL_CONJ ? -im[ALL_E] : im[ALL_E];

      // Slot shift
      always_comb begin
        if (shift_op == SHIFT_NONE) begin
          next_re[E] = re[E];
          next_im[E] = im[E];
        end else if (shift_op == SHIFT_INNER) begin
          next_re[E] = re[IN_E];
          next_im[E] = inner_im;
        end else begin
          next_re[E] = re[ALL_E];
          next_im[E] = all_im;
        end
      end

      if (i == j) begin : g_diagonal
        assign im[E] = '0;
        always_ff @(posedge clk) begin
          if (load_en && load_entry == 6'(E)) begin
            re[E] <= load_re;
          end else if (diagonal_en && i < 2) begin
            re[E] <= (i == 0) ? diagonal_pp : diagonal_qq;
          end else if (shift_op != SHIFT_NONE) begin
            re[E] <= next_re[E];
          end
        end
        assign diagonal[i] = re[E];
      end else if (i < 2 && j >= 2) begin : g_pivot_row
        // Rows p and q take the write-back of item j: p side from rotator 0,
        // q side from rotator 1
        logic        write;
        logic [21:0] write_re;
        logic [21:0] write_im;

        assign write = wb_valid[0] && wb_matrix[0] && wb_item[0] == 3'(j);

        always_comb begin
          if (i == 0) begin
            write_re = wb_x[0];
            write_im = wb_theta[0] ? wb_x[1] : wb_y[0];
          end else begin
            write_re = wb_theta[0] ? wb_y[0] : wb_x[1];
            write_im = wb_y[1];
          end
        end

        always_ff @(posedge clk) begin
          if (load_en && load_entry == 6'(E)) begin
            re[E] <= load_re;
            im[E] <= load_im;
          end else if (write) begin
            re[E] <= write_re;
            im[E] <= write_im;
          end else if (shift_op != SHIFT_NONE) begin
            re[E] <= next_re[E];
            im[E] <= next_im[E];
          end
        end

        if (i == 0) begin : g_row_p
          assign row_p_re[j] = re[E];
          assign row_p_im[j] = im[E];
        end else begin : g_row_q
          assign row_q_re[j] = re[E];
          assign row_q_im[j] = im[E];
        end
      end else if (i == 0 && j == 1) begin : g_pivot
        // The pivot entry is annihilated with the diagonal write
        always_ff @(posedge clk) begin
          if (load_en && load_entry == 6'(E)) begin
            re[E] <= load_re;
            im[E] <= load_im;
          end else if (diagonal_en) begin
            re[E] <= '0;
            im[E] <= '0;
          end else if (shift_op != SHIFT_NONE) begin
            re[E] <= next_re[E];
            im[E] <= next_im[E];
          end
        end
      end else begin : g_other
        always_ff @(posedge clk) begin
          if (load_en && load_entry == 6'(E)) begin
            re[E] <= load_re;
            im[E] <= load_im;
          end else if (shift_op != SHIFT_NONE) begin
            re[E] <= next_re[E];
            im[E] <= next_im[E];
          end
        end
      end
    end
  end

  // Pivot entries as they will be after this cycle's shift
  assign pivot_pp = next_re[0];
  assign pivot_qq = next_re[8];
  assign pivot_re = next_re[1];
  assign pivot_im = next_im[1];

endmodule
