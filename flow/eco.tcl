# ECO on the routed database: repair with extracted parasitics, legalize
# the new and resized cells, and route the whole design globally again; the
# next session (flow/eco_route.tcl) routes it in detail
#
# Global-route parasitics leave tens of ps between the last repair and the
# extracted timing (run flow_09 lost 83 ps from global route to extraction),
# so the last misses are fixed here, on the routed wires' own parasitics.

source flow/settings_late.tcl
source flow/settings_eco.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/6_3_route.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_4_0_eco_grt.odb"}]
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

# Extracted parasitics, as the final stage reads them. The routed database
# is extracted in a session of its own (flow/extract.tcl), since
# extract_parasitics drops the router's patches from the database in memory.
set spef_in [file rootname $stage_in].spef
if {![file exists $spef_in]} { error "no extracted parasitics $spef_in" }
read_spef -corner slow $spef_in
read_spef -corner fast $spef_in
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

source flow/clock_drivers.tcl
set sized [size_clock_drivers $eco(clock_slew)]
set out [open $report a]
puts $out "\nClock drivers sized for slew over $eco(clock_slew) ps at SS: $sized"
close $out

# Setup is repaired by threshold flavour and size alone: those moves keep
# each net's pins, so the extracted parasitics stay those of the routed
# wires. A new buffer's nets have no parasitics until they are routed
# (EST-0027), and run flow_19's first ECO spent its time in failed buffer
# moves on routed nets (RSZ-0075).
repair_design -slew_margin $cts(slew_margin) -cap_margin $cts(cap_margin)
repair_timing -setup -setup_margin $eco(setup_margin) -sequence $eco(setup_sequence) -repair_tns $eco(repair_tns) -max_passes $place(repair_passes)
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)

# Long output-port wires split by buffer chains; these are the last moves of
# the session, since the new nets have no parasitics until they are routed
source flow/port_buffers.tcl
set out [open $report a]
puts $out "\nOutput ports over $eco(port_slew) ps of slew at SS, extracted:"
close $out
set port_buffers [buffer_long_ports $eco(port_slew) $eco(port_buffer_step) $eco(port_buffer_cell) $report]
set out [open $report a]
puts $out "Port buffers inserted: $port_buffers"
close $out

# Long wires into SRAM macro inputs split by buffer chains, likewise last
source flow/macro_buffers.tcl
set macro_buffers [buffer_long_macro_pins $eco(macro_pin_reach) $eco(macro_buffer_step) $eco(macro_buffer_cell) $report]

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

# Nets on a new, resized or moved cell, counted for the report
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
set out [open $report a]
puts $out "\nECO: [llength $changed] new or resized cells, [dict size $touched] nets on them"
close $out

# Every signal wire is taken out, and the design is routed globally again
# in full, as in the global-route stage, so that the router starts from
# guides that fit together: with only the touched nets routed globally
# again, incrementally, and every wire taken out, run flow_19's ECO router
# started from 116,835 violations (the route stage: 80,986) with seven
# times as many shorts, and still had 26,763 after five iterations.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
pin_access
global_route -congestion_iterations $routing(congestion_iterations) -verbose \
  -congestion_report_file $report_dir/6_4_eco_congestion.rpt
set out [open $report a]
puts $out "Wires taken out and routed globally again: $destroyed nets"
close $out

# Fill goes in ahead of the router, as in the route stage.
filler_placement $route(fill_cells)
check_placement -verbose
global_connect
write_db $stage_out
