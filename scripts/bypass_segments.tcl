# Slack of the bypass bus's three segments (plan, Floorplan): byp_in ports
# to the stage 1 registers in the west column, stage 1 to the stage 2
# registers in the east column (the whole clk_byp cycle of the crossing),
# and stage 2 to the byp_out ports. Setup at the slow corner, hold at the
# fast one, with the functional constraints.
#
#   SEGMENTS_ODB     database (default build/flow/6_final.odb)
#   SEGMENTS_SPEF    its SPEF; without it, placement or global-route
#                    parasitics are estimated (SEGMENTS_ESTIMATE)
#   SEGMENTS_REPORT  report file (default build/checks/bypass_segments.rpt)
#
# Exits 1 when a segment has no timed path at either corner.

source flow/settings_late.tcl
set odb_file [expr {[info exists ::env(SEGMENTS_ODB)] ? $::env(SEGMENTS_ODB) : "build/flow/6_final.odb"}]
set report_file [expr {[info exists ::env(SEGMENTS_REPORT)] ? $::env(SEGMENTS_REPORT) : "build/checks/bypass_segments.rpt"}]
read_db $odb_file
set ::clock_tree_built 1
source flow/timing.tcl
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]
set_propagated_clock [all_clocks]
if {[info exists ::env(SEGMENTS_SPEF)]} {
  read_spef -corner slow $::env(SEGMENTS_SPEF)
  read_spef -corner fast $::env(SEGMENTS_SPEF)
  set parasitics "extracted ($::env(SEGMENTS_SPEF))"
} else {
  set source [expr {[info exists ::env(SEGMENTS_ESTIMATE)] ? $::env(SEGMENTS_ESTIMATE) : "placement"}]
  estimate_parasitics -$source
  set parasitics "estimated, $source"
}

set stage1 [get_cells -quiet {u_bypass_pipe/stage1_*}]
set stage2 [get_cells -quiet {u_bypass_pipe/stage2_* u_bypass_pipe/byp_out_*}]
set inputs [get_ports {byp_in_valid byp_in_data[*]}]
set outputs [get_ports {byp_out_valid byp_out_data[*]}]
if {[llength $stage1] == 0 || [llength $stage2] == 0} {
  puts "bypass_segments ERROR: no stage registers found"
  exit 1
}

proc worst {from to kind} {
  set path [find_timing_paths -from $from -to $to -path_delay $kind -group_path_count 1]
  if {[llength $path] == 0} {
    return ""
  }
  set path [lindex $path 0]
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out [open $report_file w]
puts $out "Bypass bus segments of $odb_file, parasitics $parasitics"
puts $out "stage 1 registers: [llength $stage1], stage 2 registers: [llength $stage2]"
puts $out [format "%-22s %-6s %9s  %s" segment check "slack ps" "worst path"]
set status 0
foreach {name from to} [list "input to stage 1" $inputs $stage1 "stage 1 to stage 2" $stage1 $stage2 \
    "stage 2 to output" $stage2 $outputs] {
  foreach {check kind} {setup max hold min} {
    set result [worst $from $to $kind]
    if {$result eq ""} {
      puts $out [format "%-22s %-6s %9s  %s" $name $check "none" "no timed path"]
      set status 1
      continue
    }
    lassign $result slack start end
    puts $out [format "%-22s %-6s %9.1f  %s -> %s" $name $check $slack $start $end]
  }
}
close $out
set in [open $report_file]
puts -nonewline [read $in]
close $in
exit $status
