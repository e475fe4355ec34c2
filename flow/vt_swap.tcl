# Leakage: threshold-voltage swap by slack
#
# At the targets' corner (SS, 100 C) an SLVT cell leaks about 6.3 times as
# much as its LVT twin, and an LVT cell about 6.4 times as much as its RVT
# twin (NAND2x1: 77.6, 12.3 and 1.9 nW). Run flow_09's clk_core cells leaked
# 7.1 mW in the idle window, 5.7 mW of it in SLVT cells, and idle power
# needs 3.9 mW or less. Power recovery by the resizer gave 7% of leakage in
# run flow_13, so this stage swaps by slack directly.
#
# Each round takes every logic cell of one flavour whose worst setup slack
# at its outputs is above the round's threshold and swaps it to the slower
# flavour of the same footprint. Slack is read again before each round, so a
# path that lost slack in one round takes part in the next only if it still
# has enough. Sequential cells, clock gates and clock-tree cells keep their
# flavour. Hold only gains from slower cells. The caller repairs setup once
# afterwards, which may take a cell back where a path lost too much.
#
# A swap outside the resizer leaves the estimated parasitics of the swapped
# cells' nets stale, so the parasitics are estimated again before each
# round and before each figure of the log. Without that, run flow_19's
# second and third rounds read slack on stale parasitics and left WNS
# -161.7 ps where the rounds had logged -43.4 ps.
#
# Expects: a timed design; sets vt_swap(log).

proc vt_swap_leakage {} {
  set total 0.0
  with_output_to_variable report { report_power -scene slow -digits 6 }
  foreach line [split $report "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage all]} {
      set total $leakage
    }
  }
  return $total
}

proc vt_swap_round {from to threshold} {
  set swapped 0
  set kept 0
  set swaps {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_$from"] {
    set master [get_property $cell ref_name]
    if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]
        || [string match DHL* $master] || [string match DLL* $master] || [string match TIE* $master]} {
      continue
    }
    set target [regsub "_$from\$" $master "_$to"]
    set lib_cell [lindex [get_lib_cells -quiet */$target] 0]
    if {$lib_cell eq ""} {
      incr kept
      continue
    }
    set worst 1e30
    set on_clock 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $pin is_clock]} { set on_clock 1 }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} continue
      if {$slack < $worst} { set worst $slack }
    }
    if {$on_clock || $worst == 1e30 || $worst <= $threshold} continue
    lappend swaps $cell $lib_cell
  }
  # Every slack is read before the first swap: a swap invalidates timing,
  # and a query after it would time the design again.
  global vt_swap
  set vt_swap(last) {}
  foreach {cell lib_cell} $swaps {
    lappend vt_swap(last) $cell [get_lib_cells -of_objects $cell]
    replace_cell $cell $lib_cell
    incr swapped
  }
  return [list $swapped $kept]
}

# With undo set, a round is taken back cell by cell when setup TNS ends more
# than 1 ps worse than before it, or when WNS does: a met WNS must stay met,
# and a missed one may lose at most wns_tolerance ps. Run flow_19's ECO
# undid all five rounds with a tolerance of 0.05 ps, though its second and
# third rounds lowered TNS and cost 0.4 to 0.5 ps of WNS for 0.28 to 0.34 mW
# of leakage (runs/flow_19_eco.rst).
proc vt_swap {rounds {estimate {estimate_parasitics -global_routing}} {undo 0} {wns_tolerance 0.05}} {
  global vt_swap
  set vt_swap(log) {}
  eval $estimate
  set before [vt_swap_leakage]
  lappend vt_swap(log) [format "leakage at SS before the swap: %.4f mW" [expr {$before * 1e3}]]
  lappend vt_swap(log) [format "setup WNS before: %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  foreach {from to threshold} $rounds {
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    lassign [vt_swap_round $from $to $threshold] swapped kept
    eval $estimate
    set line [format "%s to %s above %s ps: %d cells swapped, %d without a twin; WNS %.1f ps, TNS %.1f ps, leakage %.4f mW" \
      $from $to $threshold $swapped $kept [sta::worst_slack -max] [sta::total_negative_slack -max] [expr {[vt_swap_leakage] * 1e3}]]
    set wns_floor [expr {$wns >= 0.0 ? 0.0 : $wns - $wns_tolerance}]
    if {$undo && ([sta::worst_slack -max] < $wns_floor || [sta::total_negative_slack -max] < $tns - 1.0)} {
      foreach {cell lib_cell} $vt_swap(last) {
        replace_cell $cell $lib_cell
      }
      eval $estimate
      append line [format "; undone: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
    }
    lappend vt_swap(log) $line
  }
}
