// Unit testbench of cov_engine against the covariance model
module cov_tb;

  parameter int LANES = 2;
  parameter int MAX_SETS = 16;

  localparam int POINTS = 228;
  localparam int ENTRIES = 36;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         cov_ready;
  logic [39:0]  cov_desc;
  logic         cov_start;
  logic         cr_en;
  logic [7:0]   cr_addr;
  logic [127:0] cr_data;
  logic [15:0]  cov_remaining;
  logic         cv_valid;
  logic [39:0]  cv_desc;
  logic [5:0]   cv_index;
  logic [87:0]  cv_data;
  logic         cv_load_done;

  cov_engine #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst           (rst),
    .test_se       (1'b0),
    .cov_ready     (cov_ready),
    .cov_desc      (cov_desc),
    .cov_start     (cov_start),
    .cr_en         (cr_en),
    .cr_addr       (cr_addr),
    .cr_data       (cr_data),
    .cov_remaining (cov_remaining),
    .cv_valid      (cv_valid),
    .cv_desc       (cv_desc),
    .cv_index      (cv_index),
    .cv_data       (cv_data),
    .cv_load_done  (cv_load_done)
  );

  always #5 clk = ~clk;

  // Cases
  logic [127:0] aperture [MAX_SETS * POINTS];
  logic [87:0]  expected [MAX_SETS * ENTRIES];
  logic [39:0]  descriptor [MAX_SETS];
  int           sets;
  string        case_dir;

  // Per-set results
  int  set_errors [MAX_SETS];
  int  set_cycles [MAX_SETS];
  int  set_compares [MAX_SETS];
  bit  set_done [MAX_SETS];
  int  errors_outside_sets;
  int  cycle;

  task automatic fail(input int set, input string message);
    $display("ERROR cycle %0d set %0d: %s", cycle, set, message);
    if (set >= 0 && set < MAX_SETS) begin
      set_errors[set]++;
    end else begin
      errors_outside_sets++;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Aperture store: offers the sets in order, serves reads two cycles late
  int  offered;
  int  in_engine;
  int  ready_delay;
  bit  read_valid_1;
  int  read_addr_1;
  int  read_count;

  assign cov_ready = !rst && offered < sets && ready_delay == 0;
  assign cov_desc  = offered < sets ? descriptor[offered] : 40'hx;

  always @(posedge clk) begin
    if (rst) begin
      offered      <= 0;
      in_engine    <= -1;
      ready_delay  <= 3;
      read_valid_1 <= 1'b0;
      cr_data      <= {4{$urandom}};
    end else begin
      if (ready_delay > 0) begin
        ready_delay <= ready_delay - 1;
      end
      if (cov_start) begin
        if (!cov_ready) begin
          fail(offered, "cov_start without cov_ready");
        end
        if (cv_valid) begin
          fail(offered, "cov_start while a result is held");
        end
        in_engine  <= offered;
        offered    <= offered + 1;
        read_count <= 0;
        // Mostly offer the next set at once, so that it waits on the held result
        ready_delay <= ($urandom % 4 == 0) ? 20000 + $urandom % 4000 : $urandom % 8;
      end

      read_valid_1 <= cr_en;
      read_addr_1  <= int'(cr_addr);
      if (cr_en) begin
        if (in_engine < 0 || !descriptor[in_engine][16]) begin
          fail(in_engine, "aperture read without an enabled set");
        end else if (int'(cr_addr) != read_count) begin
          fail(in_engine, $sformatf("read address %0d, expected %0d", cr_addr, read_count));
        end
        read_count <= read_count + 1;
      end

      // Data only in the cycle it is due; noise otherwise
      if (read_valid_1 && in_engine >= 0 && read_addr_1 < POINTS) begin
        cr_data <= aperture[in_engine * POINTS + read_addr_1];
      end else begin
        cr_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // Work-left and timing checks
  typedef enum {IDLE, RUNNING, HOLDING} engine_state_t;

  engine_state_t state;
  int            running_set;
  int            start_cycle;
  int            predicted_end;
  bit            first_running_cycle;

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cov_remaining != 16'd0) begin
            fail(-1, $sformatf("cov_remaining %0d while idle", cov_remaining));
          end
          if (cv_valid) begin
            fail(-1, "cv_valid while idle");
          end
          if (cov_start) begin
            running_set <= offered;
            start_cycle <= cycle;
            if (descriptor[offered][16]) begin
              state               <= RUNNING;
              first_running_cycle <= 1'b1;
            end else begin
              state <= HOLDING;
            end
          end
        end
        RUNNING: begin
          first_running_cycle <= 1'b0;
          if (cv_valid) begin
            set_cycles[running_set] = cycle - start_cycle;
            if (cycle != predicted_end) begin
              fail(running_set, $sformatf("result after %0d cycles, cov_remaining promised %0d",
                                          cycle - start_cycle, predicted_end - start_cycle));
            end
            if (read_count != POINTS) begin
              fail(running_set, $sformatf("%0d aperture reads", read_count));
            end
            if (cov_remaining != 16'hFFFF) begin
              fail(running_set, "cov_remaining not saturated with a result held");
            end
            state <= HOLDING;
          end else begin
            if (first_running_cycle) begin
              predicted_end <= cycle + int'(cov_remaining);
            end else if (int'(cov_remaining) != predicted_end - cycle) begin
              fail(running_set, $sformatf("cov_remaining %0d, expected %0d",
                                          cov_remaining, predicted_end - cycle));
            end
            if (cov_remaining == 16'd0) begin
              fail(running_set, "cov_remaining zero while running");
            end
          end
        end
        HOLDING: begin
          if (cv_valid && cov_remaining != 16'hFFFF) begin
            fail(running_set, "cov_remaining not saturated with a result held");
          end
          if (cv_load_done) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Control outputs known from the first cycle after reset (four-state runs)
  always @(posedge clk) begin
    if (!rst) begin
      // Separate calls: Icarus 13 reports a known concatenation as unknown here.
      if ($isunknown(cov_start) || $isunknown(cr_en) || $isunknown(cov_remaining)
          || $isunknown(cv_valid)) begin
        fail(-1, $sformatf("unknown control output: start %b read %b remaining %h valid %b", cov_start, cr_en, cov_remaining, cv_valid));
      end
      if (cr_en && $isunknown(cr_addr)) begin
        fail(in_engine, "unknown read address");
      end
      if (cv_valid && $isunknown(cv_desc)) begin
        fail(running_set, "unknown descriptor");
      end
    end
  end

  // Solver: waits, reads every entry in random order, rereads some, releases
  typedef enum {WAIT_RESULT, DELAY, READ, RELEASE, AFTER_RELEASE} solver_state_t;

  solver_state_t solver;
  int            delivered;
  int            solver_set;
  int            solver_delay;
  int            order [48];
  int            position;
  bit            compare_pending;
  int            compare_index;

  task automatic shuffle_order();
    int pick;
    int held_value;
    for (int n = 0; n < ENTRIES; n++) begin
      order[n] = n;
    end
    for (int n = ENTRIES - 1; n > 0; n--) begin
      pick = $urandom % (n + 1);
      held_value = order[n];
      order[n] = order[pick];
      order[pick] = held_value;
    end
    for (int n = ENTRIES; n < 48; n++) begin
      order[n] = $urandom % ENTRIES;
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      solver          <= WAIT_RESULT;
      delivered       <= 0;
      cv_index        <= 6'd0;
      cv_load_done    <= 1'b0;
      compare_pending <= 1'b0;
    end else begin
      cv_load_done <= 1'b0;

      compare_pending <= solver == READ;
      compare_index   <= int'(cv_index);
      if (compare_pending && descriptor[solver_set][16]) begin
        set_compares[solver_set]++;
        if (cv_data !== expected[solver_set * ENTRIES + compare_index]) begin
          fail(solver_set, $sformatf("entry %0d: %022h, expected %022h", compare_index, cv_data,
                                     expected[solver_set * ENTRIES + compare_index]));
        end
      end

      case (solver)
        WAIT_RESULT: begin
          if (cv_valid) begin
            solver_set <= delivered;
            if (cv_desc !== descriptor[delivered]) begin
              fail(delivered, $sformatf("cv_desc %010h, expected %010h", cv_desc, descriptor[delivered]));
            end
            if (!descriptor[delivered][16] && cycle - start_cycle != 1) begin
              fail(delivered, $sformatf("skipped set presented after %0d cycles", cycle - start_cycle));
            end
            shuffle_order();
            solver_delay <= $urandom % 40;
            solver       <= DELAY;
          end
        end
        DELAY: begin
          if (!cv_valid) begin
            fail(solver_set, "cv_valid dropped before cv_load_done");
          end
          if (solver_delay == 0) begin
            position <= 0;
            solver   <= READ;
            cv_index <= 6'(order[0]);
          end else begin
            solver_delay <= solver_delay - 1;
          end
        end
        READ: begin
          if (!cv_valid) begin
            fail(solver_set, "cv_valid dropped before cv_load_done");
          end
          if (position == 47) begin
            solver       <= RELEASE;
            solver_delay <= $urandom % 4;
          end else begin
            position <= position + 1;
            cv_index <= 6'(order[position + 1]);
          end
        end
        RELEASE: begin
          if (solver_delay == 0) begin
            cv_load_done <= 1'b1;
            solver       <= AFTER_RELEASE;
          end else begin
            solver_delay <= solver_delay - 1;
          end
        end
        AFTER_RELEASE: begin
          set_done[solver_set] = 1'b1;
          delivered <= delivered + 1;
          solver    <= WAIT_RESULT;
        end
        default: solver <= WAIT_RESULT;
      endcase
    end
  end

  // Run
  initial begin
    int failed;
    int passed;
    int limit;
    int sets_file;
    int reset_cycle;
    string sets_path;

    if (!$value$plusargs("cases=%s", case_dir)) begin
      $display("ERROR no +cases=DIR");
      $finish;
    end
    sets_path = {case_dir, "/sets"};
    sets_file = $fopen(sets_path, "r");
    if (sets_file == 0 || $fscanf(sets_file, "%d", sets) != 1 || sets > MAX_SETS || sets < 1) begin
      $display("ERROR cannot read %s", sets_path);
      $finish;
    end
    $fclose(sets_file);
    $readmemh({case_dir, "/aperture.hex"}, aperture, 0, sets * POINTS - 1);
    $readmemh({case_dir, "/expected.hex"}, expected, 0, sets * ENTRIES - 1);
    $readmemh({case_dir, "/descriptor.hex"}, descriptor, 0, sets - 1);
    for (int s = 0; s < MAX_SETS; s++) begin
      set_errors[s] = 0;
      set_done[s] = 1'b0;
      set_cycles[s] = 0;
      set_compares[s] = 0;
    end
    errors_outside_sets = 0;
    cycle = 0;

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // Optional reset in the middle of the first set; every unit restarts from set 0
    if ($value$plusargs("reset_at=%d", reset_cycle)) begin
      while (cycle < reset_cycle) begin
        @(posedge clk);
      end
      if (!dut.u_control.busy || delivered != 0) begin
        $display("ERROR reset at cycle %0d does not fall in the first set", reset_cycle);
        errors_outside_sets++;
      end
      rst <= 1'b1;
      repeat (3) @(posedge clk);
      rst <= 1'b0;
      $display("reset: cycles %0d to %0d, in the first set", reset_cycle, cycle);
    end

    limit = cycle + sets * (31824 / LANES + 25000);
    while (delivered < sets && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    passed = 0;
    failed = 0;
    for (int s = 0; s < sets; s++) begin
      if (!set_done[s]) begin
        $display("set %0d: not delivered", s);
        failed++;
      end else if (descriptor[s][16] && set_compares[s] != 48) begin
        $display("set %0d: %0d entry reads compared, expected 48", s, set_compares[s]);
        failed++;
      end else if (set_errors[s] != 0) begin
        $display("set %0d: %0d errors", s, set_errors[s]);
        failed++;
      end else begin
        if (descriptor[s][16]) begin
          $display("set %0d: 36 entries exact over 48 reads, %0d cycles", s, set_cycles[s]);
        end else begin
          $display("set %0d: skipped set passed on", s);
        end
        passed++;
      end
    end
    if (errors_outside_sets != 0) begin
      $display("hand-off: %0d errors", errors_outside_sets);
      failed++;
    end else begin
      $display("hand-off: idle cov_remaining and cv_valid clean");
      passed++;
    end
    for (int s = 0; s < sets; s++) begin
      if (set_done[s] && descriptor[s][16]) begin
        $display("FIGURE cov_cycles_lanes_%0d %0d", LANES, set_cycles[s]);
        break;
      end
    end
    $display("cov_lanes_%0d: %0d passed, %0d failed", LANES, passed, failed);
    $finish;
  end

endmodule
