# ECO on the routed database: repair with extracted parasitics, then reroute
# only what changed
#
# Global-route parasitics leave tens of ps between the last repair and the
# extracted timing (run flow_09 lost 83 ps from global route to extraction),
# so the last misses are fixed here, on the routed wires' own parasitics.

source flow/settings_late.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/6_3_route.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_4_eco.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
read_db $stage_in
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_thread_count $route(threads)
set_dont_use $place(dont_use)
foreach {layer adjustment} $routing(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extracted parasitics, as the final stage reads them
define_process_corner -ext_model_index 0 X
proc extract_both_corners {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
extract_both_corners [file rootname $stage_out]_before.spef
set report $report_dir/6_4_eco.rpt
set out [open $report w]
puts $out "Before the ECO, extracted parasitics:"
close $out
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -max_count 5 >> $report

# Cells as they stand, so that only new, resized and moved cells are
# legalized and only their nets rerouted
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getId]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

repair_design -slew_margin $cts(slew_margin) -cap_margin $cts(cap_margin)
repair_timing -setup -skip_pin_swap -repair_tns 100 -max_passes $place(repair_passes)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)

# Unchanged cells stay where they are
set changed {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[info exists before($id)] && [lindex $before($id) 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[info exists before($id)] && $before($id) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getId] $net
    }
  }
}
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_4_eco_congestion.rpt
set out [open $report a]
puts $out "\nECO: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
close $out

set_routing_layers -signal [join $routing(signal) -] -clock [join $routing(clock) -]
detailed_route -output_drc $report_dir/6_4_eco_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
filler_placement $route(fill_cells)
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/6_4_eco_antennas.rpt
write_db $stage_out

# Timing once more on the new wires
extract_both_corners [file rootname $stage_out].spef
set out [open $report a]
puts $out "\nAfter the ECO, extracted parasitics:"
close $out
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -max_count 5 >> $report
