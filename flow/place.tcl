# Timing-driven global placement with port buffers and electrical repair

source flow/settings.tcl
read_db build/flow/4_scan.odb
source flow/timing.tcl
set_thread_count $place(threads)
set_dont_use $place(dont_use)

# Ties
# Each constant load gets its own tie cell near it, ahead of placement.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

# Buffers from synthesis go first, so that each stage register meets its pin.
remove_buffers

# Bypass stage columns (plan, Floorplan)
# Stage 1 of the bypass bus sits in a column along the west edge and stage 2
# in one along the east edge, each beside its pins, so that the one clk_byp
# cycle between the stages carries the wire across the die. The stage
# registers (the loads of each stage gate) are put in their column at the
# height of their own pin and held fixed through global placement, so that
# the placer and the buffers its timing-driven repair keeps are built around
# them. Run flow_17 moved them only after global placement: the buffers kept
# from the placer's repair stayed where the registers had been, in the
# middle of the die, and each bypass wire ran from its pin to the middle and
# back (2,894 BUFx16f repeaters after the tree, most in two columns at 120
# and 230 um). Global placement with the two columns as regions diverged
# (GPL-0307), so the regions are made after it; the legalizer in the next
# stage keeps the stages in them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_width [expr {round($floorplan(bypass_column_width) * $dbu)}]
set column_top [$core yMin]
foreach bterm [$block getBTerms] {
  if {![string match byp_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set column_top [expr {max($column_top, [$box yMax])}]
    }
  }
}
set column_top [expr {min($column_top + round($floorplan(bypass_column_margin) * $dbu), [$core yMax])}]

# Height of the bypass pin that a stage register connects to, through at
# most three single-input cells (buffers, inverters), or -1
proc bypass_pin_y {net} {
  foreach bterm [$net getBTerms] {
    if {[string match byp_* [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  return -1
}
proc single_io {cell} {
  set inputs {}
  set outputs {}
  foreach pin [$cell getITerms] {
    if {[$pin getSigType] ne "SIGNAL" || [$pin getNet] eq "NULL"} continue
    if {[$pin isOutputSignal]} { lappend outputs $pin }
    if {[$pin isInputSignal]} { lappend inputs $pin }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}
proc stage_pin_y {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm isClocked]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set output [$iterm isOutputSignal]
    for {set depth 0} {$depth < 4} {incr depth} {
      set y [bypass_pin_y $net]
      if {$y >= 0} { return $y }
      set next "NULL"
      foreach pin [$net getITerms] {
        if {[$pin getInst] eq $inst} continue
        if {$output ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
        set io [single_io [$pin getInst]]
        if {$io ne {}} {
          set next [[lindex $io [expr {$output ? 1 : 0}]] getNet]
          break
        }
      }
      if {$next eq "NULL"} break
      set net $next
    }
  }
  return -1
}

set stage_cells(1) {}
set stage_cells(2) {}
foreach {stage side} {1 west 2 east} {
  if {$side eq "west"} {
    set x0 [$core xMin]
    set x1 [expr {$x0 + $column_width}]
  } else {
    set x1 [$core xMax]
    set x0 [expr {$x1 - $column_width}]
  }
  set column($stage) [list $x0 $x1]
  set members 0
  set at_pin 0
  foreach inst [$block getInsts] {
    if {![string match u_bypass_pipe/u_stage${stage}_gate/* [$inst getName]]} continue
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set stage_insts [list $inst]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $stage_cells($stage) [$iterm getInst]] < 0} {
        lappend stage_insts [$iterm getInst]
      }
    }
    # Five lanes across the column; each register at its pin's height, the
    # gate at the middle of the column.
    foreach member $stage_insts {
      set width [[$member getMaster] getWidth]
      set height [[$member getMaster] getHeight]
      set y [stage_pin_y $member]
      if {$y >= 0} {
        incr at_pin
      } else {
        set y [expr {([$core yMin] + $column_top) / 2}]
      }
      set y [expr {max([$core yMin], min($y - $height / 2, $column_top - $height))}]
      set x [expr {$x0 + ($members % 5) * ($column_width - $width) / 4}]
      incr members
      $member setLocation $x $y
      $member setPlacementStatus FIRM
      lappend stage_cells($stage) $member
    }
  }
  if {$members < 2 || $at_pin < $members / 2} {
    error "bypass stage $stage: $members cells, $at_pin of them beside their pin"
  }
  puts [format "bypass stage %d: %d cells fixed in the %s column, x %.2f to %.2f um, y up to %.2f um, %d at their pin's height" \
    $stage $members $side [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$column_top / double($dbu)}] $at_pin]
}

# Global placement
global_placement -timing_driven -routability_driven -density $place(density)

# The columns become placement regions that hold each stage for the
# legalizer; other cells may use them too.
foreach stage {1 2} {
  lassign $column($stage) x0 x1
  set region [odb::dbRegion_create $block bypass_stage$stage]
  odb::dbBox_create $region $x0 [$core yMin] $x1 $column_top
  set group [odb::dbGroup_create $region bypass_stage$stage]
  foreach member $stage_cells($stage) {
    $group addInst $member
    $member setPlacementStatus PLACED
  }
}

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

write_db build/flow/5_1_global.odb

set report build/flow/reports/5_1_global.rpt
source flow/report.tcl
