# Stage report: worst paths and slack by clock at the slow corner, design
# rules, utilization and Vt mix, written to $report

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $report

set out [open $report a]
foreach clock {clk_core clk_byp clk_reg} {
  set paths [find_timing_paths -path_delay max -scenes slow -path_group $clock -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $out "worst setup slack at the slow corner, $clock: $slack ps"
}
close $out
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10 >> $report
source flow/area.tcl
