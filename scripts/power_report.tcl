# Cell and macro power of one workload window at the slow and typical corners

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
set output $::env(POWER_FIGURES)
file delete -force $output

# Nominal voltage and temperature of a Liberty file
proc liberty_conditions {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  fconfigure $channel -translation auto
  set voltage ""
  set temperature ""
  while {[gets $channel line] >= 0 && ($voltage eq "" || $temperature eq "")} {
    regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage
    regexp {^\s*nom_temperature\s*:\s*(-?[0-9.]+)} $line -> temperature
  }
  close $channel
  if {$voltage eq "" || $temperature eq ""} {
    error "no nominal voltage or temperature in $path"
  }
  return [list [expr {double($voltage)}] [expr {double($temperature)}]]
}

# Slow and typical views of the flow's library list. The SRAM has a typical
# view only, so both corners read the same file for it.
set corners {SS TT}
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
set conditions {}
foreach corner $corners {
  foreach lib [string map [list _SS_ _${corner}_] $liberty(slow)] {
    if {![file exists $lib]} {
      error "no $corner Liberty file $lib"
    }
    read_liberty -corner $corner $lib
    if {[file tail $lib] ne "$sram_master.lib"} {
      dict lappend conditions $corner [liberty_conditions $lib]
    }
  }
  set values [lsort -unique [dict get $conditions $corner]]
  if {[llength $values] != 1} {
    error "the $corner Liberty files disagree on voltage and temperature: $values"
  }
  dict set conditions $corner [lindex $values 0]
}
set sram_conditions [liberty_conditions $platform/lib/NLDM/$sram_master.lib]
read_db $::env(POWER_ODB)

# Buffers and inverters on clock nets, none before the clock tree is built
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr clock_buffers
    }
  }
}
set ::clock_tree_built [expr {$clock_buffers > 0}]
read_sdc constraints/func.sdc

# Parasitics, one SPEF a corner
if {$::env(POWER_SPEF_SS) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(POWER_SPEF_$corner)
  }
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Activity of the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

# A window without one annotated pin prints no vcd line.
set annotated 0
set unannotated ""
foreach line [split $annotation "\n"] {
  if {[regexp {^vcd\s+(\d+)$} [string trim $line] -> count]} {
    set annotated $count
  } elseif {[regexp {^unannotated\s+(\d+)$} [string trim $line] -> count]} {
    set unannotated $count
  } elseif {[string trim $line] ne ""} {
    error "unread annotation line: $line"
  }
}
if {$unannotated eq ""} {
  error "no unannotated count in report_activity_annotation"
}

# Clock domain of every cell
# A cell belongs to the clocks that reach its outputs, as clock or as data.
# Cells reached by two domains are kept apart as mixed, and cells that no
# clock reaches (ties, taps, fill and logic held by case analysis) as none.
# Every domain is found before the first power query, because a clock query
# after one makes the tool compute the power again.
set domain_of {}
set macros {}
set mixed_examples {}
set cells [get_cells *]
foreach cell $cells {
  if {[get_property $cell ref_name] eq $sram_master} {
    lappend macros $cell
    continue
  }
  set clocks {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach clock [concat [get_property $pin clocks] [get_property $pin clock_domains]] {
      dict set clocks [get_name $clock] 1
    }
  }
  set clocks [lsort [dict keys $clocks]]
  switch [llength $clocks] {
    0 {set domain none}
    1 {set domain [lindex $clocks 0]}
    default {
      set domain mixed
      if {[llength $mixed_examples] < 20} {
        lappend mixed_examples "[get_full_name $cell] [get_property $cell ref_name] [join $clocks +]"
      }
    }
  }
  dict lappend domain_of $domain $cell
}
if {[llength $macros] == 0} {
  error "no $sram_master instance in the design"
}
foreach example $mixed_examples {
  puts "mixed domain cell: $example"
}

# Totals by group, in the order of design_power: total, sequential,
# combinational, clock, macro and pad, each internal, switching, leakage, total
set file [open $output w]
puts $file "parasitics $parasitics"
puts $file "pins_annotated $annotated"
puts $file "pins_unannotated $unannotated"
puts $file "clock_buffers $clock_buffers"
puts $file "propagated_clocks $::clock_tree_built"
puts $file "cells_total [llength $cells]"
puts $file "macros_total [llength $macros]"
lassign $sram_conditions voltage temperature
puts $file "sram_voltage $voltage"
puts $file "sram_temperature $temperature"
dict for {domain cells} $domain_of {
  puts $file "domain_${domain}_cells [llength $cells]"
}
foreach corner $corners {
  lassign [dict get $conditions $corner] voltage temperature
  puts $file "${corner}_voltage $voltage"
  puts $file "${corner}_temperature $temperature"

  puts "Power at $corner"
  report_power -scene $corner
  set design_power [sta::design_power $corner]
  if {[llength $design_power] != 24} {
    error "design_power gave [llength $design_power] figures, expected 24"
  }
  foreach group {total sequential combinational clock macro pad} {
    foreach kind {internal switching leakage total} figure [lrange $design_power 0 3] {
      puts $file "${corner}_${group}_$kind $figure"
    }
    set design_power [lrange $design_power 4 end]
  }

  # clk_core leakage is also split by threshold flavour, since it decides idle.
  set flavour_leakage {L 0 R 0 SL 0 other 0}
  dict for {domain cells} $domain_of {
    set sums {0 0 0 0}
    foreach cell $cells {
      set figures [sta::instance_power $cell $corner]
      set sums [lmap sum $sums figure $figures {expr {$sum + $figure}}]
      if {$domain eq "clk_core"} {
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
          set flavour other
        }
        dict set flavour_leakage $flavour [expr {[dict get $flavour_leakage $flavour] + [lindex $figures 2]}]
      }
    }
    foreach kind {internal switching leakage total} figure $sums {
      puts $file "${corner}_domain_${domain}_$kind $figure"
    }
  }
  dict for {flavour leakage} $flavour_leakage {
    puts $file "${corner}_clk_core_leakage_$flavour $leakage"
  }
}

# Macro chip enables: the duty is the share of the window with an access
foreach cell $macros {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == ce_in"]
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "vcd"} {
    error "[get_full_name $pin] has no activity from the VCD ($origin)"
  }
  puts $file "macro_enable_duty [get_full_name $cell] $duty"
}
close $file
