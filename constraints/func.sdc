# Fulmar-DAE functional mode

array set clock_period {clk_core 1041.6 clk_byp 1250 clk_reg 10000}
source [file join [file dirname [info script]] common.tcl]

# Test access is off in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] budgets.tcl]
