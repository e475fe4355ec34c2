# Placed design and flow settings against the floorplan of the specification
# Database: $::env(CHECK_ODB), by default build/flow/5_place.odb

set odb_file build/flow/5_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
source flow/settings.tcl
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc verdict {ok item detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Specification figures
set want_utilization 0.48
set want_aspect 1.6
set want_channel 15.0
set want_hop_gap 20.0
set want_halo 2.0
set want_signal_top M7
set want_supply_top M9
set want_order {hop0 hop1 hop2 hop3 hop4 hop5 hop6 hop7 aperture0 aperture1}
set want_edges {
  north {hop_valid hop_ready hop_data*}
  south {res_valid res_ready res_data* reg_* clk_core clk_byp clk_reg rst_core_n rst_byp_n rst_reg_n
         test_mode scan_en scan_in* scan_out* mbist_en mbist_done mbist_fail}
  west {byp_in_valid byp_in_data*}
  east {byp_out_valid byp_out_data*}
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} {
  verdict 0 utilization "the database keeps no synthesized cell area"
} else {
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
    }
  }
  set utilization [expr {([$property getValue] + $macro_area) / $core_area}]
  verdict [near $utilization $want_utilization 0.01] utilization \
    [format "%.2f%% of synthesized cells and macros at floorplan (%.0f%% wanted, within a point for the row grid)" \
      [expr {100 * $utilization}] [expr {100 * $want_utilization}]]
}
set aspect [expr {$core_width / $core_height}]
verdict [near $aspect $want_aspect 0.016] aspect [format "core %.3f x %.3f um, %.3f:1 west to east" $core_width $core_height $aspect]

# Placed utilization, for the record
set unplaced_cells 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced_cells
  }
}
verdict [expr {!$unplaced_cells}] placed "$unplaced_cells instances not placed"

set placed_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set placed_area [expr {$placed_area + [um [$box getDX]] * [um [$box getDY]]}]
}
verdict 1 placed_utilization [format "%.2f%% of cells, taps and macros over the core after placement" [expr {100 * $placed_area / $core_area}]]

# SRAM row
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {g_hop\W*(\d)\W} $name -> index]} {
    dict set srams hop$index $inst
  } elseif {[regexp {g_aperture\W*(\d)\W} $name -> index]} {
    dict set srams aperture$index $inst
  } else {
    verdict 0 sram_names "$name is a macro of neither store"
  }
}
verdict [expr {[lsort [dict keys $srams]] eq [lsort $want_order]}] sram_count "[dict size $srams] SRAMs: [lsort [dict keys $srams]]"

set row_ok 1
set faces_ok 1
set gaps {}
set previous ""
foreach key $want_order {
  if {![dict exists $srams $key]} {
    set row_ok 0
    continue
  }
  set inst [dict get $srams $key]
  set box [$inst getBBox]
  if {[$box yMax] != [$core yMax]} {
    set row_ok 0
    puts "     $key ends at y [um [$box yMax]], not at the north core edge [um [$core yMax]]"
  }

  # The pins face the channel: east for the left macro of a pair, west for the right one.
  set clock_pin [[$inst findITerm clk] getBBox]
  set east [expr {[$clock_pin xMin] > ([$box xMin] + [$box xMax]) / 2}]
  set left [expr {[lsearch $want_order $key] % 2 == 0}]
  if {$east != $left} {
    set faces_ok 0
    puts "     $key ([$inst getOrient]) has its pins on the [expr {$east ? "east" : "west"}] edge"
  }
  if {$previous ne ""} {
    lappend gaps [um [expr {[$box xMin] - [$previous xMax]}]]
  }
  set previous $box
}
verdict $row_ok sram_row "every SRAM flush with the north core edge"
verdict $faces_ok sram_orientation "left macro of each pair with pins east, right one with pins west"

# Gaps from west: channel, abut, channel, gap, channel, abut, channel, abut, channel
set want_gaps [list $want_channel 0 $want_channel $want_hop_gap $want_channel 0 $want_channel 0 $want_channel]
set gaps_ok [expr {[llength $gaps] == [llength $want_gaps]}]
foreach gap $gaps want $want_gaps {
  if {$gap eq "" || $want eq "" || ![near $gap $want 0.06]} {
    set gaps_ok 0
  }
}
verdict $gaps_ok sram_spacing "gaps from west [join [lmap gap $gaps {format %.2f $gap}] {, }] um"

