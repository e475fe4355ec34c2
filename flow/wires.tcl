# Detailed wires taken out ahead of a detailed route on a routed database
# (flow/eco_fix.tcl, flow/eco_route.tcl). A net whose wires are taken out
# keeps its global-route guide, from which the router routes it again.

# Signal nets on a cell's pins: no supply and no special net
proc wire_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# Signal nets of every cell whose outline lies within reach (um) of the
# outline of one of the given cells, the given cells included, as a dict of
# net id to net. Macros count as neither.
proc wire_nets_near {block insts reach} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set bin_size [expr {10 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
      for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  set nets [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        if {![dict exists $bins $bx,$by]} continue
        foreach other [dict get $bins $bx,$by] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
          foreach net [wire_signal_nets $other] {
            dict set nets [$net getId] $net
          }
        }
      }
    }
  }
  return $nets
}

# Takes out the detailed wires of the nets of a dict of net id to net;
# returns how many nets had wires
proc wire_take_out {nets} {
  set cleared 0
  dict for {id net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}
