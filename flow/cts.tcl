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

# Clock gates at the centre of their sinks
# Each gate's subtree starts at the gate, so a gate that the placer left at
# one side of its registers lengthens every path below it. SRAM gates stay
# beside their macro's clock pin.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $sram_gates $inst] >= 0} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($sum_x / $sinks - $width / 2.0)}] [expr {round($sum_y / $sinks - $height / 2.0)}]
  incr moved
}

# SRAM gates beside their macro's clock pin
# The pin sits at the north end of the macro's pin edge, 84 um from the logic.
# The gate goes into the pair channel right at the pin and is sized to drive
# the pin, so the macro sees a sharp edge; the tree and the enable wire cover
# the distance instead.
set sram_gate_master [[ord::get_db] findMaster $cts(sram_gate)]
foreach gate $sram_gates {
  set macro_pin NULL
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
  }
  set macro [$macro_pin getInst]
  set pin_box [$macro_pin getBBox]
  set macro_box [$macro getBBox]
  $gate swapMaster $sram_gate_master
  set width [$sram_gate_master getWidth]
  set height [$sram_gate_master getHeight]
  set gap [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  if {[$pin_box xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$pin_box xMax] + $gap}]
  } else {
    set x [expr {[$pin_box xMin] - $gap - $width}]
  }
  set y [expr {min([$pin_box yMin] - $height / 2, [[$block getCoreArea] yMax] - $height)}]
  $gate setLocation $x $y
  incr moved
}
detailed_placement
puts "clock gates moved to the centre of their sinks or beside their SRAM: $moved"

# Tree
# LVT buffers, with clock wires estimated on M5 (timing.tcl).
if {[info exists ::env(CTS_OPTIONS)]} {
  set cts(options) $::env(CTS_OPTIONS)
}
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

# Clock wires
# The builder drives a few far-apart registers (the root-level registers, the
# registers right below a unit gate) from one buffer, whose long wire gave
# clock-pin slews up to 173 ps at the typical corner. Long clock wires get
# buffers.
repair_clock_nets -max_wire_length $cts(clock_wire_length)
detailed_placement
estimate_parasitics -placement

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

# test_mode port
# Case analysis holds test_mode in the functional mode, so the port buffering
# at the floorplan skipped it, and it reached the reset synchronizers of
# three domains straight from the pin. It gets a buffer at the port, whose
# net repair_design then buffers like any other.
set test_mode_net [[$block findBTerm test_mode] getNet]
set box [[$block findBTerm test_mode] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$test_mode_net getName]] \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0 + 1.0}]] \
  -buffer_name test_mode_port_buf -net_name test_mode_buffered

# Repair: slew and capacitance, setup at the slow corner, then hold at both
# with a margin
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns $place(repair_tns) -max_passes $place(repair_passes)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
check_placement -verbose
global_connect

write_db $stage_out

set report $report_dir/[file rootname [file tail $stage_out]].rpt
source flow/report.tcl
source flow/report_sram.tcl
set out [open $report a]
puts $out "SRAM clock gates moved one tree level up: $hung"
close $out
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
