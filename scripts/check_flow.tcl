# Constraints and physical legality of the placed design, in one mode
# Mode: $::env(CHECK_MODE) (func, shift or bist); database: $::env(CHECK_ODB);
# constraints: $::env(CHECK_SDC), by default the mode's own file

set odb_file build/flow/5_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
set mode $::env(CHECK_MODE)
source flow/settings.tcl
read_db $odb_file
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}
set block [ord::get_db_block]

set failures 0
proc verdict {ok item detail} {
  global failures mode
  puts [format "%-4s %-5s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $mode $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc name_of {object} {
  if {[catch {get_full_name $object} name]} {
    set name [get_name $object]
  }
  return $name
}

proc described {words} {
  return [lmap word $words {expr {[string match _*_p_* $word] ? [join [lmap object $word {name_of $object}]] : $word}}]
}

proc some {items} {
  return [expr {[llength $items] > 5 ? "[lrange $items 0 4] ..." : $items}]
}

set sdc_file constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}

# Object queries that find nothing, and exceptions, as the SDC is read
# Each wrapper line must read as a Tcl list, because OpenSTA parses the
# commands on the stack to find the SDC line.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [linsert $args 0 ::original_COMMAND]]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# The file of the innermost sourced script, or the mode's own file, which
# read_sdc reads line by line.
proc sdc_source {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      return [file tail [dict get $frame file]]
    }
  }
  return [file tail $::sdc_file]
}

set exceptions {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename ::$command ::original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND [sdc_source] $args]
    return [uplevel 1 [linsert $args 0 ::original_COMMAND]]
  }]
}

read_sdc $sdc_file
verdict [expr {![llength $unmatched]}] unmatched "[llength $unmatched] queries match nothing[expr {[llength $unmatched] ? ": [some $unmatched]" : ""}]"

# Every exception must cover a path, except bounds on scan ports before the
# chains are stitched. An exception of a file that other modes share must
# cover one in func, the main mode, and is only noted in the others: in shift
# OpenSTA stops the clock at every gate whose SE is held high.
proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && ![string match TIE* [driver_master [$bterm getNet]]]} {
    set stitched 1
  }
}

set idle {}
set waiting {}
set shared {}
foreach exception $exceptions {
  lassign $exception command where words
  set query {}
  set scan_only 1
  foreach {key value} [lrange $words 0 end] {
    if {$key in {-from -to -through}} {
      lappend query $key $value
      foreach object $value {
        if {![string match scan_* [get_full_name $object]]} {
          set scan_only 0
        }
      }
    }
  }
  set paths [find_timing_paths {*}$query -path_delay min_max -unconstrained -group_path_count 1]
  if {[llength $paths]} continue
  if {$scan_only && !$stitched} {
    lappend waiting "$command [described $words]"
  } elseif {$mode ne "func" && $where ne [file tail $sdc_file]} {
    lappend shared "$command in $where"
  } else {
    lappend idle "$command in $where: [described $words]"
  }
}
verdict [expr {![llength $idle]}] exceptions "[llength $exceptions] exceptions, [llength $idle] cover no path[expr {[llength $idle] ? ": [some $idle]" : ""}]"
if {[llength $shared]} {
  puts "note $mode [llength $shared] shared exceptions cover no path in this mode: [some $shared]"
}
if {[llength $waiting]} {
  puts "note $mode [llength $waiting] bounds on scan ports cover no path until the chains are stitched: [some $waiting]"
}

# Unconstrained endpoints
# OpenSTA passes no clock through an ICG whose SE is held high, so in shift the
# registers behind the gates show as untimed here; sign-off times them.
proc behind_gate {name} {
  # The timer prints bus brackets bare, while odb keeps them escaped.
  set block [ord::get_db_block]
  set inst [$block findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  }
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match ICG* [driver_master $net]]} {
      return 1
    }
  }
  return 0
}

# A register whose every startpoint sits behind such a gate is untimed too.
proc fed_from_gates {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    return 0
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {![behind_gate [get_full_name $start]]} {
      return 0
    }
  }
  return 1
}

# An endpoint that a set_max_delay bounds, with its hold cut, is listed too,
# so each one is asked for a constrained setup path before it counts.
proc bounded {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 0
  }
  foreach path [find_timing_paths -to $pin -path_delay max] {
    if {![$path is_unconstrained]} {
      return 1
    }
  }
  return 0
}

set untimed {}
set gated {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $error 1 end] {
    if {[bounded $name]} continue
    if {$mode eq "shift" && ([behind_gate $name] || [fed_from_gates $name])} {
      lappend gated $name
    } else {
      lappend untimed $name
    }
  }
}
verdict [expr {![llength $untimed]}] endpoints "[llength $untimed] unconstrained endpoints[expr {[llength $untimed] ? ": [some $untimed]" : ""}]"
if {[llength $gated]} {
  puts "note $mode [llength $gated] endpoints behind clock gates with SE held high are untimed by OpenSTA"
}

# Ports with neither a port delay nor a bound
set bounded_from {}
set bounded_to {}
foreach exception $exceptions {
  lassign $exception command where words
  if {$command ne "set_max_delay"} continue
  foreach {key value} $words {
    if {$key eq "-from"} { lappend bounded_from {*}[lmap object $value {get_full_name $object}] }
    if {$key eq "-to"} { lappend bounded_to {*}[lmap object $value {get_full_name $object}] }
  }
}

# An input that drives nothing yet (scan_in before stitching) is only noted.
proc drives_nothing {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [expr {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0}]
}

set free_ports {}
set idle_inputs {}
set checks [sta::check_timing_cmd 1 1 0 1 0 0 0]
foreach error $checks {
  foreach name [lrange $error 1 end] {
    if {$name in $bounded_from || $name in $bounded_to} continue
    if {[drives_nothing $name]} {
      lappend idle_inputs $name
    } else {
      lappend free_ports $name
    }
  }
}
if {[llength $idle_inputs]} {
  puts "note $mode [llength $idle_inputs] inputs drive nothing yet: [some $idle_inputs]"
}
verdict [expr {![llength $free_ports]}] ports "[llength $free_ports] ports or registers without a delay, bound or clock[expr {[llength $free_ports] ? ": [some $free_ports]" : ""}]"

# Macros: placed, inside the core, on the grid and apart
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
verdict [expr {[llength $macros] && ![llength $illegal]}] macros "[llength $macros] macros[expr {[llength $illegal] ? ": [some $illegal]" : " placed, inside the core and apart"}]"

set placement [catch {check_placement -verbose} message]
verdict [expr {!$placement}] placement [expr {$placement ? $message : "check_placement is clean"}]

# Supply pins
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {![llength $open_supply]}] supply_pins "[llength $open_supply] supply pins off their net[expr {[llength $open_supply] ? ": [some $open_supply]" : ""}]"

foreach net {VDD VSS} {
  set grid [catch {check_power_grid -net $net} message]
  verdict [expr {!$grid}] grid_$net [expr {$grid ? $message : "check_power_grid is clean"}]
}

if {$failures} {
  puts "check_flow $mode: $failures failed"
  exit 1
}
puts "check_flow $mode: all passed"
