# Leakage recovery on the routed wires after the ECO
#
# A threshold-flavour swap keeps each cell's footprint and pins, so the wires
# stay as routed and their extracted parasitics hold. This runs in a session
# of its own, on the ECO's database and the SPEF extracted from it, because
# extract_parasitics drops the router's patches from the database in memory,
# so nothing may be written after it in the same session. A round that
# leaves setup worse than before it, beyond eco(swap_wns_tolerance) on a
# missed WNS, is undone (flow/vt_swap.tcl).

source flow/settings_late.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/6_4_1_eco_route.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_4_2_eco_swap.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
set spef [file rootname $stage_in].spef
if {![file exists $spef]} { error "no extracted parasitics $spef" }
read_db $stage_in
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_thread_count $route(threads)
read_spef -corner slow $spef
read_spef -corner fast $spef

source flow/vt_swap.tcl
vt_swap $eco(vt_swap_rounds) {} 1 $eco(swap_wns_tolerance)
set report $report_dir/6_4_eco_leakage.rpt
set out [open $report w]
puts $out "Leakage recovery on the routed wires, extracted parasitics:"
puts $out [join $vt_swap(log) "\n"]
close $out
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
write_db $stage_out
