# Clock trees, then setup and hold repair with propagated clocks
#
# Input and output default to the flow's own stages; STAGE_IN and STAGE_OUT
# let a trial run read and write elsewhere.

source flow/settings_late.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/5_2_stitch.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_1_cts.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
read_db $stage_in
source flow/timing.tcl
set_thread_count $place(threads)
set_dont_use $place(dont_use)

# SRAM clock pins
# Each SRAM is clocked by its own wrapper's gate. The gate's output net is
# taken off the tree here, so that the builder does not balance it as a macro
# tree against the registers; the gate's own clock pin stays a sink of the
# register tree and is moved up the tree below, once the tree exists.
set block [ord::get_db_block]
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend sram_gates [$iterm getInst]
    }
  }
}
puts "SRAM clock gates: [llength $sram_gates]"

# Register gates were cloned by place before the chains were stitched
# (flow/clone_gates.tcl, sourced by flow/scan_stitch.tcl); the loop below
# puts each clone at the centre of its own part.

# Clock cells out of the SRAM row
# The pair channels are 15 um wide and 84 um deep, and a clock wire from
# one of them to cells elsewhere crosses a macro on the upper layers. In run
# flow_26 the mean of the hop store gate's sinks, pulled west by the
# wrappers of hop SRAMs 0 and 1, put the gate in the channel of hop SRAMs 2
# and 3 while most of its registers sat in the hop gap east of SRAM 3; on
# global routes the wires between the gate, its taps and its first tree
# buffer ran three times their placement estimate, and the hop store's
# registers were clocked up to 180 ps after the aligner's at FF. A clock
# cell that would stand in a pair channel or on a macro goes to the row's
# southern edge below that point instead; the hop gap is open logic area
# and keeps its cells.
proc row_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The location {x y} of a cell's lower left corner, moved below the row if
# the cell would overlap a pair channel or a macro
proc out_of_row {x y width height} {
  set gap [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      return [list $x [expr {min($y, $y0 - $height - $gap)}]]
    }
  }
  return [list $x $y]
}
set ::row_boxes [row_boxes]

# Clock gates at the centre of their sinks
# Each gate's subtree starts at the gate, so a gate that the placer left at
# one side of its registers lengthens every path below it. SRAM gates stay
# beside their macro's clock pin.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $sram_gates $inst] >= 0} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation {*}[out_of_row [expr {round($sum_x / $sinks - $width / 2.0)}] \
    [expr {round($sum_y / $sinks - $height / 2.0)}] $width $height]
  incr moved
}

# SRAM gates beside their macro's clock pin
# The pin sits at the north end of the macro's pin edge, 84 um from the logic.
# The gate goes into the pair channel right at the pin and is sized to drive
# the pin, so the macro sees a sharp edge; the tree and the enable wire cover
# the distance instead.
set sram_gate_master [[ord::get_db] findMaster $cts(sram_gate)]
foreach gate $sram_gates {
  set macro_pin NULL
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
  }
  set macro [$macro_pin getInst]
  set pin_box [$macro_pin getBBox]
  set macro_box [$macro getBBox]
  $gate swapMaster $sram_gate_master
  set width [$sram_gate_master getWidth]
  set height [$sram_gate_master getHeight]
  set gap [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  if {[$pin_box xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$pin_box xMax] + $gap}]
  } else {
    set x [expr {[$pin_box xMin] - $gap - $width}]
  }
  set y [expr {min([$pin_box yMin] - $height / 2, [[$block getCoreArea] yMax] - $height)}]
  $gate setLocation $x $y
  incr moved
}
detailed_placement
puts "clock gates moved to the centre of their sinks or beside their SRAM: $moved"

# Tree
# LVT buffers, with clock wires estimated on M5 (timing.tcl).
if {[info exists ::env(CTS_OPTIONS)]} {
  set cts(options) $::env(CTS_OPTIONS)
}
clock_tree_synthesis {*}$cts(options) -root_buf $cts(root_buf) -buf_list $cts(buf_list)

# The builder moves each gate to the centre of its sinks again: in a trial
# on run flow_26's placement it put the hop store's unit gate on hop SRAM 3,
# from where the legalizer took it into the channel beside. Gates that it
# left in the row go below it, as above.
set gates_out_of_row 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $sram_gates $inst] >= 0} continue
  lassign [$inst getLocation] x y
  lassign [out_of_row $x $y [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]] new_x new_y
  if {$new_y == $y} continue
  $inst setLocation $new_x $new_y
  incr gates_out_of_row
}
puts "clock gates moved out of the SRAM row after the tree: $gates_out_of_row"

