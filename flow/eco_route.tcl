# Detailed route after the ECO or the fix stage's repair: every net from its
# guides, as in the route stage, with the fill placed ahead of it

source flow/settings_late.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/6_4_0_eco_grt.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_4_1_eco_route.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
set report_name [expr {[info exists ::env(REPORT_NAME)] ? $::env(REPORT_NAME) : "6_4_eco"}]
read_db $stage_in
set_thread_count $route(threads)

set_routing_layers -signal [join $routing(signal) -] -clock [join $routing(clock) -]
detailed_route \
  -output_drc $report_dir/${report_name}_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1

global_connect
check_antennas -report_file $report_dir/${report_name}_antennas.rpt

# Written before any extraction, which drops the router's patches
write_db $stage_out
