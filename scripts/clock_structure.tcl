# Clock structure of a placed database with a built tree: insertion delay and
# skew by clock, port-register spread by interface, clock-pin slew at the
# typical corner, gating depth, and the worst enable slack of each gate level.
#
#   CLOCK_ODB     database with the tree (default build/flow/6_1_cts.odb)
#   CLOCK_SPEF    optional; without it, placement parasitics are estimated
#   CLOCK_REPORT  report file (default build/flow/reports/clock_structure.rpt)
#   CLOCK_PASS    "arrival" (slow and fast corners) or "slew" (typical alone),
#                 since a slew query reports the worst over the loaded corners
#
# Exits 1 when a figure cannot be measured.

source flow/settings_late.tcl
set odb_file [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/flow/6_1_cts.odb"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/flow/reports/clock_structure.rpt"}]
set_thread_count $place(threads)
read_db $odb_file

set pass [expr {[info exists ::env(CLOCK_PASS)] ? $::env(CLOCK_PASS) : "arrival"}]
if {$pass eq "slew"} {
  foreach lib $liberty(slow) {
    read_liberty [string map {_SS_ _TT_} $lib]
  }
} else {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $liberty($corner) {
      read_liberty -corner $corner $lib
    }
  }
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set out [open $report_file [expr {$pass eq "slew" ? "a" : "w"}]]

proc fail {message} {
  puts "clock_structure ERROR: $message"
  exit 1
}

proc is_gate {master} {
  string match ICG* [$master getName]
}

proc is_clock_buffer {master} {
  set name [$master getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}
}

# Gating depth of a clock net: the number of gates between it and the port
proc net_depth {net} {
  global depth_of
  set key [$net getName]
  if {[info exists depth_of($key)]} {
    return $depth_of($key)
  }
  set depth 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_gate $master]} {
      set depth [expr {[net_depth [[$inst findITerm CLK] getNet]] + 1}]
    } elseif {[is_clock_buffer $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set depth [net_depth [$iterm getNet]]
          break
        }
      }
    } else {
      fail "clock net $key is driven by [$inst getName] ([$master getName])"
    }
  }
  set depth_of($key) $depth
  return $depth
}

proc summary {label values} {
  if {[llength $values] == 0} {
    fail "$label: nothing to measure"
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $values]}]
  format "%-34s %7d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

if {$pass eq "slew"} {
  # Clock-pin slew, typical corner
  puts $out ""
  puts $out "Clock-pin slew at register and SRAM clock pins, typical corner, ps"
  set slews {}
  set worst_pins {}
  foreach clock {clk_core clk_byp clk_reg} {
    set values {}
    # The SRAMs are among the registers here.
    set cells [all_registers -clock $clock -edge_triggered -cells]
    foreach cell $cells {
      set name [get_full_name $cell]
      set pin [get_pins -quiet $name/CLK]
      if {$pin eq ""} { set pin [get_pins -quiet $name/clk] }
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max_rise]
      if {$slew eq ""} {
        fail "no slew at $name"
      }
      lappend values $slew
      lappend worst_pins [list $slew $name]
    }
    puts $out [summary "$clock clock pins" $values]
    set over 0
    foreach value $values {
      if {$value > 60.0} { incr over }
    }
    puts $out [format "%-34s %7d over 60 ps" "$clock clock pins" $over]
  }
  puts $out "slowest clock pins:"
  foreach entry [lrange [lsort -real -decreasing -index 0 $worst_pins] 0 9] {
    lassign $entry slew name
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} { set pin [get_pins $name/clk] }
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    puts $out [format "  %7.1f  %s (driven by %s)" $slew $name $driver]
  }

  close $out
  exit
}

proc arrival {pin corner} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    fail "no arrival at [get_full_name $pin]"
  }
  return $value
}

