# Buffer chains on long wires into SRAM macro inputs
#
# The hop SRAMs' write muxes and their buffers are placed where their
# sources meet, not beside their macro: on run flow_21 after its ECO the
# write data of hop SRAMs 6 and 7 came from cells in the channel of pair
# 2-3 and the hop stream gap, 60 to 140 um west of the pins in the channel
# of pair 6-7 (125 and 132 pins). The wire into hop SRAM 6's wd_in[23],
# 104 um from a BUFx5, took 124 ps with 281 ps of slew at the pin, and the
# full route after the ECO's repair made it the worst setup path of the
# block (-101.9 ps at SS).
#
# A macro input whose driver lies more than reach um from the pin gets a
# chain of buffers: the first just outside the macro on the pin's side,
# the others evenly spaced on the straight line back to the driver, no
# two more than step um apart, each before one load only. Detailed
# placement legalizes them (a point over a macro moves to the nearest free
# site, a channel or the row's gap), and the full global and detailed
# routes that follow route the new nets. Returns the number of buffers.

proc buffer_long_macro_pins {reach step cell_name {report ""}} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set lib_cell [lindex [get_lib_cells -quiet */$cell_name] 0]
  if {$lib_cell eq ""} { error "no buffer cell $cell_name" }
  set inserted 0
  set pins 0
  set jobs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set mx0 [expr {[$box xMin] / $dbu}]
    set my0 [expr {[$box yMin] / $dbu}]
    set mx1 [expr {[$box xMax] / $dbu}]
    set my1 [expr {[$box yMax] / $dbu}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      # A macro input driven from a port or by nothing is left alone
      if {$driver eq ""} continue
      set pbox [$iterm getBBox]
      set px [expr {([$pbox xMin] + [$pbox xMax]) / 2.0 / $dbu}]
      set py [expr {([$pbox yMin] + [$pbox yMax]) / 2.0 / $dbu}]
      lassign [$driver getAvgXY] ok dx dy
      if {!$ok} { lassign [[$driver getInst] getLocation] dx dy }
      set dx [expr {$dx / $dbu}]
      set dy [expr {$dy / $dbu}]
      set length [expr {abs($px - $dx) + abs($py - $dy)}]
      if {$length <= $reach} continue
      # The pin's side is the macro edge nearest its centre; the first
      # buffer stands one micron outside it
      set sides [list [expr {$px - $mx0}] west [expr {$mx1 - $px}] east \
        [expr {$py - $my0}] south [expr {$my1 - $py}] north]
      set side [lindex [lsort -real -stride 2 -index 0 $sides] 1]
      switch $side {
        west  { set x0 [expr {$mx0 - 1.0}]; set y0 $py }
        east  { set x0 [expr {$mx1 + 1.0}]; set y0 $py }
        south { set x0 $px; set y0 [expr {$my0 - 1.0}] }
        north { set x0 $px; set y0 [expr {$my1 + 1.0}] }
      }
      set span [expr {abs($x0 - $dx) + abs($y0 - $dy)}]
      set count [expr {max(1, int(ceil($span / double($step))))}]
      lappend jobs [list [$inst getName] [[$iterm getMTerm] getName] $x0 $y0 $dx $dy $count $length]
    }
  }
  foreach job $jobs {
    lassign $job macro mterm x0 y0 dx dy count length
    set load [get_pins -quiet "[regsub -all {\\} $macro {}]/$mterm"]
    if {[llength $load] != 1} {
      set load [get_pins -quiet "$macro/$mterm"]
    }
    if {[llength $load] != 1} { error "macro pin $macro/$mterm not found" }
    set name [regsub -all {[^A-Za-z0-9]} "[regsub -all {\\} $macro {}]_$mterm" _]
    for {set k 0} {$k < $count} {incr k} {
      set f [expr {double($k) / $count}]
      set x [expr {$x0 + $f * ($dx - $x0)}]
      set y [expr {$y0 + $f * ($dy - $y0)}]
      set new [insert_buffer -buffer_cell $lib_cell -load_pins $load -location [list $x $y] \
        -buffer_name "macro_buf_${name}_$k"]
      if {$new eq "" || $new eq "NULL"} { error "no buffer inserted before [get_full_name $load]" }
      if {[catch {$new getName} new_name]} { set new_name [get_full_name $new] }
      set load [get_pins $new_name/A]
      incr inserted
    }
    incr pins
    if {$report ne ""} {
      set out [open $report a]
      puts $out [format "Macro pin %s/%s: driver %.1f um away, %d buffers from (%.1f, %.1f) to (%.1f, %.1f)" \
        [regsub -all {\\} $macro {}] $mterm $length $count $x0 $y0 $dx $dy]
      close $out
    }
  }
  if {$report ne ""} {
    set out [open $report a]
    puts $out "Macro pins over $reach um from their drivers: $pins, buffers inserted: $inserted"
    close $out
  }
  return $inserted
}
