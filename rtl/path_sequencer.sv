// Operation sequencer of the path estimator. Nested loop counters walk the
// fixed program (subspace covariance, Gauss-Jordan solve, power sums,
// Newton's identities, Durand-Kerner iterations, delays, kernel, projections
// interleaved with the inversion of S and the sums of S^-1 P, and the
// outputs) and present one decoded operation at a time. The counters run one
// operation ahead of the decoded one, so the decode never sits behind the
// issue decision.
module path_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [2:0]  num_paths,
  input  logic        advance,          // the presented operation was issued

  output logic [3:0]  op_kind,
  output logic [5:0]  op_d,
  output logic        op_write,
  output logic [5:0]  op_a,
  output logic        op_a_const,
  output logic [5:0]  op_b,
  output logic [1:0]  op_b_sel,
  output logic [5:0]  op_c,
  output logic [1:0]  op_c_sel,
  output logic        op_negate,
  output logic        op_conj_a,
  output logic        op_conj_b,
  output logic [1:0]  op_ev_col,
  output logic [2:0]  op_ev_row,
  output logic [1:0]  op_path,
  output logic [1:0]  op_second,
  output logic [1:0]  op_sink,
  output logic        op_wide,
  output logic        op_valid
);

  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_MAC  = 4'd1;
  localparam logic [3:0] OP_RCP  = 4'd2;
  localparam logic [3:0] OP_VEC  = 4'd3;
  localparam logic [3:0] OP_SIN  = 4'd4;
  localparam logic [3:0] OP_PROJ = 4'd5;
  localparam logic [3:0] OP_LDP  = 4'd6;
  localparam logic [3:0] OP_AMP  = 4'd7;
  localparam logic [3:0] OP_END  = 4'd8;

  localparam logic [1:0] SEL_REG   = 2'd0;
  localparam logic [1:0] SEL_CONST = 2'd1;
  localparam logic [1:0] SEL_EV    = 2'd2;
  localparam logic [1:0] SEL_ZERO  = 2'd2;

  localparam logic [1:0] SINK_NONE  = 2'd0;
  localparam logic [1:0] SINK_DELAY = 2'd1;
  localparam logic [1:0] SINK_PHASE = 2'd2;

  // constant table (path_constants) and register map
  localparam int C_ONE           = 0;
  localparam int C_TWO           = 1;
  localparam int C_POINTS        = 2;
  localparam int C_LOADED        = 3;
  localparam int C_MINUS_HALF    = 4;
  localparam int C_START         = 7;
  localparam int REG_V           = 32;
  localparam int REG_SUM         = 32;
  localparam int REG_KERNEL      = 32;
  localparam int REG_COEFFICIENT = 36;
  localparam int REG_RECIPROCAL  = 38;
  localparam int REG_NEWTON      = 39;
  localparam int REG_TOTAL       = 30;
  localparam int REG_SUMS_ONE    = 28;
  localparam int DK_ITERATIONS   = 20;

  typedef enum logic [4:0] {
    S_IDLE, S_LOADV, S_COV, S_MIRROR, S_PIVOT, S_SCALE, S_ELIM, S_POW, S_TRACE,
    S_SUMS, S_NEWTON, S_DKINIT, S_DK, S_VECD, S_PROJ0, S_KERNEL, S_LOAD0, S_PROJ1,
    S_COPY, S_DIAG, S_IPIVOT, S_ISCALE, S_IELIM, S_ICOLUMN, S_ACCUMULATE, S_LOAD,
    S_PROJ, S_OUT, S_AMP, S_END
  } section_t;

  section_t   section;
  logic [2:0] paths;
  logic       kernel_late;
  logic [2:0] k, i, j, m;
  logic [3:0] w;
  logic [4:0] iteration;
  logic [2:0] q;
  logic       advance_counters;
  logic       presented;

  // projection sums: projection 1 waits in row 3's right block for the
  // inversion, the others in registers 32 to 35; the columns of S^-1 are
  // taken in the order 1, 0, 2, 3
  logic [5:0] sums_reg;
  logic [2:0] next_sums;

  always_comb begin
    sums_reg  = (m == 3'd1) ? 6'(REG_SUMS_ONE) + 6'(j) : 6'(REG_SUM) + 6'(j);
    next_sums = (m == 3'd0) ? 3'd2 : m + 3'd1;
  end

  // next row or column after index, skipping the pivot k
  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index + 3'd1 == k) ? index + 3'd2 : index + 3'd1;
  endfunction

  // Gauss-Jordan columns: left block after the pivot, then the right block
  logic [2:0] rhs_last;
  logic [2:0] first_column;
  logic [2:0] next_column;
  logic       last_column;
  logic [2:0] first_row;
  logic [2:0] next_row;

  always_comb begin
    rhs_last     = 3'(3 + paths);
    first_column = (k + 3'd1 < paths) ? k + 3'd1 : 3'd4;
    last_column  = (j == rhs_last);
    if (j < 3'd4 && j + 3'd1 < paths)
      next_column = j + 3'd1;
    else if (j < 3'd4)
      next_column = 3'd4;
    else
      next_column = j + 3'd1;
    first_row = (k == 3'd0) ? 3'd1 : 3'd0;
    next_row  = next_index(i);
  end

  // Durand-Kerner differences and the denominator registers
  logic [5:0] difference_reg;
  logic [5:0] denominator;
  logic [5:0] den_of_i;
  logic [2:0] next_j_diff;

  always_comb begin
    difference_reg = 6'(20 + 3 * i + ((j < i) ? j : j - 3'd1));
    den_of_i       = (paths > 3'd2) ? 6'(8 + i) : 6'(20 + 3 * i);
    denominator    = den_of_i;
    next_j_diff    = (j + 3'd1 == i) ? j + 3'd2 : j + 3'd1;
  end

  // kernel temporaries of pair q: the right block rows, then registers 32 to 39
  logic [5:0] kernel_wide, kernel_narrow, kernel_reciprocal, kernel_newton;

  always_comb begin
    if (q < 3'd4) begin
      kernel_wide       = {1'b0, q[1:0], 3'd4};
      kernel_narrow     = {1'b0, q[1:0], 3'd5};
      kernel_reciprocal = {1'b0, q[1:0], 3'd6};
      kernel_newton     = {1'b0, q[1:0], 3'd7};
    end else begin
      kernel_wide       = {3'b100, q[0], 2'd0};
      kernel_narrow     = {3'b100, q[0], 2'd1};
      kernel_reciprocal = {3'b100, q[0], 2'd2};
      kernel_newton     = {3'b100, q[0], 2'd3};
    end
  end

  logic [3:0] kind;
  logic [5:0] d, a, b, c;
  logic       write_d, a_const, negate, conj_a, conj_b, wide;
  logic [1:0] b_sel, c_sel, ev_col, path, second, sink;
  logic [2:0] ev_row;

  // decode of the operation at the counters
  always_comb begin
    kind    = OP_NONE;
    d       = 6'd0;
    write_d = 1'b0;
    a       = 6'd0;
    a_const = 1'b0;
    b       = 6'd0;
    b_sel   = SEL_REG;
    c       = 6'd0;
    c_sel   = SEL_ZERO;
    negate  = 1'b0;
    conj_a  = 1'b0;
    conj_b  = 1'b0;
    ev_col  = 2'd0;
    ev_row  = 3'd0;
    path    = 2'd0;
    second  = 2'd0;
    sink    = SINK_NONE;
    wide    = 1'b0;
    case (section)
      S_LOADV: begin
        kind    = OP_MAC;
        d       = 6'(REG_V + i);
        write_d = 1'b1;
        a       = 6'(C_ONE);
        a_const = 1'b1;
        b_sel   = SEL_EV;
        ev_col  = k[1:0];
        ev_row  = i;
      end
      S_COV: begin
        kind    = OP_MAC;
        write_d = 1'b1;
        conj_a  = 1'b1;
        b_sel   = SEL_EV;
        ev_col  = m[1:0];
        ev_row  = i;
        if (w == 4'd0) begin
          d     = {1'b0, k[1:0], 3'd4 + m};
          a     = 6'(REG_V + i - 3'd1);
          c     = d;
          c_sel = (i == 3'd1) ? SEL_ZERO : SEL_REG;
        end else begin
          d     = {1'b0, k[1:0], m};
          a     = 6'(REG_V + i);
          c     = d;
          c_sel = (i == 3'd0) ? SEL_ZERO : SEL_REG;
        end
      end
      S_MIRROR: begin
        kind    = OP_MAC;
        d       = {1'b0, k[1:0], m};
        write_d = 1'b1;
        a       = {1'b0, m[1:0], k};
        conj_a  = 1'b1;
        b       = 6'(C_ONE);
        b_sel   = SEL_CONST;
      end
      S_PIVOT: begin
        write_d = 1'b1;
        case (w)
          4'd0: begin
            kind = OP_RCP;
            d    = 6'(REG_RECIPROCAL);
            a    = {1'b0, k[1:0], k};
          end
          4'd1, 4'd3: begin
            kind   = OP_MAC;
            d      = 6'(REG_NEWTON);
            a      = {1'b0, k[1:0], k};
            b      = 6'(REG_RECIPROCAL);
            c      = 6'(C_TWO);
            c_sel  = SEL_CONST;
            negate = 1'b1;
          end
          default: begin
            kind = OP_MAC;
            d    = 6'(REG_RECIPROCAL);
            a    = 6'(REG_RECIPROCAL);
            b    = 6'(REG_NEWTON);
          end
        endcase
      end
      S_SCALE: begin
        kind    = OP_MAC;
        d       = {1'b0, k[1:0], j};
        write_d = 1'b1;
        a       = d;
        b       = 6'(REG_RECIPROCAL);
      end
      S_ELIM: begin
        kind    = OP_MAC;
        d       = {1'b0, i[1:0], j};
        write_d = 1'b1;
        a       = {1'b0, i[1:0], k};
        b       = {1'b0, k[1:0], j};
        c       = d;
        c_sel   = SEL_REG;
        negate  = 1'b1;
      end
      S_POW: begin
        kind    = OP_MAC;
        d       = {1'b0, i[1:0], j};
        write_d = 1'b1;
        a       = {1'b0, i[1:0], 3'd4 + k};
        b       = {1'b0, k[1:0], 3'd4 + j};
        c       = d;
        c_sel   = (k == 3'd0) ? SEL_ZERO : SEL_REG;
      end
      S_TRACE: begin
        kind    = OP_MAC;
        write_d = 1'b1;
        b       = 6'(C_ONE);
        b_sel   = SEL_CONST;
        d       = (w == 4'd0) ? 6'(REG_SUM) : 6'(REG_SUM + 1);
        a       = (w == 4'd0) ? {1'b0, i[1:0], 3'd4 + i} : {1'b0, i[1:0], i};
        c       = d;
        c_sel   = (i == 3'd0) ? SEL_ZERO : SEL_REG;
      end
      S_SUMS: begin
        kind    = OP_MAC;
        write_d = 1'b1;
        d       = (w == 4'd0) ? 6'(REG_SUM + 2) : 6'(REG_SUM + 3);
        a       = {1'b0, i[1:0], j};
        b       = (w == 4'd0) ? {1'b0, j[1:0], 3'd4 + i} : {1'b0, j[1:0], i};
        c       = d;
        c_sel   = (i == 3'd0 && j == 3'd0) ? SEL_ZERO : SEL_REG;
      end
      S_NEWTON: begin
        kind    = OP_MAC;
        write_d = 1'b1;
        if (k == 3'd1) begin
          d      = 6'(REG_COEFFICIENT);
          a      = 6'(REG_SUM);
          b      = 6'(C_ONE);
          b_sel  = SEL_CONST;
          negate = 1'b1;
        end else if (m == 3'd1) begin
          d     = 6'(REG_TOTAL);
          a     = 6'(REG_COEFFICIENT);
          b     = 6'(REG_SUM + k - 3'd2);
          c     = 6'(REG_SUM + k - 3'd1);
          c_sel = SEL_REG;
        end else if (m < k) begin
          d     = 6'(REG_TOTAL);
          a     = 6'(REG_COEFFICIENT + m - 3'd1);
          b     = 6'(REG_SUM + k - m - 3'd1);
          c     = 6'(REG_TOTAL);
          c_sel = SEL_REG;
        end else begin
          d     = 6'(REG_COEFFICIENT + k - 3'd1);
          a     = 6'(REG_TOTAL);
          b     = 6'(C_MINUS_HALF + k - 3'd2);
          b_sel = SEL_CONST;
        end
      end
      S_DKINIT: begin
        kind    = OP_MAC;
        d       = 6'(k);
        write_d = 1'b1;
        a       = 6'(C_ONE);
        a_const = 1'b1;
        b       = 6'(C_START + ((paths == 3'd2) ? 0 : (paths == 3'd3) ? 2 : 5) + k);
        b_sel   = SEL_CONST;
      end
      S_DK: begin
        kind    = OP_MAC;
        write_d = 1'b1;
        case (w)
          4'd0, 4'd2, 4'd4, 4'd6: begin
            d     = 6'(4 + i);
            c     = 6'(REG_COEFFICIENT) + 6'(w[2:1]);
            c_sel = SEL_REG;
            if (w == 4'd0) begin
              a     = 6'(i);
              b     = 6'(C_ONE);
              b_sel = SEL_CONST;
            end else begin
              a     = 6'(4 + i);
              b     = 6'(i);
            end
          end
          4'd1: begin
            d      = difference_reg;
            a      = 6'(j);
            b      = 6'(C_ONE);
            b_sel  = SEL_CONST;
            c      = 6'(i);
            c_sel  = SEL_REG;
            negate = 1'b1;
          end
          4'd3, 4'd5: begin
            d = 6'(8 + i);
            a = (w == 4'd3) ? 6'(20 + 3 * i) : 6'(8 + i);
            b = (w == 4'd3) ? 6'(21 + 3 * i) : 6'(22 + 3 * i);
          end
          4'd7: begin
            d      = 6'(12 + i);
            a      = denominator;
            b      = denominator;
            conj_b = 1'b1;
          end
          4'd8: begin
            d      = 6'(16 + i);
            a      = 6'(4 + i);
            b      = denominator;
            conj_b = 1'b1;
          end
          4'd9: begin
            kind = OP_RCP;
            d    = 6'(12 + i);
            a    = 6'(12 + i);
          end
          default: begin
            d      = 6'(i);
            a      = 6'(16 + i);
            b      = 6'(12 + i);
            c      = 6'(i);
            c_sel  = SEL_REG;
            negate = 1'b1;
          end
        endcase
      end
      S_VECD: begin
        kind = OP_VEC;
        a    = (paths == 3'd1) ? 6'd4 : 6'(k);
        sink = SINK_DELAY;
        path = k[1:0];
      end
      S_PROJ0: begin
        kind = OP_PROJ;
        path = 2'd0;
      end
      S_KERNEL: begin
        write_d = 1'b1;
        path    = i[1:0];
        second  = j[1:0];
        case (w)
          4'd0: begin
            kind = OP_SIN;
            d    = kernel_wide;
            wide = 1'b1;
          end
          4'd1: begin
            kind = OP_SIN;
            d    = kernel_narrow;
          end
          4'd2: begin
            kind  = OP_MAC;
            d     = kernel_narrow;
            a     = kernel_narrow;
            b     = 6'(C_POINTS);
            b_sel = SEL_CONST;
          end
          4'd3: begin
            kind = OP_RCP;
            d    = kernel_reciprocal;
            a    = kernel_narrow;
          end
          4'd4, 4'd6: begin
            kind   = OP_MAC;
            d      = kernel_newton;
            a      = kernel_narrow;
            b      = kernel_reciprocal;
            c      = 6'(C_TWO);
            c_sel  = SEL_CONST;
            negate = 1'b1;
          end
          4'd5, 4'd7: begin
            kind = OP_MAC;
            d    = kernel_reciprocal;
            a    = kernel_reciprocal;
            b    = kernel_newton;
          end
          default: begin
            kind = OP_MAC;
            d    = (w == 4'd8) ? {1'b0, i[1:0], j} : {1'b0, j[1:0], i};
            a    = kernel_wide;
            b    = kernel_reciprocal;
          end
        endcase
      end
      S_DIAG: begin
        kind    = OP_MAC;
        d       = {1'b0, i[1:0], i};
        write_d = 1'b1;
        a       = 6'(C_ONE);
        a_const = 1'b1;
        b       = 6'(C_LOADED);
        b_sel   = SEL_CONST;
      end
      S_LOAD0: begin
        kind    = OP_LDP;
        d       = {1'b0, j[1:0], 1'b0, j[1:0]};
        write_d = 1'b1;
        second  = j[1:0];
      end
      S_PROJ1: begin
        kind = OP_PROJ;
        path = 2'd1;
      end
      S_COPY: begin
        kind    = OP_MAC;
        d       = 6'(REG_SUM) + 6'(j);
        write_d = 1'b1;
        a       = {1'b0, j[1:0], 1'b0, j[1:0]};
        b       = 6'(C_ONE);
        b_sel   = SEL_CONST;
      end
      S_IPIVOT: begin
        write_d = 1'b1;
        case (w)
          4'd0: begin
            kind = OP_RCP;
            d    = 6'(REG_RECIPROCAL);
            a    = {1'b0, k[1:0], k};
          end
          4'd1, 4'd3: begin
            kind   = OP_MAC;
            d      = 6'(REG_NEWTON);
            a      = {1'b0, k[1:0], k};
            b      = 6'(REG_RECIPROCAL);
            c      = 6'(C_TWO);
            c_sel  = SEL_CONST;
            negate = 1'b1;
          end
          4'd2: begin
            kind = OP_MAC;
            d    = 6'(REG_RECIPROCAL);
            a    = 6'(REG_RECIPROCAL);
            b    = 6'(REG_NEWTON);
          end
          default: begin
            kind = OP_MAC;
            d    = {1'b0, k[1:0], k};
            a    = 6'(REG_RECIPROCAL);
            b    = 6'(REG_NEWTON);
          end
        endcase
      end
      S_ISCALE: begin
        kind    = OP_MAC;
        d       = {1'b0, k[1:0], j};
        write_d = 1'b1;
        a       = d;
        b       = {1'b0, k[1:0], k};
      end
      S_IELIM: begin
        kind    = OP_MAC;
        d       = {1'b0, i[1:0], j};
        write_d = 1'b1;
        a       = {1'b0, i[1:0], k};
        b       = {1'b0, k[1:0], j};
        c       = d;
        c_sel   = SEL_REG;
        negate  = 1'b1;
      end
      S_ICOLUMN: begin
        kind    = OP_MAC;
        d       = {1'b0, i[1:0], k};
        write_d = 1'b1;
        a       = d;
        b       = {1'b0, k[1:0], k};
        negate  = 1'b1;
      end
      S_ACCUMULATE: begin
        kind    = OP_MAC;
        d       = {1'b0, i[1:0], 1'b1, j[1:0]};
        write_d = 1'b1;
        a       = {1'b0, i[1:0], m};
        b       = sums_reg;
        c       = d;
        c_sel   = (m == 3'd1 || paths == 3'd1) ? SEL_ZERO : SEL_REG;
      end
      S_LOAD: begin
        kind    = OP_LDP;
        d       = sums_reg;
        write_d = 1'b1;
        second  = j[1:0];
      end
      S_PROJ: begin
        kind = OP_PROJ;
        path = 2'(m + 3'd1);
      end
      S_OUT: begin
        path = i[1:0];
        case (w)
          4'd0, 4'd2, 4'd4: begin
            kind    = OP_MAC;
            d       = 6'(REG_KERNEL + w[2:1]);
            write_d = 1'b1;
            a       = {1'b0, i[1:0], 3'd5 + 3'(w[2:1])};
            b       = {1'b0, i[1:0], 3'd4};
            conj_b  = 1'b1;
          end
          4'd1, 4'd3, 4'd5: begin
            kind   = OP_VEC;
            a      = 6'(REG_KERNEL + w[2:1]);
            sink   = SINK_PHASE;
            second = w[2:1];
          end
          default: begin
            kind    = OP_VEC;
            a       = {1'b0, i[1:0], 3'd4};
            d       = 6'(REG_COEFFICIENT + i);
            write_d = 1'b1;
          end
        endcase
      end
      S_AMP: begin
        kind = OP_AMP;
        path = i[1:0];
        a    = 6'(REG_COEFFICIENT + i);
      end
      S_END: begin
        kind = OP_END;
      end
      default: ;
    endcase
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      section <= S_IDLE;
    end else if (start) begin
      section   <= S_LOADV;
      paths     <= num_paths;
      kernel_late <= 1'b0;
      k         <= 3'd0;
      i         <= 3'd0;
      j         <= 3'd0;
      m         <= 3'd0;
      w         <= 4'd0;
      iteration <= 5'd0;
    end else if (advance_counters) begin
      case (section)
        S_LOADV: begin
          if (i == 3'd7) begin
            section <= S_COV;
            i       <= 3'd0;
            w       <= 4'd1;
            m       <= k;
          end else begin
            i <= i + 3'd1;
          end
        end
        S_COV: begin
          if (m + 3'd1 < paths) begin
            m <= m + 3'd1;
          end else if (w == 4'd0) begin
            if (i == 3'd7) begin
              if (k + 3'd1 < paths) begin
                section <= S_LOADV;
                k       <= k + 3'd1;
                i       <= 3'd0;
              end else if (paths > 3'd1) begin
                section <= S_MIRROR;
                k       <= 3'd1;
                m       <= 3'd0;
              end else begin
                section <= S_PIVOT;
                k       <= 3'd0;
                w       <= 4'd0;
              end
            end else begin
              w <= 4'd1;
              m <= k;
            end
          end else begin
            w <= 4'd0;
            m <= 3'd0;
            i <= i + 3'd1;
          end
        end
        S_MIRROR: begin
          if (m + 3'd1 < k) begin
            m <= m + 3'd1;
          end else if (k + 3'd1 < paths) begin
            k <= k + 3'd1;
            m <= 3'd0;
          end else begin
            section <= S_PIVOT;
            k       <= 3'd0;
            w       <= 4'd0;
          end
        end
        S_PIVOT: begin
          if (w == 4'd4) begin
            section <= S_SCALE;
            j       <= first_column;
          end else begin
            w <= w + 4'd1;
          end
        end
        S_SCALE: begin
          if (!last_column) begin
            j <= next_column;
          end else if (paths > 3'd1) begin
            section <= S_ELIM;
            i       <= first_row;
            j       <= first_column;
          end else begin
            section <= S_VECD;
            i       <= 3'd0;
            k       <= 3'd0;
            w       <= 4'd0;
          end
        end
        S_ELIM: begin
          if (!last_column) begin
            j <= next_column;
          end else if (next_row < paths) begin
            i <= next_row;
            j <= first_column;
          end else if (k + 3'd1 < paths) begin
            section <= S_PIVOT;
            k       <= k + 3'd1;
            w       <= 4'd0;
          end else begin
            section <= S_POW;
            i       <= 3'd0;
            j       <= 3'd0;
            k       <= 3'd0;
            w       <= 4'd0;
          end
        end
        S_POW: begin
          if (j + 3'd1 < paths) begin
            j <= j + 3'd1;
          end else if (i + 3'd1 < paths) begin
            i <= i + 3'd1;
            j <= 3'd0;
          end else if (k + 3'd1 < paths) begin
            k <= k + 3'd1;
            i <= 3'd0;
            j <= 3'd0;
          end else begin
            section <= S_TRACE;
            i       <= 3'd0;
            w       <= 4'd0;
          end
        end
        S_TRACE: begin
          if (w == 4'd0) begin
            w <= 4'd1;
          end else if (i + 3'd1 < paths) begin
            i <= i + 3'd1;
            w <= 4'd0;
          end else if (paths > 3'd2) begin
            section <= S_SUMS;
            i       <= 3'd0;
            j       <= 3'd0;
            w       <= 4'd0;
          end else begin
            section <= S_NEWTON;
            k       <= 3'd1;
            m       <= 3'd1;
          end
        end
        S_SUMS: begin
          if (w == 4'd0 && paths == 3'd4) begin
            w <= 4'd1;
          end else if (j + 3'd1 < paths) begin
            j <= j + 3'd1;
            w <= 4'd0;
          end else if (i + 3'd1 < paths) begin
            i <= i + 3'd1;
            j <= 3'd0;
            w <= 4'd0;
          end else begin
            section <= S_NEWTON;
            k       <= 3'd1;
            m       <= 3'd1;
          end
        end
        S_NEWTON: begin
          if (k != 3'd1 && m < k) begin
            m <= m + 3'd1;
          end else if (k < paths) begin
            k <= k + 3'd1;
            m <= 3'd1;
          end else begin
            section <= S_DKINIT;
            k       <= 3'd0;
          end
        end
        S_DKINIT: begin
          if (k + 3'd1 < paths) begin
            k <= k + 3'd1;
          end else begin
            section   <= S_DK;
            iteration <= 5'd0;
            w         <= 4'd0;
            i         <= 3'd0;
          end
        end
        S_DK: begin
          if (w == 4'd1 && next_j_diff < paths) begin
            j <= next_j_diff;
          end else if (i + 3'd1 < paths) begin
            i <= i + 3'd1;
            j <= 3'd0;
          end else begin
            i <= 3'd0;
            j <= 3'd1;
            if (w == 4'd2 && paths < 3'd3)
              w <= 4'd7;
            else if (w == 4'd4 && paths < 3'd4)
              w <= 4'd7;
            else if (w != 4'd10)
              w <= w + 4'd1;
            else if (iteration != 5'(DK_ITERATIONS - 1)) begin
              w         <= 4'd0;
              iteration <= iteration + 5'd1;
            end else begin
              section <= S_VECD;
              k       <= 3'd0;
            end
          end
        end
        S_VECD: begin
          if (k == 3'd0) begin
            section <= S_PROJ0;
          end else if (k + 3'd1 < paths) begin
            k <= k + 3'd1;
          end else begin
            section     <= S_KERNEL;
            kernel_late <= 1'b0;
            i           <= 3'd0;
            j           <= 3'd1;
            q           <= 3'd0;
            w           <= 4'd0;
          end
        end
        S_PROJ0: begin
          if (paths > 3'd1) begin
            section <= S_VECD;
            k       <= 3'd1;
          end else begin
            section <= S_LOAD0;
            j       <= 3'd0;
          end
        end
        S_KERNEL: begin
          if (j + 3'd1 < paths) begin
            j <= j + 3'd1;
            q <= q + 3'd1;
          end else if (i + 3'd2 < paths) begin
            i <= i + 3'd1;
            j <= i + 3'd2;
            q <= q + 3'd1;
          end else if (w == 4'd0 && !kernel_late) begin
            section <= S_LOAD0;
            j       <= 3'd0;
          end else if (w != 4'd9) begin
            w <= w + 4'd1;
            i <= 3'd0;
            j <= 3'd1;
            q <= 3'd0;
          end else begin
            section <= S_COPY;
            j       <= 3'd0;
          end
        end
        S_LOAD0: begin
          if (j != 3'd3) begin
            j <= j + 3'd1;
          end else if (paths > 3'd1) begin
            section <= S_PROJ1;
          end else begin
            section <= S_COPY;
            j       <= 3'd0;
          end
        end
        S_PROJ1: begin
          section     <= S_KERNEL;
          kernel_late <= 1'b1;
          w           <= 4'd1;
          i           <= 3'd0;
          j           <= 3'd1;
          q           <= 3'd0;
        end
        S_COPY: begin
          if (j != 3'd3) begin
            j <= j + 3'd1;
          end else begin
            section <= S_DIAG;
            i       <= 3'd0;
          end
        end
        S_DIAG: begin
          if (i + 3'd1 < paths) begin
            i <= i + 3'd1;
          end else if (paths > 3'd1) begin
            section <= S_LOAD;
            m       <= 3'd1;
            j       <= 3'd0;
          end else begin
            section <= S_IPIVOT;
            k       <= 3'd0;
            w       <= 4'd0;
          end
        end
        S_IPIVOT: begin
          if (w != 4'd4) begin
            w <= w + 4'd1;
          end else if (paths > 3'd1) begin
            section <= S_ISCALE;
            j       <= first_row;
          end else begin
            section <= S_ACCUMULATE;
            m       <= 3'd0;
            i       <= 3'd0;
            j       <= 3'd0;
          end
        end
        S_ISCALE: begin
          if (next_index(j) < paths) begin
            j <= next_index(j);
          end else begin
            section <= S_IELIM;
            i       <= first_row;
            j       <= first_row;
          end
        end
        S_IELIM: begin
          if (next_index(j) < paths) begin
            j <= next_index(j);
          end else if (next_row < paths) begin
            i <= next_row;
            j <= first_row;
          end else begin
            section <= S_ICOLUMN;
            i       <= first_row;
          end
        end
        S_ICOLUMN: begin
          if (next_row < paths) begin
            i <= next_row;
          end else if (k + 3'd1 < paths) begin
            section <= S_IPIVOT;
            k       <= k + 3'd1;
            w       <= 4'd0;
          end else begin
            section <= S_ACCUMULATE;
            m       <= 3'd1;
            i       <= 3'd0;
            j       <= 3'd0;
          end
        end
        S_ACCUMULATE: begin
          if (j != 3'd3) begin
            j <= j + 3'd1;
          end else if (i + 3'd1 < paths) begin
            i <= i + 3'd1;
            j <= 3'd0;
          end else if (m == 3'd1) begin
            m <= 3'd0;
            i <= 3'd0;
            j <= 3'd0;
          end else if (next_sums < paths) begin
            section <= S_LOAD;
            m       <= next_sums;
            j       <= 3'd0;
          end else begin
            section <= S_OUT;
            i       <= 3'd0;
            w       <= 4'd0;
          end
        end
        S_LOAD: begin
          if (j != 3'd3) begin
            j <= j + 3'd1;
          end else if (m + 3'd1 < paths) begin
            section <= S_PROJ;
          end else if (m == 3'd1) begin
            section <= S_IPIVOT;
            k       <= 3'd0;
            w       <= 4'd0;
          end else begin
            section <= S_ACCUMULATE;
            i       <= 3'd0;
            j       <= 3'd0;
          end
        end
        S_PROJ: begin
          if (m == 3'd1) begin
            section <= S_IPIVOT;
            k       <= 3'd0;
            w       <= 4'd0;
          end else begin
            section <= S_ACCUMULATE;
            i       <= 3'd0;
            j       <= 3'd0;
          end
        end
        S_OUT: begin
          if (w != 4'd6) begin
            w <= w + 4'd1;
          end else if (i + 3'd1 < paths) begin
            i <= i + 3'd1;
            w <= 4'd0;
          end else begin
            section <= S_AMP;
            i       <= 3'd0;
          end
        end
        S_AMP: begin
          if (i + 3'd1 < paths)
            i <= i + 3'd1;
          else
            section <= S_END;
        end
        S_END: begin
          section <= S_IDLE;
        end
        default: ;
      endcase
    end
  end

  // the decoded operation one step behind the counters
  always_comb begin
    advance_counters = section != S_IDLE && (advance || !presented);
    op_valid         = presented;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      presented <= 1'b0;
      op_kind   <= OP_NONE;
    end else if (advance || !presented) begin
      presented <= section != S_IDLE;
      op_kind   <= (section != S_IDLE) ? kind : OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_counters) begin
      op_d       <= d;
      op_write   <= write_d;
      op_a       <= a;
      op_a_const <= a_const;
      op_b       <= b;
      op_b_sel   <= b_sel;
      op_c       <= c;
      op_c_sel   <= c_sel;
      op_negate  <= negate;
      op_conj_a  <= conj_a;
      op_conj_b  <= conj_b;
      op_ev_col  <= ev_col;
      op_ev_row  <= ev_row;
      op_path    <= path;
      op_second  <= second;
      op_sink    <= sink;
      op_wide    <= wide;
    end
  end

endmodule