# Port registers by interface: the registers that each port group reaches
set interfaces {
  hop_in  {-from {hop_valid hop_data[*]}}
  hop_out {-to {hop_ready}}
  res_in  {-from {res_ready}}
  res_out {-to {res_valid res_data[*]}}
  byp_in  {-from {byp_in_valid byp_in_data[*]}}
  byp_out {-to {byp_out_valid byp_out_data[*]}}
  reg_in  {-from {reg_req reg_write reg_addr[*] reg_wdata[*]}}
  reg_out {-to {reg_ack reg_rdata[*]}}
}
set interface_pins [dict create]
foreach {name selection} $interfaces {
  lassign $selection direction patterns
  set ports [get_ports $patterns]
  set clock_pins {}
  foreach path [find_timing_paths -path_delay max $direction $ports -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [expr {$direction eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    set cell [get_cells -quiet -of_objects $pin]
    # A clock gate's enable is no port register.
    if {$cell eq "" || [string match ICG* [get_property $cell ref_name]]} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} {
      set clock_pin [get_pins -quiet [get_full_name $cell]/clk]
    }
    if {$clock_pin ne ""} {
      lappend clock_pins $clock_pin
    }
  }
  dict set interface_pins $name [lsort -unique $clock_pins]
}

# Insertion delay by clock and gating depth, slow corner
puts $out "Clock structure of $odb_file"
puts $out ""
puts $out "Insertion delay at register and SRAM clock pins, slow corner, ps"
puts $out [format "%-34s %7s %8s %8s %8s %8s" group pins min mean max spread]
set depth_count [dict create]
set register_mean [dict create]
foreach clock {clk_core clk_byp clk_reg} {
  set arrivals {}
  set by_depth [dict create]
  set macro_arrivals {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    set value [arrival [get_pins $name/[[$iterm getMTerm] getName]] slow]
    set depth [net_depth [$iterm getNet]]
    dict incr depth_count "$clock depth $depth"
    lappend arrivals $value
    dict lappend by_depth $depth $value
  }
  puts $out [summary "$clock registers" $arrivals]
  set sum 0.0
  foreach value $arrivals { set sum [expr {$sum + $value}] }
  dict set register_mean $clock [expr {$sum / [llength $arrivals]}]
  foreach depth [lsort -integer [dict keys $by_depth]] {
    puts $out [summary "$clock registers, $depth gates" [dict get $by_depth $depth]]
  }
  foreach cell [get_cells -quiet -hierarchical * -filter "ref_name == $sram_master"] {
    set pin [get_pins [get_full_name $cell]/clk]
    if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} continue
    lappend macro_arrivals [arrival $pin slow]
    set inst [sta::sta_to_db_inst $cell]
    dict incr depth_count "$clock SRAM depth [net_depth [[$inst findITerm clk] getNet]]"
  }
  if {[llength $macro_arrivals]} {
    puts $out [summary "$clock SRAMs" $macro_arrivals]
  }
}

# Port registers by interface
puts $out ""
puts $out "Port registers by interface, slow corner, ps"
puts $out [format "%-34s %7s %8s %8s %8s %8s" group pins min mean max spread]
set clock_ports [dict create]
foreach {name selection} $interfaces {
  set clock_pins [dict get $interface_pins $name]
  if {[llength $clock_pins] == 0} {
    fail "interface $name reaches no register"
  }
  set values [lmap pin $clock_pins {arrival $pin slow}]
  puts $out [summary $name $values]
  set clock [get_name [lindex [get_property [lindex $clock_pins 0] clocks] 0]]
  foreach value $values { dict lappend clock_ports $clock $value }
}
foreach clock [dict keys $clock_ports] {
  set values [dict get $clock_ports $clock]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $values]}]
  set worst 0.0
  foreach value $values {
    set worst [expr {max($worst, abs($value - $mean))}]
  }
  puts $out [format "%-34s %7d   furthest from their own mean %.1f ps" "$clock port registers" [llength $values] $worst]
  # Port budgets count from the mean arrival at all the clock's registers.
  set all_mean [dict get $register_mean $clock]
  set worst 0.0
  foreach value $values {
    set worst [expr {max($worst, abs($value - $all_mean))}]
  }
  puts $out [format "%-34s %7d   furthest from the register mean %.1f ps (mean %.1f)" "$clock port registers" [llength $values] $worst $all_mean]
}

# Gating depth and enable slack by gate level
puts $out ""
puts $out "Gating depth of register and SRAM clock pins"
foreach key [lsort [dict keys $depth_count]] {
  puts $out [format "  %-30s %7d" $key [dict get $depth_count $key]]
}
puts $out ""
puts $out "Clock gates by level: count, worst enable setup slack at the slow corner, ps"
set level_slack [dict create]
foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set inst [sta::sta_to_db_inst $cell]
  set level [expr {[net_depth [[$inst findITerm CLK] getNet]] + 1}]
  set sram 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set sram 1 }
  }
  set kind [expr {$sram ? "level $level SRAM gates" : "level $level gates"}]
  set slack [get_property [get_pins [get_full_name $cell]/ENA] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    fail "no enable slack at [get_full_name $cell]"
  }
  dict incr level_count $kind
  if {![dict exists $level_slack $kind] || $slack < [lindex [dict get $level_slack $kind] 0]} {
    dict set level_slack $kind [list $slack [get_full_name $cell]]
  }
}
foreach kind [lsort [dict keys $level_slack]] {
  lassign [dict get $level_slack $kind] slack name
  puts $out [format "  %-22s %6d  worst %8.1f  %s" $kind [dict get $level_count $kind] $slack $name]
}
close $out
puts "clock structure written to $report_file"
