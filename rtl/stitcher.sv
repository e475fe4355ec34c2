// Decimation of the aligned hops onto the 5 MHz aperture grid
// Every eighth aligned tone is a grid point. Points 0 to 27 of hops 0 to 6
// and points 0 to 31 of hop 7 are written unchanged at aperture address
// 28 * hop + point, and stitch_done follows the write of the last point.
module stitcher (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_se,
  input  logic         aln_valid,
  input  logic [2:0]   aln_hop,
  input  logic [7:0]   aln_tone,
  input  logic [127:0] aln_data,
  output logic         aw_en,
  output logic [7:0]   aw_addr,
  output logic [127:0] aw_data,
  output logic         stitch_done
);

  localparam logic [7:0] LAST_ADDRESS = 8'd227;

  logic       gated_clk;
  logic       unit_enable;
  logic [4:0] point;
  logic       keep;
  logic [7:0] hop_base;

  // Grid point selection
  assign point = aln_tone[7:3];
  assign keep  = aln_valid & (aln_tone[2:0] == 3'd0) & ((aln_hop == 3'd7) | (point < 5'd28));

  always_comb begin
    case (aln_hop)
      3'd0:    hop_base = 8'd0;
      3'd1:    hop_base = 8'd28;
      3'd2:    hop_base = 8'd56;
      3'd3:    hop_base = 8'd84;
      3'd4:    hop_base = 8'd112;
      3'd5:    hop_base = 8'd140;
      3'd6:    hop_base = 8'd168;
      default: hop_base = 8'd196;
    endcase
  end

  // Unit clock
  assign unit_enable = rst | aln_valid;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_se   (test_se),
    .gated_clk (gated_clk)
  );

  // Aperture write
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_en       <= 1'b0;
      stitch_done <= 1'b0;
    end else begin
      aw_en       <= keep;
      stitch_done <= aw_en & (aw_addr == LAST_ADDRESS);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (keep) begin
      aw_addr <= hop_base + {3'd0, point};
      aw_data <= aln_data;
    end
  end

endmodule
