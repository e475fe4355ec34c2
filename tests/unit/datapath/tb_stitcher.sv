// Stitcher unit test against the stitch model's write list
`timescale 1ns / 1ps

module tb_stitcher;

  localparam int SETS = 4;
  localparam int WRITES = 228;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_se = 1'b0;
  logic         aln_valid = 1'b0;
  logic [2:0]   aln_hop = '0;
  logic [7:0]   aln_tone = '0;
  logic [127:0] aln_data = '0;
  logic         aw_en;
  logic [7:0]   aw_addr;
  logic [127:0] aw_data;
  logic         stitch_done;

  stitcher dut (.*);

  always #0.5208 clk = ~clk;

  logic [127:0] aligned [SETS * 2048];
  logic [135:0] expected [SETS * WRITES];

  int errors = 0;
  int checks = 0;
  int write_index = 0;
  int set_base = 0;
  int done_count = 0;
  int gaps = 0;
  logic last_write = 1'b0;

  // Write and done monitor
  always @(posedge clk) begin
    if (!rst) begin
      if (aw_en) begin
        checks++;
        if (write_index >= SETS * WRITES || {aw_addr, aw_data} !== expected[write_index]) begin
          errors++;
          $display("ERROR write %0d: got %02h %032h expected %034h", write_index, aw_addr, aw_data,
                   expected[write_index]);
        end
        write_index++;
      end
      checks++;
      if (stitch_done !== (last_write && write_index == set_base + WRITES)) begin
        errors++;
        $display("ERROR stitch_done %b after write %0d", stitch_done, write_index);
      end
      if (stitch_done) begin
        done_count++;
        set_base = write_index;
      end
      last_write = aw_en && aw_addr == 8'd227;
    end
  end

  // Inputs change 100 ps after the edge, so the unit's gated flops never race them.
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic send_set(input int set_number, input int stop_after);
    for (int hop = 0; hop < 8; hop++) begin
      for (int tone = 0; tone < 256; tone++) begin
        if (hop * 256 + tone == stop_after) return;
        if ($urandom_range(0, 9) == 0) begin
          aln_valid = 1'b0;
          aln_data  = '1;
          repeat ($urandom_range(1, 3)) tick();
          gaps++;
        end
        aln_valid = 1'b1;
        aln_hop   = 3'(hop);
        aln_tone  = 8'(tone);
        aln_data  = aligned[set_number * 2048 + hop * 256 + tone];
        tick();
      end
    end
    aln_valid = 1'b0;
  endtask

  initial begin
    string vectors;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL: no +vectors directory");
      $finish;
    end
    $readmemh({vectors, "/stitch_aligned.hex"}, aligned);
    $readmemh({vectors, "/stitch_expect.hex"}, expected);

    repeat (4) tick();
    rst = 1'b0;
    tick();

    send_set(0, -1);
    repeat (3) tick();

    // Set 1 is cut by a reset in hop 3, then sent again whole.
    send_set(1, 3 * 256 + 77);
    rst = 1'b1;
    aln_valid = 1'b0;
    tick();
    write_index = set_base;
    tick();
    rst = 1'b0;
    send_set(1, -1);
    repeat (3) tick();

    // Sets 2 and 3 back to back
    send_set(2, -1);
    send_set(3, -1);
    repeat (5) tick();

    checks++;
    if (write_index != SETS * WRITES || done_count != SETS) begin
      errors++;
      $display("ERROR %0d writes and %0d done pulses", write_index, done_count);
    end
    $display("stitcher: %0d writes, %0d done pulses, %0d input gaps, %0d checks, %0d errors",
             write_index, done_count, gaps, checks, errors);
    if (errors == 0) $display("PASS tb_stitcher");
    else $display("FAIL tb_stitcher");
    $finish;
  end

endmodule
