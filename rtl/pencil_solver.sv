// Pencil solver. A finished covariance is copied and normalized, Jacobi
// sweeps diagonalize it, the signal eigenvalues are selected, and
// path_estimator takes the signal eigenvectors to delays and antenna phases.
// The header and path words are pushed once result_tx has room for all of
// them, and the aperture buffer is then released. A set with covariance or
// solver switched off only gets its header.
module pencil_solver (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_se,
  input  logic         cv_valid,
  input  logic [39:0]  cv_desc,
  output logic [5:0]   cv_index,
  input  logic [87:0]  cv_data,
  output logic         cv_load_done,
  output logic         sr_en,
  output logic [7:0]   sr_addr,
  input  logic [127:0] sr_data,
  output logic         sol_release,
  output logic         tx_push,
  output logic [63:0]  tx_word,
  input  logic [3:0]   tx_free,
  output logic         busy
);

  // Unit clock gate, opened by a waiting covariance
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (rst || sol_release) begin
      busy <= 1'b0;
    end else if (cv_valid) begin
      busy <= 1'b1;
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | busy | cv_valid),
    .test_se   (test_se),
    .gated_clk (gated_clk)
  );

  typedef enum logic [3:0] {
    IDLE, SKIP, LOAD, JACOBI, SELECT, PATHS, WAIT_ROOM, PUSH, RELEASE
  } state_t;

  state_t      state;
  logic [39:0] desc;
  logic        skipped;
  logic [2:0]  word_count;
  logic [2:0]  word_index;
  logic        load_start;
  logic        load_done;
  logic        jacobi_start;
  logic        jacobi_done;
  logic        select_start;
  logic        select_done;
  logic        paths_start;
  logic        paths_done;
  logic [2:0]  signal_count;
  logic [2:0]  rank_slot [4];
  logic [21:0] largest;
  logic [7:0]  exponent;
  logic [63:0]  header;
  logic [63:0]  path_word;
  logic [31:0]  largest_word;
  logic [1:0]   path;
  logic [63:0]  path_delay;
  logic [143:0] path_phase;
  logic [31:0]  path_amp;

  // Set sequence
  always_ff @(posedge gated_clk) begin
    load_start   <= 1'b0;
    jacobi_start <= 1'b0;
    select_start <= 1'b0;
    paths_start  <= 1'b0;
    cv_load_done <= 1'b0;
    tx_push      <= 1'b0;
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cv_valid) begin
            desc <= cv_desc;
            if (cv_desc[16] && cv_desc[17]) begin
              state      <= LOAD;
              skipped    <= 1'b0;
              load_start <= 1'b1;
            end else begin
              state   <= SKIP;
              skipped <= 1'b1;
            end
          end
        end
        SKIP: begin
          cv_load_done <= 1'b1;
          word_count   <= '0;
          state        <= WAIT_ROOM;
        end
        LOAD: begin
          if (load_done) begin
            cv_load_done <= 1'b1;
            jacobi_start <= 1'b1;
            state        <= JACOBI;
          end
        end
        JACOBI: begin
          if (jacobi_done) begin
            select_start <= 1'b1;
            state        <= SELECT;
          end
        end
        SELECT: begin
          if (select_done) begin
            word_count <= signal_count;
            if (signal_count != 3'd0) begin
              paths_start <= 1'b1;
              state       <= PATHS;
            end else begin
              state <= WAIT_ROOM;
            end
          end
        end
        PATHS: begin
          if (paths_done) begin
            state <= WAIT_ROOM;
          end
        end
        WAIT_ROOM: begin
          if (tx_free > {1'b0, word_count}) begin
            state      <= PUSH;
            word_index <= '0;
          end
        end
        PUSH: begin
          tx_push    <= 1'b1;
          tx_word    <= (word_index == 3'd0) ? header : path_word;
          word_index <= word_index + 3'd1;
          if (word_index == word_count) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign sol_release = state == RELEASE;

  // Result words

  assign largest_word = skipped ? 32'd0
                                : {exponent, 2'b00, largest[21] ? 22'd0 : largest};
  assign header       = {2'b10, word_count, desc[39], skipped, 9'd0, desc[15:0], largest_word};
  assign path         = 2'(word_index - 3'd1);
  assign path_word    = {2'b01, path, path_delay[16 * path +: 16],
                         path_phase[36 * path +: 12], path_phase[36 * path + 12 +: 12],
                         path_phase[36 * path + 24 +: 12], path_amp[8 * path +: 8]};

  // Datapath
  logic        load_en;
  logic [5:0]  load_entry;
  logic [21:0] load_re;
  logic [21:0] load_im;
  logic [21:0] diagonal [8];
  logic [1:0]  ev_col;
  logic [2:0]  ev_row;
  logic [35:0] ev_data;

  solver_load u_load (
    .clk        (gated_clk),
    .rst        (rst),
    .start      (load_start),
    .cv_index   (cv_index),
    .cv_data    (cv_data),
    .load_en    (load_en),
    .load_entry (load_entry),
    .load_re    (load_re),
    .load_im    (load_im),
    .exponent   (exponent),
    .done       (load_done)
  );

  jacobi_core u_jacobi (
    .clk              (gated_clk),
    .rst              (rst),
    .prepare          (load_start),
    .start            (jacobi_start),
    .sweeps_minus_one (desc[22:20]),
    .done             (jacobi_done),
    .load_en          (load_en),
    .load_entry       (load_entry),
    .load_re          (load_re),
    .load_im          (load_im),
    .diagonal         (diagonal),
    .read_en          (state == PATHS),
    .read_row         (ev_row),
    .read_slot        (rank_slot[ev_col]),
    .read_data        (ev_data)
  );

  solver_select u_select (
    .clk                 (gated_clk),
    .rst                 (rst),
    .start               (select_start),
    .diagonal            (diagonal),
    .threshold           (desc[38:23]),
    .max_paths_minus_one (desc[19:18]),
    .done                (select_done),
    .count               (signal_count),
    .rank_slot           (rank_slot),
    .largest             (largest)
  );

  // The path estimator has its own unit gate on the root clock, so that no
  // register sits behind more than two gates. Its start and done only move
  // while this unit's gate is open.
  path_estimator u_paths (
    .clk        (clk),
    .rst        (rst),
    .test_se    (test_se),
    .start      (paths_start),
    .num_paths  (signal_count),
    .ev_col     (ev_col),
    .ev_row     (ev_row),
    .ev_data    (ev_data),
    .sr_en      (sr_en),
    .sr_addr    (sr_addr),
    .sr_data    (sr_data),
    .done       (paths_done),
    .path_delay (path_delay),
    .path_phase (path_phase),
    .path_amp   (path_amp)
  );

endmodule
