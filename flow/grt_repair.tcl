# Repair on the global routes: slew, capacitance and setup with global-route
# parasitics, then hold
#
# Placement parasitics read far less wire than the routes give (run flow_09:
# -40 ps at placement, -300 ps at global route, -383 ps extracted), so slew,
# capacitance, setup and then hold are repaired with global-route
# parasitics, and each repair's moved cells are rerouted incrementally.

source flow/settings_late.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/6_2_1_groute.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_2_grt.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
read_db $stage_in
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_thread_count $place(threads)
set_dont_use $place(dont_use)
foreach {layer adjustment} $routing(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock gates by their routed load
# A gate's output net can come out of the global route far longer than its
# pins lie apart, and no repair touches a clock net. In run flow_25 the hop
# store's unit gate (ICGx1) drove 22 fF of a detour through y = 145 um with
# a 357 ps transition, its registers' clock came about 180 ps late at the
# gate alone, and 853 hold misses (worst -146.9 ps) followed. Each gate
# whose output net's global route from the previous stage is longer than
# cts(gate_route) takes ICGx5 of its flavour, the size of the SRAM gates,
# before this stage places and routes again; a trial on that database took
# the hop store's gate from 357 to 82 ps. The swap is made in the database
# before any estimate, because a cell replaced after the estimate left the
# resizer's parasitics inconsistent (EST-0104) at the next repair.
set cts(gate_route) 40
set gates_sized {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> strength flavour]} continue
  if {$strength >= 5} continue
  set length 0.0
  foreach guide [[[$inst findITerm GCLK] getNet] getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy]) / 1000.0}]
  }
  if {$length <= $cts(gate_route)} continue
  $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_$flavour]
  lappend gates_sized [format "%s %s -> ICGx5_ASAP7_75t_%s, route %.1f um" [$inst getName] $master $flavour $length]
}
puts "clock gates sized by their routed load: [llength $gates_sized]"
set out [open $report_dir/6_2_gates_sized.rpt w]
puts $out [join $gates_sized "\n"]
close $out

# Scan ports
# The ports were unconnected when the ports were buffered at the floorplan,
# and stitching joined them straight to the first and last flop of each
# chain. Each that still meets a flop directly gets a buffer. An input's
# buffer goes at its port. An output's takes only the port off the flop's
# net and goes beside the flop: the last flop of a chain can be a port
# register of the bypass bus, and run flow_18 buffered its whole net at the
# south edge, so byp_out_data[574] ran from the east column to the scan
# port and back and missed setup by 126 ps.
set block [ord::get_db_block]
set scan_port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set flop NULL
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { set flop [$iterm getInst] }
  }
  if {$flop eq "NULL"} continue
  set name scan_port_buf_$scan_buffers
  if {[$bterm getIoType] eq "OUTPUT"} {
    set buffer [odb::dbInst_create $block $scan_port_master $name]
    set port_net [odb::dbNet_create $block scan_port_net_$scan_buffers]
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0 + 1.0}]
    insert_buffer -buffer_cell [$scan_port_master getName] -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name $name -net_name scan_port_net_$scan_buffers
  }
  incr scan_buffers
}
global_connect
puts "scan ports buffered: $scan_buffers"
detailed_placement

# Global routing again, so that its parasitics are in this session
global_route -congestion_iterations $routing(congestion_iterations)
estimate_parasitics -global_routing

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_2_congestion_design.rpt

# Long SRAM-input and output-port wires
# Buffer chains split them here, so that the detailed route routes them
# with everything else. In run flow_25 the fix stage added them after the
# route (853 SRAM-input and 58 port buffers, beside the SRAM pin edges),
# and its detailed route of the whole block converged far more slowly
# than the route stage's (3,227 violations after six iterations, against
# 288). The rules are those of the fix stage (flow/settings_eco.tcl), which
# then finds nothing to do.
source flow/settings_eco.tcl
source flow/port_buffers.tcl
source flow/macro_buffers.tcl
set chain_report $report_dir/6_2_chains.rpt
close [open $chain_report w]
estimate_parasitics -global_routing
global_route -start_incremental
set port_buffers [buffer_long_ports $eco(port_slew) $eco(port_buffer_step) $eco(port_buffer_cell) $chain_report]
set macro_buffers [buffer_long_macro_pins $eco(macro_pin_reach) $eco(macro_buffer_step) $eco(macro_buffer_cell) $chain_report]
puts "chains: $port_buffers port buffers, $macro_buffers SRAM-input buffers"
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_2_congestion_chains.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -repair_tns $place(repair_tns) -max_passes $place(repair_passes)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_2_congestion_setup.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/6_2_grt_setup.rpt
report_worst_slack -min -digits 1 >> $report_dir/6_2_grt_setup.rpt
report_tns -digits 1 >> $report_dir/6_2_grt_setup.rpt

write_db [file rootname $stage_out]_setup.odb

# Hold on global-route parasitics
# The tree stage repaired hold on placement parasitics already, so only the
# endpoints that the routes and the setup repair moved are left here, and
# their buffers are routed incrementally like the setup repair's.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_2_congestion_hold.rpt

# Slew and capacitance once more, for the hold buffers' nets, with a margin
# for the difference between global-route and extracted parasitics (run
# flow_13 left the reset synchronizers' nets at 325 ps against 320 ps)
estimate_parasitics -global_routing
repair_design -slew_margin $cts(slew_margin) -cap_margin $cts(cap_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_2_congestion_final.rpt

# Leakage
# At the targets' corner (SS, 100 C) the clk_core cells of run flow_09 leaked
# 7.1 mW, 5.7 mW of it in SLVT cells, so idle power was 27% of full load
# against 15%. The resizer's power recovery took 7.1% of leakage in run
# flow_13, so cells on paths with slack to spare are swapped by slack to the
# slower, lower-leakage flavour of the same footprint (flow/vt_swap.tcl). The
# swap moves no cell. It comes last: once a cell has been swapped outside the
# resizer, repair_timing and repair_design in the same session stop with
# EST-0104 (run flow_18, with placement and with global-route parasitics
# alike), so the setup that the swap costs is repaired by the ECO stage.
source flow/vt_swap.tcl
estimate_parasitics -global_routing
vt_swap $cts(vt_swap_rounds)
set out [open $report_dir/6_2_grt_vt_swap.rpt w]
puts $out [join $vt_swap(log) "\n"]
close $out
puts [join $vt_swap(log) "\n"]

check_placement -verbose
global_connect
write_db $stage_out

estimate_parasitics -global_routing
set report $report_dir/[file rootname [file tail $stage_out]].rpt
source flow/report.tcl
estimate_parasitics -global_routing
set out [open $report a]
puts $out "\nWith global-route parasitics:"
close $out
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -max_count 5 >> $report
source flow/report_sram.tcl
