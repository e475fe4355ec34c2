# Last setup misses after the fix stage, by threshold flavour alone
#
# A flavour swap keeps each cell's footprint and pins, so every wire stays
# as routed and the extracted parasitics hold; nothing is routed again.
# This runs in a session of its own on the fix stage's database and the
# SPEF extracted from it. The swaps are made with replace_cell, as the
# leakage swap does (flow/vt_swap.tcl), and not by repair_timing: its
# swap sequence also sized cells up in place, over their neighbours, and
# took the wires off every net of each cell it changed. The Makefile holds
# the result to its input with flow/keep_wires.tcl. The stage fails if a
# swap leaves a hold miss that was not there before.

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

# Next faster flavour of the same footprint
set faster [dict create R L L SL]

# Logic cells on the worst path to each endpoint within the margin
proc swap_candidates {margin faster} {
  set cells [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [dict exists $cells [get_full_name $cell]]} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour] || ![dict exists $faster $flavour]} continue
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master]} continue
      set target [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get $faster $flavour]] 0]
      if {$target eq ""} continue
      dict set cells [get_full_name $cell] [list $cell [get_lib_cells -of_objects $cell] $target]
    }
  }
  return $cells
}

# Rounds of one flavour step each. A round is taken back when it leaves
# setup WNS or TNS worse, or a hold miss worse than before the stage.
set swap_rounds 4
set swapped_total 0
set log {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set cells [swap_candidates $eco(swap_setup_margin) $faster]
  if {[dict size $cells] == 0} break
  dict for {name entry} $cells {
    lassign $entry cell from to
    replace_cell $cell $to
  }
  set hold [sta::worst_slack -min]
  set line [format "round %d: %d cells one flavour faster; WNS %.1f ps, TNS %.1f ps, hold %.1f ps" \
    $round [dict size $cells] [sta::worst_slack -max] [sta::total_negative_slack -max] $hold]
  if {[sta::worst_slack -max] < $wns || [sta::total_negative_slack -max] < $tns
      || ($hold < 0.0 && $hold < $hold_before)} {
    dict for {name entry} $cells {
      lassign $entry cell from to
      replace_cell $cell $from
    }
    append line [format "; undone: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
    lappend log $line
    break
  }
  incr swapped_total [dict size $cells]
  lappend log $line
}

set out [open $report a]
puts $out [join $log "\n"]
puts $out "cells swapped: $swapped_total"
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
