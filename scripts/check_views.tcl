# Read-back of the hand-off views: the abstract LEF, or one corner's Liberty
# against the block's own port figures (CHECK_VIEWS = lef, SS, TT or FF)

source flow/settings.tcl
set views $::env(VIEWS_DIR)
set part $::env(CHECK_VIEWS)
set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$views/$design.lef"}]
set_thread_count $::env(VIEWS_THREADS)

set misses 0
proc judge {ok text} {
  upvar #0 misses misses
  if {!$ok} { incr misses }
  puts "[expr {$ok ? "pass" : "FAIL"}] $text"
}

read_lef [lindex $lef_files 0]
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "$lef has no macro $design" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

if {$part eq "lef"} {
  # Outline
  set width [expr {round(($floorplan(core_width) + 2 * $floorplan(core_margin)) * $dbu)}]
  set height [expr {round(($floorplan(core_height) + 2 * $floorplan(core_margin)) * $dbu)}]
  judge [expr {[$master getType] eq "BLOCK"}] "class [$master getType], BLOCK expected"
  judge [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
    "size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, floorplan [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

  # Planned side of every signal pin
  set sides {}
  foreach {key side} {north north south,west south south,centre south west west east east} {
    foreach pattern $pins($key) { lappend sides [string map {[ \\[ ] \\]} $pattern] $side }
  }

  # Pins
  set pin_boxes {}
  set signal 0
  set misplaced 0
  set power_layers {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $boxes]} {
      judge 0 "pin $name has no shape"
      continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set power_layers $name [list [$mterm getSigType] [lsort -unique [lmap box $boxes {lindex $box 0}]]]
      continue
    }
    incr signal
    set side ""
    foreach {pattern planned} $sides {
      if {[string match $pattern $name]} {
        set side $planned
        break
      }
    }
    if {$side eq ""} {
      judge 0 "pin $name is on no side of the plan"
      continue
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      switch $side {
        north { set edge [expr {$y1 == $height}] }
        south { set edge [expr {$y0 == 0}] }
        west { set edge [expr {$x0 == 0}] }
        east { set edge [expr {$x1 == $width}] }
      }
      if {!$edge || $layer ne $pins(layer,$side)} {
        incr misplaced
        if {$misplaced <= 10} { puts "  $name: $layer at ($x0 $y0 $x1 $y1), planned $side edge on $pins(layer,$side)" }
      }
      lappend pin_boxes $box $name
    }
  }
  judge [expr {$signal > 0 && !$misplaced}] "$signal signal pins, $misplaced shapes off their planned edge or layer"

  # Supply pins
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $power_layers $name]} {
      judge 0 "no supply pin $name"
      continue
    }
    lassign [dict get $power_layers $name] use layers
    judge [expr {$use eq $type && $layers eq {M8 M9}}] "supply pin $name: use $use, layers $layers; $type on M8 and M9 expected"
  }

  # Obstructions
  set top_signal [[[[ord::get_db] getTech] findLayer [lindex $routing(signal) end]] getRoutingLevel]
  set covered {}
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    set name [$layer getName]
    dict set covered $name [expr {([dict exists $covered $name] ? [dict get $covered $name] : 0.0) + $area}]
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set outline [expr {double($width) * $height}]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set share [expr {[dict exists $covered $name] ? 100.0 * [dict get $covered $name] / $outline : 0.0}]
    if {[$layer getRoutingLevel] <= $top_signal} {
      judge [expr {$share >= 99.0 && $share <= 100.0}] [format "obstruction on %s covers %.3f%% of the outline, 99%% to 100%% expected" $name $share]
    } else {
      judge [expr {$share == 0.0}] [format "obstruction on %s covers %.3f%% of the outline, none expected" $name $share]
    }
  }

  # Pins reachable
  set blocked {}
  foreach {box name} $pin_boxes {
    lassign $box layer x0 y0 x1 y1
    if {![dict exists $obstructions $layer]} continue
    foreach rect [dict get $obstructions $layer] {
      lassign $rect a0 b0 a1 b1
      if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
        lappend blocked $name
        break
      }
    }
  }
  judge [expr {![llength $blocked]}] "[llength $blocked] signal pins overlapped by an obstruction on their layer[expr {[llength $blocked] ? ", first [lindex $blocked 0]" : ""}]"

  puts "check_views lef [expr {$misses ? "FAIL: $misses misses" : "PASS"}]"
  exit [expr {$misses ? 1 : 0}]
}

