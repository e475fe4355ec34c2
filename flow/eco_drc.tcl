# Last router markers after the ECO's detailed route
#
# The router can end with a marker that its later iterations do not clear.
# Run flow_19's ECO kept one M3 spacing marker through iterations 5 to 24,
# and again after the net was taken out and routed anew: a register's QN
# pin lay under the VSS via stack of an M5 strap, and the pin's only access
# ran 9 nm from the stack's M3 pad. So, for a marker between a signal net
# and a supply net, the cell whose pin on that net lies nearest the marker
# moves, with every other cell locked, until that pin lies eco(marker_clearance)
# um beside the marker; fill is taken out around the move and placed again.
# Then every signal net of the markers and of the moved cells loses its
# wires, gets a new guide from an incremental global route, and is routed
# again. Other nets keep their guides, and the leakage swap before this
# stage changed flavours only; the router routes every net from its guide
# and keeps no wire it finds, which on the same guides gives most nets
# their old wires (runs/flow_23_fix.rst). A database without markers passes through unchanged, and
# the stage fails if markers remain.

source flow/settings_late.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/6_4_2_eco_swap.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_4_eco.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
set markers_in [expr {[info exists ::env(MARKERS_IN)] ? $::env(MARKERS_IN) : "$report_dir/6_4_eco_drc.rpt"}]
set markers_out [expr {[info exists ::env(MARKERS_OUT)] ? $::env(MARKERS_OUT) : "$report_dir/6_4_eco_drc_fix.rpt"}]
read_db $stage_in
set_thread_count $route(threads)
set block [ord::get_db_block]

# Signal nets of the router's markers
if {![file exists $markers_in]} { error "no router report $markers_in" }
set in [open $markers_in]
set nets {}
set marker_list {}
set markers 0
set signals {}
set supplies {}
while {[gets $in line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
    set signals {}
    set supplies {}
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "marker net $name is not in $stage_in" }
      if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $name
      } else {
        lappend signals $name
        dict set nets $name $net
      }
    }
  } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    set dbu [$block getDbUnitsPerMicron]
    lappend marker_list [list $signals $supplies {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]]
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in $markers_in: $line"
  }
}
close $in
if {[llength $marker_list] != $markers} { error "$markers markers but [llength $marker_list] boxes in $markers_in" }
puts "router markers: $markers, signal nets on them: [dict size $nets]"
if {$markers && ![dict size $nets]} { error "markers in $markers_in name no signal net" }

if {[dict size $nets]} {
  set_routing_layers -signal [join $routing(signal) -] -clock [join $routing(clock) -]
  foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # Cells to move: per marker against a supply net, the cell whose pin on the
  # marker's signal net lies nearest the marker
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round($eco(marker_clearance) * $dbu)}]
  set movers {}
  foreach marker $marker_list {
    lassign $marker signals supplies x0 y0 x1 y1
    if {![llength $supplies]} continue
    set best {}
    foreach name $signals {
      foreach iterm [[dict get $nets $name] getITerms] {
        set box [$iterm getBBox]
        set dx [expr {max(0, max([$box xMin] - $x1, $x0 - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y1, $y0 - [$box yMax]))}]
        set distance [expr {hypot($dx, $dy)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $iterm]
        }
      }
    }
    if {![llength $best]} { error "no pin on the signal nets of a marker at ($x0 $y0)" }
    set iterm [lindex $best 1]
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ni {PLACED LOCKED}} { error "[$inst getName] cannot move: [$inst getPlacementStatus]" }
    set box [$iterm getBBox]
    # Shift left or right, whichever is shorter, so that the pin clears the marker
    set left [expr {($x0 - $clearance) - [$box xMax]}]
    set right [expr {($x1 + $clearance) - [$box xMin]}]
    set shift [expr {abs($left) < abs($right) ? $left : $right}]
    lappend movers [list $inst $iterm $x0 $x1 $shift]
    puts [format "moving %s (%s) by %.3f um: pin %s at %.3f-%.3f um, marker at %.3f-%.3f um" [$inst getName] \
      [[$inst getMaster] getName] [expr {$shift / double($dbu)}] [[$iterm getMTerm] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
  }

  if {[llength $movers]} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    # A thin placement blockage keeps the legalizer from putting the cell
    # back: every origin that would leave the pin within the clearance, in
    # the cell's row and three rows on either side (the strap's via stacks
    # repeat on every rail), overlaps it.
    set blockages {}
    foreach mover $movers {
      lassign $mover inst iterm x0 x1 shift
      lassign [$inst getLocation] x y
      set offset [expr {[[$iterm getBBox] xMin] - $x}]
      set edge [expr {$x1 + $clearance - $offset}]
      set height [expr {[[$inst getMaster] getHeight]}]
      lappend blockages [odb::dbBlockage_create $block [expr {$edge - 10}] [expr {$y - 3 * $height}] $edge [expr {$y + 4 * $height}]]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $shift}] $y
    }
    detailed_placement
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach mover $movers {
      lassign $mover inst iterm x0 x1 shift
      set box [$iterm getBBox]
      set gap [expr {max($x0 - [$box xMax], [$box xMin] - $x1)}]
      puts [format "%s now at %.3f um, pin clears the marker by %.3f um" [$inst getName] \
        [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {$gap / double($dbu)}]]
      if {$gap < $clearance / 2} { error "[$inst getName] was legalized back beside the marker" }
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    filler_placement $route(fill_cells)
    check_placement -verbose
  }

  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "wires taken out: $name ([llength [$net getITerms]] pins)"
  }
  global_route -end_incremental
  detailed_route -output_drc $markers_out -droute_end_iter $route(end_iteration) -verbose 1
  set in [open $markers_out]
  set left [regexp -all -line {^violation type:} [read $in]]
  close $in
  puts "router markers after the repair: $left"
  if {$left} { error "$left router markers left ($markers_out)" }
  global_connect
}

write_db $stage_out