# Port budgets count from the tree's mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports mbist_en]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# SRAM clock gates: each takes its clock from the tree buffer one level
# above its leaf buffer, so the macro is clocked early (plan, Clocking).
set hung 0
if {$cts(sram_early)} {
  foreach gate $sram_gates {
    set clock_pin [$gate findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set leaf_driver NULL
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    if {$leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]]} continue
    set upper_net [[$leaf_driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    incr hung
  }
  estimate_parasitics -placement
}
puts "SRAM clock gates moved one tree level up: $hung"

# Late unit gates
# The builder balances each unit gate's subtree as the gate's own insertion
# delay, with delay-buffer chains above the gates. In run flow_15 it set the
# gates of the small units too late: the registers below the hop ingest's
# two gates, the stitcher's and the MBIST's arrived 98, 69, 88 and 30 ps
# after the clk_core register mean (711.9 ps), because their subtrees are
# shallower than the chains above them allow for. The 108 hop_in port
# registers, below the hop ingest's front gate, were then 96 ps late against
# the 52 ps port limit. Each top-level gate whose registers arrive on mean
# more than cts(gate_late) after the register mean takes its clock from the
# net up its own chain whose arrival is nearest to its own less that excess,
# counting the new wire at the chain's own delay per um (the chain of the hop
# ingest's front gate ran 80 um west and back at 0.88 ps/um) behind a tap
# buffer at the net's driver (a first trial without it slowed the aligner's
# gate by 32 ps, whose chain shared such a net), chained every 32 um, and
# the buffers
# that then drive nothing are removed. Measured after the clock wires are
# repaired, since their buffers move arrivals by tens of ps; the chains need
# no second wire repair, which in a trial slowed the aligner's branch by 32 ps.
proc clock_driver_input {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$drivers eq ""} {
    return ""
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  if {![string match BUF* [get_property $cell ref_name]]} {
    return ""
  }
  return [get_pins [get_full_name $cell]/A]
}

proc top_clock_gate {pin} {
  set top ""
  for {set level 0} {$level < 64} {incr level} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$drivers eq ""} break
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set top [get_full_name $cell]
      set pin [get_pins [get_full_name $cell]/CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set pin [get_pins [get_full_name $cell]/A]
    } else {
      break
    }
  }
  return $top
}

# The input pin up a clock pin's own buffer chain, below any gate, whose
# arrival plus a tap buffer and the new wire comes nearest to the target
proc nearest_upstream {clock_pin inst target rate tap_delay} {
  set inst_box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_error 1e30
  set pin $clock_pin
  while {[set input [clock_driver_input $pin]] ne ""} {
    # The new wire from the net's driver is buffered like any clock wire, so
    # its delay counts at the chain's own rate per um
    set box [[sta::sta_to_db_inst [get_cells -of_objects $input]] getBBox]
    set distance [expr {(abs([$box xMin] - [$inst_box xMin]) + abs([$box yMin] - [$inst_box yMin])) / double($dbu)}]
    set error [expr {abs([get_property $input arrival_max_rise] + $tap_delay + $distance * $rate - $target)}]
    if {$error < $best_error} {
      set best $input
      set best_error $error
    }
    set pin $input
  }
  return [list $best $best_error]
}

