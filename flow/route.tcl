# Detailed route, fill cells and antenna check

source flow/settings_late.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/6_2_grt.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_3_route.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
read_db $stage_in
set_thread_count $route(threads)

# A time-boxed run may stop the router after fewer iterations.
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set route(end_iteration) $::env(ROUTE_END_ITERATION)
}

# Fill goes in ahead of the router, so that no filler or decap lands on a wire.
filler_placement $route(fill_cells)
check_placement -verbose

# Signals and clocks stay on M2 to M7; M8 and M9 carry only the grid.
set_routing_layers -signal [join $routing(signal) -] -clock [join $routing(clock) -]
detailed_route \
  -output_drc $report_dir/6_3_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1

global_connect
check_antennas -report_file $report_dir/6_3_antennas.rpt

write_db $stage_out
