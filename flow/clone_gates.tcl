# Register gates cloned by place
#
# Sourced by flow/scan_stitch.tcl on the placed design, before the chains
# are stitched, so that the stitcher groups each clone's registers as a
# group of their own and a chain's links stay below one gate.
#
# The path estimator's register file has 40 gates of 50 registers each, and
# its read selects place each word's bits across the whole file, so every
# gate sat at the file's centre. In run flow_19 the tree gave each a root
# buffer and four leaf buffers there, and the 40 root nets, leaving the same
# few gcells, looped 40 to 50 um beyond their pins from the global route on
# (clock-pin slew 101 ps at TT, and hold misses on scan paths below one gate;
# runs/flow_19_clock_routes.rst). A gate that drives registers only, and
# whose registers span more than clone(span) um (half perimeter), is
# cloned: its registers are halved across the longer side of each part's
# box until every part spans at most that or one holds fewer than twice
# clone(min), and each part gets a copy of the gate on the same clock,
# enable and test-enable nets, at the centre of its own part (the tree
# stage centres every gate on its sinks again). The branching then lies
# above the gates, where the tree builder balances it, and every gate's own
# net stays local.
source flow/settings_late.tcl

proc sink_box {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Parts are halved level by level, all parts of a gate at once, so that they
# stay of one size and their subtrees of one depth: in a first trial that
# halved each part on its own, an aligner gate's parts held 8 to 70
# registers, and the unequal subtrees spread the registers' arrivals.
proc split_sinks {items limit min_count} {
  set parts [list $items]
  while 1 {
    set wide 0
    foreach part $parts {
      if {[llength $part] < 2 * $min_count} {
        return $parts
      }
      lassign [sink_box $part] x0 y0 x1 y1
      if {($x1 - $x0) + ($y1 - $y0) > $limit} { set wide 1 }
    }
    if {!$wide} {
      return $parts
    }
    set halves {}
    foreach part $parts {
      lassign [sink_box $part] x0 y0 x1 y1
      set index [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
      set sorted [lsort -integer -index $index $part]
      set half [expr {[llength $sorted] / 2}]
      lappend halves [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set parts $halves
  }
}

# SRAM gates stay as they are: each drives one macro.
set block [ord::get_db_block]
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend sram_gates [$iterm getInst]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set clone_limit [expr {round($clone(span) * $dbu)}]
set cloned_gates 0
set clones 0
set clone_log {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $sram_gates $inst] >= 0} continue
  # The bypass stage gates stand where the placement stage put them, in their
  # columns with their registers, and are left as planned (clone(skip)).
  set skip 0
  foreach pattern $clone(skip) {
    if {[string match $pattern [$inst getName]]} { set skip 1 }
  }
  if {$skip} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set items {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {![regexp {^(S?DFF|SDF|ASYNC_DFF)} [$master getName]]} {
      set registers_only 0
      break
    }
    set box [$sink getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {!$registers_only || [llength $items] == 0} continue
  set parts [split_sinks $items $clone_limit $clone(min)]
  if {[llength $parts] < 2} continue
  lassign [sink_box $items] x0 y0 x1 y1
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set sizes {}
  for {set part 1} {$part < [llength $parts]} {incr part} {
    set name "[$inst getName]_part$part"
    set clone_inst [odb::dbInst_create $block [$inst getMaster] $name]
    foreach {pin input_net} $inputs {
      [$clone_inst findITerm $pin] connect $input_net
    }
    set clone_net [odb::dbNet_create $block ${name}_gclk]
    $clone_net setSigType CLOCK
    [$clone_inst findITerm GCLK] connect $clone_net
    foreach item [lindex $parts $part] {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign [sink_box [lindex $parts $part]] px0 py0 px1 py1
    $clone_inst setLocation [expr {($px0 + $px1) / 2 - [[$inst getMaster] getWidth] / 2}] \
      [expr {($py0 + $py1) / 2 - [[$inst getMaster] getHeight] / 2}]
    $clone_inst setPlacementStatus PLACED
    lappend sizes [llength [lindex $parts $part]]
    incr clones
  }
  incr cloned_gates
  lappend clone_log [format "%s: %d registers over %.1f um, %d parts (%s)" [$inst getName] [llength $items] \
    [expr {(($x1 - $x0) + ($y1 - $y0)) / double($dbu)}] [llength $parts] \
    [join [concat [llength [lindex $parts 0]] $sizes] " "]]
}
puts "register gates cloned by place: $cloned_gates gates, $clones clones"
puts [join $clone_log "\n"]
