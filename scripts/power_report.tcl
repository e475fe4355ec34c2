# Cell and macro power of one workload window at the typical corner

set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
set output $::env(POWER_FIGURES)
file delete -force $output

# Typical views of the flow's library list
source $platform/liberty_suppressions.tcl
foreach lib [string map {_SS_ _TT_} $liberty(slow)] {
  if {![file exists $lib]} {
    error "no typical Liberty file $lib"
  }
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc constraints/func.sdc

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

# Parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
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

report_power

# Totals by group, in the order of design_power: total, sequential,
# combinational, clock, macro and pad, each internal, switching, leakage, total
set design_power [sta::design_power [sta::cmd_scene]]
if {[llength $design_power] != 24} {
  error "design_power gave [llength $design_power] figures, expected 24"
}

# Cells of the register and bypass clocks: their registers and every cell of
# their units. Repair and clock buffers outside the units are not found.
set other_cells {}
foreach clock {clk_byp clk_reg} {
  foreach register [all_registers -clock $clock -cells] {
    dict set other_cells [get_full_name $register] $register
  }
}
set macros {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] eq $sram_master} {
    lappend macros $cell
  } elseif {[regexp {^(u_bypass_pipe|u_byp_reset|u_reg_block|u_reg_reset)/} $name]} {
    dict set other_cells $name $cell
  }
}
set other_power {0 0 0 0}
dict for {name cell} $other_cells {
  set figures [sta::instance_power $cell [sta::cmd_scene]]
  set other_power [lmap sum $other_power figure $figures {expr {$sum + $figure}}]
}

# Macro chip enables: the duty is the share of the window with an access
set enables {}
foreach cell $macros {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == ce_in"]
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "vcd"} {
    error "[get_full_name $pin] has no activity from the VCD ($origin)"
  }
  lappend enables [get_full_name $cell] $duty
}
if {[llength $macros] == 0} {
  error "no $sram_master instance in the design"
}

set file [open $output w]
puts $file "parasitics $parasitics"
puts $file "pins_annotated $annotated"
puts $file "pins_unannotated $unannotated"
puts $file "clock_buffers $clock_buffers"
foreach group {total sequential combinational clock macro pad} {
  foreach kind {internal switching leakage total} figure [lrange $design_power 0 3] {
    puts $file "${group}_$kind $figure"
  }
  set design_power [lrange $design_power 4 end]
}
puts $file "other_domain_cells [dict size $other_cells]"
foreach kind {internal switching leakage total} figure $other_power {
  puts $file "other_domain_$kind $figure"
}
foreach {macro duty} $enables {
  puts $file "macro_enable_duty $macro $duty"
}
close $file
