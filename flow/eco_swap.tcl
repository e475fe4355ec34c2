# Last setup misses after the fix stage, by threshold flavour alone
#
# A flavour swap keeps each cell's footprint and pins, so every wire stays
# as routed and the extracted parasitics hold; nothing is routed again.
# This runs in a session of its own on the fix stage's database and the
# SPEF extracted from it. The resizer's swap calls the global router's
# change callback, which needs the router's incremental state (run
# flow_23: a crash in GlobalRouter::addDirtyNet without it), so that state
# is opened and left without a route. The stage fails if a swap leaves a
# hold miss that was not there before.

source flow/settings_late.tcl
source flow/settings_eco.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/6_5_1_fix_drc.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_5_fix.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
set spef [file rootname $stage_in].spef
if {![file exists $spef]} { error "no extracted parasitics $spef" }
read_db $stage_in
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_thread_count $route(threads)
set_dont_use $place(dont_use)
read_spef -corner slow $spef
read_spef -corner fast $spef

set report $report_dir/6_5_swap.rpt
set out [open $report w]
puts $out "Before the swap, extracted parasitics:"
close $out
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
set hold_before [sta::worst_slack -min]

global_route -start_incremental
repair_timing -setup -setup_margin $eco(swap_setup_margin) -sequence vt_swap -max_passes $place(repair_passes)

set out [open $report a]
puts $out "\nAfter the swap:"
close $out
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
set hold_after [sta::worst_slack -min]
if {$hold_after < 0.0 && $hold_after < $hold_before} {
  error "the swap left hold at [format %.1f $hold_after] ps (before: [format %.1f $hold_before] ps)"
}
write_db $stage_out
