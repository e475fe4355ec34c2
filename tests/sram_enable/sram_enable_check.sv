// Access accounting of one SRAM macro, bound into every sram_256x128
// Every root clock edge is sorted by what the macro does at it. A read counts
// as used only when its store captures this macro's output one edge later and
// the reader takes the store's register one edge after that.
module sram_enable_check (
  input  logic       root_clk,
  input  logic       mem_clk,
  input  logic       mem_ce,
  input  logic       mem_we,
  input  logic [7:0] mem_addr,
  input  logic       bist_sel,
  input  logic [7:0] hop_capture,
  input  logic       hop_take,
  input  logic [1:0] cov_capture,
  input  logic       cov_take,
  input  logic [1:0] sol_capture,
  input  logic       sol_take
);

  timeunit 1ns;
  timeprecision 1ps;

  string  macro;
  int     index;
  int     trace;

  // Macro index from the instance path: hop SRAM k is k, aperture buffer b is 8 + b
  function automatic int digit_after(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        return path.getc(i + key.len()) - "0";
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    string folder;
    path = $sformatf("%m");
    if (digit_after(path, "g_hop[") >= 0) begin
      index = digit_after(path, "g_hop[");
      macro = $sformatf("hop%0d", index);
    end else if (digit_after(path, "g_aperture[") >= 0) begin
      index = 8 + digit_after(path, "g_aperture[");
      macro = $sformatf("aperture%0d", index - 8);
    end else begin
      $fatal(1, "sram_enable_check: unknown SRAM instance %s", path);
    end
    if (!$value$plusargs("sram_trace=%s", folder)) begin
      $fatal(1, "sram_enable_check: no +sram_trace=FOLDER");
    end
    trace = $fopen({folder, "/", macro, ".trace"}, "w");
    if (trace == 0) begin
      $fatal(1, "sram_enable_check: cannot open the trace of %s", macro);
    end
  end

  // Counts over the whole run
  longint enabled = 0;
  longint edges = 0;
  longint writes = 0;
  longint hop_reads = 0;
  longint cov_reads = 0;
  longint sol_reads = 0;
  longint idle = 0;
  longint bist = 0;

  // Reads in flight: issued one and two edges ago
  logic       issued   [2] = '{1'b0, 1'b0};
  logic [7:0] address  [2];
  realtime    issue_ns [2];
  logic       hop_hit;
  logic       cov_hit;
  logic       sol_hit;

  always @(posedge mem_clk) begin
    edges++;
  end

  always @(posedge root_clk) begin
    string kind;

    // Read of two edges ago
    if (issued[1]) begin
      if (hop_hit && hop_take) begin
        kind = "H";
        hop_reads++;
      end else if (cov_hit && cov_take) begin
        kind = "C";
        cov_reads++;
      end else if (sol_hit && sol_take) begin
        kind = "S";
        sol_reads++;
      end else begin
        kind = "I";
        idle++;
      end
      $fwrite(trace, "%0.3f %s %0d\n", issue_ns[1], kind, address[1]);
      assert (kind != "I")
        else $error("sram_enable_check: %s enabled at %0.3f ns for a read that nobody takes",
                    macro, issue_ns[1]);
    end

    // Read of the previous edge, with the store capture of this edge
    issued[1]   = issued[0];
    address[1]  = address[0];
    issue_ns[1] = issue_ns[0];
    hop_hit     = index < 8 && hop_capture[index % 8];
    cov_hit     = index >= 8 && cov_capture[index % 2];
    sol_hit     = index >= 8 && sol_capture[index % 2];

    // This edge
    issued[0]   = mem_ce && !mem_we && !bist_sel;
    address[0]  = mem_addr;
    issue_ns[0] = $realtime;
    if (mem_ce && bist_sel) begin
      bist++;
    end else if (mem_ce) begin
      enabled++;
    end
    if (mem_ce && mem_we && !bist_sel) begin
      writes++;
      $fwrite(trace, "%0.3f W %0d\n", $realtime, mem_addr);
    end
  end

  final begin
    $fclose(trace);
    $display("SRAM_ENABLE %s enabled %0d edges %0d writes %0d hop_reads %0d cov_reads %0d solver_reads %0d idle %0d bist %0d in_flight %0d",
             macro, enabled, edges, writes, hop_reads, cov_reads, sol_reads, idle, bist,
             int'(issued[0]) + int'(issued[1]));
  end

endmodule
