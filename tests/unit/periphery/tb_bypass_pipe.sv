// bypass_pipe testbench: latency, data hold between valid words, resets
`timescale 1ps/1ps
module tb_bypass_pipe;

  localparam int HALF = 625;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [575:0] in_data = '0;
  logic         out_valid;
  logic [575:0] out_data;

  int errors = 0;
  int checks = 0;
  int words_in = 0;
  int words_out = 0;
  int words_dropped = 0;

  always #HALF clk = ~clk;

  bypass_pipe dut (
    .clk           (clk),
    .rst           (rst),
    .test_se       (1'b0),
    .byp_in_valid  (in_valid),
    .byp_in_data   (in_data),
    .byp_out_valid (out_valid),
    .byp_out_data  (out_data)
  );

  // Reference pipeline from the specification
  logic         ref_valid1 = 1'b0;
  logic         ref_valid2 = 1'b0;
  logic [575:0] ref_data1;
  logic [575:0] ref_data2;
  logic         ref_known1 = 1'b0;
  logic         ref_known2 = 1'b0;

  always @(posedge clk) begin
    ref_valid1 <= rst ? 1'b0 : in_valid;
    ref_valid2 <= rst ? 1'b0 : ref_valid1;
    if (in_valid) begin
      ref_data1  <= in_data;
      ref_known1 <= 1'b1;
    end
    if (ref_valid1) begin
      ref_data2  <= ref_data1;
      ref_known2 <= ref_known1;
    end
  end

  // Words in order, two cycles after they entered
  logic [575:0] queue_data [$];
  int           queue_cycle [$];
  int           cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      words_dropped += queue_data.size();
      queue_data.delete();
      queue_cycle.delete();
    end else if (in_valid) begin
      queue_data.push_back(in_data);
      queue_cycle.push_back(cycle);
      words_in++;
    end
  end

  // Outputs are compared in the middle of each cycle.
  always @(negedge clk) begin
    checks++;
    if (rst && out_valid) begin
      errors++;
      $display("ERROR %0t: byp_out_valid high in reset", $time);
    end
    if (out_valid !== (ref_valid2 & ~rst)) begin
      errors++;
      $display("ERROR %0t: byp_out_valid %b, expected %b", $time, out_valid, ref_valid2 & ~rst);
    end
    if (ref_known2 && out_data !== ref_data2) begin
      errors++;
      $display("ERROR %0t: byp_out_data differs from the last valid word", $time);
    end
    if (out_valid) begin
      words_out++;
      if (queue_data.size() == 0) begin
        errors++;
        $display("ERROR %0t: word out with none in flight", $time);
      end else begin
        if (out_data !== queue_data[0] || cycle - queue_cycle[0] != 2) begin
          errors++;
          $display("ERROR %0t: word out of order or latency %0d", $time, cycle - queue_cycle[0]);
        end
        void'(queue_data.pop_front());
        void'(queue_cycle.pop_front());
      end
    end
  end

  // Each data stage loads only on a valid word, for power.
  logic         valid_at_edge1 = 1'b0;
  logic         valid_at_edge2 = 1'b0;
  logic [575:0] stage1_before;
  logic [575:0] stage2_before;

  always @(posedge clk) begin
    valid_at_edge1 = in_valid;
    valid_at_edge2 = dut.stage1_valid;
    stage1_before  = dut.stage1_data;
    stage2_before  = dut.stage2_data;
    #300;
    if (!valid_at_edge1 && dut.stage1_data !== stage1_before) begin
      errors++;
      $display("ERROR %t: stage 1 loaded without a valid word", $realtime);
    end
    if (!valid_at_edge2 && dut.stage2_data !== stage2_before) begin
      errors++;
      $display("ERROR %t: stage 2 loaded without a valid word", $realtime);
    end
  end

  function automatic logic [575:0] random_word();
    logic [575:0] word;
    for (int i = 0; i < 18; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  // Stimulus
  task automatic traffic(int cycles, int percent);
    repeat (cycles) begin
      @(posedge clk);
      #100;
      in_valid = ($urandom_range(99) < percent);
      in_data  = random_word();
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    repeat (4) @(posedge clk);
    #100 rst = 1'b0;
    traffic(2000, 60);
    traffic(500, 100);
    traffic(500, 5);

    // Reset in mid-traffic, then a word in the first cycle after it
    for (int n = 0; n < 20; n++) begin
      traffic($urandom_range(5, 40), 80);
      @(posedge clk);
      #100 rst = 1'b1;
      in_valid = 1'b1;
      in_data  = random_word();
      repeat ($urandom_range(1, 4)) @(posedge clk);
      #100 rst = 1'b0;
      in_valid = 1'b1;
      in_data  = random_word();
      traffic($urandom_range(5, 40), 80);
    end

    @(posedge clk);
    #100 in_valid = 1'b0;
    repeat (5) @(posedge clk);
    if (words_in != words_out + words_dropped || words_in < 2000) begin
      errors++;
      $display("ERROR: %0d words in, %0d out, %0d dropped by reset", words_in, words_out, words_dropped);
    end
    $display("tb_bypass_pipe: %0d words out, %0d dropped by reset, %0d checks, %0d errors", words_out, words_dropped, checks, errors);
    if (errors == 0) $display("PASS tb_bypass_pipe");
    else $display("FAIL tb_bypass_pipe");
    $finish;
  end

  // The floorplan finds the two stages by these names.
  initial begin
    #1;
    if ($bits(dut.stage1_data) != 576 || $bits(dut.stage2_data) != 576) begin
      errors++;
      $display("ERROR: stage registers missing");
    end
  end

endmodule
