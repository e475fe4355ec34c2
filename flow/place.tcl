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

# Global placement
remove_buffers
global_placement -timing_driven -routability_driven -density $place(density)

# Bypass stage columns (plan, Floorplan)
# Stage 1 of the bypass bus sits in a column along the west edge and stage 2
# in one along the east edge, each beside its pins, so that the one clk_byp
# cycle between the stages carries the wire across the die. Each column is
# an inclusive placement region over the span of the bypass pins: it holds
# the stage's gate and the registers that gate clocks, and other cells may
# use it too. The registers are found as the loads of each stage gate.
# Global placement with the two regions diverged (GPL-0307), so the stages
# are placed with the rest and then moved into their columns, keeping their
# height; the legalizer in the next stage keeps them there.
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
foreach {stage side} {1 west 2 east} {
  if {$side eq "west"} {
    set x0 [$core xMin]
    set x1 [expr {$x0 + $column_width}]
  } else {
    set x1 [$core xMax]
    set x0 [expr {$x1 - $column_width}]
  }
  set region [odb::dbRegion_create $block bypass_stage$stage]
  odb::dbBox_create $region $x0 [$core yMin] $x1 $column_top
  set group [odb::dbGroup_create $region bypass_stage$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {![string match u_bypass_pipe/u_stage${stage}_gate/* [$inst getName]]} continue
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set stage_insts [list $inst]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] eq "NULL"} {
        lappend stage_insts [$iterm getInst]
      }
    }
    # Five lanes across the column, so that the legalizer starts from an
    # even spread.
    foreach member $stage_insts {
      $group addInst $member
      set width [[$member getMaster] getWidth]
      set height [[$member getMaster] getHeight]
      lassign [$member getLocation] x y
      set x [expr {$x0 + ($members % 5) * ($column_width - $width) / 4}]
      incr members
      set y [expr {max([$core yMin], min($y, $column_top - $height))}]
      $member setLocation $x $y
    }
  }
  if {$members < 2} {
    error "bypass stage $stage: no gate or registers found"
  }
  puts [format "bypass stage %d: %d cells held in the %s column, x %.2f to %.2f um, y up to %.2f um" \
    $stage $members $side [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$column_top / double($dbu)}]]
}


# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

write_db build/flow/5_1_global.odb

set report build/flow/reports/5_1_global.rpt
source flow/report.tcl
