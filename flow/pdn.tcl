# Power grid: M1/M2 rails, M5 to M9 straps, macro grids on M5

source flow/settings.tcl
read_db build/flow/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $power(rail_width) -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap $power([string tolower $layer])
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the deck's cut spacing, so both get a pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids
# The macros' supply pins are M4 bars across their width, so M5 straps over
# each macro pick them up and join the core grid on M6.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [lrepeat 4 $floorplan(macro_halo)]
set strap $power(m5)
add_pdn_stripe -grid sram -layer M5 -width [dict get $strap width] \
  -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db build/flow/3_pdn.odb

# Bumps, for the drop analysis
# Each supply's bumps stand on crossings of its own M9 and M8 straps, on
# every other strap of each, so the bumps of one supply are a bump pitch apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open build/flow/reports/3_bumps.rpt w]
foreach net {VDD VSS} {
  set columns {}
  set rows {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $box]
      } elseif {$layer eq "M8"} {
        lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $box]
      }
    }
  }
  set columns [lsort -real -index 0 $columns]
  set rows [lsort -real -index 0 $rows]
  if {[llength $columns] == 0 || [llength $rows] == 0} {
    error "no M8 or M9 straps on $net"
  }
  set bumps 0
  for {set i 0} {$i < [llength $columns]} {incr i 2} {
    lassign [lindex $columns $i] x column
    for {set j 0} {$j < [llength $rows]} {incr j 2} {
      lassign [lindex $rows $j] y row
      if {$y * $dbu < [$column yMin] || $y * $dbu > [$column yMax]} continue
      if {$x * $dbu < [$row xMin] || $x * $dbu > [$row xMax]} continue
      puts $report [format "%s M9 %.3f %.3f" $net $x $y]
      incr bumps
    }
  }
  if {$bumps == 0} {
    error "no bump on $net"
  }
}
close $report
