# Clock trees, then setup and hold repair with propagated clocks
#
# Input and output default to the flow's own stages; STAGE_IN and STAGE_OUT
# let a trial run read and write elsewhere.

source flow/settings_late.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/5_2_stitch.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_1_cts.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
read_db $stage_in
source flow/timing.tcl
set_thread_count $place(threads)
set_dont_use $place(dont_use)

# SRAM clock pins
# Each SRAM is clocked by its own wrapper's gate. The gate's output net is
# taken off the tree here, so that the builder does not balance it as a macro
# tree against the registers; the gate's own clock pin stays a sink of the
# register tree and is moved up the tree below, once the tree exists.
set block [ord::get_db_block]
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend sram_gates [$iterm getInst]
    }
  }
}
puts "SRAM clock gates: [llength $sram_gates]"

# Tree
# LVT buffers, with clock wires estimated on M5 (timing.tcl).
clock_tree_synthesis {*}$cts(options) -root_buf $cts(root_buf) -buf_list $cts(buf_list)

# Port budgets count from the tree's mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports mbist_en]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# SRAM clock gates: each takes its clock from the tree buffer one level
# above its leaf buffer, so the macro is clocked early (plan, Clocking).
set hung 0
if {$cts(sram_early)} {
  foreach gate $sram_gates {
    set clock_pin [$gate findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf_driver NULL
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    if {$leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]]} continue
    set upper_net [[$leaf_driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    incr hung
  }
  estimate_parasitics -placement
}
puts "SRAM clock gates moved one tree level up: $hung"

write_db [file rootname $stage_out]_tree.odb
set out [open $report_dir/6_1_cts_pre_repair.rpt w]
puts $out "SRAM clock gates moved one tree level up: $hung"
close $out
report_clock_skew -setup >> $report_dir/6_1_cts_pre_repair.rpt
report_tns -digits 1 >> $report_dir/6_1_cts_pre_repair.rpt
report_worst_slack -max -digits 1 >> $report_dir/6_1_cts_pre_repair.rpt
report_worst_slack -min -digits 1 >> $report_dir/6_1_cts_pre_repair.rpt
set clock_report $report_dir/6_1_cts_clocks_pre_repair.rpt
source scripts/clock_report.tcl
if {[info exists ::env(CTS_TREE_ONLY)]} {
  exit
}

# Repair: setup at the slow corner, then hold at both with a margin
repair_timing -setup -skip_pin_swap -repair_tns $place(repair_tns) -max_passes $place(repair_passes)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
check_placement -verbose
global_connect

write_db $stage_out

set report $report_dir/[file rootname [file tail $stage_out]].rpt
source flow/report.tcl
set out [open $report a]
puts $out "SRAM clock gates moved one tree level up: $hung"
close $out
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
