// pencil_solver against the model: eigen results at the end of Jacobi,
// result words, load handshake, room check, release and busy. With
// +reset_set=N the solver is reset in the middle of set N's Jacobi sweeps
// while set N+1 waits; set N then sends nothing and set N+1 is taken in the
// first cycle after the reset.
module tb_solver;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_se = 1'b0;
  logic         cv_valid = 1'b0;
  logic [39:0]  cv_desc = '0;
  logic [5:0]   cv_index;
  logic [87:0]  cv_data;
  logic         cv_load_done;
  logic         sr_en;
  logic [7:0]   sr_addr;
  logic [127:0] sr_data;
  logic         sol_release;
  logic         tx_push;
  logic [63:0]  tx_word;
  logic [3:0]   tx_free;
  logic         busy;

  pencil_solver dut (.*);

  always #5 clk = ~clk;

  localparam int SET_WORDS = 1 + 36 + 228 + 8 + 64 + 1 + 5;
  localparam int MAX_SETS  = 16;

  logic [127:0] vectors [0:MAX_SETS * SET_WORDS];
  int           base [MAX_SETS];
  int           sets;
  int           errors = 0;
  int           checks = 0;
  int           loaded = 0;
  int           released = 0;
  int           solved = 0;
  int           pushed = 0;
  int           fifo = 0;
  int           jacobi_cycles = 0;
  int           jacobi_longest = 0;
  int           reset_set = -1;
  logic [63:0]  received [MAX_SETS][8];
  int           received_count [MAX_SETS];

  // Vector layout of one set
  function automatic int set_desc(int s);      return base[s]; endfunction
  function automatic int set_cov(int s);       return base[s] + 1; endfunction
  function automatic int set_aperture(int s);  return base[s] + 37; endfunction
  function automatic int set_values(int s);    return base[s] + 265; endfunction
  function automatic int set_vectors(int s);   return base[s] + 273; endfunction
  function automatic int set_words(int s);     return base[s] + 337; endfunction

  function automatic bit skipped(int s);
    return !(vectors[set_desc(s)][16] && vectors[set_desc(s)][17]);
  endfunction

  // Covariance engine: data the cycle after the index
  always_ff @(posedge clk) begin
    cv_data <= vectors[set_cov(loaded < sets ? loaded : 0) + int'(cv_index)][87:0];
  end

  // Aperture buffer: data two cycles after the request
  logic [127:0] aperture_stage;
  always_ff @(posedge clk) begin
    if (sr_en) aperture_stage <= vectors[set_aperture(released) + int'(sr_addr)];
    else aperture_stage <= 'x;
    sr_data <= aperture_stage;
  end

  // Result buffer of eight words, drained at random
  always_ff @(posedge clk) begin
    int drain;
    drain = ($urandom % 4 == 0 && fifo > 0) ? 1 : 0;
    if (tx_push) begin
      if (fifo - drain >= 8) begin
        errors++;
        $display("push into a full result buffer");
      end
      if (received_count[released] < 8) received[released][received_count[released]] = tx_word;
      received_count[released]++;
      pushed++;
    end
    fifo = fifo + (tx_push ? 1 : 0) - drain;
    tx_free <= 4'(8 - fifo);
  end

  // Eigen results when Jacobi ends
  always @(posedge clk) begin
    if (dut.u_jacobi.active) jacobi_cycles++;
    if (dut.jacobi_done) begin
      if (jacobi_cycles > jacobi_longest) jacobi_longest = jacobi_cycles;
      jacobi_cycles = 0;
      for (int i = 0; i < 8; i++) begin
        checks++;
        if (dut.u_jacobi.diagonal[i] !== vectors[set_values(released) + i][21:0]) begin
          errors++;
          $display("set %0d eigenvalue %0d: rtl %0d model %0d", released, i,
                   $signed(dut.u_jacobi.diagonal[i]),
                   $signed(vectors[set_values(released) + i][21:0]));
        end
      end
      for (int k = 0; k < 8; k++) begin
        for (int j = 0; j < 8; j++) begin
          checks++;
          if ({dut.u_jacobi.u_vectors.im[k][j], dut.u_jacobi.u_vectors.re[k][j]}
              !== vectors[set_vectors(released) + 8 * k + j][35:0]) begin
            errors++;
          end
        end
      end
    end
  end

  // Busy from the accepted covariance to the release
  always @(posedge clk) begin
    if (!rst && sol_release) begin
      solved++;
      released <= released + 1;
    end
    if (rst && (cv_load_done || tx_push || sol_release)) begin
      errors++;
      $display("handshake output during reset");
    end
    if (!rst && cv_load_done && !busy) begin
      errors++;
      $display("load done while not busy");
    end
  end

  // Covariance engine hand-off: the next set waits behind the solver
  initial begin
    string path;
    int position;
    if (!$value$plusargs("vectors=%s", path)) path = "solver_sets.hex";
    $readmemh(path, vectors);
    sets = int'(vectors[0]);
    position = 1;
    for (int s = 0; s < sets; s++) begin
      base[s] = position;
      position += 338 + int'(vectors[position + 337]);
      received_count[s] = 0;
    end
    tx_free = 4'd8;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);
    for (int s = 0; s < sets; s++) begin
      cv_desc  = vectors[set_desc(s)][39:0];
      cv_valid = 1'b1;
      do @(posedge clk); while (!cv_load_done);
      #1;
      cv_valid = 1'b0;
      loaded++;
      repeat ($urandom % 20) @(posedge clk);
    end
  end

  // Reset in the middle of a set's sweeps
  initial begin
    if (!$value$plusargs("reset_set=%d", reset_set)) reset_set = -1;
    if (reset_set >= 0) begin
      wait (released == reset_set && dut.u_jacobi.active);
      repeat (1000) @(posedge clk);
      rst = 1'b1;
      repeat (3) @(posedge clk);
      #1;
      rst = 1'b0;
      released = released + 1;
      solved++;
      checks++;
      if (busy) begin
        errors++;
        $display("busy after reset");
      end
    end
  end

  // Word check after each release, then the end of the run
  initial begin
    int timeout;
    timeout = 0;
    wait (sets > 0);
    while (solved < sets && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (4) @(posedge clk);
    for (int s = 0; s < sets; s++) begin
      int expected;
      expected = (s == reset_set) ? 0 : int'(vectors[set_words(s)]);
      checks++;
      if (received_count[s] != expected) begin
        errors++;
        $display("set %0d: %0d words, model %0d", s, received_count[s], expected);
      end
      for (int w = 0; w < expected && w < received_count[s]; w++) begin
        checks++;
        if (received[s][w] !== vectors[set_words(s) + 1 + w][63:0]) begin
          errors++;
          $display("set %0d word %0d: rtl %h model %h", s, w, received[s][w],
                   vectors[set_words(s) + 1 + w][63:0]);
        end
      end
    end
    checks++;
    if (solved != sets || busy) begin
      errors++;
      $display("%0d of %0d sets released, busy %0b", solved, sets, busy);
    end
    $display("FIGURE jacobi_cycles_max %0d", jacobi_longest);
    $display("solver: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
