# Detailed route after the ECO or the fix stage's repair: every net from its
# guides, as in the route stage, with the fill placed ahead of it.
#
# Nets that keep their detailed wires from the earlier route can leave a pin
# without an access point for the router, which then stops with DRT-1231.
# flow/eco_route.sh runs this session again on the same input with the pins
# that the router named, listed in the file ROUTE_CLEAR_PINS (one pin a
# line, as the router writes it): the signal nets of each named pin's cell
# and of every cell within eco(neighbour_reach) um of it lose their wires
# first and keep their guides. With ROUTE_CLEAR_ALL = 1 every signal net
# loses its wires.

source flow/settings_late.tcl
source flow/settings_eco.tcl
source flow/wires.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/6_4_0_eco_grt.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_4_1_eco_route.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
set report_name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : "6_4_eco"}]
read_db $stage_in
set_thread_count $route(threads)
set block [ord::get_db_block]

set report $report_dir/${report_name}_wires.rpt
set out [open $report w]
if {[info exists ::env(ROUTE_CLEAR_ALL)] && $::env(ROUTE_CLEAR_ALL) eq "1"} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getId] $net
  }
  puts $out "Every signal net's wires taken out: [wire_take_out $nets] nets, their guides kept"
} elseif {[info exists ::env(ROUTE_CLEAR_PINS)] && $::env(ROUTE_CLEAR_PINS) ne ""} {
  set in [open $::env(ROUTE_CLEAR_PINS)]
  set cells {}
  while {[gets $in pin] >= 0} {
    set pin [string trim $pin]
    if {$pin eq ""} continue
    set cut [string last / $pin]
    if {$cut < 0} { error "pin name without a cell: $pin" }
    set name [string range $pin 0 [expr {$cut - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
    if {$inst eq "NULL"} { error "no cell $name in $stage_in for the pin $pin" }
    if {[$inst findITerm [string range $pin [expr {$cut + 1}] end]] eq "NULL"} { error "no pin $pin in $stage_in" }
    lappend cells $inst
    puts $out "Pin without access point in an earlier session: $pin"
  }
  close $in
  if {![llength $cells]} { error "no pin in $::env(ROUTE_CLEAR_PINS)" }
  set cleared [wire_take_out [wire_nets_near $block $cells $eco(neighbour_reach)]]
  puts $out "Wires taken out of $cleared nets of the cells within $eco(neighbour_reach) um of the\
    [llength [lsort -unique $cells]] named cells, their guides kept"
} else {
  puts $out "No wires taken out in this session"
}
close $out

set_routing_layers -signal [join $routing(signal) -] -clock [join $routing(clock) -]
detailed_route \
  -output_drc $report_dir/${report_name}_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1

global_connect
check_antennas -report_file $report_dir/${report_name}_antennas.rpt

# Written before any extraction, which drops the router's patches
write_db $stage_out
