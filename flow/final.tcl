# Final database, netlist, DEF and parasitics, with timing and clock reports

source flow/settings_late.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/6_5_fix.odb"}]
set final [expr {[info exists ::env(STAGE_OUT)] ? [file rootname $::env(STAGE_OUT)] : "build/flow/6_final"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
read_db $stage_in
set ::clock_tree_built 1
source flow/timing.tcl
set_thread_count $route(threads)
global_connect

# The resizer names a clone by prefixing the original's full name
# (clone_1_u_hop_ingest/u_gate/u_icg, and its net clonenet_1_...), so the
# first part of the name reads as a module instance that does not exist,
# and a SPEF reader drops the net's parasitics (STA-1650, run flow_19). The
# prefix moves behind the last hierarchy separator.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  set name [$object getName]
  if {[regexp {^(clone(?:net)?_[0-9]+_)(.*/)([^/]+)$} $name -> prefix path leaf]} {
    $object rename $path$prefix$leaf
    incr renamed
  }
}
puts "clone names moved below their hierarchy: $renamed"

write_db $final.odb
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v

# Parasitics of the routed wires, one SPEF for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef

# Reports with the extracted parasitics (report.tcl would estimate them again)
set report $report_dir/6_final.rpt
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1 > $report
set out [open $report a]
foreach clock {clk_core clk_byp clk_reg} {
  set paths [find_timing_paths -path_delay max -scenes slow -path_group $clock -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $out "worst setup slack at the slow corner, $clock: $slack ps"
}
foreach clock {clk_core clk_byp clk_reg} {
  set paths [find_timing_paths -path_delay min -scenes fast -path_group $clock -sort_by_slack -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $out "worst hold slack at the fast corner, $clock: $slack ps"
}
close $out
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10 >> $report
source flow/area.tcl
report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded -digits 1 >> $report

set clock_report $report_dir/6_final_clocks.rpt
source scripts/clock_report.tcl
