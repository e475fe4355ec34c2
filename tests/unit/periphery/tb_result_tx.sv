// result_tx testbench: order, capacity, valid/ready rules, set_sent, resets
`timescale 1ps/1fs
module tb_result_tx;

  localparam realtime HALF = 520.833;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        tx_push = 1'b0;
  logic [63:0] tx_word = '0;
  logic [3:0]  tx_free;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        set_sent;

  int errors = 0;
  int words_pushed = 0;
  int words_sent = 0;
  int words_dropped = 0;
  int headers_sent = 0;
  int set_pulses = 0;
  int stalls = 0;
  int cycle = 0;

  always #HALF clk = ~clk;

  result_tx dut (
    .clk       (clk),
    .rst       (rst),
    .test_se   (1'b0),
    .tx_push   (tx_push),
    .tx_word   (tx_word),
    .tx_free   (tx_free),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .set_sent  (set_sent)
  );

  task automatic error(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Scoreboard, sampled at the clock edge
  logic [63:0] expected [$];
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data;
  logic        header_left = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      if (res_valid) error("res_valid high in reset");
      if (set_sent && !header_left) error("set_sent in reset without a header");
      if (set_sent) set_pulses++;
      words_dropped += expected.size();
      expected.delete();
      last_valid  <= 1'b0;
      header_left <= 1'b0;
    end else begin
      // valid/ready: a stalled word stays until taken
      if (last_valid && !last_ready && (!res_valid || res_data !== last_data)) begin
        error("stalled word changed or withdrawn");
      end
      if (set_sent !== header_left) error("set_sent does not follow the header transfer");
      if (set_sent) set_pulses++;
      if (4'(8 - expected.size()) !== tx_free) begin
        error($sformatf("tx_free %0d with %0d words held", tx_free, expected.size()));
      end
      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          error("word sent that was never pushed");
        end else begin
          if (res_data !== expected[0]) error("word out of order or corrupted");
          void'(expected.pop_front());
        end
        words_sent++;
      end
      header_left <= res_valid & res_ready & (res_data[63:62] == 2'b10);
      if (res_valid && res_ready && res_data[63:62] == 2'b10) headers_sent++;
      if (res_valid && !res_ready) stalls++;
      if (tx_push) begin
        if (tx_free == 4'd0) error("push into a full buffer");
        expected.push_back(tx_word);
        words_pushed++;
      end
      last_valid <= res_valid;
      last_ready <= res_ready;
      last_data  <= res_data;
    end
  end

  // res_ready may only reach flop inputs: flipping it inside a cycle must
  // leave every output as it was.
  always @(posedge clk) begin
    logic [69:0] outputs_before;
    #300;
    outputs_before = {res_valid, res_data, tx_free, set_sent};
    res_ready = ~res_ready;
    #1;
    if ({res_valid, res_data, tx_free, set_sent} !== outputs_before) error("output follows res_ready within the cycle");
    res_ready = ~res_ready;
  end

  // Solver side: a header and up to four path words a set
  int path_left = 0;
  int push_percent = 50;
  int ready_percent = 50;
  logic [15:0] sequence_number = '0;

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    if (path_left == 0) begin
      path_left = $urandom_range(0, 4);
      word = {2'b10, 3'(path_left), 11'd0, sequence_number, 32'($urandom)};
      sequence_number++;
    end else begin
      word = {2'b01, 62'({$urandom, $urandom})};
      path_left--;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    #100;
    tx_push = !rst && tx_free != 4'd0 && ($urandom_range(99) < push_percent);
    if (tx_push) tx_word = next_word();
    res_ready = ($urandom_range(99) < ready_percent);
  end

  // Unit clock activity
  int gated_edges = 0;
  always @(posedge dut.gated_clk) gated_edges++;

  task automatic phase(int cycles, int push, int ready);
    push_percent  = push;
    ready_percent = ready;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int edges;
    int held;
    $timeformat(-9, 3, " ns", 0);

    repeat (5) @(posedge clk);
    #100 rst = 1'b0;

    phase(3000, 50, 50);
    phase(2000, 100, 100);
    phase(2000, 90, 30);
    phase(2000, 20, 95);

    // Capacity: fill with the sink stalled, then count what was taken
    phase(1, 0, 0);
    phase(40, 100, 0);
    held = expected.size();
    if (held != 8 || tx_free != 4'd0) error($sformatf("capacity %0d words, tx_free %0d", held, tx_free));
    phase(40, 0, 100);

    // Idle: the unit clock must stay closed
    phase(20, 0, 100);
    edges = gated_edges;
    phase(300, 0, 100);
    if (gated_edges != edges) error($sformatf("unit clock ran %0d edges while idle", gated_edges - edges));

    // Resets in mid-traffic, each followed by a push in its first free cycle
    for (int n = 0; n < 30; n++) begin
      phase($urandom_range(3, 60), 80, 60);
      #100 rst = 1'b1;
      repeat ($urandom_range(1, 5)) @(posedge clk);
      #150 rst = 1'b0;
      path_left = 0;
      phase($urandom_range(3, 60), 100, 60);
    end
    phase(60, 0, 100);

    if (expected.size() != 0) error("words left after draining");
    if (set_pulses != headers_sent) error("set_sent count differs from headers sent");
    if (words_sent < 5000) error("too little traffic");
    $display("tb_result_tx: %0d words pushed, %0d sent, %0d dropped by reset, %0d headers, %0d stall cycles, %0d errors",
             words_pushed, words_sent, words_dropped, headers_sent, stalls, errors);
    if (errors == 0) $display("PASS tb_result_tx");
    else $display("FAIL tb_result_tx");
    $finish;
  end

endmodule
