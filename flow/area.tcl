# Utilization and Vt mix, measured from the database and appended to $report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set vt_count [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr vt_count $vt
    incr cells
  }
}

set out [open $report a]
puts $out [format "core area %.1f um2, cells %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]
puts $out [format "utilization (cells and macros over the core) %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $out "standard cells without taps: $cells"
dict for {vt count} $vt_count {
  puts $out [format "  %-2s %6d  %.1f%%" $vt $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
close $out
