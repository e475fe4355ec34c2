// Cyclic complex Jacobi on the normalized covariance. Each pivot works on
// slots 0 and 1: rotator 0 vectors a_pq for its phase and then
// (K|a_qq - a_pp|, 2K|a_pq|) for 2 theta, while the two rotators apply the
// phase and then theta to rows p and q, p sides on rotator 0 and q sides on
// rotator 1. Columns p and q of V use the free launch slots in between, and
// their last write-backs land in the first cycles of the next pivot. A pivot
// takes 33 cycles from the read of a_pq to the last matrix write-back.
module jacobi_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        prepare,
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
  logic       finishing;
  logic       in_pivot;
  logic [5:0] cycle;
  logic [2:0] sweep;
  logic [2:0] pivot_row;
  logic [2:0] step;
  logic       stepping;
  logic       pivot_now;
  logic       pivot_start;
  logic       step_last;
  logic       advance;
  logic       final_shift;
  logic [1:0] shift_op;
  logic [7:0] vector_pending;

  assign stepping    = active & ~in_pivot & ~finishing;
  assign pivot_now   = ({1'b0, step} + {1'b0, pivot_row}) < 4'd7;
  assign pivot_start = stepping & pivot_now;
  assign step_last   = (pivot_row == 3'd6) ? step == 3'd1 : step == 3'd7;
  assign advance     = (stepping & ~pivot_now) | (in_pivot & cycle == 6'd32);

  // A row of pivots opens with the whole-slot shift in its first cycle
  always_comb begin
    shift_op = SHIFT_NONE;
    if (final_shift) begin
      shift_op = SHIFT_ALL;
    end else if (stepping && pivot_now) begin
      if (step != 3'd0) begin
        shift_op = SHIFT_INNER;
      end else if (sweep != 3'd0 || pivot_row != 3'd0) begin
        shift_op = SHIFT_ALL;
      end
    end else if (stepping) begin
      shift_op = (pivot_row == 3'd6) ? SHIFT_ALL : SHIFT_INNER;
    end
  end

  always_ff @(posedge clk) begin
    done        <= 1'b0;
    final_shift <= 1'b0;
    if (rst) begin
      active    <= 1'b0;
      finishing <= 1'b0;
      in_pivot  <= 1'b0;
      cycle     <= '0;
    end else if (start) begin
      active    <= 1'b1;
      finishing <= 1'b0;
      in_pivot  <= 1'b0;
      sweep     <= '0;
      pivot_row <= '0;
      step      <= '0;
    end else if (finishing) begin
      if (!final_shift && vector_pending == '0) begin
        active    <= 1'b0;
        finishing <= 1'b0;
        done      <= 1'b1;
      end
    end else if (active) begin
      if (pivot_start) begin
        in_pivot <= 1'b1;
        cycle    <= 6'd1;
      end else if (in_pivot) begin
        cycle <= cycle + 6'd1;
      end
      if (advance) begin
        in_pivot <= 1'b0;
        if (step_last) begin
          step <= '0;
          if (pivot_row == 3'd6) begin
            pivot_row <= '0;
            sweep     <= sweep + 3'd1;
            if (sweep == sweeps_minus_one) begin
              finishing   <= 1'b1;
              final_shift <= 1'b1;
            end
          end else begin
            pivot_row <= pivot_row + 3'd1;
          end
        end else begin
          step <= step + 3'd1;
        end
      end
    end
  end

  // Index held by each slot, for the columns of V
  logic [7:0][2:0] slot_index;
  logic [7:0][2:0] next_index;
  logic [2:0] read_p;
  logic [2:0] read_q;
  logic [2:0] write_p;
  logic [2:0] write_q;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      next_index[s] = slot_index[s];
      if (shift_op == SHIFT_ALL) begin
        next_index[s] = slot_index[(s + 1) % 8];
      end else if (shift_op == SHIFT_INNER && s != 0) begin
        next_index[s] = slot_index[(s == 7) ? 1 : s + 1];
      end
    end
  end

  // The write columns follow the read columns once the previous pivot's
  // last V write-back (cycle 7) is done.
  always_ff @(posedge clk) begin
    if (start) begin
      for (int s = 0; s < 8; s++) slot_index[s] <= 3'(s);
    end else begin
      for (int s = 0; s < 8; s++) slot_index[s] <= next_index[s];
    end
    if (pivot_start) begin
      read_p <= next_index[0];
      read_q <= next_index[1];
    end
    if (in_pivot && cycle == 6'd8) begin
      write_p <= read_p;
      write_q <= read_q;
    end
  end

  // Stores
  logic        wb_valid  [2];
  logic        wb_theta  [2];
  logic        wb_matrix [2];
  logic [2:0]  wb_item   [2];
  logic [21:0] wb_matrix_x [2];
  logic [21:0] wb_matrix_y [2];
  logic [17:0] wb_vector_x [2];
  logic [17:0] wb_vector_y [2];
  logic [21:0] pivot_pp;
  logic [21:0] pivot_qq;
  logic [21:0] pivot_re;
  logic [21:0] pivot_im;
  logic [21:0] row_p_re [2:7];
  logic [21:0] row_p_im [2:7];
  logic [21:0] row_q_re [2:7];
  logic [21:0] row_q_im [2:7];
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

  logic        vector_read;
  logic [2:0]  vector_row;
  logic [17:0] vector_p_re;
  logic [17:0] vector_p_im;
  logic [17:0] vector_q_re;
  logic [17:0] vector_q_im;

  // V is set to the identity in the 32 cycles after prepare, which must
  // come at least 32 cycles before start.
  logic       filling;
  logic [4:0] fill_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
    end else if (prepare) begin
      filling    <= 1'b1;
      fill_count <= '0;
    end else if (filling) begin
      fill_count <= fill_count + 5'd1;
      if (fill_count == 5'd31) begin
        filling <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && start) begin
      assert (!filling && !prepare);
    end
  end

  jacobi_vectors u_vectors (
    .clk       (clk),
    .fill      (filling),
    .fill_row  (fill_count[2:0]),
    .fill_p    ({fill_count[4:3], 1'b0}),
    .read_en   (vector_read | read_en),
    .read_row  (active ? vector_row : read_row),
    .read_p    (active ? read_p : read_slot),
    .read_q    (read_q),
    .p_re      (vector_p_re),
    .p_im      (vector_p_im),
    .q_re      (vector_q_re),
    .q_im      (vector_q_im),
    .write_p   (write_p),
    .write_q   (write_q),
    .wb_valid  (wb_valid),
    .wb_theta  (wb_theta),
    .wb_matrix (wb_matrix),
    .wb_item   (wb_item),
    .wb_x      (wb_vector_x),
    .wb_y      (wb_vector_y),
    .port_data (read_data)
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
    if (in_pivot && cycle == 6'd1) begin
      magnitude_difference <= ascending ? difference : -difference;
    end
    if (in_pivot && cycle == 6'd2) begin
      gain_sum_q   <= gain_sum;
      gain_carry_q <= gain_carry;
    end
    if (in_pivot && cycle == 6'd3) begin
      scaled_difference <= gain_total[26:3];
    end
  end

  // Rotators
  logic        rot_in_valid  [2];
  logic        rot_in_theta  [2];
  logic        rot_in_invert [2];
  logic        rot_in_vector [2];
  logic        rot_in_matrix [2];
  logic [2:0]  rot_in_item   [2];
  logic [23:0] rot_in_x      [2];
  logic [23:0] rot_in_y      [2];
  logic        rot_valid     [2];
  logic        rot_theta     [2];
  logic        rot_matrix    [2];
  logic        rot_vector    [2];
  logic [2:0]  rot_item      [2];
  logic [23:0] rot_x         [2];
  logic [23:0] rot_y         [2];
  logic        vector_active [2];
  logic        vector_theta  [2];
  logic [2:0]  vector_stage  [2];
  logic [1:0]  vector_dirs   [2];
  logic [15:0] phase_dirs;
  logic [15:0] theta_dirs;

  for (genvar r = 0; r < 2; r++) begin : g_rotator
    jacobi_rotator #(
      .PSIDE     (r == 0),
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
    .generate_en    (in_pivot && cycle >= 6'd18 && cycle <= 6'd25),
    .generate_stage (3'(cycle - 6'd18)),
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
    if (in_pivot && cycle == 6'd17) begin
      radius_sum_q   <= radius_sum;
      radius_carry_q <= radius_carry;
    end
    if (in_pivot && cycle == 6'd18) begin
      signed_radius <= ascending ? radius_total[26:3] : -radius_total[26:3];
    end
  end

  assign diagonal_en = in_pivot && cycle == 6'd19;
  assign diagonal_pp = pp_total[23:2];
  assign diagonal_qq = qq_total[23:2];

  // Launch schedule: A rows in cycles 1-6 (phase) and 18-23 (theta), V rows
  // in cycles 7 and 9-15 (phase) and 24-31 (theta). Cycle 8 belongs to the
  // second vectoring on rotator 0.
  logic        matrix_phase;
  logic        vector_phase;
  logic        matrix_theta;
  logic        vector_theta_launch;
  logic        launch;
  logic        launch_theta;
  logic        launch_matrix;
  logic [2:0]  launch_row;
  logic [23:0] p_re;
  logic [23:0] p_im;
  logic [23:0] q_re;
  logic [23:0] q_im;
  logic        turn_cw;
  logic [23:0] turned_x;
  logic [23:0] turned_y;

  assign matrix_phase       = in_pivot && cycle >= 6'd1 && cycle <= 6'd6;
  assign vector_phase       = in_pivot && (cycle == 6'd7 || (cycle >= 6'd9 && cycle <= 6'd15));
  assign matrix_theta       = in_pivot && cycle >= 6'd18 && cycle <= 6'd23;
  assign vector_theta_launch = in_pivot && cycle >= 6'd24 && cycle <= 6'd31;
  assign launch              = matrix_phase | vector_phase | matrix_theta | vector_theta_launch;
  assign launch_theta        = matrix_theta | vector_theta_launch;
  assign launch_matrix       = matrix_phase | matrix_theta;

  always_comb begin
    launch_row = '0;
    if (matrix_phase) launch_row = 3'(cycle + 6'd1);
    if (matrix_theta) launch_row = 3'(cycle - 6'd16);
    if (vector_phase) launch_row = (cycle == 6'd7) ? 3'd0 : 3'(cycle - 6'd8);
    if (vector_theta_launch) launch_row = 3'(cycle - 6'd24);
  end

  // V rows are read into a register one cycle before their launch
  assign vector_read = in_pivot && ((cycle >= 6'd6 && cycle <= 6'd14 && cycle != 6'd7) ||
                                    (cycle >= 6'd23 && cycle <= 6'd30));

  always_comb begin
    vector_row = 3'(cycle - 6'd23);
    if (cycle == 6'd6) vector_row = 3'd0;
    if (cycle >= 6'd8 && cycle <= 6'd14) vector_row = 3'(cycle - 6'd7);
  end

  always_comb begin
    p_re = {{2{vector_p_re[17]}}, vector_p_re, 4'b0000};
    p_im = {{2{vector_p_im[17]}}, vector_p_im, 4'b0000};
    q_re = {{2{vector_q_re[17]}}, vector_q_re, 4'b0000};
    q_im = {{2{vector_q_im[17]}}, vector_q_im, 4'b0000};
    if (launch_matrix) begin
      for (int k = 2; k < 8; k++) begin
        if (launch_row == 3'(k)) begin
          p_re = {row_p_re[k][21], row_p_re[k], 1'b0};
          p_im = {row_p_im[k][21], row_p_im[k], 1'b0};
          q_re = {row_q_re[k][21], row_q_re[k], 1'b0};
          q_im = {row_q_im[k][21], row_q_im[k], 1'b0};
        end
      end
    end
  end

  // Rows of the matrix turn the opposite way to the columns of V
  assign turn_cw = quarter_cw ^ launch_matrix;

  always_comb begin
    turned_x = q_re;
    turned_y = q_im;
    if (quarter) begin
      turned_x = turn_cw ? q_im : -q_im;
      turned_y = turn_cw ? -q_re : q_re;
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      rot_in_valid[r]  = launch;
      rot_in_theta[r]  = launch_theta;
      rot_in_invert[r] = launch_matrix;
      rot_in_vector[r] = 1'b0;
      rot_in_matrix[r] = launch_matrix;
      rot_in_item[r]   = launch_row;
    end
    if (launch_theta) begin
      rot_in_x[0] = p_re;
      rot_in_y[0] = q_re;
      rot_in_x[1] = p_im;
      rot_in_y[1] = q_im;
    end else begin
      rot_in_x[0] = p_re;
      rot_in_y[0] = p_im;
      rot_in_x[1] = turned_x;
      rot_in_y[1] = turned_y;
    end
    // Rotator 0 also carries the two vectorings
    if (pivot_start) begin
      rot_in_valid[0]  = 1'b1;
      rot_in_theta[0]  = 1'b0;
      rot_in_vector[0] = 1'b1;
      rot_in_x[0]      = vector_x;
      rot_in_y[0]      = vector_y;
    end else if (magnitude_ready) begin
      rot_in_valid[0]  = 1'b1;
      rot_in_theta[0]  = 1'b1;
      rot_in_vector[0] = 1'b1;
      rot_in_x[0]      = scaled_difference;
      rot_in_y[0]      = {rot_x[0][22:0], 1'b0};
    end
  end

  // Write-back bookkeeping and timing checks
  logic [5:0] pivot_age;
  logic [2:0] matrix_outstanding;
  logic       matrix_written;
  logic       vector_written;

  assign matrix_written = wb_valid[0] && wb_theta[0] && wb_matrix[0];
  assign vector_written = wb_valid[0] && wb_theta[0] && !wb_matrix[0];

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pivot_age          <= '0;
      matrix_outstanding <= '0;
      vector_pending     <= '0;
    end else begin
      pivot_age          <= pivot_start ? 6'd1 : (pivot_age == 6'd63 ? pivot_age : pivot_age + 6'd1);
      matrix_outstanding <= matrix_outstanding + 3'(matrix_theta) - 3'(matrix_written);
      for (int k = 0; k < 8; k++) begin
        if (vector_theta_launch && launch_row == 3'(k)) begin
          vector_pending[k] <= 1'b1;
        end else if (vector_written && wb_item[0] == 3'(k)) begin
          vector_pending[k] <= 1'b0;
        end
      end
    end
  end

  // Every matrix write-back lands within 34 cycles of its pivot's read, no
  // pivot reads the matrix while write-backs are outstanding, and no V row
  // is read for a phase pass before its previous angle-pass write-back.
  always @(posedge clk) begin
    if (!rst && matrix_written) begin
      assert (pivot_age <= 6'd33);
    end
    if (!rst && pivot_start) begin
      assert (matrix_outstanding == 3'd0);
    end
    if (!rst && vector_read && cycle <= 6'd14) begin
      assert (!vector_pending[vector_row]);
    end
  end

endmodule
