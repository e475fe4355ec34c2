// Cyclic complex Jacobi on the normalized covariance. Each pivot works on
// slots 0 and 1: rotator 0 vectors a_pq for its phase and then
// (K|a_qq - a_pp|, 2K|a_pq|) for 2 theta, while the six rotators apply the
// phase to rows p and q and to columns p and q of V, and then theta. A pivot
// takes 32 cycles from the read of a_pq to the last write-back.
module jacobi_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [2:0]  sweeps_minus_one,
  output logic        done,
  input  logic        load_en,
  input  logic [5:0]  load_entry,
  input  logic [21:0] load_re,
  input  logic [21:0] load_im,
  output logic [21:0] diagonal [8],
  input  logic        read_en,
  input  logic [2:0]  read_row,
  input  logic [2:0]  read_slot,
  output logic [35:0] read_data
);

  localparam logic [1:0] SHIFT_NONE  = 2'd0;
  localparam logic [1:0] SHIFT_INNER = 2'd1;
  localparam logic [1:0] SHIFT_ALL   = 2'd2;

  // Sequencer
  logic       active;
  logic       in_pivot;
  logic [4:0] cycle;
  logic [2:0] sweep;
  logic [2:0] pivot_row;
  logic [3:0] step;
  logic       stepping;
  logic       pivot_now;
  logic       pivot_start;
  logic       step_last;
  logic       advance;
  logic [1:0] shift_op;

  assign stepping    = active & ~in_pivot;
  assign pivot_now   = ({1'b0, step} + {1'b0, pivot_row}) < 5'd7;
  assign pivot_start = stepping & pivot_now;
  assign step_last   = step == ((pivot_row == 3'd6) ? 4'd9 : 4'd8);
  assign advance     = (stepping & ~pivot_now) | (in_pivot & cycle == 5'd31);

  always_comb begin
    if (!stepping || step == 4'd0) begin
      shift_op = SHIFT_NONE;
    end else if (step <= 4'd7) begin
      shift_op = SHIFT_INNER;
    end else begin
      shift_op = SHIFT_ALL;
    end
  end

  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      active   <= 1'b0;
      in_pivot <= 1'b0;
      cycle    <= '0;
    end else if (start) begin
      active    <= 1'b1;
      in_pivot  <= 1'b0;
      sweep     <= '0;
      pivot_row <= '0;
      step      <= '0;
    end else if (active) begin
      if (pivot_start) begin
        in_pivot <= 1'b1;
        cycle    <= 5'd1;
      end else if (in_pivot) begin
        cycle <= cycle + 5'd1;
      end
      if (advance) begin
        in_pivot <= 1'b0;
        if (step_last) begin
          step <= '0;
          if (pivot_row == 3'd6) begin
            pivot_row <= '0;
            sweep     <= sweep + 3'd1;
            if (sweep == sweeps_minus_one) begin
              active <= 1'b0;
              done   <= 1'b1;
            end
          end else begin
            pivot_row <= pivot_row + 3'd1;
          end
        end else begin
          step <= step + 4'd1;
        end
      end
    end
  end

  // Stores
  logic        wb_valid  [6];
  logic        wb_theta  [6];
  logic        wb_matrix [6];
  logic [2:0]  wb_item   [6];
  logic [21:0] wb_matrix_x [6];
  logic [21:0] wb_matrix_y [6];
  logic [17:0] wb_vector_x [6];
  logic [17:0] wb_vector_y [6];
  logic [21:0] pivot_pp;
  logic [21:0] pivot_qq;
  logic [21:0] pivot_re;
  logic [21:0] pivot_im;
  logic [21:0] row_p_re [2:7];
  logic [21:0] row_p_im [2:7];
  logic [21:0] row_q_re [2:7];
  logic [21:0] row_q_im [2:7];
  logic [17:0] column_p_re [8];
  logic [17:0] column_p_im [8];
  logic [17:0] column_q_re [8];
  logic [17:0] column_q_im [8];
  logic        diagonal_en;
  logic [21:0] diagonal_pp;
  logic [21:0] diagonal_qq;

  jacobi_matrix u_matrix (
    .clk         (clk),
    .shift_op    (shift_op),
    .load_en     (load_en),
    .load_entry  (load_entry),
    .load_re     (load_re),
    .load_im     (load_im),
    .diagonal_en (diagonal_en),
    .diagonal_pp (diagonal_pp),
    .diagonal_qq (diagonal_qq),
    .wb_valid    (wb_valid),
    .wb_theta    (wb_theta),
    .wb_matrix   (wb_matrix),
    .wb_item     (wb_item),
    .wb_x        (wb_matrix_x),
    .wb_y        (wb_matrix_y),
    .pivot_pp    (pivot_pp),
    .pivot_qq    (pivot_qq),
    .pivot_re    (pivot_re),
    .pivot_im    (pivot_im),
    .row_p_re    (row_p_re),
    .row_p_im    (row_p_im),
    .row_q_re    (row_q_re),
    .row_q_im    (row_q_im),
    .diagonal    (diagonal)
  );

  jacobi_vectors u_vectors (
    .clk         (clk),
    .init        (start),
    .shift_op    (shift_op),
    .wb_valid    (wb_valid),
    .wb_theta    (wb_theta),
    .wb_matrix   (wb_matrix),
    .wb_item     (wb_item),
    .wb_x        (wb_vector_x),
    .wb_y        (wb_vector_y),
    .column_p_re (column_p_re),
    .column_p_im (column_p_im),
    .column_q_re (column_q_re),
    .column_q_im (column_q_im),
    .read_en     (read_en),
    .read_row    (read_row),
    .read_slot   (read_slot),
    .read_data   (read_data)
  );

  // Pivot front end
  logic [23:0] pivot_x;
  logic [23:0] pivot_y;
  logic        quarter;
  logic        quarter_cw;
  logic [22:0] difference;
  logic        ascending;
  logic [23:0] twice_sum;
  logic [23:0] vector_x;
  logic [23:0] vector_y;
  logic [22:0] pivot_difference;

  assign pivot_difference = {pivot_qq[21], pivot_qq} - {pivot_pp[21], pivot_pp};
  assign pivot_x = {pivot_re[21], pivot_re, 1'b0};
  assign pivot_y = {pivot_im[21], pivot_im, 1'b0};

  // A quarter turn brings a_pq into the right half-plane for vectoring
  always_comb begin
    vector_x = pivot_x;
    vector_y = pivot_y;
    if (pivot_x[23]) begin
      vector_x = pivot_y[23] ? -pivot_y : pivot_y;
      vector_y = pivot_y[23] ? pivot_x : -pivot_x;
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_start) begin
      quarter    <= pivot_x[23];
      quarter_cw <= ~pivot_y[23];
      difference <= pivot_difference;
      ascending  <= ~pivot_difference[22];
      twice_sum  <= {{pivot_pp[21], pivot_pp} + {pivot_qq[21], pivot_qq}, 1'b0};
    end
  end

  // K |a_qq - a_pp| in three cycles
  logic [22:0] magnitude_difference;
  logic [27:0] gain_sum;
  logic [27:0] gain_carry;
  logic [27:0] gain_sum_q;
  logic [27:0] gain_carry_q;
  logic [27:0] gain_total;
  logic [23:0] scaled_difference;

  jacobi_scale #(.INVERSE(1'b0)) u_gain (
    .value ({magnitude_difference, 1'b0}),
    .bias  (28'd4),
    .sum   (gain_sum),
    .carry (gain_carry)
  );

  assign gain_total = gain_sum_q + gain_carry_q;

  always_ff @(posedge clk) begin
    if (in_pivot && cycle == 5'd1) begin
      magnitude_difference <= ascending ? difference : -difference;
    end
    if (in_pivot && cycle == 5'd2) begin
      gain_sum_q   <= gain_sum;
      gain_carry_q <= gain_carry;
    end
    if (in_pivot && cycle == 5'd3) begin
      scaled_difference <= gain_total[26:3];
    end
  end

  // Rotators
  logic        rot_in_valid  [6];
  logic        rot_in_theta  [6];
  logic        rot_in_invert [6];
  logic        rot_in_vector [6];
  logic        rot_in_matrix [6];
  logic [2:0]  rot_in_item   [6];
  logic [23:0] rot_in_x      [6];
  logic [23:0] rot_in_y      [6];
  logic        rot_valid     [6];
  logic        rot_theta     [6];
  logic        rot_matrix    [6];
  logic        rot_vector    [6];
  logic [2:0]  rot_item      [6];
  logic [23:0] rot_x         [6];
  logic [23:0] rot_y         [6];
  logic        vector_active [6];
  logic        vector_theta  [6];
  logic [2:0]  vector_stage  [6];
  logic [1:0]  vector_dirs   [6];
  logic [15:0] phase_dirs;
  logic [15:0] theta_dirs;

  for (genvar r = 0; r < 6; r++) begin : g_rotator
    jacobi_rotator #(
      .PSIDE     (r % 2 == 0),
      .VECTORING (r == 0)
    ) u_rotator (
      .clk           (clk),
      .in_valid      (rot_in_valid[r]),
      .in_theta      (rot_in_theta[r]),
      .in_invert     (rot_in_invert[r]),
      .in_vector     (rot_in_vector[r]),
      .in_matrix     (rot_in_matrix[r]),
      .in_item       (rot_in_item[r]),
      .in_x          (rot_in_x[r]),
      .in_y          (rot_in_y[r]),
      .phase_dirs    (phase_dirs),
      .theta_dirs    (theta_dirs),
      .out_valid     (rot_valid[r]),
      .out_theta     (rot_theta[r]),
      .out_matrix    (rot_matrix[r]),
      .out_vector    (rot_vector[r]),
      .out_item      (rot_item[r]),
      .out_x         (rot_x[r]),
      .out_y         (rot_y[r]),
      .vector_active (vector_active[r]),
      .vector_theta  (vector_theta[r]),
      .vector_stage  (vector_stage[r]),
      .vector_dirs   (vector_dirs[r])
    );

    jacobi_writeback u_writeback (
      .clk         (clk),
      .rot_valid   (rot_valid[r]),
      .rot_theta   (rot_theta[r]),
      .rot_vector  (rot_vector[r]),
      .rot_matrix  (rot_matrix[r]),
      .rot_item    (rot_item[r]),
      .rot_x       (rot_x[r]),
      .rot_y       (rot_y[r]),
      .wb_valid    (wb_valid[r]),
      .wb_theta    (wb_theta[r]),
      .wb_matrix   (wb_matrix[r]),
      .wb_item     (wb_item[r]),
      .wb_matrix_x (wb_matrix_x[r]),
      .wb_matrix_y (wb_matrix_y[r]),
      .wb_vector_x (wb_vector_x[r]),
      .wb_vector_y (wb_vector_y[r])
    );
  end

  // Phase directions recorded by the first vectoring
  always_ff @(posedge clk) begin
    if (vector_active[0] && !vector_theta[0]) begin
      phase_dirs[{vector_stage[0], 1'b0}] <= vector_dirs[0][0];
      phase_dirs[{vector_stage[0], 1'b1}] <= vector_dirs[0][1];
    end
  end

  // Second vectoring follows the first out of rotator 0
  logic        magnitude_ready;
  logic        radius_ready;
  logic        zero_magnitude;
  logic [23:0] radius;

  assign magnitude_ready = rot_valid[0] & rot_vector[0] & ~rot_theta[0];
  assign radius_ready    = rot_valid[0] & rot_vector[0] & rot_theta[0];

  always_ff @(posedge clk) begin
    if (magnitude_ready) begin
      zero_magnitude <= rot_x[0] == '0;
    end
    if (radius_ready) begin
      radius <= rot_x[0];
    end
  end

  jacobi_angle u_angle (
    .clk            (clk),
    .vector_active  (vector_active[0]),
    .vector_theta   (vector_theta[0]),
    .vector_stage   (vector_stage[0]),
    .vector_dirs    (vector_dirs[0]),
    .ascending      (ascending),
    .zero_magnitude (zero_magnitude),
    .generate_en    (in_pivot && cycle >= 5'd18 && cycle <= 5'd25),
    .generate_stage (3'(cycle - 5'd18)),
    .theta_dirs     (theta_dirs)
  );

  // Closed-form diagonal from the second vectoring's radius
  logic [27:0] radius_sum;
  logic [27:0] radius_carry;
  logic [27:0] radius_sum_q;
  logic [27:0] radius_carry_q;
  logic [27:0] radius_total;
  logic [23:0] signed_radius;
  logic [25:0] pp_total;
  logic [25:0] qq_total;

  jacobi_scale #(.INVERSE(1'b1)) u_radius (
    .value (radius),
    .bias  (28'd4),
    .sum   (radius_sum),
    .carry (radius_carry)
  );

  assign radius_total = radius_sum_q + radius_carry_q;
  assign pp_total     = {{2{twice_sum[23]}}, twice_sum} - {{2{signed_radius[23]}}, signed_radius} + 26'd2;
  assign qq_total     = {{2{twice_sum[23]}}, twice_sum} + {{2{signed_radius[23]}}, signed_radius} + 26'd2;

  always_ff @(posedge clk) begin
    if (in_pivot && cycle == 5'd17) begin
      radius_sum_q   <= radius_sum;
      radius_carry_q <= radius_carry;
    end
    if (in_pivot && cycle == 5'd18) begin
      signed_radius <= ascending ? radius_total[26:3] : -radius_total[26:3];
    end
  end

  assign diagonal_en = in_pivot && cycle == 5'd19;
  assign diagonal_pp = pp_total[23:2];
  assign diagonal_qq = qq_total[23:2];

  // Issue: pair j takes item 5j + c in cycle c of each pass
  logic       phase_issue;
  logic       theta_issue;
  logic [2:0] issue_item;

  assign phase_issue = in_pivot && cycle >= 5'd1 && cycle <= 5'd5;
  assign theta_issue = in_pivot && cycle >= 5'd18 && cycle <= 5'd22;
  assign issue_item  = phase_issue ? 3'(cycle - 5'd1) : 3'(cycle - 5'd18);

  for (genvar j = 0; j < 3; j++) begin : g_pair
    localparam int P = 2 * j;
    localparam int Q = 2 * j + 1;

    logic        item_valid;
    logic        item_matrix;
    logic [23:0] p_re;
    logic [23:0] p_im;
    logic [23:0] q_re;
    logic [23:0] q_im;
    logic        turn_cw;
    logic [23:0] turned_x;
    logic [23:0] turned_y;

    always_comb begin
      int m;
      m           = 5 * j + int'(issue_item);
      item_valid  = m < 14;
      item_matrix = m < 6;
      p_re = '0;
      p_im = '0;
      q_re = '0;
      q_im = '0;
      for (int k = 2; k < 8; k++) begin
        if (m == k - 2) begin
          p_re = {row_p_re[k][21], row_p_re[k], 1'b0};
          p_im = {row_p_im[k][21], row_p_im[k], 1'b0};
          q_re = {row_q_re[k][21], row_q_re[k], 1'b0};
          q_im = {row_q_im[k][21], row_q_im[k], 1'b0};
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (m == k + 6) begin
          p_re = {{2{column_p_re[k][17]}}, column_p_re[k], 4'b0000};
          p_im = {{2{column_p_im[k][17]}}, column_p_im[k], 4'b0000};
          q_re = {{2{column_q_re[k][17]}}, column_q_re[k], 4'b0000};
          q_im = {{2{column_q_im[k][17]}}, column_q_im[k], 4'b0000};
        end
      end
    end

    // Rows of the matrix turn the opposite way to the columns of V
    assign turn_cw = quarter_cw ^ item_matrix;

    always_comb begin
      turned_x = q_re;
      turned_y = q_im;
      if (quarter) begin
        turned_x = turn_cw ? q_im : -q_im;
        turned_y = turn_cw ? -q_re : q_re;
      end
    end

    always_comb begin
      rot_in_valid[P]  = (phase_issue | theta_issue) & item_valid;
      rot_in_valid[Q]  = (phase_issue | theta_issue) & item_valid;
      rot_in_theta[P]  = theta_issue;
      rot_in_theta[Q]  = theta_issue;
      rot_in_invert[P] = item_matrix;
      rot_in_invert[Q] = item_matrix;
      rot_in_vector[P] = 1'b0;
      rot_in_vector[Q] = 1'b0;
      rot_in_matrix[P] = item_matrix;
      rot_in_matrix[Q] = item_matrix;
      rot_in_item[P]   = issue_item;
      rot_in_item[Q]   = issue_item;
      if (theta_issue) begin
        rot_in_x[P] = p_re;
        rot_in_y[P] = q_re;
        rot_in_x[Q] = p_im;
        rot_in_y[Q] = q_im;
      end else begin
        rot_in_x[P] = p_re;
        rot_in_y[P] = p_im;
        rot_in_x[Q] = turned_x;
        rot_in_y[Q] = turned_y;
      end
      // Rotator 0 also carries the two vectorings
      if (P == 0 && pivot_start) begin
        rot_in_valid[P]  = 1'b1;
        rot_in_theta[P]  = 1'b0;
        rot_in_vector[P] = 1'b1;
        rot_in_x[P]      = vector_x;
        rot_in_y[P]      = vector_y;
      end else if (P == 0 && magnitude_ready) begin
        rot_in_valid[P]  = 1'b1;
        rot_in_theta[P]  = 1'b1;
        rot_in_vector[P] = 1'b1;
        rot_in_x[P]      = scaled_difference;
        rot_in_y[P]      = {rot_x[0][22:0], 1'b0};
      end
    end
  end

  // Pivot timing check
  logic [5:0] pivot_age;
  logic [4:0] theta_outstanding;
  logic [1:0] theta_issued;
  logic [1:0] theta_written;

  always_comb begin
    theta_issued  = '0;
    theta_written = '0;
    for (int j = 0; j < 3; j++) begin
      if (rot_in_valid[2 * j] && rot_in_theta[2 * j] && !rot_in_vector[2 * j]) begin
        theta_issued = theta_issued + 2'd1;
      end
      if (wb_valid[2 * j] && wb_theta[2 * j]) begin
        theta_written = theta_written + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_age         <= '0;
      theta_outstanding <= '0;
    end else begin
      pivot_age         <= pivot_start ? 6'd1 : (pivot_age == 6'd63 ? pivot_age : pivot_age + 6'd1);
      theta_outstanding <= theta_outstanding + 5'(theta_issued) - 5'(theta_written);
    end
  end

  // Every angle-pass write-back lands within 34 cycles of its pivot's read,
  // and no pivot reads the matrix while write-backs are outstanding.
  always @(posedge clk) begin
    if (!rst && theta_written != 2'd0) begin
      assert (pivot_age <= 6'd33);
    end
    if (!rst && pivot_start) begin
      assert (theta_outstanding == 5'd0 && theta_issued == 2'd0);
    end
  end

endmodule