# Timing view of one corner, linked under the wrapper
set corner $part
set lib [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$views/lib/${design}_$corner.lib"}]
read_liberty $lib
read_verilog tests/views/${design}_wrapper.v
link_design ${design}_wrapper

set block [get_cells u_block]
judge [expr {[get_property $block ref_name] eq $design}] "u_block links to [get_property $block ref_name]"
# get_lib_pins returns each bus as well as its bits
set names [lmap pin [get_lib_pins [get_property [get_property $block liberty_cell] full_name]/*] {get_property $pin name}]
set buses {}
foreach name $names {
  if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} { dict set buses $bus 1 }
}
set lib_pins {}
foreach name $names {
  if {![dict exists $buses $name]} { lappend lib_pins $name }
}
set lib_pins [lsort $lib_pins]
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
judge [expr {$lib_pins eq $lef_pins}] "[llength $lib_pins] Liberty pins, [llength $lef_pins] LEF pins, same names"
set open {}
foreach pin [get_pins u_block/*] {
  if {[get_nets -quiet -of_objects $pin] eq "" && [get_property $pin lib_pin_name] ni {VDD VSS}} { lappend open [get_full_name $pin] }
}
judge [expr {![llength $open]}] "[llength $open] block pins left open by the wrapper"

# Same constraints as the block's figures. The clocks are propagated, so the
# model's arcs apply as written: with ideal clocks OpenSTA takes the macro's
# clock tree delay back out of them.
set ::clock_tree_built 1
read_sdc $views/work/sdc/func.sdc
read_sdc $views/work/sdc/load.sdc

proc keep {port check clock value} {
  upvar #0 view view
  set key [list $check $clock]
  set earlier [expr {$check eq "early_clock_to_output"}]
  if {![dict exists $view $port $key] || ($earlier ? $value < [dict get $view $port $key] : $value > [dict get $view $port $key])} {
    dict set view $port $key $value
  }
}

set view {}
foreach port [all_inputs -no_clocks] {
  foreach {side check} {max setup min hold} {
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 2] {
      set clock [$end target_clk]
      if {$clock eq "NULL" || $clock eq ""} continue
      keep [get_full_name $port] $check [get_name $clock] [sta::time_sta_ui [$end margin]]
    }
  }
}
foreach port [all_outputs] {
  foreach {side check} {max clock_to_output min early_clock_to_output} {
    foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 100000 -endpoint_path_count 4] {
      set clock [get_property $end startpoint_clock]
      if {$clock eq ""} continue
      keep [get_full_name $port] $check [get_name $clock] [get_property [lindex [get_property $end points] end] arrival]
    }
  }
}

# Block's own figures
set report $views/reports/ports_$corner.rpt
set in [open $report]
set own {}
set listed {}
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[regexp {^(\S+) none$} $line -> port]} {
    lappend listed $port
  } elseif {[regexp {^(\S+) (setup|hold|clock_to_output|early_clock_to_output) (\S+) (-?[0-9]+\.[0-9]+) \S+$} $line -> port check clock value]} {
    lappend listed $port
    dict set own $port [list $check $clock] $value
  } else {
    error "unparsed line in $report: $line"
  }
}
close $in
set listed [lsort -unique $listed]
set ports [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]]
judge [expr {$listed eq $ports}] "[llength $ports] wrapper ports, [llength $listed] in the block report"

# Port by port, then the worst of each bus
# The view has one clock-to-output arc for each edge, so a hold check at the
# top sees the late figure. The earliest arrival is printed beside the
# block's own, and not judged.
set tolerance 1.0
set port_log [expr {[info exists ::env(CHECK_PORTS)] ? $::env(CHECK_PORTS) : "$views/reports/check_$corner.ports"}]
set log [open $port_log w]
puts $log "# port, check, clock, Liberty ps, block ps, deviation %"
set worst {}
set compared 0
set port_misses 0
foreach port $ports {
  set keys [lsort -unique [concat [expr {[dict exists $view $port] ? [dict keys [dict get $view $port]] : {}}] \
    [expr {[dict exists $own $port] ? [dict keys [dict get $own $port]] : {}}]]]
  regsub {\[[0-9]+\]$} $port {} bus
  foreach key $keys {
    set judged [expr {[lindex $key 0] ne "early_clock_to_output"}]
    set modelled [expr {[dict exists $view $port $key] ? [dict get $view $port $key] : "none"}]
    set figure [expr {[dict exists $own $port $key] ? [dict get $own $port $key] : "none"}]
    if {$modelled eq "none" || $figure eq "none"} {
      incr port_misses
      puts $log "$port $key $modelled $figure FAIL"
      puts "FAIL $port [join $key " "]: Liberty $modelled, block $figure"
      continue
    }
    set deviation [expr {100.0 * abs($modelled - $figure) / max(abs($figure), 1e-3)}]
    set verdict "not judged"
    if {$judged} {
      incr compared
      set verdict [expr {$deviation <= $tolerance ? "pass" : "FAIL"}]
      if {$verdict eq "FAIL"} { incr port_misses }
    }
    puts $log [format "%s %s %.5f %.5f %.3f %s" $port [join $key " "] $modelled $figure $deviation $verdict]
    set group [list $bus {*}$key]
    foreach {side value} [list model $modelled block $figure] {
      if {![dict exists $worst $group $side]} {
        dict set worst $group $side [list $value $port]
      } elseif {$judged ? $value > [lindex [dict get $worst $group $side] 0] : $value < [lindex [dict get $worst $group $side] 0]} {
        dict set worst $group $side [list $value $port]
      }
    }
  }
}
close $log

puts [format "%-14s %-21s %-8s %10s %10s %7s  %s" bus check clock "Liberty" "block" "dev %" "worst port (Liberty, block)"]
foreach group [lsort -dictionary [dict keys $worst]] {
  lassign [dict get $worst $group model] modelled model_port
  lassign [dict get $worst $group block] figure block_port
  set deviation [expr {100.0 * abs($modelled - $figure) / max(abs($figure), 1e-3)}]
  if {[lindex $group 1] eq "early_clock_to_output"} {
    set verdict "not judged"
  } else {
    set verdict [expr {$deviation <= $tolerance ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr misses }
  }
  puts [format "%-14s %-21s %-8s %10.3f %10.3f %7.3f  %s, %s %s" {*}$group $modelled $figure $deviation \
    $model_port $block_port $verdict]
}
judge [expr {$compared && !$port_misses}] [format "%d port figures compared, %d outside %.1f%% or on one side only (%s)" \
  $compared $port_misses $tolerance $port_log]

puts "check_views $corner [expr {$misses ? "FAIL: $misses misses" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]