set east_end [expr {[dict exists $srams aperture1] ? [um [[[dict get $srams aperture1] getBBox] xMax]] : 0}]
set easternmost 1
foreach inst [dict values $srams] {
  if {[um [[$inst getBBox] xMax]] > $east_end} {
    set easternmost 0
  }
}
verdict $easternmost aperture_east "aperture pair at the east end of the row"

# Keep-outs: no standard cell within the halo of a macro
set intruders {}
foreach sram [dict values $srams] {
  set box [$sram getBBox]
  set halo [expr {round($want_halo * $dbu)}]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      lappend intruders [$inst getName]
    }
  }
}
verdict [expr {![llength $intruders]}] halo "[llength $intruders] cells within $want_halo um of an SRAM[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]"

set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr channels
  }
}
verdict [expr {$channels == 5}] channels "$channels soft blockages over the five pair channels"

# Pin sides and layers
proc edge_of {box die} {
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set tech [ord::get_db_tech]
set signal_top [[$tech findLayer $want_signal_top] getRoutingLevel]
set misplaced {}
set high {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set edge [edge_of $box $die]
  set wanted ""
  dict for {side patterns} $want_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name ($edge, not [expr {$wanted eq "" ? "listed" : $wanted}])"
  }
  if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
    lappend high $name
  }
}
verdict [expr {![llength $unplaced]}] pins_placed "[llength $unplaced] ports without a pin[expr {[llength $unplaced] ? ": [lrange $unplaced 0 4]" : ""}]"
verdict [expr {![llength $misplaced]}] pin_sides "[llength $misplaced] pins off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
verdict [expr {![llength $high]}] pin_layers "[llength $high] pins above $want_signal_top"

# The bypass pins stay on the lower part of their edges, below the SRAM row.
set row_bottom [lindex [lsort -integer [lmap inst [dict values $srams] {[$inst getBBox] yMin}]] 0]
if {$row_bottom eq ""} {
  set row_bottom 0
}
set low 1
foreach bterm [$block getBTerms] {
  if {![string match byp_* [$bterm getName]]} continue
  foreach pin [$bterm getBPins] {
    if {[[lindex [$pin getBoxes] 0] yMax] > $row_bottom} {
      set low 0
    }
  }
}
verdict $low bypass_pins "bypass pins below the SRAM row on the west and east edges"

# Bypass stages in their columns (plan, Floorplan): every register that a
# stage gate clocks, and the gate, lie within the column width of their edge,
# stage 1 at the west and stage 2 at the east.
set core [$block getCoreArea]
foreach {stage side} {1 west 2 east} {
  set members 0
  set outside 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![string match u_bypass_pipe/u_stage${stage}_gate/* [$inst getName]]} continue
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set stage_insts [list $inst]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend stage_insts [$iterm getInst]
      }
    }
    foreach member $stage_insts {
      set box [$member getBBox]
      if {$side eq "west"} {
        set distance [um [expr {[$box xMax] - [$core xMin]}]]
      } else {
        set distance [um [expr {[$core xMax] - [$box xMin]}]]
      }
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $floorplan(bypass_column_width) + 0.001} {
        incr outside
      }
      incr members
    }
  }
  verdict [expr {$members > 1 && !$outside}] bypass_stage$stage \
    [format "%d of %d stage %d cells beyond %.1f um from the %s core edge (farthest %.2f um)" \
      $outside $members $stage $floorplan(bypass_column_width) $side $farthest]
}

# Routing layers and supply
set settings_ok [expr {[lindex $routing(signal) end] eq $want_signal_top && $routing(top_supply) eq $want_supply_top}]
verdict $settings_ok routing_settings "signals $routing(signal), clocks $routing(clock), supply up to $routing(top_supply)"

set supply_layers {}
set too_high {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      # Via stacks leave small fill patches on the layers between.
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
      set layer [[$box getTechLayer] getName]
      dict set supply_layers $layer 1
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $want_supply_top] getRoutingLevel]} {
        lappend too_high $layer
      }
    }
  }
}
set grid_layers [lsort [dict keys $supply_layers]]
verdict [expr {$grid_layers eq {M1 M2 M5 M6 M7 M8 M9} && ![llength $too_high]}] supply_layers "grid on $grid_layers"

# Scan targets that the placed design can show (chains come after stitching)
proc buffered_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set plain 0
set free_enable 0
set scan_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  }
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[buffered_root [[$inst findITerm SE] getNet]] ne $scan_net} {
      incr free_enable
    }
  }
}
verdict [expr {!$plain}] scan_flops "$plain flops without scan"
verdict [expr {!$free_enable}] scan_enable "$free_enable scan flops or clock gates whose SE is not on scan_en"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