# Hang clock pins on the net of an upstream input pin, through one chain of
# tap buffers toward their centre, and remove the buffers that then drive
# nothing. Returns the number removed.
proc hang_clock_pins {clock_iterms input tap_master step} {
  set block [ord::get_db_block]
  set new_net [sta::sta_to_db_net [get_nets -of_objects $input]]
  # A tap buffer beside the net's driver takes the new branch, so that the
  # net's other loads see one more input pin instead of a long wire. The
  # branch is a chain of such buffers, one every step at most, so that no
  # other clock net needs repair again.
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $input]]
  lassign [$driver_inst getLocation] x0 y0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $clock_iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x1 [expr {round($sum_x / [llength $clock_iterms])}]
  set y1 [expr {round($sum_y / [llength $clock_iterms])}]
  set dbu [$block getDbUnitsPerMicron]
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set taps [expr {max(1, int(ceil($length / $step)))}]
  set from_net $new_net
  set first [[lindex $clock_iterms 0] getInst]
  for {set index 0} {$index < $taps} {incr index} {
    set name clock_tap_[$first getId]_$index
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    set fraction [expr {double($index) / $taps}]
    $tap setLocation {*}[out_of_row [expr {round($x0 + ($x1 - $x0) * $fraction)}] \
      [expr {round($y0 + ($y1 - $y0) * $fraction)}] [[$tap getMaster] getWidth] [[$tap getMaster] getHeight]]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $from_net
    [$tap findITerm Y] connect $tap_net
    set from_net $tap_net
  }
  set removed 0
  foreach iterm $clock_iterms {
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $from_net
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
      set driver [lindex [$old_net getITerms] 0]
      set driver_inst [$driver getInst]
      if {![string match BUF* [[$driver_inst getMaster] getName]]} break
      set next [[$driver_inst findITerm A] getNet]
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $old_net
      incr removed
      set old_net $next
    }
  }
  return $removed
}

proc rehang_late_gates {clock limit rate tap_master tap_delay step} {
  set groups [dict create]
  set sum 0.0
  set count 0
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
    set gate [top_clock_gate $pin]
    if {$gate ne ""} {
      dict lappend groups $gate $arrival
    }
  }
  set mean [expr {$sum / $count}]
  set moves {}
  dict for {gate arrivals} $groups {
    set excess [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    if {$excess <= $limit} continue
    set clock_pin [get_pins $gate/CLK]
    set target [expr {[get_property $clock_pin arrival_max_rise] - $excess}]
    set best [lindex [nearest_upstream $clock_pin [sta::sta_to_db_inst [get_cells $gate]] $target $rate $tap_delay] 0]
    if {$best eq ""} continue
    lappend moves [list $gate $best $excess]
  }
  set log {}
  foreach move $moves {
    lassign $move gate input excess
    set gate_inst [sta::sta_to_db_inst [get_cells $gate]]
    set arrival [get_property $input arrival_max_rise]
    set net_name [get_full_name [get_nets -of_objects $input]]
    set removed [hang_clock_pins [list [$gate_inst findITerm CLK]] $input $tap_master $step]
    lappend log [format "%s: registers %.1f ps after the mean; clock from %s (%.1f ps), %d buffers removed" \
      $gate $excess $net_name $arrival $removed]
  }
  return [list [format "%s register mean %.1f ps" $clock $mean] {*}$log]
}

