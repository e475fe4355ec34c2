# Static drop on one rail for the windows chosen at one corner

set_thread_count $::env(IR_THREADS)
source scripts/ir_windows_load.tcl
set net $::env(IR_NET)

# The platform's RC script stops at M7, and the analysis refuses a layer
# without resistance. M8 and M9 take the extraction rules' figures, per
# micron of a minimum-width (40 nm) wire as set_layer_rc expects.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03

# Sources: the flow's bump list, each on an M9 strap of its net. A bump
# feeds the M9 nodes within a 10 um square around its centre, less than its
# landing at a 50 um pitch would cover.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bump_size 10.0
set straps {}
foreach wire [[$block findNet $net] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set bumps [open $::env(IR_BUMPS)]
set sources {}
while {[gets $bumps line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 4 || [lindex $line 0] ni {VDD VSS} || [lindex $line 1] ne "M9"} {
    error "unparsed bump line: $line"
  }
  lassign $line bump_net layer x y
  if {$bump_net ne $net} continue
  set on_strap 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x0 <= $x * $dbu && $x * $dbu <= $x1 && $y0 <= $y * $dbu && $y * $dbu <= $y1} {
      set on_strap 1
    }
  }
  if {!$on_strap} {
    error "bump $net at ($x, $y) is not on an M9 strap of $net"
  }
  lappend sources [list $x $y]
}
close $bumps
if {[llength $sources] == 0} {
  error "no bump of $net in $::env(IR_BUMPS)"
}
set supply [expr {$net eq "VDD" ? $::env(IR_SUPPLY) : 0.0}]
set vsrc $::env(IR_OUT)/$net.vsrc
set file [open $vsrc w]
foreach point $sources {
  puts $file [format "%.3f, %.3f, %.1f, %s" {*}$point $bump_size $supply]
}
close $file
set_pdnsim_net_voltage -net $net -voltage $supply
puts "IR_WINDOWS sources $net [llength $sources]"

# Macro power by instance name without escapes, as the selection writes
# them. The SRAM model is typical-only, so these figures stand for every corner.
set scale $::env(IR_SCALE)
set macro_mw {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $sram_master} {
    dict set macro_mw [string map {\\ {}} [[sta::sta_to_db_inst $cell] getName]] $::env(IR_DISABLED_MW)
  }
}

set results [open $::env(IR_OUT)/grid_$net.tsv.new w]
puts $results [join {window net power_w voltage_file corner supply_v} "\t"]
foreach window [read_windows $::env(IR_WINDOWS)] {
  set name [dict get $window window]
  if {[lsearch -exact $::env(IR_CHOSEN) $name] < 0} continue
  read_window $::env(IR_VCD_DIR)/$name.vcd

  # The dump's macros must be the database's.
  set window_mw $macro_mw
  set listed {}
  foreach column {accessed disabled} {
    foreach macro [dict get $window $column] {
      if {$macro eq "-"} continue
      if {![dict exists $macro_mw $macro]} {
        error "macro $macro of the dump is not a $sram_master instance of the database"
      }
      lappend listed $macro
      if {$column eq "accessed"} {
        dict set window_mw $macro $::env(IR_ACCESSED_MW)
      }
    }
  }
  if {[llength [lsort -unique $listed]] != [dict size $macro_mw]} {
    error "$name lists [llength $listed] macros, the database has [dict size $macro_mw]"
  }

  # Every instance at its window power times the scale
  set total 0.0
  foreach cell [get_cells *] {
    set instance [[sta::sta_to_db_inst $cell] getName]
    set plain [string map {\\ {}} $instance]
    if {[dict exists $window_mw $plain]} {
      set watts [expr {[dict get $window_mw $plain] * 1e-3}]
    } else {
      set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    }
    set watts [expr {$watts * $scale}]
    set_pdnsim_inst_power -inst $instance -power $watts
    set total [expr {$total + $watts}]
  }
  puts "IR_WINDOWS scaled $name [format %.6f [expr {$total * 1e3}]] mW"

  # A fresh solve for every window: a reused solver keeps the currents of
  # the window before.
  set voltages $::env(IR_OUT)/${name}_$net.csv
  puts "IR_WINDOWS analyze $name $net $total [clock seconds]"
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
  puts "IR_WINDOWS solved $name $net [clock seconds]"
  puts $results [join [list $name $net $total $voltages $corner $::env(IR_SUPPLY)] "\t"]
}
close $results
file rename -force $::env(IR_OUT)/grid_$net.tsv.new $::env(IR_OUT)/grid_$net.tsv
