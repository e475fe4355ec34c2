# Timing-driven global placement, repair and detailed placement

source flow/settings.tcl
read_db build/flow/4_scan.odb
source flow/timing.tcl
set_thread_count $place(threads)
set_dont_use $place(dont_use)

# Ties
# Each constant load gets its own tie cell near it, ahead of placement.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

# Global placement
remove_buffers
global_placement -timing_driven -routability_driven -density $place(density)

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
write_db build/flow/5_1_global.odb
detailed_placement

# Setup repair at the slow corner, with ideal clocks until the tree is built
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db build/flow/5_place.odb

# Reports
estimate_parasitics -placement
set report build/flow/reports/5_place.rpt
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $report
set out [open $report a]
foreach clock {clk_core clk_byp clk_reg} {
  set paths [find_timing_paths -path_delay max -scenes slow -to [get_clocks $clock] -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $out "worst setup slack at the slow corner, $clock: $slack ps"
}
close $out
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10 >> $report
source flow/area.tcl
