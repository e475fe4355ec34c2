# Clock insertion delay and skew by clock, from propagated arrivals at the
# slow corner: every register and SRAM clock pin, and the port registers
# (those that an input port reaches or that reach an output port) apart.
# Writes $clock_report. The caller has loaded a database with a built tree,
# the SDC with ::clock_tree_built set, and parasitics.

proc clock_pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

proc arrival_line {label arrivals} {
  set count [llength $arrivals]
  if {$count == 0} {
    error "$label: no clock pins"
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  format "%-26s %7d %9.1f %9.1f %9.1f %9.1f" $label $count [lindex $sorted 0] \
    [expr {$sum / $count}] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Port registers: the end of every timed path from an input port and the
# start of every timed path to an output port
set port_cells [dict create]
foreach {direction ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
  foreach path [find_timing_paths -path_delay max $direction $ports -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [expr {$direction eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    dict set port_cells [get_full_name $cell] 1
  }
}

set out [open $clock_report w]
puts $out "Clock arrival at register and SRAM clock pins, slow corner, ps"
puts $out [format "%-26s %7s %9s %9s %9s %9s" group pins min mean max spread]
foreach clock {clk_core clk_byp clk_reg} {
  set flops {}
  set srams {}
  set ports {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} continue
    lappend flops $pin
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend ports $pin
    }
  }
  puts $out [arrival_line "$clock flops" [clock_pin_arrivals $flops]]
  foreach cell [get_cells -hierarchical * -filter "ref_name == $sram_master"] {
    set pin [get_pins [get_full_name $cell]/clk]
    set names {}
    foreach pin_clock [get_property $pin clocks] {
      lappend names [get_name $pin_clock]
    }
    if {$clock ni $names} continue
    lappend srams $pin
  }
  if {[llength $srams]} {
    puts $out [arrival_line "$clock SRAMs" [clock_pin_arrivals $srams]]
  }
  if {[llength $ports]} {
    puts $out [arrival_line "$clock port registers" [clock_pin_arrivals $ports]]
  }
}
close $out
