// Delay and angle step of the pencil solver. A small in-order engine runs a
// fixed operation stream: LS-ESPRIT on the signal eigenvectors gives Psi, its
// characteristic polynomial is solved by Durand-Kerner iterations, and the
// root angles are the path delays. Four rotator lanes then project the
// aperture on each delay, the paths' mutual projections are removed with
// the inverse of their kernel matrix, and CORDIC vectoring gives the antenna
// phases and the amplitudes. Results are sorted strongest path first.
module path_estimator (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_se,
  input  logic         start,
  input  logic [2:0]   num_paths,
  output logic [1:0]   ev_col,
  output logic [2:0]   ev_row,
  input  logic [35:0]  ev_data,
  output logic         sr_en,
  output logic [7:0]   sr_addr,
  input  logic [127:0] sr_data,
  output logic         done,
  output logic [63:0]  path_delay,
  output logic [143:0] path_phase,
  output logic [31:0]  path_amp
);

  localparam logic [3:0] OP_MAC  = 4'd1;
  localparam logic [3:0] OP_RCP  = 4'd2;
  localparam logic [3:0] OP_VEC  = 4'd3;
  localparam logic [3:0] OP_SIN  = 4'd4;
  localparam logic [3:0] OP_PROJ = 4'd5;
  localparam logic [3:0] OP_LDP  = 4'd6;
  localparam logic [3:0] OP_AMP  = 4'd7;
  localparam logic [3:0] OP_END  = 4'd8;

  localparam logic [1:0] SEL_REG    = 2'd0;
  localparam logic [1:0] SEL_CONST  = 2'd1;
  localparam logic [1:0] SEL_EV     = 2'd2;
  localparam logic [1:0] SINK_DELAY = 2'd1;
  localparam logic [1:0] SINK_PHASE = 2'd2;

  localparam int MANT        = 21;
  localparam int WORD        = 2 * MANT + 8;
  localparam int WIDE        = 2 * MANT + 5;
  localparam int REGISTERS   = 40;
  localparam int C_ONE       = 0;
  localparam int C_TWO       = 1;
  localparam int LAT_MAC     = 6;
  localparam int LAT_RCP     = 4;
  localparam int LAT_LDP     = 3;
  localparam int LAT_SINE    = 22;
  localparam int LAT_VECTOR  = 20;
  localparam int SLOTS       = 24;

  localparam logic [WORD-1:0] ZERO = {8'h80, {(2 * MANT){1'b0}}};

  // unit clock gate, opened by start and held open while running or in reset
  logic running;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (rst)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (done)
      running <= 1'b0;
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (running | start | rst),
    .test_se   (test_se),
    .gated_clk (gated_clk)
  );

  // operation stream
  logic [3:0] op_kind;
  logic [5:0] op_d, op_a, op_b, op_c;
  logic       op_write, op_a_const, op_negate, op_conj_a, op_conj_b, op_wide, op_valid;
  logic [1:0] op_b_sel, op_c_sel, op_path, op_second, op_sink;
  logic       issue;

  path_sequencer u_sequencer (
    .clk        (gated_clk),
    .rst        (rst),
    .start      (start),
    .num_paths  (num_paths),
    .advance    (issue),
    .op_kind    (op_kind),
    .op_d       (op_d),
    .op_write   (op_write),
    .op_a       (op_a),
    .op_a_const (op_a_const),
    .op_b       (op_b),
    .op_b_sel   (op_b_sel),
    .op_c       (op_c),
    .op_c_sel   (op_c_sel),
    .op_negate  (op_negate),
    .op_conj_a  (op_conj_a),
    .op_conj_b  (op_conj_b),
    .op_ev_col  (ev_col),
    .op_ev_row  (ev_row),
    .op_path    (op_path),
    .op_second  (op_second),
    .op_sink    (op_sink),
    .op_wide    (op_wide),
    .op_valid   (op_valid)
  );

  // operands
  logic        rf_write;
  logic [5:0]  rf_write_index;
  logic [WORD-1:0] rf_write_value;
  logic [WORD-1:0] rf_a, rf_b, rf_c;
  logic [WORD-1:0] const_a, const_b, const_c;

  path_regfile #(.MANT (MANT)) u_registers (
    .clk         (gated_clk),
    .write       (rf_write),
    .write_index (rf_write_index),
    .write_value (rf_write_value),
    .index_a     (op_a),
    .index_b     (op_b),
    .index_c     (op_c),
    .value_a     (rf_a),
    .value_b     (rf_b),
    .value_c     (rf_c)
  );

  // The stream takes a constant a only as 1 and a constant c only as 2.
  path_constants u_const_a (.index (5'(C_ONE)), .value (const_a));
  path_constants u_const_b (.index (op_b[4:0]), .value (const_b));
  path_constants u_const_c (.index (5'(C_TWO)), .value (const_c));

  always_ff @(posedge gated_clk) begin
    if (issue && op_kind == OP_MAC && op_a_const)
      assert (op_a == 6'(C_ONE));
    if (issue && op_kind == OP_MAC && op_c_sel == SEL_CONST)
      assert (op_c == 6'(C_TWO));
  end

  logic [WORD-1:0] operand_a, operand_b, operand_c;

  always_comb begin
    operand_a = op_a_const ? const_a : rf_a;
    operand_b = (op_b_sel == SEL_CONST) ? const_b : rf_b;
    case (op_c_sel)
      SEL_REG:   operand_c = rf_c;
      SEL_CONST: operand_c = const_c;
      default:   operand_c = ZERO;
    endcase
  end

  // issue: register hazards, write-cycle reservations and unit availability
  logic [REGISTERS-1:0] busy;
  logic [SLOTS-1:0]     reserved;
  logic                 cordic_busy, path_pending, projector_busy, amp_pending, finishing;
  logic                 reads_a, reads_b, reads_c;
  logic [4:0]           latency;
  logic                 unit_ready, operands_ready;

  always_comb begin
    reads_a = (op_kind == OP_MAC && !op_a_const) || op_kind == OP_RCP || op_kind == OP_VEC || op_kind == OP_AMP;
    reads_b = op_kind == OP_MAC && op_b_sel == SEL_REG;
    reads_c = op_kind == OP_MAC && op_c_sel == SEL_REG;
    case (op_kind)
      OP_MAC:  latency = 5'(LAT_MAC);
      OP_RCP:  latency = 5'(LAT_RCP);
      OP_LDP:  latency = 5'(LAT_LDP);
      OP_VEC:  latency = 5'(LAT_VECTOR);
      default: latency = 5'(LAT_SINE);
    endcase
    operands_ready = !(reads_a && busy[op_a]) && !(reads_b && busy[op_b]) && !(reads_c && busy[op_c])
                     && !(op_write && (busy[op_d] || reserved[latency]));
    case (op_kind)
      OP_VEC:  unit_ready = !cordic_busy;
      OP_SIN:  unit_ready = !cordic_busy;
      OP_LDP:  unit_ready = !projector_busy;
      OP_PROJ: unit_ready = !projector_busy && !path_pending;
      OP_END:  unit_ready = busy == '0 && reserved == '0 && !cordic_busy && !projector_busy && !amp_pending;
      default:        unit_ready = 1'b1;
    endcase
    issue = op_valid && operands_ready && unit_ready;
  end

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      busy     <= '0;
      reserved <= '0;
    end else begin
      for (int r = 0; r < REGISTERS; r++) begin
        if (issue && op_write && op_d == 6'(r))
          busy[r] <= 1'b1;
        else if (rf_write && rf_write_index == 6'(r))
          busy[r] <= 1'b0;
      end
      for (int t = 0; t < SLOTS - 1; t++)
        reserved[t] <= reserved[t + 1] | (issue && op_write && latency == 5'(t + 1));
      reserved[SLOTS - 1] <= 1'b0;
    end
  end

  // units
  logic        recip_inject;
  logic [5:0]  recip_dest;
  logic [WIDE-1:0] recip_real;
  logic signed [11:0] recip_exponent;

  path_reciprocal #(.MANT (MANT)) u_reciprocal (
    .clk             (gated_clk),
    .rst             (rst),
    .issue           (issue && op_kind == OP_RCP),
    .operand         (rf_a),
    .dest            (op_d),
    .inject          (recip_inject),
    .inject_dest     (recip_dest),
    .inject_real     (recip_real),
    .inject_exponent (recip_exponent)
  );

  logic [15:0] delay [4];
  logic [11:0] phase [4][3];
  logic [7:0]  amp [4];

  // CORDIC for the delays, the kernel sines, the phases and the magnitudes
  logic        cordic_issue, cordic_finish, cordic_write;
  logic [19:0] cordic_angle;
  logic [5:0]  cordic_dest;
  logic [WIDE-1:0] cordic_result;
  logic signed [11:0] cordic_exponent;
  logic [1:0]  cordic_sink;
  logic [1:0]  cordic_path;
  logic [1:0]  cordic_second;
  logic [19:0] negative_angle;
  logic [19:0] rounded_phase;

  always_comb begin
    cordic_issue   = issue && (op_kind == OP_VEC || op_kind == OP_SIN);
    path_pending   = cordic_busy && cordic_sink == SINK_DELAY && cordic_path == op_path;
  end

  path_cordic #(.MANT (MANT)) u_cordic (
    .clk             (gated_clk),
    .rst             (rst),
    .issue           (cordic_issue),
    .sine            (op_kind == OP_SIN),
    .wide            (op_wide),
    .operand         (rf_a),
    .delay_first     (delay[op_path]),
    .delay_second    (delay[op_second]),
    .dest            (op_d),
    .busy            (cordic_busy),
    .finish          (cordic_finish),
    .angle           (cordic_angle),
    .finish_dest     (cordic_dest),
    .result          (cordic_result),
    .result_exponent (cordic_exponent)
  );

  always_ff @(posedge gated_clk) begin
    if (cordic_issue) begin
      cordic_write  <= op_write;
      cordic_sink   <= op_sink;
      cordic_path   <= op_path;
      cordic_second <= op_second;
    end
  end

  // delay is minus the root angle, phases are rounded to 12 bits
  always_comb begin
    negative_angle = 20'd8 - cordic_angle;
    rounded_phase  = cordic_angle + 20'd128;
  end

  always_ff @(posedge gated_clk) begin
    if (cordic_finish && cordic_sink == SINK_DELAY)
      delay[cordic_path] <= negative_angle[19:4];
    if (cordic_finish && cordic_sink == SINK_PHASE)
      phase[cordic_path][cordic_second] <= rounded_phase[19:8];
  end

  logic [25:0] sum_real, sum_imag;

  path_projector u_projector (
    .clk        (gated_clk),
    .rst        (rst),
    .start      (issue && op_kind == OP_PROJ),
    .delay      (delay[op_path]),
    .busy       (projector_busy),
    .sr_en      (sr_en),
    .sr_addr    (sr_addr),
    .sr_data    (sr_data),
    .sum_select (op_second),
    .sum_real   (sum_real),
    .sum_imag   (sum_imag)
  );

  logic        load_inject;
  logic [5:0]  load_dest;
  logic [25:0] load_real, load_imag;

  always_ff @(posedge gated_clk) begin
    if (rst)
      load_inject <= 1'b0;
    else
      load_inject <= issue && op_kind == OP_LDP;
  end

  always_ff @(posedge gated_clk) begin
    if (issue && op_kind == OP_LDP) begin
      load_dest <= op_d;
      load_real <= sum_real;
      load_imag <= sum_imag;
    end
  end

  // results of the other units enter the MAC's normalizing stages
  logic        inject;
  logic [5:0]  inject_dest;
  logic [WIDE-1:0] inject_real, inject_imag;
  logic signed [11:0] inject_exponent;

  always_comb begin
    inject          = recip_inject | load_inject | (cordic_finish & cordic_write);
    inject_dest     = cordic_dest;
    inject_real     = cordic_result;
    inject_imag     = '0;
    inject_exponent = cordic_exponent;
    if (recip_inject) begin
      inject_dest     = recip_dest;
      inject_real     = recip_real;
      inject_exponent = recip_exponent;
    end else if (load_inject) begin
      inject_dest     = load_dest;
      inject_real     = WIDE'(signed'(load_real));
      inject_imag     = WIDE'(signed'(load_imag));
      inject_exponent = 12'sd0;
    end
  end

  path_mac #(.MANT (MANT)) u_mac (
    .clk             (gated_clk),
    .rst             (rst),
    .issue           (issue && op_kind == OP_MAC),
    .dest            (op_d),
    .a               (operand_a),
    .b               (operand_b),
    .c               (operand_c),
    .b_ev            (op_b_sel == SEL_EV),
    .negate          (op_negate),
    .conj_a          (op_conj_a),
    .conj_b          (op_conj_b),
    .ev_data         (ev_data),
    .inject          (inject),
    .inject_dest     (inject_dest),
    .inject_real     (inject_real),
    .inject_imag     (inject_imag),
    .inject_exponent (inject_exponent),
    .write           (rf_write),
    .write_index     (rf_write_index),
    .write_value     (rf_write_value)
  );

  // amplitude code: four exponent bits over 2^11 and four mantissa bits
  logic [WORD-1:0]        amp_operand;
  logic [1:0]         amp_path;
  logic signed [MANT-1:0] amp_mantissa;
  logic signed [7:0]  amp_exponent;
  logic [4:0]         amp_width;
  logic signed [9:0]  amp_top;
  logic signed [9:0]  amp_shift;
  logic [7:0]         amp_code;

  always_ff @(posedge gated_clk) begin
    if (rst)
      amp_pending <= 1'b0;
    else
      amp_pending <= issue && op_kind == OP_AMP;
  end

  always_ff @(posedge gated_clk) begin
    if (issue && op_kind == OP_AMP) begin
      amp_operand <= rf_a;
      amp_path    <= op_path;
    end
  end

  always_comb begin
    amp_mantissa = amp_operand[MANT-1:0];
    amp_exponent = amp_operand[WORD-1:2*MANT];
    amp_width    = 5'd0;
    for (int bit_index = 0; bit_index < MANT - 1; bit_index++) begin
      if (amp_mantissa[bit_index])
        amp_width = 5'(bit_index + 1);
    end
    amp_top   = 10'(amp_width) - 10'sd1 + 10'(amp_exponent);
    amp_shift = 10'sd7 - 10'(amp_exponent);
    if (amp_mantissa <= 0)
      amp_code = 8'd0;
    else if (amp_top >= 10'sd25)
      amp_code = 8'd255;
    else if (amp_top > 10'sd10)
      amp_code = {4'(amp_top - 10'sd10), 4'(amp_mantissa >> (amp_width - 5'd5))};
    else if (amp_shift >= 10'sd0)
      amp_code = 8'(amp_mantissa >> amp_shift);
    else
      amp_code = 8'(amp_mantissa << (-amp_shift));
  end

  always_ff @(posedge gated_clk) begin
    if (amp_pending)
      amp[amp_path] <= amp_code;
  end

  // strongest first, ties to the lower path number
  logic [2:0] paths;
  logic [1:0] rank [4];
  logic [1:0] slot_path [4];
  logic [3:0] slot_used;

  always_ff @(posedge gated_clk) begin
    if (start)
      paths <= num_paths;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rank[p] = 2'd0;
      for (int q = 0; q < 4; q++) begin
        if (q != p && 3'(q) < paths && (amp[q] > amp[p] || (amp[q] == amp[p] && q < p)))
          rank[p] = rank[p] + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      finishing <= 1'b0;
    else
      finishing <= issue && op_kind == OP_END;
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= finishing;
  end

  // The results are read through the slot order kept at the end of a run.
  // The path registers are written only while running, so the outputs hold
  // until the next start.
  always_ff @(posedge gated_clk) begin
    if (finishing) begin
      for (int p = 0; p < 4; p++) begin
        if (3'(p) < paths)
          slot_path[rank[p]] <= 2'(p);
      end
      for (int slot = 0; slot < 4; slot++)
        slot_used[slot] <= 3'(slot) < paths;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      path_delay[16 * slot +: 16] = slot_used[slot] ? delay[slot_path[slot]] : 16'd0;
      path_phase[36 * slot +: 36] = slot_used[slot] ? {phase[slot_path[slot]][2], phase[slot_path[slot]][1],
                                                       phase[slot_path[slot]][0]} : 36'd0;
      path_amp[8 * slot +: 8]     = slot_used[slot] ? amp[slot_path[slot]] : 8'd0;
    end
  end

endmodule
