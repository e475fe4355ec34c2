# Detailed placement and setup repair at the slow corner

source flow/settings.tcl
read_db build/flow/5_1_global.odb
source flow/timing.tcl
set_thread_count $place(threads)
set_dont_use $place(dont_use)

detailed_placement

# Setup repair, with ideal clocks until the tree is built
# Passes are capped, because the remaining misses are the RTL's to fix.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns $place(repair_tns) -max_passes $place(repair_passes)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db build/flow/5_place.odb

set report build/flow/reports/5_place.rpt
source flow/report.tcl

# Congestion, from a trial global route that is not saved
set_global_routing_layer_adjustment [join $routing(signal) -] 0.25
global_route -allow_congestion -congestion_iterations 0 -verbose \
  -congestion_report_file build/flow/reports/5_place_congestion.rpt

set markers 0
set stream [open build/flow/reports/5_place_congestion.rpt]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $stream
set out [open $report a]
puts $out "overflowing gcells after one global route pass: $markers"
close $out
