# Floorplan: outline, SRAM row, pins and taps

source flow/settings.tcl
set_thread_count $place(threads)

foreach lef $lef_files {
  read_lef $lef
}
read_verilog build/flow/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fixed outline, with the synthesized area kept for the reports
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_width $floorplan(core_width)
set core_height $floorplan(core_height)
set margin $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $floorplan(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Keep the figures for the checks.
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block macro_area_um2 $macro_area

# SRAM row along the north core edge
# Facing pairs share a channel, and back-to-back macros abut. The row ends
# flush with the east core edge.
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set row_width [expr {10 * $sram_width + 5 * $floorplan(pair_channel) + $floorplan(hop_gap)}]
set core_east [expr {$margin + $core_width}]
set core_north [expr {$margin + $core_height}]
if {$row_width > $core_width} {
  error "SRAM row of $row_width um does not fit a core $core_width um wide"
}

set x [expr {$core_east - $row_width}]
set y [expr {$core_north - $sram_height}]
set placed {}
foreach {pattern orientation} $floorplan(macro_row) {
  if {$pattern eq "gap"} {
    set x [expr {$x + $floorplan(hop_gap)}]
    continue
  }
  set found [lsearch -all -inline -regexp [lmap inst $srams {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "SRAM pattern $pattern matches [llength $found] instances: $found"
  }
  place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orientation
  lappend placed [lindex $found 0]
  # A mirrored macro faces east across the channel, a plain one abuts the next pair.
  set x [expr {$x + $sram_width + ($orientation eq "MY" ? $floorplan(pair_channel) : 0)}]
}
if {[llength $placed] != [llength $srams]} {
  error "placed [llength $placed] of [llength $srams] SRAMs"
}

# Channels
# Each pair's channel keeps room for pin access and hold buffers. A soft
# blockage keeps global placement out, while repair buffers may still go there.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set channel [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + round($floorplan(pair_channel) * $dbu)}] [$box yMax]]
  $channel setSoft
}

# Taps, with rows cut around the macros by the halo
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_cell) \
  -endcap_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(macro_halo) \
  -halo_width_y $floorplan(macro_halo)

# Pins
proc place_edge_pins {patterns edge layer start pitch} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $found]} {
      error "pin pattern $pattern matches no port"
    }
    lappend names {*}$found
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position $start
  foreach name $names {
    set along [expr {round($position / 0.048) * 0.048 + 0.012}]
    switch $edge {
      north {set location [list $along [expr {[$die yMax] / double($dbu)}]]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
    }
    set size [expr {$edge in {north south} ? {0.024 0.192} : {0.192 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return [expr {$position - $pitch}]
}

# Hop stream in the gap between the second and third hop pairs
set gap_west [expr {$core_east - $row_width + 4 * $sram_width + 2 * $floorplan(pair_channel)}]
set count [llength [get_ports $pins(north)]]
set start [expr {$gap_west + ($floorplan(hop_gap) - ($count - 1) * $pins(pitch,north)) / 2}]
place_edge_pins $pins(north) north $pins(layer,north) $start $pins(pitch,north)

# Bypass bus on the lower part of the west and east edges
place_edge_pins $pins(west) west $pins(layer,west) $pins(start,west) $pins(pitch,west)
place_edge_pins $pins(east) east $pins(layer,east) $pins(start,east) $pins(pitch,east)

# Test and register pins to the south-west, clocks and results from the south centre
place_edge_pins $pins(south,west) south $pins(layer,south) [expr {$margin + 5.0}] $pins(pitch,south)
place_edge_pins $pins(south,centre) south $pins(layer,south) [expr {$die_width / 2 - 1.0}] $pins(pitch,south)

write_db build/flow/2_floorplan.odb

# Report
set report [open build/flow/reports/2_floorplan.rpt w]
puts $report "synthesized cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"
puts $report "core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "utilization at floorplan [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"
foreach name $placed {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%-48s %-3s x %8.3f y %8.3f" $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report
