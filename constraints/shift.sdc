# Fulmar-DAE scan shift mode, every clock at 100 MHz

array set clock_period {clk_core 10000 clk_byp 10000 clk_reg 10000}
source [file join [file dirname [info script]] common.tcl]

# Shift holds test_mode and scan_en high. mbist_en is a static pin that the
# tester keeps low while it shifts, so the BIST port select is held off too.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# Scan and functional ports
# The tester drives and strobes every port well inside the 10 ns shift cycle,
# and the functional interfaces carry no traffic. Their paths are bounded at
# half the shift period with no hold check, in place of a port budget.
set shift_inputs [get_ports {scan_in[*] hop_valid hop_data[*] res_ready reg_req reg_write reg_addr[*] reg_wdata[*] byp_in_valid byp_in_data[*]}]
set shift_outputs [get_ports {scan_out[*] hop_ready res_valid res_data[*] reg_ack reg_rdata[*] byp_out_valid byp_out_data[*]}]
set_max_delay -ignore_clock_latency 5000 -from $shift_inputs
set_max_delay -ignore_clock_latency 5000 -to $shift_outputs
set_false_path -hold -from $shift_inputs
set_false_path -hold -to $shift_outputs
