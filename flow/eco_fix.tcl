# Fixes on the routed database: clock drivers, slew, setup and hold
# repaired on the extracted parasitics, long output-port and SRAM-input
# wires split by buffer chains, with the global route kept for every
# unchanged net
#
# The stage reads the detailed route (or, with FIX_FROM = eco in the
# Makefile, the ECO's database). The ECO routes the whole design globally
# again after its repair, and the detailed route from those new guides
# moves most wires: from run flow_21's route to run flow_22's ECO route 59%
# of the signal nets changed, and the worst hold went from +9.8 ps after
# the repair to -56.4 ps at SS, setup from +25.0 to -68.7 ps. Here only
# the nets of new, resized or moved cells are routed globally again
# (incrementally); every other net keeps its guide. A threshold-flavour
# swap keeps a cell's footprint and pins. The detailed router then routes
# every net from its guide, as it does in the route stage: it does not keep
# the wires it finds. From the same guides it gives most nets the same
# wires: on run flow_23, 57% of the signal nets came out identical and the
# wire length of the others changed by 38.6 mm in all (1,810.7 mm routed),
# against 162.7 mm from run flow_21's route to run flow_22's. The clock
# drivers, port chains and SRAM-input chains are those of the ECO
# (flow/eco.tcl); on a database that already has them they find nothing
# to do.

source flow/settings_late.tcl
source flow/settings_eco.tcl
source flow/wires.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/6_3_route.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_5_0_fix_grt.odb"}]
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

set spef_in [file rootname $stage_in].spef
if {![file exists $spef_in]} { error "no extracted parasitics $spef_in" }
read_spef -corner slow $spef_in
read_spef -corner fast $spef_in
set report $report_dir/6_5_fix.rpt
proc timing_summary {report title} {
  set out [open $report a]
  puts $out "\n$title"
  close $out
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -violators -max_count 5 >> $report
}
close [open $report w]
timing_summary $report "Before the fixes, extracted parasitics:"

# Cells as they stand
set block [ord::get_db_block]
proc footprint {master} {
  # The flavours of one cell share its layout: the name without the
  # flavour suffix, and the size
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} base
  return [list $base [$master getWidth] [$master getHeight]]
}
# Keyed by name: the database reuses the ids of removed cells (the fill)
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
remove_fillers

# Clock drivers sized for the routed wires, as in the ECO
source flow/clock_drivers.tcl
set sized [size_clock_drivers $eco(clock_slew)]
set out [open $report a]
puts $out "\nClock drivers sized for slew over $eco(clock_slew) ps at SS: $sized"
close $out

# Slew and capacitance first, then setup by flavour and size, then hold
repair_design -slew_margin $cts(slew_margin) -cap_margin $cts(cap_margin)
repair_timing -setup -setup_margin $eco(fix_setup_margin) -sequence $eco(setup_sequence) \
  -repair_tns $eco(repair_tns) -max_passes $place(repair_passes)
repair_timing -hold -hold_margin $eco(fix_hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
timing_summary $report "After the repairs (new nets on placement estimates):"

# Long output-port wires and long wires into SRAM inputs split by buffer
# chains, as in the ECO; these are the last moves, since the new nets have
# no parasitics until they are routed
source flow/port_buffers.tcl
set out [open $report a]
puts $out "\nOutput ports over $eco(port_slew) ps of slew at SS, extracted:"
close $out
set port_buffers [buffer_long_ports $eco(port_slew) $eco(port_buffer_step) $eco(port_buffer_cell) $report]
set out [open $report a]
puts $out "Port buffers inserted: $port_buffers"
close $out
source flow/macro_buffers.tcl
set macro_buffers [buffer_long_macro_pins $eco(macro_pin_reach) $eco(macro_buffer_step) $eco(macro_buffer_cell) $report]

# Cells that kept their footprint stay where they are; new and resized
# cells are legalized around them
set locked {}
foreach inst [$block getInsts] {
  set id [$inst getName]
  if {[info exists before($id)] && [lindex $before($id) 1] eq [footprint [$inst getMaster]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $route(fill_cells)
check_placement -verbose

# Nets on a new cell, or on one whose footprint, place or orientation
# changed, lose their wires and get a new guide
set new 0
set swapped 0
set resized 0
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend signal_nets $net }
  }
  # Fill, decap and tap cells have no signal pin and no wires to keep
  if {![llength $signal_nets]} continue
  set id [$inst getName]
  if {[info exists before($id)]} {
    lassign $before($id) name print x y orient
    set now [list [footprint $master] {*}[$inst getLocation] [$inst getOrient]]
    if {$now eq [list $print $x $y $orient]} {
      if {$name ne [$master getName]} { incr swapped }
      continue
    }
    incr resized
  } else {
    incr new
  }
  lappend changed $inst
  foreach net $signal_nets {
    dict set touched [$net getId] $net
  }
}
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set out [open $report a]
puts $out "\nFixes: $new new cells, $resized resized or moved, $swapped flavour swaps in place;\
  [dict size $touched] nets routed globally again, every other net on its guide"
close $out
set_routing_layers -signal [join $routing(signal) -] -clock [join $routing(clock) -]
global_route -end_incremental -congestion_report_file $report_dir/6_5_fix_congestion.rpt

# Nets of the cells beside a changed cell lose their old wires too and keep
# their guides: each cell within eco(neighbour_reach) um of a new, resized
# or moved cell gives up the wires of its signal nets (flow/wires.tcl).
# Where the router still stops on a pin without an access point (DRT-1231),
# the route session takes out more wires and routes again (flow/route.sh).
set cleared [wire_take_out [wire_nets_near $block $changed $eco(neighbour_reach)]]
set out [open $report a]
puts $out "Old wires taken out of $cleared nets of cells within $eco(neighbour_reach) um of a changed cell, their guides kept"
close $out
global_connect

# The next session (flow/eco_route.tcl) routes it in detail
write_db $stage_out
