// Self-checking top-level testbench of fulmar_dae, one run per +test=NAME
module fulmar_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SET_WORDS    = 2048;
  localparam int VECTOR_SETS  = 12;
  localparam int EXPECT_DEPTH = 256;
  localparam int SET_PERIOD   = 15912;
  localparam real REG_PERIOD  = 10.0;
  // Edges that sample a reset pin low before the port is closed: two
  // synchronizer stages, and in the core and bypass a unit reset register
  localparam int CORE_CLOSED = 3;
  localparam int BYP_CLOSED  = 3;
  localparam int REG_CLOSED  = 2;

  localparam logic [7:0] ID        = 8'h00;
  localparam logic [7:0] CTRL      = 8'h04;
  localparam logic [7:0] THRESHOLD = 8'h08;
  localparam logic [7:0] STATUS    = 8'h0C;
  localparam logic [7:0] ERRORS    = 8'h10;
  localparam logic [7:0] SET_COUNT = 8'h14;

  localparam logic [31:0] CTRL_RESET  = 32'h0000_0533;
  localparam logic [31:0] CTRL_SKIP   = 32'h0000_0530;
  localparam logic [31:0] CTRL_NO_COV = 32'h0000_0532;

  string test = "workload";

  // Clocks with their own start phases
  real  core_period = 1.0416;
  logic clk_core    = 1'b0;
  logic clk_byp     = 1'b0;
  logic clk_reg     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.37;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.11;
    forever #0.625 clk_byp = ~clk_byp;
  end

  initial begin
    #2.9;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // Design ports
  logic         rst_core_n = 1'b0;
  logic         rst_byp_n  = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         hop_valid  = 1'b0;
  logic         hop_ready;
  logic [111:0] hop_data   = '0;
  logic         res_valid;
  logic         res_ready  = 1'b0;
  logic [63:0]  res_data;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [7:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         byp_in_valid = 1'b0;
  logic [575:0] byp_in_data  = '0;
  logic         byp_out_valid;
  logic [575:0] byp_out_data;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;
  logic         mbist_en   = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  fulmar_dae dut (
    .clk_core      (clk_core),
    .clk_byp       (clk_byp),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_byp_n     (rst_byp_n),
    .rst_reg_n     (rst_reg_n),
    .hop_valid     (hop_valid),
    .hop_ready     (hop_ready),
    .hop_data      (hop_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .byp_in_valid  (byp_in_valid),
    .byp_in_data   (byp_in_data),
    .byp_out_valid (byp_out_valid),
    .byp_out_data  (byp_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Verdict
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Vectors
  logic [111:0] hop_mem [VECTOR_SETS * SET_WORDS];
  logic [63:0]  expect_mem [EXPECT_DEPTH];
  int           expect_count = 0;

  task automatic load_expected(string name);
    foreach (expect_mem[i]) expect_mem[i] = '0;
    $readmemh({"tests/cases/expect_", name, ".hex"}, expect_mem);
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_mem[expect_count][63:62] != 2'b00) expect_count++;
    if (expect_count == 0) fail($sformatf("no expected results for run %s", name));
  endtask

  // ---------------------------------------------------------------------------
  // Hop stream driver
  // ---------------------------------------------------------------------------
  int     offer_set [$];
  longint offer_cycle [$];
  real    offer_ns [$];
  int     gap_percent   = 0;
  int     stall_after   = -1;
  int     stall_cycles  = 0;
  bit     hop_abort     = 1'b0;
  int     hop_word      = 0;
  int     hop_hold      = 0;
  int     sets_sent     = 0;
  longint first_tone_cycle [$];
  real    first_tone_ns [$];
  longint last_tone_cycle [$];

  bit     hop_closed = 1'b0;
  longint release_gap;

  // A set offered at the bound of a configuration write or a register reset
  real    bound_from_ns = 0.0;
  real    bound_ns      = 0.0;
  bit     bound_armed   = 1'b0;
  string  bound_from    = "";

  always @(posedge clk_core) begin : hop_driver
    // inside an admitted set every offered tone is taken
    if (hop_valid && !hop_ready && hop_word > 0 && rst_core_n && !mbist_en && !hop_abort) begin
      fail($sformatf("hop_ready low at word %0d of a set", hop_word));
    end
    if (hop_closed && hop_ready === 1'b1) fail("hop_ready high while mbist_en is high");

    if (hop_valid && hop_ready) begin
      if (hop_word == 0) begin
        first_tone_cycle.push_back(core_cycle);
        first_tone_ns.push_back($realtime);
        if (release_armed) begin
          release_gap = core_cycle - core_release + 1;
          if (release_gap < 9 || release_gap > 81) begin
            fail($sformatf("first tone after the core reset taken at R%0d, expected R9 to R81", release_gap));
          end else begin
            $display("first tone after the core reset taken at R%0d", release_gap);
          end
          release_armed = 1'b0;
        end
        if (bound_armed) begin
          $display("first tone taken %0.3f ns after %s (%0.3f ns), bound %0.3f ns",
                   $realtime - bound_from_ns, bound_from, bound_from_ns, bound_ns - bound_from_ns);
          if ($realtime < bound_ns || $realtime > bound_ns + core_period + 0.01) begin
            fail($sformatf("first tone not taken at the first clk_core edge after the bound from %s", bound_from));
          end
          bound_armed = 1'b0;
        end
      end
      if (hop_word == SET_WORDS - 1) begin
        last_tone_cycle.push_back(core_cycle);
        sets_sent++;
        void'(offer_set.pop_front());
        void'(offer_cycle.pop_front());
        void'(offer_ns.pop_front());
        hop_word = 0;
      end else begin
        if (hop_word == stall_after) hop_hold = stall_cycles;
        hop_word++;
      end
    end

    // a core reset drops the set in progress
    if (hop_abort) begin
      if (hop_word != 0) begin
        void'(offer_set.pop_front());
        void'(offer_cycle.pop_front());
        void'(offer_ns.pop_front());
      end
      hop_word  = 0;
      hop_hold  = 0;
      hop_abort = 1'b0;
      hop_valid <= 1'b0;
    end else if (hop_valid && !hop_ready) begin
      // a word once offered stays until it is taken
    end else if (hop_hold > 0) begin
      hop_hold--;
      hop_valid <= 1'b0;
    end else if (offer_set.size() > 0 && core_cycle >= offer_cycle[0] && $realtime >= offer_ns[0]
                 && $urandom_range(99) >= gap_percent) begin
      hop_valid <= 1'b1;
      hop_data  <= hop_mem[offer_set[0] * SET_WORDS + hop_word];
    end else begin
      hop_valid <= 1'b0;
    end
  end

  task automatic offer(int set, longint at = 0, real at_ns = 0.0);
    offer_set.push_back(set);
    offer_cycle.push_back(at);
    offer_ns.push_back(at_ns);
  endtask

  // A lone CTRL or THRESHOLD write accepted at edge W is in use one clk_reg
  // cycle and three clk_core cycles after W. The set goes in at the first
  // clk_core edge from then on and must give the result of the new value.
  // The offer is made at edge W, while the write is still in its reg_ack
  // cycle. The 5 ps keep the first tone after the bound when the clock
  // period is rounded down to the time precision. The runs place their
  // writes at different clk_reg positions after start-up, because the word
  // goes to the core in a round trip of three clk_reg cycles.
  task automatic write_then_offer(logic [7:0] addr, logic [31:0] data, int set);
    fork
      reg_wr(addr, data);
      begin
        do @(posedge clk_reg); while (!reg_req);
        offer_at_bound(set, "the edge that accepted the write", REG_PERIOD + 3.0 * core_period);
      end
    join
  endtask

  // The set's first tone is taken at the first clk_core edge at least delay
  // ns after now, the clk_reg edge named by from.
  task automatic offer_at_bound(int set, string from, real delay);
    bound_from_ns = $realtime;
    bound_from    = from;
    bound_ns      = bound_from_ns + delay;
    bound_armed   = 1'b1;
    offer(set, 0, bound_ns - core_period + 0.005);
  endtask

  task automatic wait_hop_word(int word);
    while (hop_word < word) @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // Result stream: backpressure, comparison with the model, latency
  // ---------------------------------------------------------------------------
  int     ready_low_percent = 0;
  int     ready_long_percent = 0;
  int     ready_left = 0;
  bit     ready_forced_low = 1'b0;
  int     expect_index = 0;
  int     result_word = 0;
  int     result_length = 1;
  int     result_sets = 0;
  longint worst_latency = 0;
  bit     res_waiting = 1'b0;
  logic [63:0] res_waiting_data;

  function automatic string describe(logic [63:0] word);
    if (word[63:62] == 2'b10) begin
      return $sformatf("header paths %0d index_error %0d skipped %0d seq %0d largest 0x%08h",
                       word[61:59], word[58], word[57], word[47:32], word[31:0]);
    end
    return $sformatf("path tag %0d number %0d delay %0d phases %0d %0d %0d amplitude %0d",
                     word[63:62], word[61:60], word[59:44], word[43:32], word[31:20],
                     word[19:8], word[7:0]);
  endfunction

  // One set whose configuration the specification does not fix yet may come
  // skipped instead. Its skipped header is reported and not failed, and the
  // words expected after it are passed over.
  int open_set = -1;
  bit open_set_skipped = 1'b0;

  function automatic void check_result(logic [63:0] got);
    logic [63:0] want;
    if (expect_index >= expect_count) begin
      fail($sformatf("unexpected result word %016h (%s)", got, describe(got)));
      return;
    end
    want = expect_mem[expect_index];
    if (result_sets == open_set && result_word == 0 && want[57] == 1'b0
        && got === {want[63:62], 3'd0, want[58], 1'b1, want[56:32], 32'd0}) begin
      $display("result set %0d came skipped (%s), expected %s", result_sets, describe(got), describe(want));
      open_set_skipped = 1'b1;
      expect_index += int'(want[61:59]);
      want = got;
    end else if (got !== want) begin
      fail($sformatf("result set %0d word %0d: got %016h (%s), expected %016h (%s)",
                     result_sets, result_word, got, describe(got), want, describe(want)));
    end
    expect_index++;

    // framing follows the expected words, so one bad word does not shift the rest
    if (result_word == 0) result_length = int'(want[61:59]) + 1;
    if (result_word == result_length - 1) begin
      if (last_tone_cycle.size() > 0) begin
        longint latency = core_cycle - last_tone_cycle.pop_front();
        $display("result set %0d complete, %0d cycles after its last tone", result_sets, latency);
        if (latency > worst_latency) worst_latency = latency;
      end else begin
        fail($sformatf("result set %0d complete before its last tone was sent", result_sets));
      end
      result_sets++;
      result_word = 0;
    end else begin
      result_word++;
    end
  endfunction

  // The result port is judged only once the core reset has closed it: before
  // that the registers hold their power-up state.
  bit core_started = 1'b0;

  always @(posedge clk_core) begin : result_monitor
    if (core_started && res_valid === 1'b1 && res_ready) check_result(res_data);

    // a presented word stays, unchanged, until it is taken
    if (res_waiting && rst_core_n) begin
      if (res_valid !== 1'b1) fail("res_valid fell before its word was taken");
      else if (res_data !== res_waiting_data) fail("res_data changed while res_ready was low");
    end
    res_waiting      = rst_core_n && res_valid === 1'b1 && !res_ready;
    res_waiting_data = res_data;

    if (ready_forced_low) begin
      res_ready <= 1'b0;
    end else if (ready_left > 0) begin
      ready_left--;
    end else if ($urandom_range(99) < ready_long_percent) begin
      res_ready  <= 1'b0;
      ready_left = $urandom_range(3000, 800);
    end else begin
      res_ready  <= $urandom_range(99) >= ready_low_percent;
      ready_left = $urandom_range(6, 0);
    end
  end

  task automatic wait_results(int sets, int limit_cycles);
    longint deadline = core_cycle + limit_cycles;
    while (result_sets < sets) begin
      @(posedge clk_core);
      if (core_cycle > deadline) begin
        fail($sformatf("time-out waiting for result set %0d (%0d of %0d result words seen, %0d sets and %0d words sent)",
                       result_sets, expect_index, expect_count, sets_sent, hop_word));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bypass bus: random traffic, every word out two clk_byp cycles later
  // ---------------------------------------------------------------------------
  int           byp_percent = 0;
  logic         byp_valid_1 = 1'b0;
  logic         byp_valid_2 = 1'b0;
  logic [575:0] byp_data_1  = '0;
  logic [575:0] byp_data_2  = '0;
  logic [575:0] byp_shown   = '0;
  bit           byp_holding = 1'b0;
  bit           byp_started = 1'b0;
  bit           byp_kept;
  int           byp_words   = 0;
  int           byp_low     = 0;
  int           byp_high    = 0;

  function automatic logic [575:0] random_bus();
    logic [575:0] value;
    for (int i = 0; i < 18; i++) value[32 * i +: 32] = $urandom();
    return value;
  endfunction

  // A word sampled at the first edge that sees the reset pin low still
  // leaves, and the first word kept after the reset is the one sampled at the
  // fourth edge that sees the pin high.
  always @(posedge clk_byp) begin : bypass_checker
    if (byp_started) begin
      if (byp_out_valid !== byp_valid_2) begin
        fail($sformatf("byp_out_valid %b, expected %b for the word sampled two edges before",
                       byp_out_valid, byp_valid_2));
      end else if (byp_out_valid && byp_out_data !== byp_data_2) begin
        fail("byp_out_data differs from the word sampled two edges before");
      end else if (!byp_out_valid && byp_holding && byp_out_data !== byp_shown) begin
        fail("byp_out_data does not hold the last word shown");
      end
      if (byp_out_valid === 1'b1) begin
        byp_words++;
        byp_shown   = byp_out_data;
        byp_holding = 1'b1;
      end
    end
    if (byp_low >= BYP_CLOSED) byp_started = 1'b1;
    // a reset may leave a dropped word in the last stage
    if (!rst_byp_n) byp_holding = 1'b0;

    byp_kept = rst_byp_n ? byp_high >= 3 : byp_low == 0;
    byp_valid_2 <= byp_valid_1;
    byp_data_2  <= byp_data_1;
    byp_valid_1 <= byp_in_valid & byp_kept;
    byp_data_1  <= byp_in_data;

    if (byp_percent > 0) begin
      byp_in_valid <= $urandom_range(99) < byp_percent;
      byp_in_data  <= random_bus();
    end else begin
      byp_in_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset pins, closed ports and known outputs
  // ---------------------------------------------------------------------------
  int core_low  = 0;
  int core_high = 0;
  int reg_low   = 0;
  int reg_high  = 0;
  bit reg_ack_q = 1'b0;
  bit write_at_e1 = 1'b0;

  always @(posedge clk_core) begin : core_ports
    core_low  <= rst_core_n ? 0 : core_low + 1;
    core_high <= rst_core_n ? core_high + 1 : 0;
    if (core_low >= CORE_CLOSED) begin
      core_started = 1'b1;
      if (hop_ready !== 1'b0) fail("hop_ready is not low while the core is in reset");
      if (res_valid !== 1'b0) fail("res_valid is not low while the core is in reset");
    end
    if (core_high >= CORE_CLOSED) begin
      if ($isunknown({hop_ready, res_valid, mbist_done, mbist_fail})) fail("unknown core control output");
      if (res_valid === 1'b1 && $isunknown(res_data)) fail("unknown res_data with res_valid");
    end
  end

  always @(posedge clk_byp) begin : bypass_ports
    byp_low  <= rst_byp_n ? 0 : byp_low + 1;
    byp_high <= rst_byp_n ? byp_high + 1 : 0;
    if (byp_low >= BYP_CLOSED && byp_out_valid !== 1'b0) fail("byp_out_valid is not low while the bypass is in reset");
    if (byp_high >= BYP_CLOSED) begin
      if ($isunknown(byp_out_valid)) fail("unknown byp_out_valid");
      if (byp_out_valid === 1'b1 && $isunknown(byp_out_data)) fail("unknown byp_out_data with byp_out_valid");
    end
  end

  always @(posedge clk_reg) begin : register_ports
    reg_low  <= rst_reg_n ? 0 : reg_low + 1;
    reg_high <= rst_reg_n ? reg_high + 1 : 0;
    if (reg_low >= REG_CLOSED && reg_ack !== 1'b0) fail("reg_ack is not low while the register block is in reset");
    if (reg_high >= REG_CLOSED) begin
      if ($isunknown(reg_ack)) fail("unknown reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("unknown reg_rdata with reg_ack");
      if (reg_ack === 1'b1 && !reg_req) fail("reg_ack without a request");
      if (reg_ack === 1'b1 && reg_ack_q) fail("reg_ack high for two cycles");
    end
    reg_ack_q = reg_ack === 1'b1;

    // a write request waiting at E1 of a register reset is taken there
    if (!rst_reg_n && reg_low == 0) write_at_e1 = reg_req && reg_write && reg_ack !== 1'b1;
  end

  // The pin changes offset ns after a rising edge of its clock.
  // After a rise, the next tone must be taken between edges R9 and R81.
  longint core_release = 0;
  bit     release_armed = 1'b0;

  task automatic core_reset_pin(logic level, real offset);
    @(posedge clk_core);
    #(offset);
    set_core_reset(level);
  endtask

  function automatic void set_core_reset(logic level);
    rst_core_n = level;
    if (!level) begin
      hop_abort = 1'b1;
      last_tone_cycle.delete();
    end else begin
      core_release  = core_cycle;
      release_armed = 1'b1;
    end
  endfunction

  task automatic byp_reset_pin(logic level, real offset);
    @(posedge clk_byp);
    #(offset);
    rst_byp_n = level;
  endtask

  task automatic reg_reset_pin(logic level, real offset);
    @(posedge clk_reg);
    #(offset);
    rst_reg_n = level;
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge, away from the sampling edge. With
  // hold_request the next access follows in the cycle after the acknowledge.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, input bit hold_request = 1'b0);
    int    waited = 0;
    string kind = write ? "write" : "read";
    bit    open_port;
    @(negedge clk_reg);
    // the next edge is R3 or later of the last register reset
    open_port = rst_reg_n && reg_high >= 2;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > 64) begin
        fail($sformatf("no reg_ack for %s of 0x%02h", kind, addr));
        break;
      end
    end while (reg_ack !== 1'b1);
    // taken at the first edge, acknowledged in the cycle after it
    if (open_port && waited != 2) fail($sformatf("reg_ack for %s of 0x%02h seen %0d edges after the request", kind, addr, waited));
    rdata = reg_rdata;
    if (!hold_request) begin
      @(negedge clk_reg);
      reg_req = 1'b0;
    end
  endtask

  task automatic reg_wr(logic [7:0] addr, logic [31:0] data, bit hold_request = 1'b0);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused, hold_request);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] want, logic [31:0] mask = '1,
                            bit hold_request = 1'b0);
    logic [31:0] got;
    reg_access(1'b0, addr, '0, got, hold_request);
    if ((got & mask) !== (want & mask)) begin
      fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h (mask 0x%08h)", addr, got, want, mask));
    end
  endtask

  task automatic reg_idle(int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------
  task automatic start_up();
    #40.0;
    reg_reset_pin(1'b1, 3.1);
    byp_reset_pin(1'b1, 0.4);
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    // configuration reaches the core after the register side resends it
    reg_expect(ID, 32'h4644_4145);
    wait_config_loaded();
  endtask

  task automatic wait_config_loaded();
    logic [31:0] status;
    for (int tries = 0; tries < 50; tries++) begin
      reg_access(1'b0, STATUS, '0, status);
      if (status[0]) return;
    end
    fail("STATUS.config_loaded never set");
  endtask

  // Status crosses from the core by a handshake and is read seven clk_reg
  // cycles after the last result word.
  task automatic end_checks(int sets);
    reg_idle(7);
    reg_expect(SET_COUNT, sets, 32'h0000_FFFF);
    reg_expect(STATUS, 32'h0000_0001, 32'h0000_001F);
  endtask

  task automatic print_window(real start_ns, real end_ns);
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", end_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  // Five sets back to back at full load. Power is taken over the three whole
  // set periods from the admission of set 1 to that of set 4.
  task automatic run_workload();
    load_expected("workload");
    start_up();
    for (int set = 0; set < 5; set++) offer(set);
    repeat (6000) @(posedge clk_core);
    reg_expect(STATUS, 32'h0000_0011, 32'h0000_0013);
    wait_results(5, 5 * SET_PERIOD + 40000);
    $display("FIGURE fix_latency_cycles %0d", worst_latency);
    if (first_tone_cycle.size() >= 5) begin
      $display("FIGURE set_period_cycles %0d", (first_tone_cycle[4] - first_tone_cycle[1]) / 3);
      print_window(first_tone_ns[1], first_tone_ns[4]);
    end
    if (worst_latency > 26000) fail($sformatf("fix latency %0d cycles, over 26000", worst_latency));
    end_checks(5);
    reg_expect(ERRORS, 32'h0);
  endtask

  // Clocks running and no hops, over the same length as the workload window
  task automatic run_idle();
    real start_ns;
    start_up();
    repeat (2000) @(posedge clk_core);
    start_ns = $realtime;
    repeat (3 * SET_PERIOD) @(posedge clk_core);
    print_window(start_ns, $realtime);
    end_checks(0);
  endtask

  // Sets at the full-load rate with covariance and solver switched off
  task automatic run_ingest();
    longint base;
    load_expected("ingest");
    start_up();
    reg_wr(CTRL, CTRL_SKIP);
    reg_expect(CTRL, CTRL_SKIP);
    reg_idle(3);
    base = core_cycle + 10;
    for (int set = 0; set < 5; set++) offer(set, base + set * SET_PERIOD);
    wait_results(5, 5 * SET_PERIOD + 10000);
    if (first_tone_cycle.size() >= 5) print_window(first_tone_ns[1], first_tone_ns[4]);
    $display("FIGURE ingest_latency_cycles %0d", worst_latency);
    end_checks(5);
  endtask

  // res_ready toggled at random, sometimes low for thousands of cycles
  // res_ready is also held low from the first result word until the third
  // set's results are due, so the eight-word result buffer fills and the
  // solver must wait with the third set.
  task automatic run_backpressure();
    load_expected("backpressure");
    start_up();
    ready_low_percent  = 50;
    ready_long_percent = 2;
    offer(8);
    offer(4);
    offer(7);
    while (res_valid !== 1'b1) @(posedge clk_core);
    ready_forced_low = 1'b1;
    while (sets_sent < 3) @(posedge clk_core);
    repeat (27000) @(posedge clk_core);
    if (result_sets != 0) fail("result words taken while res_ready was held low");
    ready_forced_low = 1'b0;
    wait_results(3, 80000);
    end_checks(3);
  endtask

  // Bubbles in the hop stream, a long stall after tone 99 of hop 1, a
  // corrupted tone index in the second set, and no signal path in the third
  task automatic run_stalls();
    load_expected("stalls");
    start_up();
    gap_percent  = 25;
    stall_after  = 256 + 99;
    stall_cycles = 700;
    offer(1);
    offer(6);
    // once set 6 is admitted, a threshold no eigenvalue reaches for set 3
    while (first_tone_cycle.size() < 2) @(posedge clk_core);
    reg_wr(THRESHOLD, 32'h0000_FFFF);
    offer(3);
    wait_results(3, 3 * SET_PERIOD + 50000);
    end_checks(3);
    reg_expect(ERRORS, 32'h1);
    reg_wr(ERRORS, 32'h0);
    reg_expect(ERRORS, 32'h1);
    reg_wr(ERRORS, 32'h1);
    reg_expect(ERRORS, 32'h0);

    // a lone tone in the last aperture point, so that R(7,7) alone sets the
    // block exponent, then a set with R(7,7) one bit above R(6,6)
    reg_wr(THRESHOLD, 32'h0000_0400);
    reg_idle(3);
    offer(10);
    offer(11);
    wait_results(5, 2 * SET_PERIOD + 50000);
    end_checks(5);
    reg_expect(ERRORS, 32'h0);
  endtask

  // Register port ordering: back-to-back requests, reads after writes,
  // unmapped addresses, read-only registers and write-one-to-clear
  task automatic run_regport();
    logic [7:0] unmapped [5] = '{8'h18, 8'h1C, 8'h40, 8'h80, 8'hFC};
    load_expected("regport");
    start_up();
    reg_expect(CTRL, CTRL_RESET);
    reg_expect(THRESHOLD, 32'h0000_0400);
    reg_expect(ERRORS, 32'h0);
    reg_expect(SET_COUNT, 32'h0);
    reg_expect(STATUS, 32'h0000_0001, 32'h0000_001F);

    // read-only registers ignore writes
    reg_wr(ID, 32'hFFFF_FFFF);
    reg_expect(ID, 32'h4644_4145);
    reg_wr(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h0000_0001, 32'h0000_001F);
    reg_wr(SET_COUNT, 32'hFFFF_FFFF);
    reg_expect(SET_COUNT, 32'h0, 32'h0000_FFFF);

    // back to back, each read right after its write
    reg_wr(CTRL, 32'h0000_0412, 1'b1);
    reg_expect(CTRL, 32'h0000_0412, '1, 1'b1);
    reg_wr(THRESHOLD, 32'h0000_1234, 1'b1);
    reg_wr(CTRL, 32'h0000_0721, 1'b1);
    reg_expect(THRESHOLD, 32'h0000_1234, '1, 1'b1);
    reg_expect(CTRL, 32'h0000_0721, '1, 1'b1);
    reg_wr(THRESHOLD, 32'hABCD_8765, 1'b1);
    reg_expect(THRESHOLD, 32'h0000_8765, 32'h0000_FFFF, 1'b1);
    reg_wr(CTRL, 32'hFFFF_FFFF, 1'b1);
    reg_expect(CTRL, 32'h0000_0733, 32'h0000_0733, 1'b1);
    reg_expect(ID, 32'h4644_4145);

    // unmapped addresses read zero and change nothing
    foreach (unmapped[i]) begin
      reg_wr(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      reg_expect(unmapped[i], 32'h0, '1, 1'b1);
    end
    reg_expect(CTRL, 32'h0000_0733, 32'h0000_0733);
    reg_expect(THRESHOLD, 32'h0000_8765, 32'h0000_FFFF);

    // one set with a bad tone index, skipped
    reg_wr(CTRL, CTRL_SKIP);
    reg_wr(THRESHOLD, 32'h0000_0400);
    reg_idle(3);
    offer(6);
    wait_results(1, 10000);
    reg_expect(ERRORS, 32'h1);
    reg_wr(ERRORS, 32'h0, 1'b1);
    reg_expect(ERRORS, 32'h1, '1, 1'b1);
    reg_wr(ERRORS, 32'hFFFF_FFFE, 1'b1);
    reg_expect(ERRORS, 32'h1, '1, 1'b1);
    reg_wr(ERRORS, 32'h1, 1'b1);
    reg_expect(ERRORS, 32'h0);
    end_checks(1);
  endtask

  // Core reset alone in mid-set, after an odd and after an even number of
  // configuration writes. The next set must use the programmed configuration.
  task automatic run_reset_core();
    load_expected("reset_core");
    start_up();

    // one write, a clk_reg cycle later than in bypass
    reg_idle(2);
    write_then_offer(CTRL, CTRL_SKIP, 0);
    wait_results(1, 10000);
    offer(1);
    wait_hop_word(700);
    core_reset_pin(1'b0, 0.05);
    repeat (10) @(posedge clk_core);
    // the restarted set waits at the closed port and goes in as the reset ends
    offer(1);
    repeat (50) @(posedge clk_core);
    reg_expect(STATUS, 32'h0000_0002, 32'h0000_001F);
    reg_expect(SET_COUNT, 32'h0);
    reg_expect(CTRL, CTRL_SKIP);
    core_reset_pin(1'b1, 0.52);
    wait_results(2, 10000);
    reg_expect(CTRL, CTRL_SKIP);

    // two writes
    reg_wr(THRESHOLD, 32'h0000_0300);
    reg_wr(CTRL, 32'h0000_0003);
    reg_idle(3);
    offer(2);
    wait_hop_word(1200);
    core_reset_pin(1'b0, 1.0);
    repeat (30) @(posedge clk_core);
    offer(2);
    core_reset_pin(1'b1, 0.01);
    wait_results(3, SET_PERIOD + 20000);

    // reset configuration again, and a reset while one set is in the solver
    // and the next in covariance
    reg_wr(THRESHOLD, 32'h0000_0400);
    reg_idle(2);
    write_then_offer(CTRL, CTRL_RESET, 3);
    offer(9);
    wait_hop_word(SET_WORDS - 1);
    repeat (21000) @(posedge clk_core);
    if (sets_sent != 5) fail($sformatf("%0d sets sent before the reset in the solver, expected 5", sets_sent));
    core_reset_pin(1'b0, 0.5);
    repeat (10) @(posedge clk_core);
    offer(9);
    repeat (30) @(posedge clk_core);
    core_reset_pin(1'b1, 0.8);
    wait_results(4, SET_PERIOD + 20000);

    // a reset in the delay and angle step of a set
    offer(4);
    wait_hop_word(SET_WORDS - 1);
    repeat (24800) @(posedge clk_core);
    if (result_sets != 4) fail("results of set 4 arrived before the reset in the path step");
    core_reset_pin(1'b0, 0.3);
    repeat (10) @(posedge clk_core);
    offer(4);
    repeat (15) @(posedge clk_core);
    core_reset_pin(1'b1, 0.6);
    wait_results(5, SET_PERIOD + 20000);
    end_checks(1);
    short_core_resets(5);
    joint_resets(21);
  endtask

  // Register reset alone while a set is ingested. Sets admitted later must
  // use the reset configuration.
  task automatic run_reset_reg();
    load_expected("reset_reg");
    start_up();
    reg_wr(THRESHOLD, 32'h0000_0200);
    reg_idle(3);
    write_then_offer(CTRL, CTRL_SKIP, 3);
    wait_hop_word(1000);
    reg_reset_pin(1'b0, 7.3);
    // a read waits at the closed port and is served in the first cycle after reset
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = CTRL;
    repeat (6) @(posedge clk_reg);
    reg_reset_pin(1'b1, 1.9);
    // taken at R3 and acknowledged in the cycle after
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        if (edge_count != 4) fail($sformatf("held read acknowledged at R%0d, expected R4", edge_count));
        if (reg_rdata !== CTRL_RESET) fail($sformatf("CTRL read 0x%08h after the register reset", reg_rdata));
        break;
      end
      if (edge_count == 8) fail("held read not acknowledged after the register reset");
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_expect(THRESHOLD, 32'h0000_0400);
    reg_expect(ERRORS, 32'h0);
    wait_results(1, 10000);
    reg_idle(3);
    offer(5);
    wait_results(2, SET_PERIOD + 30000);
    end_checks(2);
    short_reg_resets(2);
    register_reset_switch(5);
  endtask

  // Register resets alone with the core idle, each followed by a set offered
  // at the bound of the switch to the reset configuration, three clk_core
  // cycles after R3. CTRL skip is in use before the switch, so a set that
  // took the old configuration comes skipped. The first reset is long and
  // takes the CTRL write at E1, whose own set, offered at the bound of the
  // write, must come skipped. Two resets span two edges, one configuration
  // word apart, so that the handshake's toggle stands at 1 in one of them and
  // at 0 in the other.
  task automatic register_reset_switch(int done);
    real fall [2] = '{4.6, 8.1};
    real rise [2] = '{2.7, 6.4};
    int  set  [2] = '{9, 4};

    @(posedge clk_reg);
    fork
      write_then_offer(CTRL, CTRL_SKIP, 7);
      begin
        #7.3;
        rst_reg_n = 1'b0;
      end
    join
    if (!write_at_e1) fail("the CTRL write was not taken at E1 of the long register reset");
    // held until the skipped set has passed and the next one can go in at once
    wait_results(done + 1, 10000);
    wait_admission();
    reg_reset_pin(1'b1, 2.2);
    repeat (3) @(posedge clk_reg);
    offer_at_bound(8, "R3 of the register reset", 3.0 * core_period);
    reg_expect(CTRL, CTRL_RESET);

    foreach (fall[i]) begin
      if (i == 1) begin
        reg_wr(THRESHOLD, 32'h0000_0200);
        reg_idle(4);
      end
      reg_wr(CTRL, CTRL_SKIP);
      reg_idle(4);
      wait_admission();
      reg_reset_pin(1'b0, fall[i]);
      @(posedge clk_reg);
      reg_reset_pin(1'b1, rise[i]);
      repeat (3) @(posedge clk_reg);
      offer_at_bound(set[i], "R3 of the register reset", 3.0 * core_period);
    end

    // A one-edge reset with a CTRL write at E1. The written word goes out at
    // R1 and is answered only after R3, so the reset configuration goes out
    // at R4. The set offered three clk_core cycles after R4 is reported, not
    // failed, if it comes skipped, because the specification gives no bound
    // for this case.
    wait_admission();
    @(posedge clk_reg);
    fork
      reg_wr(CTRL, CTRL_SKIP);
      begin
        #6.2;
        rst_reg_n = 1'b0;
        @(posedge clk_reg);
        #3.3;
        rst_reg_n = 1'b1;
        repeat (4) @(posedge clk_reg);
        open_set = done + 4;
        offer_at_bound(1, "R4 of a one-edge register reset", 3.0 * core_period);
      end
    join
    if (!write_at_e1) fail("the CTRL write was not taken at E1 of the one-edge register reset");
    wait_results(done + 5, 2 * SET_PERIOD + 30000);
    if (open_set_skipped) begin
      $display("one-edge register reset with a CTRL write at E1: the set offered at R4 + 3 clk_core came skipped");
    end else begin
      $display("one-edge register reset with a CTRL write at E1: the set offered at R4 + 3 clk_core used the reset configuration");
    end
    end_checks(done + 5);
    reg_expect(CTRL, CTRL_RESET);
  endtask

  // The previous set has been taken and the next one would be admitted now
  task automatic wait_admission();
    while (offer_set.size() > 0 || hop_ready !== 1'b1) @(posedge clk_core);
  endtask

  // Short core resets, each with a CTRL write that switches covariance off
  // accepted while rst_core_n is low. The first set after the reset must be
  // skipped. The pin falls lead ns before the clk_reg edge that accepts the
  // write and stays low for low ns. One or two writes before each reset
  // vary the state that the configuration handshake is left in.
  task automatic short_core_resets(int done);
    real lead [16] = '{0.4, 14.6, 8.0, 16.0, 3.1, 18.0, 10.7, 20.5,
                       6.2, 22.0, 13.3, 24.6, 1.9, 25.5, 17.4, 11.9};
    real low  [16] = '{15.0, 15.0, 16.4, 17.1, 18.3, 18.9, 19.8, 21.0,
                       22.2, 23.3, 24.1, 25.0, 25.7, 26.0, 20.6, 16.0};
    foreach (lead[round]) begin
      // reset configuration back in the core
      reg_wr(CTRL, CTRL_RESET);
      if (round % 2 == 1) begin
        reg_idle(4);
        reg_wr(THRESHOLD, 32'h0000_0400);
      end
      reg_idle(4);

      offer(3);
      wait_hop_word(1 + 23 * round);
      @(posedge clk_reg);
      fork
        begin
          repeat (2) @(posedge clk_reg);
          reg_wr(CTRL, CTRL_NO_COV);
        end
        begin
          #(3.0 * REG_PERIOD - lead[round]);
          set_core_reset(1'b0);
          #(low[round]);
          set_core_reset(1'b1);
        end
        // offered again once the closing edges have passed, so that the first
        // tone waits at the closed port
        begin
          #(3.0 * REG_PERIOD - lead[round]);
          repeat (10) @(posedge clk_core);
          if (offer_set.size() == 0) offer(3);
        end
      join
      // long enough for a set that was wrongly solved to show its header
      wait_results(done + round + 1, SET_PERIOD + 20000);
      reg_expect(CTRL, CTRL_NO_COV);
    end
    end_checks(1);
  endtask

  // All three resets together while set 9 is being taken. rst_core_n rises
  // rise_at ns after a clk_reg edge, and rst_reg_n falls lead ns before that
  // and stays low for reg_low ns. Each timing runs after one and after two
  // configuration words since the last register reset, so that the
  // handshake's toggle stands at 1 and at 0. hop_ready must be low at every
  // clk_core edge up to the second after R3 of the register reset, before
  // which no word sent after that reset can have arrived, and the set offered
  // after a CTRL write must be skipped.
  bit     register_wait = 1'b0;
  longint register_open = 0;

  // One error for each reset, at the first edge. A short core reset may not
  // have closed the port yet when rst_reg_n falls.
  always @(posedge clk_core) begin : joint_reset_monitor
    if (register_wait && hop_ready === 1'b1 && (rst_core_n || core_low >= CORE_CLOSED)) begin
      fail($sformatf("hop_ready high at R%0d of the core reset, before the register side can have sent a word after its own reset (rst_reg_n %b)",
                     core_cycle - core_release + 1, rst_reg_n));
      register_wait = 1'b0;
    end
  end

  task automatic joint_resets(int done);
    real rise_at  [6] = '{0.4, 6.0, 2.5, 8.8, 7.9, 3.7};
    real lead     [6] = '{0.5, 0.0, 9.7, 15.3, 19.6, 19.9};
    real core_low [6] = '{194.8, 150.0, 120.6, 176.2, 163.4, 140.4};
    real reg_low  [6] = '{288.7, 104.3, 213.9, 150.8, 247.1, 131.5};

    // Rounds with a CTRL write accepted at E1 of the register reset. In the
    // first two the core reset is short, so the register side does not yet
    // see it at E2 and sends the written word into it. In the first and third
    // the toggle stands at 1 at E3, which comes after the core's own hold has
    // ended but while the register side still sees the core in reset.
    real write_rise_at  [4] = '{2.0, 2.9, 3.0, 6.8};
    real write_lead     [4] = '{15.0, 16.0, 13.5, 10.0};
    real write_core_low [4] = '{20.0, 18.5, 131.2, 158.7};
    real write_reg_low  [4] = '{75.0, 96.4, 142.0, 117.3};
    bit  write_second   [4] = '{1'b1, 1'b0, 1'b0, 1'b1};

    for (int round = 0; round < 2 * $size(lead); round++) begin
      int timing = round / 2;
      joint_reset(done, round, rise_at[timing], lead[timing], core_low[timing], reg_low[timing],
                  round % 2 == 1, 1'b0);
    end
    foreach (write_lead[i]) begin
      joint_reset(done, 2 * $size(lead) + i, write_rise_at[i], write_lead[i], write_core_low[i],
                  write_reg_low[i], write_second[i], 1'b1);
    end
    end_checks(1);
  endtask

  task automatic joint_reset(int done, int round, real rise_at, real lead, real core_low, real reg_low,
                             bit second_word, bit e1_write);
    real    start;
    longint reg_e3_cycle;

    // A register reset inside a core reset and released first, so that one
    // word goes out as the core leaves reset. Set 9 waits at the closed port.
    @(posedge clk_reg);
    fork
      begin
        #0.3;
        set_core_reset(1'b0);
        #100.0;
        set_core_reset(1'b1);
      end
      begin
        #5.0;
        rst_reg_n = 1'b0;
        #60.0;
        rst_reg_n = 1'b1;
      end
      begin
        #0.3;
        repeat (10) @(posedge clk_core);
        offer(9);
      end
    join
    wait_config_loaded();
    reg_idle(4);
    if (second_word) begin
      reg_wr(CTRL, CTRL_RESET);
      reg_idle(4);
    end
    wait_hop_word(300 + 40 * round);

    // Joint reset
    @(posedge clk_reg);
    start = 20.0 * REG_PERIOD + rise_at - core_low;
    fork
      begin
        #(start);
        set_core_reset(1'b0);
        rst_byp_n = 1'b0;
        #(core_low);
        set_core_reset(1'b1);
        rst_byp_n = 1'b1;
        // the bound of R81 holds only with the register domain out of reset
        release_armed = 1'b0;
      end
      begin
        #(start + core_low - lead);
        rst_reg_n     = 1'b0;
        register_wait = 1'b1;
        #(reg_low);
        rst_reg_n = 1'b1;
      end
      begin
        #(start + core_low - lead);
        repeat (3) @(posedge clk_reg);
        reg_e3_cycle = core_cycle;
      end
      // requested from the edge before E1, so that it is taken at E1
      if (e1_write) begin
        #(start + core_low - lead - REG_PERIOD);
        @(posedge clk_reg);
        reg_wr(CTRL, CTRL_SKIP);
      end
    join
    if (e1_write && !write_at_e1) fail($sformatf("the CTRL write of joint reset %0d was not taken at E1", round));

    // R3 is the first edge at which the register side can send
    repeat (3) @(posedge clk_reg);
    register_open = core_cycle;
    repeat (2) @(posedge clk_core);
    #0.01;
    register_wait = 1'b0;
    while (hop_ready !== 1'b1 && core_cycle - register_open < 80) @(negedge clk_core);
    if (hop_ready !== 1'b1) begin
      fail($sformatf("hop_ready still low 80 clk_core cycles after R3 of the register reset in joint reset %0d", round));
    end else begin
      $display("joint reset %0d: rst_reg_n fell %0.1f ns before rst_core_n rose, E3 of the register reset after R%0d of the core reset, hop_ready high after clk_core edge %0d from R3 of the register reset",
               round, lead, reg_e3_cycle - core_release, core_cycle - register_open);
    end

    // The write at E1 goes with the register reset, so the first set uses
    // the reset configuration.
    if (e1_write) begin
      offer(9);
      wait_results(done + round + 1, SET_PERIOD + 20000);
      reg_expect(CTRL, CTRL_RESET);
    end else begin
      reg_wr(CTRL, CTRL_SKIP);
      reg_idle(3);
      offer(9);
      wait_results(done + round + 1, SET_PERIOD + 20000);
      reg_expect(CTRL, CTRL_SKIP);
    end
  endtask

  // rst_reg_n low across exactly one or two clk_reg edges, then reads
  // accepted back to back from R3 to R17. Reads up to R11 must show no status
  // word of the core, and reads from R13 on its set count and busy.
  task automatic short_reg_reset(int edges, real fall, real rise, bit status_first,
                                 logic [31:0] sets, logic [31:0] status);
    logic [7:0]  addr;
    logic [31:0] got;
    logic [31:0] want;
    reg_reset_pin(1'b0, fall);
    repeat (edges - 1) @(posedge clk_reg);
    reg_reset_pin(1'b1, rise);
    repeat (2) @(posedge clk_reg);
    for (int at = 3; at <= 17; at += 2) begin
      if (at == 17) begin
        addr = ERRORS;
        want = 32'h0;
      end else if ((at % 4 == 3) == status_first) begin
        addr = STATUS;
        want = at <= 11 ? 32'h0000_0001 : status;
      end else begin
        addr = SET_COUNT;
        want = at <= 11 ? 32'h0 : sets;
      end
      reg_access(1'b0, addr, '0, got, 1'b1);
      if (got !== want) begin
        fail($sformatf("register 0x%02h read 0x%08h at R%0d of a %0d-edge register reset, expected 0x%08h",
                       addr, got, at, edges, want));
      end
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  // Register resets of one and two edges while the third set is in the
  // solver, with two sets answered. Resets in a row leave one status word
  // between them. The last two come three edges after another reset, before
  // the core has sent its first word.
  task automatic short_reg_resets(int done);
    logic [31:0] sets;
    sets = done + 2;
    offer(0);
    offer(1);
    wait_results(done + 2, 2 * SET_PERIOD + 40000);
    offer(2);
    while (sets_sent < done + 3) @(posedge clk_core);
    reg_idle(7);
    reg_expect(SET_COUNT, sets);
    reg_expect(STATUS, 32'h0000_0011);

    short_reg_reset(2, 3.0, 2.0, 1'b1, sets, 32'h0000_0011);
    short_reg_reset(1, 6.5, 8.5, 1'b0, sets, 32'h0000_0011);
    short_reg_reset(2, 9.2, 0.4, 1'b0, sets, 32'h0000_0011);
    short_reg_reset(1, 0.3, 4.7, 1'b1, sets, 32'h0000_0011);

    reg_reset_pin(1'b0, 5.0);
    reg_reset_pin(1'b1, 3.0);
    repeat (2) @(posedge clk_reg);
    short_reg_reset(2, 7.1, 5.6, 1'b1, sets, 32'h0000_0011);
    reg_reset_pin(1'b0, 1.2);
    @(posedge clk_reg);
    reg_reset_pin(1'b1, 9.0);
    repeat (2) @(posedge clk_reg);
    short_reg_reset(1, 4.4, 6.8, 1'b0, sets, 32'h0000_0011);

    if (result_sets != done + 2) fail("set 2 finished before the register resets were done");
    wait_results(done + 3, SET_PERIOD + 30000);
    end_checks(done + 3);
    reg_expect(ERRORS, 32'h0);
  endtask

  // Random bypass traffic with two bypass resets alone, while the core runs a set
  task automatic run_bypass();
    load_expected("bypass");
    start_up();
    byp_percent = 70;
    write_then_offer(CTRL, CTRL_SKIP, 0);
    wait_hop_word(500);
    byp_reset_pin(1'b0, 0.3);
    reg_expect(ID, 32'h4644_4145);
    // a word in every cycle around the release, so the first cycle out of reset has one
    byp_percent = 100;
    repeat (12) @(posedge clk_byp);
    byp_reset_pin(1'b1, 0.9);
    repeat (20) @(posedge clk_byp);
    byp_percent = 70;
    wait_results(1, 10000);
    repeat (300) @(posedge clk_byp);
    byp_reset_pin(1'b0, 0.01);
    byp_percent = 100;
    repeat (5) @(posedge clk_byp);
    byp_reset_pin(1'b1, 0.62);
    repeat (20) @(posedge clk_byp);
    byp_percent = 70;
    repeat (1500) @(posedge clk_byp);
    byp_percent = 0;
    repeat (10) @(posedge clk_byp);
    $display("bypass words checked: %0d", byp_words);
    if (byp_words < 1500) fail($sformatf("only %0d bypass words checked", byp_words));
    end_checks(1);
  endtask

  // Memory BIST with mbist_en held high; +sram_stuck=NAME expects a failure.
  // hop_ready is low from the fourth edge that samples mbist_en high to the
  // third that samples it low, and the results hold until then.
  task automatic run_bist();
    string  stuck;
    bit     expect_fail;
    longint start;
    expect_fail = $value$plusargs("sram_stuck=%s", stuck);
    start_up();
    @(negedge clk_core);
    mbist_en = 1'b1;
    start = core_cycle;
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    hop_closed = 1'b1;
    while (mbist_done !== 1'b1 && core_cycle - start < 200000) @(posedge clk_core);
    if (mbist_done !== 1'b1) begin
      fail("mbist_done never rose");
      return;
    end
    $display("FIGURE bist_cycles %0d", core_cycle - start);
    if (core_cycle - start != 15366) fail($sformatf("mbist_done after %0d cycles, expected 15366", core_cycle - start));
    reg_idle(7);
    if (mbist_fail !== expect_fail) fail($sformatf("mbist_fail is %b, expected %b", mbist_fail, expect_fail));
    reg_expect(STATUS, {28'd0, expect_fail, 1'b1, 2'b01}, 32'h0000_001F);

    @(negedge clk_core);
    mbist_en = 1'b0;
    repeat (3) @(posedge clk_core);
    if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) fail("BIST result dropped before the third edge with mbist_en low");
    @(negedge clk_core);
    hop_closed = 1'b0;
    @(posedge clk_core);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("BIST result still shown after the third edge with mbist_en low");
    if (hop_ready !== 1'b1) fail("hop_ready not back after the third edge with mbist_en low");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence, watchdog and verdict
  // ---------------------------------------------------------------------------
  initial begin : main
    real limit_us;
    void'($value$plusargs("test=%s", test));
    $readmemh("tests/cases/hops.hex", hop_mem);
    $display("run %s, clk_core period %0.4f ns", test, core_period);

    // about twice each run's length, so that a hung design fails early
    case (test)
      "regport", "bypass": limit_us = 40.0;
      "bist":              limit_us = 60.0;
      "reset_reg":         limit_us = 400.0;
      "reset_core":        limit_us = 700.0;
      "idle":              limit_us = 110.0;
      "ingest":            limit_us = 150.0;
      "stalls":            limit_us = 200.0;
      "workload":          limit_us = 200.0;
      "backpressure":      limit_us = 200.0;
      default:             limit_us = 300.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    case (test)
      "workload":         run_workload();
      "idle":             run_idle();
      "ingest":           run_ingest();
      "backpressure":     run_backpressure();
      "stalls":           run_stalls();
      "regport":          run_regport();
      "reset_core":       run_reset_core();
      "reset_reg":        run_reset_reg();
      "bypass":           run_bypass();
      "bist":             run_bist();
      default:            fail($sformatf("unknown run %s", test));
    endcase

    repeat (20) @(posedge clk_core);
    if (expect_index != expect_count) begin
      fail($sformatf("%0d of %0d expected result words arrived", expect_index, expect_count));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
