// reg_block and reg_core_port testbench: register port, configuration and
// status handshakes, resets of each side alone in mid-traffic.
// clk_reg runs at 100 MHz and clk_core at 960 MHz. +reg_period_ps=N and
// +soak=N change the register clock and the length of the random part.
// +late=MASK delays chosen crossing bits by one receiving cycle, the most a
// synchronizer can add, to skew them against each other.
`timescale 1ps/1fs
module tb_reg_crossing;

  localparam realtime CORE_HALF = 520.833;
  localparam realtime WINDOW    = 400_000.0;
  localparam logic [22:0] CFG_DEFAULT = {16'h0400, 3'd5, 2'd3, 1'b1, 1'b1};

  realtime reg_half = 5000.0;

  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_sync;
  logic rst_core_sync;
  logic rst_reg = 1'b1;
  logic rst_core = 1'b1;

  always #(reg_half) clk_reg = ~clk_reg;
  always #(CORE_HALF) clk_core = ~clk_core;

  // Reset pins through the synchronizers and one unit register
  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_pin (rst_reg_n),
    .test_mode (1'b0),
    .rst       (rst_reg_sync)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_pin (rst_core_n),
    .test_mode (1'b0),
    .rst       (rst_core_sync)
  );

  always @(posedge clk_reg) rst_reg <= rst_reg_sync;
  always @(posedge clk_core) rst_core <= rst_core_sync;

  // Host port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Crossing
  logic        cfg_toggle;
  logic [22:0] cfg_word;
  logic        cfg_echo;
  logic        cfg_loaded;
  logic [39:0] cfg_desc;
  logic        status_toggle;
  logic [23:0] status_word;
  logic        status_echo;

  // Core side status sources
  logic busy = 1'b0;
  logic set_sent = 1'b0;
  logic set_index_error = 1'b0;
  logic mbist_done = 1'b0;
  logic mbist_fail = 1'b0;

  // Crossing bits as the receiving side sees them
  int   late_mask = 'b0000101;
  logic cfg_loaded_late, cfg_echo_late, status_toggle_late, rst_core_late;
  logic cfg_toggle_late, status_echo_late, rst_reg_late;
  logic cfg_loaded_rx, cfg_echo_rx, status_toggle_rx, rst_core_rx;
  logic cfg_toggle_rx, status_echo_rx, rst_reg_rx;

  always @(posedge clk_reg) begin
    cfg_loaded_late    <= cfg_loaded;
    cfg_echo_late      <= cfg_echo;
    status_toggle_late <= status_toggle;
    rst_core_late      <= rst_core;
  end

  always @(posedge clk_core) begin
    cfg_toggle_late  <= cfg_toggle;
    status_echo_late <= status_echo;
    rst_reg_late     <= rst_reg;
  end

  assign cfg_loaded_rx    = late_mask[0] ? cfg_loaded_late : cfg_loaded;
  assign cfg_echo_rx      = late_mask[1] ? cfg_echo_late : cfg_echo;
  assign status_toggle_rx = late_mask[2] ? status_toggle_late : status_toggle;
  assign rst_core_rx      = late_mask[3] ? rst_core_late : rst_core;
  assign cfg_toggle_rx    = late_mask[4] ? cfg_toggle_late : cfg_toggle;
  assign status_echo_rx   = late_mask[5] ? status_echo_late : status_echo;
  assign rst_reg_rx       = late_mask[6] ? rst_reg_late : rst_reg;

  reg_block u_reg (
    .clk           (clk_reg),
    .rst           (rst_reg),
    .core_rst      (rst_core_rx),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cfg_toggle    (cfg_toggle),
    .cfg_word      (cfg_word),
    .cfg_echo      (cfg_echo_rx),
    .cfg_loaded    (cfg_loaded_rx),
    .status_toggle (status_toggle_rx),
    .status_word   (status_word),
    .status_echo   (status_echo)
  );

  reg_core_port u_core (
    .clk             (clk_core),
    .rst             (rst_core),
    .test_se         (1'b0),
    .reg_rst         (rst_reg_rx),
    .cfg_toggle      (cfg_toggle_rx),
    .cfg_word        (cfg_word),
    .cfg_echo        (cfg_echo),
    .cfg_loaded      (cfg_loaded),
    .cfg_desc        (cfg_desc),
    .busy            (busy),
    .set_sent        (set_sent),
    .set_index_error (set_index_error),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .status_toggle   (status_toggle),
    .status_word     (status_word),
    .status_echo     (status_echo_rx)
  );

  int errors = 0;
  int checks = 0;

  // Watchdog
  initial begin
    #20_000_000_000;
    $display("ERROR %t: simulation did not finish", $realtime);
    $display("FAIL tb_reg_crossing");
    $finish;
  end

  task automatic error(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // ---------------------------------------------------------------------
  // Register model

  logic        model_cov;
  logic        model_solve;
  logic [1:0]  model_paths;
  logic [2:0]  model_sweeps;
  logic [15:0] model_threshold;

  function automatic logic [22:0] model_word();
    return {model_threshold, model_sweeps, model_paths, model_solve, model_cov};
  endfunction

  function automatic logic [31:0] model_ctrl();
    return {21'd0, model_sweeps, 2'd0, model_paths, 2'd0, model_solve, model_cov};
  endfunction

  task automatic model_defaults();
    model_cov       = 1'b1;
    model_solve     = 1'b1;
    model_paths     = 2'd3;
    model_sweeps    = 3'd5;
    model_threshold = 16'h0400;
  endtask

  // Every word the copy held recently, so a load on the core side can be
  // checked against what the host could have programmed by then.
  logic [22:0] legit_value [$];
  realtime     legit_end [$];

  task automatic legit_push(logic [22:0] value);
    for (int i = 0; i < legit_value.size(); i++) begin
      if (legit_end[i] == 0.0) legit_end[i] = $realtime;
    end
    legit_value.push_back(value);
    legit_end.push_back(0.0);
    while (legit_end.size() > 1 && legit_end[0] != 0.0 && legit_end[0] < $realtime - WINDOW) begin
      void'(legit_value.pop_front());
      void'(legit_end.pop_front());
    end
  endtask

  function automatic bit legit_has(logic [22:0] value);
    for (int i = 0; i < legit_value.size(); i++) begin
      if (legit_value[i] == value && (legit_end[i] == 0.0 || legit_end[i] >= $realtime - WINDOW)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // Core side truth

  int      sets_since_reset = 0;
  realtime error_times [$];
  realtime last_rreset_start = 0.0;
  realtime last_rreset_end = 0.0;
  realtime last_creset_start = 0.0;
  realtime last_clear = 0.0;
  bit      traffic = 1'b0;
  int      traffic_percent = 100;
  int      burst_left = 0;

  // Directed pulses are requested here and driven by the process below.
  bit request_set = 1'b0;
  bit request_error = 1'b0;
  bit request_busy = 1'b0;
  int request_burst = 0;
  bit traffic_errors = 1'b1;

  always @(posedge clk_core) begin
    #100;
    set_sent = 1'b0;
    set_index_error = 1'b0;
    if (rst_core) begin
      sets_since_reset = 0;
      burst_left = 0;
    end else begin
      if (request_set || (traffic && $urandom_range(999) < 5 * traffic_percent / 100)) begin
        set_sent = 1'b1;
        sets_since_reset++;
      end
      if (request_burst > 0) begin
        burst_left = request_burst;
      end
      if (request_busy) begin
        busy = ~busy;
      end
      if (request_error) begin
        set_index_error = 1'b1;
      end else if (burst_left > 0) begin
        set_index_error = 1'b1;
        burst_left--;
      end else if (traffic && traffic_errors && $urandom_range(9999) < 20 * traffic_percent / 100) begin
        set_index_error = 1'b1;
        if ($urandom_range(9) == 0) burst_left = $urandom_range(1, 60);
      end
      if (set_index_error) error_times.push_back($realtime);
      if (traffic && $urandom_range(999) < 3) busy = ~busy;
      if (traffic && $urandom_range(9999) < 5) mbist_done = ~mbist_done;
      if (traffic && $urandom_range(9999) < 5) mbist_fail = ~mbist_fail;
    end
    request_set = 1'b0;
    request_error = 1'b0;
    request_busy = 1'b0;
    request_burst = 0;
  end

  // ---------------------------------------------------------------------
  // Monitors

  // Register port rules, sampled in the middle of each clk_reg cycle
  logic    last_reg_ack = 1'b0;
  logic    pending_answer = 1'b0;
  logic    last_rst_reg = 1'b1;

  always @(negedge clk_reg) begin
    checks++;
    if (reg_ack && rst_reg) error("reg_ack while the register side is in reset");
    if (reg_ack && !reg_req) error("reg_ack without a request");
    if (reg_ack && last_reg_ack) error("reg_ack longer than one cycle");
    if (pending_answer && !rst_reg && !reg_ack) error("no reg_ack in the cycle after the request was taken");
    pending_answer = reg_req & ~reg_ack & ~rst_reg;
    last_reg_ack = reg_ack;
    if (rst_reg && !last_rst_reg) begin
      last_rreset_start = $realtime;
      model_defaults();
      legit_push(model_word());
    end
    if (!rst_reg && last_rst_reg) last_rreset_end = $realtime;
    last_rst_reg = rst_reg;
  end

  // Core side: every load carries a word the host had programmed recently,
  // and nothing is loaded in reset or in the first cycle after it.
  logic        last_loaded = 1'b0;
  logic [39:0] last_desc = '0;
  logic        last_rst_core = 1'b1;
  int          loads = 0;
  logic        core_rst_toggle = 1'b0;

  // The first word loaded after a core reset must have been sent after it.
  realtime last_toggle_change = 0.0;
  realtime last_core_release = 0.0;
  bit      reload_pending = 1'b0;

  logic    last_toggle = 1'b0;

  always @(posedge clk_reg) begin
    #1;
    if (cfg_toggle !== last_toggle) last_toggle_change = $realtime - 1.0;
    last_toggle = cfg_toggle;
  end

  always @(negedge clk_core) begin
    if (last_rst_core && cfg_loaded) error("cfg_loaded high in the cycle after a core reset cycle");
    if (!rst_core && last_rst_core) begin
      last_core_release = $realtime - CORE_HALF;
      reload_pending = 1'b1;
    end
    if (reload_pending && cfg_loaded) begin
      reload_pending = 1'b0;
      if (last_toggle_change < last_core_release) error($sformatf("core loaded a word sent before its reset ended (toggle %0.3f ns, release %0.3f ns)", last_toggle_change / 1000.0, last_core_release / 1000.0));
    end
    if (cfg_desc[15:0] != 16'd0 || cfg_desc[39]) error("cfg_desc sequence or error bits not zero");
    if (cfg_loaded && (!last_loaded || cfg_desc != last_desc)) begin
      loads++;
      if (!legit_has(cfg_desc[38:16])) begin
        error($sformatf("core loaded %h, never programmed recently", cfg_desc[38:16]));
      end
    end
    if (rst_core && !last_rst_core) last_creset_start = $realtime;
    last_loaded   = cfg_loaded;
    last_desc     = cfg_desc;
    last_rst_core = rst_core;
  end

  // After a core reset exactly one transfer reloads the core, unless the host
  // wrote the configuration or the register side was reset meanwhile.
  bit      reload_watch = 1'b0;
  realtime last_cfg_write = 0.0;
  bit      reload_disturbed = 1'b0;
  int      reload_sends = 0;
  int      reloads_checked = 0;
  realtime reload_loaded_at = 0.0;

  always @(negedge clk_core) begin
    if (rst_core) begin
      reload_watch     = 1'b0;
    end else if (last_rst_core) begin
      reload_watch     = 1'b1;
      reload_disturbed = last_cfg_write > $realtime - 100_000.0 || last_rreset_end > $realtime - 100_000.0;
      reload_sends     = (last_send > $realtime - CORE_HALF) ? 1 : 0;
      reload_loaded_at = 0.0;
    end else if (reload_watch && cfg_loaded) begin
      if (reload_loaded_at == 0.0) reload_loaded_at = $realtime;
      if ($realtime - reload_loaded_at > 300_000.0) begin
        reload_watch = 1'b0;
        if (!reload_disturbed) begin
          reloads_checked++;
          if (reload_sends != 1) error($sformatf("%0d transfers to reload the core after its reset", reload_sends));
        end
      end
    end
  end

  // A send is a toggle change on an edge that ends a cycle outside link reset.
  // Any other change is the register side's reset clearing the toggle.
  logic    link_rst_mid = 1'b1;
  logic    toggle_before = 1'b0;
  realtime last_send = 0.0;
  bit      toggle_sent = 1'b1;

  // A core reset that the register side starts to see only after the watch
  // began clears the toggle once more and needs its own resend.
  logic core_seen_before = 1'b0;

  always @(negedge clk_reg) begin
    if (rst_reg) reload_disturbed = 1'b1;
    if (reload_watch && u_reg.core_in_reset && !core_seen_before) reload_disturbed = 1'b1;
    core_seen_before = u_reg.core_in_reset;
    link_rst_mid = u_reg.link_rst;
  end

  always @(posedge clk_reg) begin
    #1;
    if (cfg_toggle !== toggle_before) toggle_sent = !link_rst_mid;
    if (cfg_toggle !== toggle_before && !link_rst_mid) begin
      last_send = $realtime - 1.0;
      if (reload_watch) reload_sends++;
    end
    toggle_before = cfg_toggle;
  end

  // Index events and ERRORS clears as the register side takes them
  realtime last_index_event = 0.0;
  realtime last_clear_taken = 0.0;
  int      clear_meets_event = 0;

  always @(negedge clk_reg) begin
    bit clearing;
    clearing = u_reg.write_access && reg_addr == 8'h10 && reg_wdata[0];
    if (u_reg.index_event) last_index_event = $realtime;
    if (clearing) last_clear_taken = $realtime;
    if (clearing && u_reg.index_event) clear_meets_event++;
  end

  // The register side starts no configuration transfer while it sees the
  // core in reset: from the second cycle on, cfg_toggle holds its value.
  logic seen_core_reset = 1'b0;
  logic toggle_in_reset = 1'b0;
  logic reg_rst_before = 1'b1;

  always @(negedge clk_reg) begin
    if (seen_core_reset && u_reg.core_in_reset && !reg_rst_before && cfg_toggle !== toggle_in_reset) begin
      error("configuration transfer while the core is in reset");
    end
    seen_core_reset = u_reg.core_in_reset;
    toggle_in_reset = cfg_toggle;
    reg_rst_before  = u_reg.rst;
  end

  // After a register reset the register side takes no status word before the
  // core's first send after that reset: a toggle cleared by the reset, or a
  // word sent before it, must not load the copy.
  realtime last_reg_release = 0.0;
  realtime last_status_send = 0.0;
  logic    reg_rst_seen = 1'b1;

  // Send time of the first status word taken after the last register reset.
  // Index errors counted before it are not reported.
  realtime first_word_send = 0.0;
  bit      word_since_reg_reset = 1'b0;

  always @(posedge clk_core) begin
    if (u_core.status_send) last_status_send = $realtime;
  end

  always @(negedge clk_reg) begin
    if (reg_rst_seen && !rst_reg) last_reg_release = $realtime;
    reg_rst_seen = rst_reg;
    if (rst_reg) word_since_reg_reset = 1'b0;
    if (u_reg.status_arrival && !word_since_reg_reset) begin
      first_word_send      = last_status_send;
      word_since_reg_reset = 1'b1;
    end
    if (u_reg.status_arrival && last_status_send < last_reg_release) begin
      error($sformatf("status word sent at %0.3f ns taken after the register reset that ended at %0.3f ns",
                      last_status_send / 1000.0, last_reg_release / 1000.0));
    end
  end

  // A word must be stable for a whole receiving period before the edge that
  // takes it, which is what its timing constraint assumes.
  realtime     status_word_change = 0.0;
  realtime     cfg_word_change = 0.0;
  logic [23:0] status_word_before = '0;
  logic [22:0] cfg_word_before = '0;
  logic        status_taking = 1'b0;
  logic        cfg_taking = 1'b0;
  int          words_taken = 0;

  always @(posedge clk_core) begin
    #1;
    if (status_word !== status_word_before) status_word_change = $realtime - 1.0;
    status_word_before = status_word;
  end

  always @(posedge clk_reg) begin
    #1;
    if (cfg_word !== cfg_word_before) cfg_word_change = $realtime - 1.0;
    cfg_word_before = cfg_word;
  end

  always @(negedge clk_reg) status_taking = u_reg.status_arrival;
  always @(negedge clk_core) cfg_taking = u_core.cfg_arrival;

  always @(posedge clk_reg) begin
    if (status_taking) begin
      words_taken++;
      if (status_word_change > $realtime - 2.0 * reg_half) begin
        error($sformatf("status_word changed %0.3f ns before the register side took it", ($realtime - status_word_change) / 1000.0));
      end
    end
  end

  // The core loads only a word that the register side sent, never on a
  // toggle that a register reset cleared.
  always @(posedge clk_core) begin
    if (cfg_taking) begin
      words_taken++;
      if (!toggle_sent) error("core loaded on a toggle cleared by the register side's reset");
      if (cfg_word_change > $realtime - 2.0 * CORE_HALF) begin
        error($sformatf("cfg_word changed %0.3f ns before the core side took it", ($realtime - cfg_word_change) / 1000.0));
      end
    end
  end

  // Switch to the reset word after a register reset alone that found the
  // handshake idle, with nothing to send. The core must hold the reset word
  // by the clk_core edge after the first one at least three clk_core cycles
  // past the register side's first edge out of reset, the edge by which a set
  // taking its first tone then would load its configuration.
  int      switch_checks [2] = '{0, 0};
  realtime core_reset_last = 0.0;
  logic    switch_rst_q = 1'b1;
  bit      switch_quiet = 1'b0;
  bit      switch_toggle = 1'b0;
  realtime switch_start = 0.0;

  always @(posedge clk_core) begin
    if (rst_core || u_reg.core_in_reset) core_reset_last = $realtime;
  end

  always @(negedge clk_reg) begin
    if (rst_reg && !switch_rst_q) begin
      switch_quiet  = u_reg.cfg_idle && !u_reg.cfg_pending && cfg_loaded;
      switch_toggle = cfg_toggle;
      switch_start  = $realtime;
    end
    if (!rst_reg && switch_rst_q && switch_quiet) begin
      fork
        check_switch(switch_toggle, switch_start, $realtime + reg_half);
      join_none
    end
    switch_rst_q = rst_reg;
  end

  task automatic check_switch(bit toggle, realtime start, realtime first_edge);
    realtime bound = first_edge + 6.0 * CORE_HALF;
    @(posedge clk_core);
    while ($realtime < bound) @(posedge clk_core);
    @(posedge clk_core);
    @(negedge clk_core);
    if (core_reset_last >= start - 4.0 * reg_half) return;
    checks++;
    switch_checks[toggle]++;
    if (cfg_desc[38:16] !== CFG_DEFAULT) begin
      error($sformatf("core holds %h, not the reset word, three clk_core cycles after a register reset alone (toggle %0d at the reset)",
                      cfg_desc[38:16], toggle));
    end
  endtask

  // Unit clock activity of the core side
  int gated_edges = 0;
  always @(posedge u_core.gated_clk) gated_edges++;

  // ---------------------------------------------------------------------
  // Host

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited = 0;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    forever begin
      @(negedge clk_reg);
      waited++;
      if (reg_ack) break;
      if (waited > 2000) begin
        error("no reg_ack");
        break;
      end
    end
    rdata = reg_rdata;
    if (write) begin
      case (addr)
        8'h04: begin
          reload_disturbed = 1'b1;
          last_cfg_write = $realtime;
          model_cov    = wdata[0];
          model_solve  = wdata[1];
          model_paths  = wdata[5:4];
          model_sweeps = wdata[10:8];
          legit_push(model_word());
        end
        8'h08: begin
          reload_disturbed = 1'b1;
          last_cfg_write = $realtime;
          model_threshold = wdata[15:0];
          legit_push(model_word());
        end
        8'h10: if (wdata[0]) last_clear = $realtime;
        default: ;
      endcase
    end
    @(posedge clk_reg);
    #2000;
    reg_req = 1'b0;
  endtask

  task automatic host_idle_align();
    @(posedge clk_reg);
    #2000;
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
    if (unused !== 32'd0) error("write returned nonzero read data");
  endtask

  task automatic read_reg(logic [7:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic expect_reg(logic [7:0] addr, logic [31:0] value, string name);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    checks++;
    if (rdata !== value) error($sformatf("%s read %h, expected %h", name, rdata, value));
  endtask

  // ---------------------------------------------------------------------
  // Resets

  int core_resets_parity [2][2];   // [short][toggle]
  int reg_resets = 0;

  task automatic core_reset(realtime low_time);
    core_rst_toggle = cfg_toggle;
    core_resets_parity[low_time < 20_000.0][cfg_toggle]++;
    rst_core_n = 1'b0;
    #(low_time);
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset(realtime low_time);
    reg_resets++;
    rst_reg_n = 1'b0;
    #(low_time);
    rst_reg_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Settled state: traffic stopped, both sides out of reset

  int errors_checked = 0;
  int errors_undecided = 0;

  task automatic settle_and_check(string label);
    logic [31:0] rdata;
    int edges;
    bit must_set;
    bit may_set;

    traffic = 1'b0;
    #1_500_000;
    host_idle_align();
    checks++;
    if (!cfg_loaded) error({label, ": cfg_loaded low after settling"});
    if (cfg_desc[38:16] !== model_word()) begin
      error($sformatf("%s: core holds %h, copy is %h", label, cfg_desc[38:16], model_word()));
    end
    expect_reg(8'h00, 32'h4644_4145, {label, ": ID"});
    expect_reg(8'h04, model_ctrl(), {label, ": CTRL"});
    expect_reg(8'h08, {16'd0, model_threshold}, {label, ": THRESHOLD"});
    expect_reg(8'h0C, {27'd0, busy, mbist_fail, mbist_done, 1'b0, 1'b1}, {label, ": STATUS"});
    expect_reg(8'h14, {16'd0, 16'(sets_since_reset)}, {label, ": SET_COUNT"});

    // ERRORS is decided only where no clear or reset came close to an error.
    // A core reset right after a register reset can delay the core's first
    // status word well past the register reset, so the errors before that
    // word stay undecided.
    must_set = 1'b0;
    may_set  = 1'b0;
    foreach (error_times[i]) begin
      realtime t = error_times[i];
      if (t > last_clear && t > last_rreset_end + WINDOW && t > last_rreset_start
          && word_since_reg_reset && t > first_word_send
          && !(last_creset_start > t && last_creset_start < t + WINDOW)) begin
        must_set = 1'b1;
      end else if (t > last_rreset_start - WINDOW && t > last_clear - WINDOW) begin
        may_set = 1'b1;
      end
    end
    read_reg(8'h10, rdata);
    if (must_set || !may_set) begin
      errors_checked++;
      checks++;
      if (rdata !== {31'd0, must_set}) error($sformatf("%s: ERRORS %h, expected %0d", label, rdata, must_set));
    end else begin
      errors_undecided++;
    end
    write_reg(8'h10, 32'd1);
    error_times.delete();
    expect_reg(8'h10, 32'd0, {label, ": ERRORS after clear"});

    // The core side's unit clock stays closed when nothing moves.
    edges = gated_edges;
    #500_000;
    if (gated_edges != edges) error($sformatf("%s: core side clock ran %0d edges while idle", label, gated_edges - edges));
    host_idle_align();
  endtask

  // ---------------------------------------------------------------------
  // Latency figures

  realtime worst_cfg_latency = 0.0;
  realtime worst_status_latency = 0.0;
  realtime worst_reset_reload = 0.0;

  // From the clk_reg edge that ends the reg_ack cycle to the new cfg_desc
  // On an idle link one write gives exactly one transfer.
  task automatic measure_cfg_latency(logic [15:0] value);
    realtime start;
    int transfers = 0;
    logic toggle;
    write_reg(8'h08, {16'd0, value});
    start = $realtime - 2000.0;
    while (cfg_desc[38:23] !== value && $realtime - start < 2_000_000.0) @(negedge clk_core);
    if (cfg_desc[38:23] !== value) error("configuration write never reached the core side");
    if ($realtime - start > worst_cfg_latency) worst_cfg_latency = $realtime - start;
    toggle = cfg_toggle;
    repeat (20) begin
      @(negedge clk_reg);
      if (cfg_toggle !== toggle) transfers++;
      toggle = cfg_toggle;
    end
    checks++;
    if (transfers != 0) error($sformatf("%0d further transfers after one write", transfers));
  endtask

  // From the set_sent pulse to the register side's copy of the count
  task automatic measure_status_latency();
    realtime start;
    int expected;
    @(posedge clk_core);
    expected = sets_since_reset + 1;
    request_set = 1'b1;
    @(posedge clk_core);
    start = $realtime;
    while (u_reg.set_count !== 16'(expected) && $realtime - start < 2_000_000.0) @(negedge clk_reg);
    if (u_reg.set_count !== 16'(expected)) error("set count never reached the register side");
    if ($realtime - start > worst_status_latency) worst_status_latency = $realtime - start;
  endtask

  // ---------------------------------------------------------------------
  // Sequence

  initial begin
    logic [31:0] rdata;
    int soak = 300;

    int reg_period_ps;
    realtime start;

    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("reg_period_ps=%d", reg_period_ps)) reg_half = reg_period_ps / 2.0;
    void'($value$plusargs("soak=%d", soak));
    void'($value$plusargs("late=%b", late_mask));
    model_defaults();
    legit_push(model_word());

    // Power-up, core side first. The request waits in reset and is taken in
    // the first cycle after the register side leaves it.
    #30_000 rst_core_n = 1'b1;
    #20_000;
    host_idle_align();
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = 8'h0C;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    while (rst_reg) begin
      @(negedge clk_reg);
      if (reg_ack) error("ack in reset");
    end
    @(negedge clk_reg);
    if (!reg_ack) error("request waiting in reset not answered in the second cycle after it");
    else if (reg_rdata[1] !== 1'b0) error("STATUS.core_in_reset wrong in the first cycle after reset");
    @(posedge clk_reg);
    #2000 reg_req = 1'b0;
    traffic = 1'b1;
    settle_and_check("power-up");

    // Host writes 5 then 7: even number of transfers, then a core reset alone
    traffic = 1'b1;
    write_reg(8'h08, 32'd5);
    write_reg(8'h08, 32'd7);
    #300_000;
    fork
      core_reset(1_000_000.0);
      begin
        #400_000;
        host_idle_align();
        expect_reg(8'h0C, {27'd0, 5'b00010}, "STATUS in core reset");
        expect_reg(8'h08, 32'd7, "THRESHOLD in core reset");
        expect_reg(8'h04, model_ctrl(), "CTRL in core reset");
        expect_reg(8'h14, 32'd0, "SET_COUNT in core reset");
      end
    join
    start = $realtime;
    @(negedge clk_core);
    while (!cfg_loaded) @(negedge clk_core);
    worst_reset_reload = $realtime - start;
    settle_and_check("even writes, long core reset");

    // One more write: odd parity, then a core reset alone
    traffic = 1'b1;
    write_reg(8'h08, 32'd9);
    #300_000;
    core_reset(200_000.0);
    settle_and_check("odd writes, long core reset");

    // Short core reset pulses at every phase of clk_reg, both parities
    for (int phase = 0; phase < 20; phase++) begin
      traffic = 1'b1;
      write_reg(8'h08, 32'(100 + phase));
      if (phase % 2 == 1) write_reg(8'h04, 32'h0000_0421 + 32'(phase & 2));
      #200_000;
      host_idle_align();
      #(phase * reg_half / 10.0);
      core_reset(5_000.0);
      settle_and_check($sformatf("short core reset, phase %0d", phase));
    end

    // A word sent a few ns before the end of a short core reset reaches the
    // core side just after it, where it must not load. The write is accepted
    // at the clk_reg edge after the request and sent at the edge after that.
    for (int step = 0; step < 21; step++) begin
      host_idle_align();
      fork
        write_reg(8'h08, 32'(300 + step));
        begin
          #(4.0 * reg_half - 8_000.0);
          core_reset(2_000.0 + step * 250.0);
        end
      join
      settle_and_check($sformatf("word sent at the end of a short core reset, step %0d", step));
    end

    // Index errors just after a short core reset must still be reported.
    for (int n = 0; n < 4; n++) begin
      #200_000;
      fork
        core_reset(3_000.0);
        begin
          @(negedge rst_core);
          repeat (n * 7) @(posedge clk_core);
          request_error = 1'b1;
        end
      join
      settle_and_check($sformatf("index error after a short core reset %0d", n));
    end

    // Core resets with nothing moving after them: the status word sent at the
    // end of the reset is the only one, and the counts drop to zero without
    // an index error.
    for (int n = 0; n < 4; n++) begin
      traffic = 1'b1;
      traffic_errors = 1'b0;
      #300_000;
      traffic = 1'b0;
      repeat (3) begin
        @(posedge clk_core);
        request_set = 1'b1;
        #100_000;
      end
      core_reset(n % 2 == 0 ? 300_000.0 : 4_000.0);
      traffic_errors = 1'b1;
      settle_and_check($sformatf("quiet core reset %0d", n));
    end

    // Reads in a long core reset, with the status toggle left at either value
    for (int parity = 0; parity < 2; parity++) begin
      traffic = 1'b0;
      busy = 1'b1;
      mbist_done = 1'b1;
      @(posedge clk_core);
      request_set = 1'b1;
      #100_000;
      while (status_toggle !== 1'(parity)) begin
        @(posedge clk_core);
        request_set = 1'b1;
        #100_000;
      end
      fork
        core_reset(1_000_000.0);
        begin
          #400_000;
          host_idle_align();
          expect_reg(8'h0C, 32'h0000_0002, $sformatf("STATUS in core reset, status toggle %0d", parity));
          expect_reg(8'h14, 32'd0, $sformatf("SET_COUNT in core reset, status toggle %0d", parity));
        end
      join
      settle_and_check($sformatf("reads in core reset, status toggle %0d", parity));
    end

    // Sixteen index errors inside one status round trip must still be seen.
    for (int n = 0; n < 3; n++) begin
      @(posedge clk_core);
      request_busy = 1'b1;
      repeat (2 + n) @(posedge clk_core);
      request_burst = 16;
      settle_and_check($sformatf("16 index errors in one round trip %0d", n));
    end

    // An ERRORS clear in the same cycle as a new index error leaves it set.
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] errors_value;
      logic        toggle;
      toggle = status_toggle;
      @(posedge clk_core);
      request_error = 1'b1;
      start = $realtime;
      while (status_toggle === toggle && $realtime - start < 1_000_000.0) @(negedge clk_core);
      if (status_toggle === toggle) error("no status word after an index error");
      repeat (offset / 2) @(posedge clk_reg);
      #(2000.0 + (offset % 2) * 500.0);
      write_reg(8'h10, 32'd1);
      #200_000;
      host_idle_align();
      read_reg(8'h10, errors_value);
      checks++;
      if (errors_value[0] !== (last_index_event >= last_clear_taken)) begin
        error($sformatf("ERRORS %0d after a clear at offset %0d", errors_value[0], offset));
      end
      write_reg(8'h10, 32'd1);
      error_times.delete();
      #200_000;
    end
    if (clear_meets_event == 0) error("no ERRORS clear met an index error");
    settle_and_check("clear against index error");

    // A status word sent just as the core side sees a register reset
    for (int n = 0; n < 96; n++) begin
      traffic = 1'b0;
      fork
        reg_reset(10_500.0 + (n % 3) * 10_000.0);
        begin
          @(posedge rst_reg);
          repeat ((n / 3) % 8) @(posedge clk_core);
          request_set = 1'b1;
        end
      join
      settle_and_check($sformatf("status word against a register reset %0d", n));
    end

    // Register side reset alone, in mid-traffic
    traffic = 1'b1;
    write_reg(8'h04, 32'h0000_0210);
    write_reg(8'h08, 32'h0000_1234);
    #300_000;
    reg_reset(50_000.0);
    settle_and_check("register reset alone");

    // Register reset falling 38 to 1 ns before the end of a core reset, with
    // the toggle at 1 and at 0. Where the register side still sees the core
    // in reset at the first edge of its own reset, it clears the toggle,
    // possibly after the core's own hold has ended.
    for (int step = 0; step < 24; step++) begin
      for (int toggle = 0; toggle < 2; toggle++) begin
        traffic = 1'b0;
        if (cfg_toggle !== 1'(toggle)) begin
          write_reg(8'h08, 32'(500 + step));
          #200_000;
        end
        host_idle_align();
        fork
          core_reset(40_000.0);
          begin
            #(2_000.0 + step * 1_600.0);
            reg_reset(45_000.0);
          end
        join
        settle_and_check($sformatf("register reset at the end of a core reset, step %0d, toggle %0d", step, toggle));
      end
    end

    // Latency figures from an idle link
    for (int n = 0; n < 20; n++) begin
      measure_cfg_latency(16'(n * 997));
      #($urandom_range(1000, 30000));
      measure_status_latency();
      #($urandom_range(1000, 30000));
    end
    settle_and_check("latency");

    // Random soak
    for (int n = 0; n < soak; n++) begin
      int action;
      traffic = 1'b1;
      traffic_percent = $urandom_range(0, 3) == 0 ? 1000 : 100;
      action = $urandom_range(0, 9);
      fork
        begin
          repeat ($urandom_range(1, 4)) begin
            case ($urandom_range(0, 3))
              0: write_reg(8'h04, $urandom);
              1: write_reg(8'h08, $urandom);
              2: begin
                read_reg(8'($urandom_range(0, 6) * 4), rdata);
              end
              default: write_reg(8'h10, 32'd1);
            endcase
          end
        end
        begin
          #($urandom_range(0, 120_000));
          case (action)
            0, 1: core_reset($urandom_range(1_000, 8_000));
            2:    core_reset($urandom_range(20_000, 400_000));
            3:    reg_reset($urandom_range(1_000, 60_000));
            4:    begin
              fork
                core_reset($urandom_range(1_000, 100_000));
                begin
                  #($urandom_range(0, 30_000));
                  reg_reset($urandom_range(1_000, 60_000));
                end
              join
            end
            default: ;
          endcase
        end
      join
      if (n % 3 == 2) settle_and_check($sformatf("soak %0d", n));
    end
    settle_and_check("end");

    $display("FIGURE cfg_write_to_core_ns %0.1f", worst_cfg_latency / 1000.0);
    $display("FIGURE set_sent_to_register_ns %0.1f", worst_status_latency / 1000.0);
    $display("FIGURE core_reset_release_to_cfg_loaded_ns %0.1f", worst_reset_reload / 1000.0);
    $display("core resets: long with toggle 0/1 %0d/%0d, short with toggle 0/1 %0d/%0d; register resets %0d",
             core_resets_parity[0][0], core_resets_parity[0][1],
             core_resets_parity[1][0], core_resets_parity[1][1], reg_resets);
    $display("core loads %0d, index error reads decided %0d, undecided %0d", loads, errors_checked, errors_undecided);
    $display("words taken with their stability checked %0d", words_taken);
    $display("core reloads checked for a single transfer %0d, clears meeting an index error %0d, late crossing bits %b",
             reloads_checked, clear_meets_event, late_mask[6:0]);
    $display("switches to the reset word checked after register resets alone, toggle 0/1: %0d/%0d",
             switch_checks[0], switch_checks[1]);
    if (reloads_checked < 20) error("too few core reloads checked");
    if (switch_checks[0] < 10 || switch_checks[1] < 10) error("too few switches to the reset word checked");
    if (core_resets_parity[0][0] == 0 || core_resets_parity[0][1] == 0
        || core_resets_parity[1][0] == 0 || core_resets_parity[1][1] == 0) begin
      error("a reset parity case was never reached");
    end
    $display("tb_reg_crossing: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS tb_reg_crossing");
    else $display("FAIL tb_reg_crossing");
    $finish;
  end

endmodule