# Late port registers
# Run flow_18's tree left a few port registers far behind their clock's
# register mean, each behind a buffer that the clock-wire repair put on a
# long leaf wire: res_in's set_sent at 711 ps and hop_ready's synchronizer at
# 683 ps against 627 ps, and 22 bypass stage registers at up to 494 ps
# against 419 ps (limit 52 and 62.5 ps). Each port register more than
# cts(port_late) after the mean takes its clock from the net up its own
# chain, below its gate, that comes nearest to the mean, as a late gate does.
# A branch to one or two registers has its taps further apart than a gate's:
# with taps every 32 um, hop_ready's register, hung on the root net 110 um
# away, still arrived 53 ps after the mean. A branch to more keeps the gate's
# spacing, since at 60 um one tap gave ten bypass registers 54 ps of slew at
# the typical corner.
proc rehang_late_port_registers {clock ports limit rate tap_master tap_delay step long_step} {
  set sum 0.0
  set count 0
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  lassign $ports inputs outputs
  set cells {}
  foreach {direction patterns} [list -from $inputs -to $outputs] {
    if {$patterns eq ""} continue
    foreach path [find_timing_paths -path_delay max $direction [get_ports $patterns] -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [expr {$direction eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [string match ICG* [get_property $cell ref_name]]} continue
      lappend cells [get_full_name $cell]
    }
  }
  # Registers that take the same upstream net share one tap chain.
  set moves [dict create]
  set moved 0
  foreach name [lsort -unique $cells] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} continue
    set excess [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
    if {$excess <= $limit} continue
    set inst [sta::sta_to_db_inst [get_cells $name]]
    lassign [nearest_upstream $clock_pin $inst $mean $rate $tap_delay] best error
    if {$best eq "" || $error >= $excess} continue
    dict lappend moves [get_full_name $best] [list $name $excess]
    incr moved
  }
  set log {}
  dict for {input_name members} $moves {
    set input [get_pins $input_name]
    set arrival [get_property $input arrival_max_rise]
    set net_name [get_full_name [get_nets -of_objects $input]]
    set iterms {}
    set names {}
    foreach member $members {
      lassign $member name excess
      lappend iterms [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
      lappend names [format "%s (%.1f ps)" $name $excess]
    }
    set removed [hang_clock_pins $iterms $input $tap_master [expr {[llength $iterms] <= 2 ? $long_step : $step}]]
    lappend log [format "clock from %s (%.1f ps), %d buffers removed: %s" $net_name $arrival $removed [join $names ", "]]
  }
  return [list [format "%s port registers: %d of %d late by more than %.1f ps moved" \
    $clock $moved [llength [lsort -unique $cells]] $limit] {*}$log]
}

# Early ungated registers
# A clock's registers below no gate hang on the builder's top tree, which
# counts a gate's subtree below the gate's clock pin only in part: in run
# flow_17 the five clk_byp valid registers arrived at 310 ps and the 1,152
# gated bypass stage registers at 405 to 475 ps (mean 413 ps), so the
# bypass port registers spread over 165 ps against 62.5 ps. Each clock net
# whose ungated registers arrive on mean more than cts(gate_late) before the
# clock's register mean gets a chain of delay buffers at their centre, and
# those registers take their clock from its end. The first trial counted
# cts(tap_delay) per buffer and overshot by 52 ps (six buffers, 26 ps each
# with these light loads), so each buffer is measured as it goes in.
proc delay_early_registers {clock limit delay_master delay} {
  set sum 0.0
  set count 0
  set groups [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
    if {[top_clock_gate $pin] eq ""} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict lappend groups [$net getName] [list [sta::sta_to_db_inst $cell] $arrival]
    }
  }
  if {$count == 0} {
    return [list "$clock: no registers"]
  }
  set mean [expr {$sum / $count}]
  set block [ord::get_db_block]
  set log [list [format "%s register mean %.1f ps" $clock $mean]]
  dict for {net_name members} $groups {
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member inst arrival
      set total [expr {$total + $arrival}]
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set n [llength $members]
    set shortfall [expr {$mean - $total / $n}]
    if {$shortfall <= $limit} continue
    # Buffers go in one at a time, each measured, until the registers'
    # mean is within half a buffer's delay of the clock's register mean.
    set from_net [$block findNet $net_name]
    set x [expr {round($sum_x / $n)}]
    set y [expr {round($sum_y / $n)}]
    set stages 0
    set late $shortfall
    while {$stages < 16 && $late > $delay / 2.0} {
      set name clock_delay_[[$block findNet $net_name] getId]_$stages
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
      set buffer_net [odb::dbNet_create $block ${name}_net]
      $buffer_net setSigType CLOCK
      $buffer setLocation {*}[out_of_row $x $y [[$buffer getMaster] getWidth] [[$buffer getMaster] getHeight]]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $from_net
      [$buffer findITerm Y] connect $buffer_net
      foreach member $members {
        set iterm [[lindex $member 0] findITerm CLK]
        $iterm disconnect
        $iterm connect $buffer_net
      }
      set from_net $buffer_net
      incr stages
      set total 0.0
      foreach member $members {
        set total [expr {$total + [get_property [get_pins [[lindex $member 0] getName]/CLK] arrival_max_rise]}]
      }
      set previous $late
      set late [expr {$mean - $total / $n}]
      set delay [expr {$previous - $late}]
    }
    lappend log [format "%s: %d ungated registers %.1f ps before the mean; %d delay buffers, now %.1f ps" \
      $net_name $n $shortfall $stages $late]
  }
  return $log
}

# Clock wires
# The builder drives a few far-apart registers (the root-level registers, the
# registers right below a unit gate) from one buffer, whose long wire gave
# clock-pin slews up to 173 ps at the typical corner. Long clock wires get
# buffers.
repair_clock_nets -max_wire_length $cts(clock_wire_length)

