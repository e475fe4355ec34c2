# Abstract LEF of the block: outline, pins, supply pins on M8 and M9, obstructions

source flow/settings.tcl
set views $::env(VIEWS_DIR)
set_thread_count $::env(VIEWS_THREADS)

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Supply pins on M8
# The grid brings VDD and VSS out as pins on M9 only, so each M8 strap of a
# supply net becomes a pin shape of that net here. The database is not written.
set m8 [$tech findLayer M8]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} { error "[$net getName] has [llength $bterms] block terminals" }
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getWireShapeType] ne "STRIPE"} continue
      set pin [odb::dbBPin_create [lindex $bterms 0]]
      odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {!$straps} { error "[$net getName] has no M8 strap" }
  puts "[$net getName]: $straps M8 straps added as pins"
}

# Raw abstract
file mkdir $views/work
set raw $views/work/${design}.raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# Obstructions
# The raw abstract covers every layer in full, pins included. We keep one
# cover for each layer from M1 to the top signal layer and cut it open over
# each signal pin, grown by the layer's spacing, so the pins stay reachable
# from outside. M8 and M9 carry nothing but the supply pins and get no cover.
proc subtract {outline holes} {
  lassign $outline x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set covered {}
    foreach hole $holes {
      if {[lindex $hole 1] <= $bottom && [lindex $hole 3] >= $top} {
        lappend covered [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set spans {}
    set x $x0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span left right
      if {$left > $x} { lappend spans [list $x $left] }
      set x [expr {max($x, $right)}]
    }
    if {$x < $x1} { lappend spans [list $x $x1] }
    set next {}
    foreach span $spans {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $bottom}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} { lappend rects [list [lindex $span 0] $start [lindex $span 1] $bottom] }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $y1]
  }
  return $rects
}

set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set top_signal [[$tech findLayer [lindex $routing(signal) end]] getRoutingLevel]
set dbu [$block getDbUnitsPerMicron]
set obstructions "  OBS\n"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_signal} continue
  set grow [$layer getSpacing]
  set holes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lappend holes [list [expr {max([$box xMin] - $grow, [$die xMin])}] [expr {max([$box yMin] - $grow, [$die yMin])}] \
          [expr {min([$box xMax] + $grow, [$die xMax])}] [expr {min([$box yMax] + $grow, [$die yMax])}]]
      }
    }
  }
  append obstructions "    LAYER [$layer getName] ;\n"
  foreach rect [subtract $outline $holes] {
    append obstructions "     RECT  [join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}]] ;\n"
  }
  puts "[$layer getName]: [llength $holes] pin openings"
}
append obstructions "  END\n"

set in [open $raw]
set text [read $in]
close $in
set first [string first "\n  OBS\n" $text]
set last [string first "\nEND $design\n" $text]
if {$first < 0 || $last < $first} { error "no obstruction section in $raw" }
set out [open $views/$design.lef w]
puts -nonewline $out "[string range $text 0 $first]$obstructions[string range $text $last+1 end]"
close $out
