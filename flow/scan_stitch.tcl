# Scan chains stitched by location on the placed design
#
# Each clock domain gets its own chains, so no chain needs a lockup latch.
# A domain's flops are grouped by the clock gate that drives them, and the
# groups are cut into vertical strips of about equal flop count, one strip a
# chain. A chain visits its groups by gating depth, then in a serpentine by
# rows from the south end, where the scan ports are, and each group's flops
# in a serpentine too. Links between flops of one gate then see little clock
# skew once the tree is built. SDFH has only QN, so each chain inverts once a
# flop.

source flow/settings.tcl
read_db build/flow/5_place.odb
source flow/timing.tcl
set_thread_count $place(threads)
set_dont_use $place(dont_use)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register gates cloned by place, so that each clone's registers form a
# group of their own below
source flow/clone_gates.tcl

# Flops by domain
set flops_of [dict create]
set assigned [dict create]
foreach clock {clk_core clk_byp clk_reg} {
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $assigned [$inst getName]]} {
      error "[$inst getName] is clocked by two domains"
    }
    dict set assigned [$inst getName] $clock
    lappend flops $inst
  }
  dict set flops_of $clock $flops
}
set all_scan 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_scan
  }
}
if {$all_scan != [dict size $assigned]} {
  error "[expr {$all_scan - [dict size $assigned]}] scan flops are in no clock domain"
}

# A chain must not end on a synchronizer stage: its scan_out path would then
# leave from a flop that samples another domain.
proc is_synchronizer {inst} {
  regexp {(^|/)u_\w+_(sync|reset)/} [$inst getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Ports
# scan_in is unread and scan_out tied low in the RTL. Each chain takes its
# port's net, or a new one, and replaces the tie that drove scan_out.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc tied_net {block name} {
  set net [port_net $block $name]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      error "$name has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIELO* [$master getName]]} {
      return $net
    }
    if {![string match BUF* [$master getName]]} {
      error "$name is driven by [$master getName], not a tie"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Chains: scan_in/scan_out bits by domain
set chains {clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12} clk_byp {13 14} clk_reg {15}}
set row_height [expr {round($floorplan(row_grid) * $dbu)}]
set group_row_height [expr {round(10 * $floorplan(row_grid) * $dbu)}]
set report [open build/flow/reports/5_2_stitch.rpt w]
set map [open build/flow/reports/5_2_chains.txt w]
puts $report [format "%-8s %-7s %6s %10s  %s" chain clock flops "wire (um)" "last flop"]

# Clock gate of a flop before the tree is built: the driver of its clock
# net, and the number of gates between it and the clock port
proc clock_driver {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc gate_depth {gate} {
  set depth 0
  while {$gate ne "NULL"} {
    if {[string match ICG* [[$gate getMaster] getName]]} {
      incr depth
      set gate [clock_driver $gate CLK]
    } else {
      set gate [clock_driver $gate A]
    }
  }
  return $depth
}

proc serpentine {items row_height} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / $row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $item]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

dict for {clock bits} $chains {
  # Groups by clock gate
  set groups [dict create]
  foreach inst [dict get $flops_of $clock] {
    set driver [clock_driver $inst CLK]
    set key [expr {$driver eq "NULL" ? "none" : [$driver getName]}]
    dict lappend groups $key $inst
  }
  set group_items {}
  dict for {key members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set first [lindex $members 0]
    set driver [clock_driver $first CLK]
    set depth [expr {$driver eq "NULL" ? 0 : [gate_depth $driver]}]
    lappend group_items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $depth $members]
  }

  set count [llength [dict get $flops_of $clock]]
  set strips [llength $bits]
  if {$count < $strips} {
    error "$clock has $count flops for $strips chains"
  }

  # Strips of whole groups, west to east
  set strip_groups [lrepeat $strips {}]
  set done 0
  foreach item [lsort -real -index 0 $group_items] {
    set strip [expr {min($strips - 1, $done * $strips / $count)}]
    lset strip_groups $strip [concat [lindex $strip_groups $strip] [list $item]]
    incr done [llength [lindex $item 3]]
  }

  for {set strip 0} {$strip < $strips} {incr strip} {
    set bit [lindex $bits $strip]
    set order {}
    set by_depth [dict create]
    foreach item [lindex $strip_groups $strip] {
      dict lappend by_depth [lindex $item 2] $item
    }
    foreach depth [lsort -integer [dict keys $by_depth]] {
      foreach item [serpentine [dict get $by_depth $depth] $group_row_height] {
        set flop_items {}
        foreach inst [lindex $item 3] {
          lappend flop_items [concat [centre $inst] [list $inst]]
        }
        foreach flop_item [serpentine $flop_items $row_height] {
          lappend order [lindex $flop_item 2]
        }
      }
    }
    if {![llength $order]} {
      error "chain $bit has no flops"
    }

    # Move the last flop that is no synchronizer stage to the end
    set tail [llength $order]
    while {$tail > 0 && [is_synchronizer [lindex $order [expr {$tail - 1}]]]} {
      incr tail -1
    }
    if {$tail == 0} {
      error "chain $bit holds only synchronizer stages"
    }
    if {$tail < [llength $order]} {
      set keep [lindex $order [expr {$tail - 1}]]
      set order [lreplace $order [expr {$tail - 1}] [expr {$tail - 1}]]
      lappend order $keep
    }

    # Stitch
    set previous [port_net $block "scan_in\[$bit\]"]
    set wire 0
    set previous_xy {}
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      set xy [centre $inst]
      if {$previous_xy ne ""} {
        set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
      }
      set previous_xy $xy
      puts $map "$bit $clock [$inst getName]"
    }

    set tied [tied_net $block "scan_out\[$bit\]"]
    if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] != 2} {
      error "the tie of scan_out\[$bit\] drives more than one load"
    }
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      } else {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    foreach bterm [$tied getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
    odb::dbNet_destroy $tied

    puts $report [format "%-8s %-7s %6d %10.1f  %s" "scan\[$bit\]" $clock [llength $order] \
      [expr {$wire / double($dbu)}] [[lindex $order end] getName]]
  }
}
close $map

# Buffers for the new nets, then legal placement again
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db build/flow/5_2_stitch.odb
write_verilog build/flow/5_2_stitch.v

report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10 > build/flow/reports/5_2_stitch_drv.rpt
close $report