# Tree and wire buffers that the builder or the wire repair put in a pair
# channel or on a macro go below the row, unless they drive a cell in that
# channel (the wires up to the SRAM gates at the channel's north end).
# Returns the number moved.
proc clock_buffers_out_of_row {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [out_of_row $x $y $width $height] new_x new_y
    if {$new_y == $y} continue
    set serves_row 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] load_x load_y
      lassign [out_of_row $load_x $load_y 1 1] other_x other_y
      if {$other_y != $load_y} { set serves_row 1 }
    }
    if {$serves_row} continue
    $inst setLocation $new_x $new_y
    incr moved
  }
  return $moved
}
# A chain of buffers in a channel leaves it from its far end, one buffer a
# round.
set row_moved 0
for {set round 0} {$round < 32} {incr round} {
  set count [clock_buffers_out_of_row]
  if {$count == 0} break
  incr row_moved $count
}
puts "clock buffers moved out of the SRAM row: $row_moved"
detailed_placement
estimate_parasitics -placement

# Late unit gates, with the clock wires repaired, as above
set rehang_log [rehang_late_gates clk_core $cts(gate_late) $cts(clock_ps_per_um) $cts(tap_buffer) $cts(tap_delay) \
  [expr {0.8 * $cts(clock_wire_length)}]]
lappend rehang_log {*}[delay_early_registers clk_byp $cts(gate_late) $cts(tap_buffer) $cts(tap_delay)]
estimate_parasitics -placement
foreach {clock ports} $cts(port_groups) {
  lappend rehang_log {*}[rehang_late_port_registers $clock $ports $cts(port_late) $cts(clock_ps_per_um) \
    $cts(tap_buffer) $cts(tap_delay) [expr {0.8 * $cts(clock_wire_length)}] $cts(port_tap_step)]
}
global_connect
puts [join $rehang_log "\n"]
detailed_placement
estimate_parasitics -placement

# Clock drivers by their load
# A tap chain ends in one buffer that drives every register hung on it. In
# run flow_25 the hop ingest's 111 port registers hung on one BUFx4 (58 fF),
# whose 198 to 248 ps transition at SS made them about 70 ps later than the
# other registers after routing. Drivers of clock nets over eco(clock_slew)
# take the largest cell of their kind here already, not only after routing.
source flow/clock_drivers.tcl
set clock_drivers_sized [size_clock_drivers $eco(clock_slew)]
puts "clock drivers sized for slew over $eco(clock_slew) ps: $clock_drivers_sized"
estimate_parasitics -placement

write_db [file rootname $stage_out]_tree.odb
set out [open $report_dir/6_1_cts_pre_repair.rpt w]
puts $out "SRAM clock gates moved one tree level up: $hung"
puts $out "Clock gates moved out of the SRAM row after the tree: $gates_out_of_row"
puts $out "Clock buffers moved out of the SRAM row: $row_moved"
puts $out "Clock drivers sized for slew over $eco(clock_slew) ps: $clock_drivers_sized"
puts $out "Late unit gates and early ungated registers:\n[join $rehang_log "\n"]"
close $out
report_clock_skew -setup >> $report_dir/6_1_cts_pre_repair.rpt
report_tns -digits 1 >> $report_dir/6_1_cts_pre_repair.rpt
report_worst_slack -max -digits 1 >> $report_dir/6_1_cts_pre_repair.rpt
report_worst_slack -min -digits 1 >> $report_dir/6_1_cts_pre_repair.rpt
set clock_report $report_dir/6_1_cts_clocks_pre_repair.rpt
source scripts/clock_report.tcl
if {[info exists ::env(CTS_TREE_ONLY)]} {
  exit
}

# test_mode port
# Case analysis holds test_mode in the functional mode, so the port buffering
# at the floorplan skipped it, and it reached the reset synchronizers of
# three domains straight from the pin. It gets a buffer at the port, whose
# net repair_design then buffers like any other.
set test_mode_net [[$block findBTerm test_mode] getNet]
set box [[$block findBTerm test_mode] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$test_mode_net getName]] \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0 + 1.0}]] \
  -buffer_name test_mode_port_buf -net_name test_mode_buffered

# Repair: slew and capacitance, setup at the slow corner, then hold at both
# with a margin
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns $place(repair_tns) -max_passes $place(repair_passes)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
check_placement -verbose
global_connect

write_db $stage_out

set report $report_dir/[file rootname [file tail $stage_out]].rpt
source flow/report.tcl
source flow/report_sram.tcl
set out [open $report a]
puts $out "SRAM clock gates moved one tree level up: $hung"
close $out
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
