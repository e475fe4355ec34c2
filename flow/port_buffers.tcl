# Buffer chains on long output-port wires
#
# repair_design sizes a port's driver but does not split the port's own
# wire, so a scan chain that ends far from its edge pin drives a long wire
# whose far end misses the output ports' slew limit (run flow_21 routed:
# scan_out[12] at 1,384.9 ps, its driver a BUFx24 beside the chain's last
# register in the east of the core, its wire 91.5 fF to the south edge).
# A long port wire also defeats the timing view: write_timing_model's arcs
# hold the port's own wire, so the view gives output pins no capacitance,
# and the arc of a port with a long wire then reads early (run flow_21
# after its ECO: scan_out[0], [1] and [15], 228, 247 and 123 um from their
# drivers, up to 1.3% early at SS).
#
# An output port whose slew at the slow corner is over the limit, or whose
# driver lies more than one step from its pin, gets a chain of buffers from
# its pin back towards its driver, one every step um along a path that runs
# first along the port's edge, just inside the core, and then straight in
# to the driver (for the south-edge scan ports this keeps the chain out of
# the bypass columns). Detailed placement legalizes them, and the full
# global and detailed routes that follow route the new nets. Returns the
# number of buffers.

proc port_slew {port} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $port $property]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}

# Pin centre and driver of an output port, um: {px py dx dy}
proc port_ends {block name} {
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "output port $name has no cell driver" }
  set bbox [$bterm getBBox]
  set px [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
  set py [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
  lassign [$driver getAvgXY] ok dx dy
  if {!$ok} { lassign [[$driver getInst] getLocation] dx dy }
  return [list $px $py [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
}

proc buffer_long_ports {limit step cell_name {report ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set cx0 [expr {[$core xMin] / double($dbu)}]
  set cy0 [expr {[$core yMin] / double($dbu)}]
  set cx1 [expr {[$core xMax] / double($dbu)}]
  set cy1 [expr {[$core yMax] / double($dbu)}]
  set die [$block getDieArea]
  set ex0 [expr {[$die xMin] / double($dbu)}]
  set ey0 [expr {[$die yMin] / double($dbu)}]
  set ex1 [expr {[$die xMax] / double($dbu)}]
  set ey1 [expr {[$die yMax] / double($dbu)}]
  set lib_cell [lindex [get_lib_cells -quiet */$cell_name] 0]
  if {$lib_cell eq ""} { error "no buffer cell $cell_name" }
  set inserted 0
  set ports {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} continue
    set slew [port_slew $port]
    lassign [port_ends $block [get_full_name $port]] px py dx dy
    if {$slew > $limit || abs($px - $dx) + abs($py - $dy) > $step} { lappend ports $port $slew }
  }
  foreach {port slew} $ports {
    set name [get_full_name $port]
    lassign [port_ends $block $name] px py dx dy
    # The path runs along the port's edge, just inside the core, to the
    # driver's abscissa (or ordinate), then straight in to the driver
    set x_in [expr {max($cx0 + 1.0, min($cx1 - 1.0, $px))}]
    set y_in [expr {max($cy0 + 1.0, min($cy1 - 1.0, $py))}]
    if {abs($py - $ey0) < 1.0 || abs($py - $ey1) < 1.0} {
      set path [list $x_in $y_in $dx $y_in $dx $dy]
    } elseif {abs($px - $ex0) < 1.0 || abs($px - $ex1) < 1.0} {
      set path [list $x_in $y_in $x_in $dy $dx $dy]
    } else {
      error "output port $name does not lie on the die's edge"
    }
    # Points every step um from the pin back towards the driver
    set points {}
    set travelled 0.0
    set next 0.0
    lassign $path x0 y0
    foreach {x1 y1} [lrange $path 2 end] {
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      while {$next <= $travelled + $length && $length > 0} {
        set f [expr {($next - $travelled) / $length}]
        lappend points [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]
        set next [expr {$next + $step}]
      }
      set travelled [expr {$travelled + $length}]
      set x0 $x1
      set y0 $y1
    }
    # The last point lies within one step of the driver, which drives it
    if {[llength $points] > 2} { set points [lrange $points 0 end-2] }
    # Each buffer goes before one load only: first the port, then the
    # buffer placed before it. A port net may also feed cells beside its
    # driver (run flow_21: scan_out[12] also feeds a slew buffer of the
    # covariance window), and those stay on the driver's net.
    set count 0
    set load $port
    foreach {x y} $points {
      set buffer_name "port_buf_[regsub -all {[^A-Za-z0-9]} $name _]_$count"
      set new [insert_buffer -buffer_cell $lib_cell -load_pins $load -location [list $x $y] -buffer_name $buffer_name]
      if {$new eq "" || $new eq "NULL"} { error "no buffer inserted before [get_full_name $load]" }
      if {[catch {$new getName} new_name]} { set new_name [get_full_name $new] }
      set inst [$block findInst $new_name]
      if {$inst eq "NULL"} { error "buffer $new_name not found" }
      set load [get_pins $new_name/A]
      incr count
      incr inserted
    }
    set line [format "Port %s: slew %.1f ps, %d buffers from (%.1f, %.1f) back to the driver at (%.1f, %.1f)" \
      $name $slew $count $px $py $dx $dy]
    puts $line
    if {$report ne ""} {
      set out [open $report a]
      puts $out $line
      close $out
    }
  }
  return $inserted
}
