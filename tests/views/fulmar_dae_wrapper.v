// Top level for the read-back of the abstract and timing views

module fulmar_dae_wrapper (
  byp_in_data,
  byp_in_valid,
  byp_out_data,
  byp_out_valid,
  clk_byp,
  clk_core,
  clk_reg,
  hop_data,
  hop_ready,
  hop_valid,
  mbist_done,
  mbist_en,
  mbist_fail,
  reg_ack,
  reg_addr,
  reg_rdata,
  reg_req,
  reg_wdata,
  reg_write,
  res_data,
  res_ready,
  res_valid,
  rst_byp_n,
  rst_core_n,
  rst_reg_n,
  scan_en,
  scan_in,
  scan_out,
  test_mode
);

  input [575:0] byp_in_data;
  input byp_in_valid;
  output [575:0] byp_out_data;
  output byp_out_valid;
  input clk_byp;
  input clk_core;
  input clk_reg;
  input [111:0] hop_data;
  output hop_ready;
  input hop_valid;
  output mbist_done;
  input mbist_en;
  output mbist_fail;
  output reg_ack;
  input [7:0] reg_addr;
  output [31:0] reg_rdata;
  input reg_req;
  input [31:0] reg_wdata;
  input reg_write;
  output [63:0] res_data;
  input res_ready;
  output res_valid;
  input rst_byp_n;
  input rst_core_n;
  input rst_reg_n;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input test_mode;

  fulmar_dae u_block (
    .byp_in_data(byp_in_data),
    .byp_in_valid(byp_in_valid),
    .byp_out_data(byp_out_data),
    .byp_out_valid(byp_out_valid),
    .clk_byp(clk_byp),
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .hop_data(hop_data),
    .hop_ready(hop_ready),
    .hop_valid(hop_valid),
    .mbist_done(mbist_done),
    .mbist_en(mbist_en),
    .mbist_fail(mbist_fail),
    .reg_ack(reg_ack),
    .reg_addr(reg_addr),
    .reg_rdata(reg_rdata),
    .reg_req(reg_req),
    .reg_wdata(reg_wdata),
    .reg_write(reg_write),
    .res_data(res_data),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .rst_byp_n(rst_byp_n),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(test_mode)
  );

endmodule
