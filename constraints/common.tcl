# Clocks, margins and asynchronous pins shared by every mode (ps, fF)
# The mode's file sets clock_period(clk_core), (clk_byp) and (clk_reg) first.

source /opt/signoff/sdc.tcl

# Clocks
foreach clock {clk_core clk_byp clk_reg} {
  create_clock -name $clock -period $clock_period($clock) [get_ports $clock]
  set_clock_uncertainty -setup [expr {ceil(0.3 * $clock_period($clock)) / 10.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own arcs carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# Output transition: the cells' own limit of 320 ps, at the ports as well.
# Without it a scan chain's last flop in the east bypass column drove its
# south-edge scan_out pin over the die with a 1.2 ns transition at SS, which
# no repair saw, since an output port carries no limit of its own (run
# flow_19, runs/flow_19_views_probe.rst).
set_max_transition 320 [all_outputs]

# Reset pins
# A reset pin is asynchronous and reaches only the first stage of its own
# two-stage synchronizer (and the scan bypass in test_mode), so it gets a wire
# bound of one period of its clock and no hold check.
set_max_delay -ignore_clock_latency $clock_period(clk_core) -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $clock_period(clk_byp) -from [get_ports rst_byp_n]
set_max_delay -ignore_clock_latency $clock_period(clk_reg) -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_byp_n rst_reg_n}]

# Register port handshakes
# clk_reg and clk_core meet only at sync_bit synchronizers and at data held
# stable behind a synchronized toggle, which is sampled at least two capture
# cycles after it settles. Every such path is bounded by one period of the
# capturing clock, and hold across the crossing is not checked.
set_max_delay -ignore_clock_latency $clock_period(clk_core) -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $clock_period(clk_reg) -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Test result pins
# mbist_done and mbist_fail are static flags that the tester reads long after
# the march ends, so they get a bound of one core period and no hold check.
set_max_delay -ignore_clock_latency $clock_period(clk_core) -to [get_ports {mbist_done mbist_fail}]
set_false_path -hold -to [get_ports {mbist_done mbist_fail}]
