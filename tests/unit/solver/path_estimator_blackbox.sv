// path_estimator as a black box for the solver cell counts
(* blackbox *)
module path_estimator (
  input  logic         clk, rst, test_se,
  input  logic         start,
  input  logic [2:0]   num_paths,
  output logic [1:0]   ev_col,
  output logic [2:0]   ev_row,
  input  logic [35:0]  ev_data,
  output logic         sr_en, output logic [7:0] sr_addr,
  input  logic [127:0] sr_data,
  output logic         done,
  output logic [63:0]  path_delay,
  output logic [143:0] path_phase,
  output logic [31:0]  path_amp
);
endmodule
