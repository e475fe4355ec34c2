# Threshold flavours of the standard cells against the SLVT limit of the specification
# Input: $::env(VT_INPUT), a database (.odb) or a netlist, by default build/flow/5_place.odb

set input build/flow/5_place.odb
if {[info exists ::env(VT_INPUT)] && $::env(VT_INPUT) ne ""} {
  set input $::env(VT_INPUT)
}
if {![file exists $input]} {
  puts "check_vt_share FAIL: no input at $input"
  exit 1
}

if {[string match *.odb $input]} {
  read_db $input
} else {
  set platform /opt/orfs/flow/platforms/asap7
  if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_verilog $input
  link_design fulmar_dae
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_vt_share FAIL: no design in $input"
  exit 1
}

# Count by suffix
array set count {L 0 R 0 SL 0}
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE_WELLTAP" || $type eq "CORE_SPACER"} {
    incr left_out
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr left_out
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}

set total [expr {$count(L) + $count(R) + $count(SL)}]
puts "input $input"
puts [format "%-6s %8s %8s" flavour cells share]
foreach flavour {L R SL} {
  set share [expr {$total ? 100.0 * $count($flavour) / $total : 0.0}]
  puts [format "%-6s %8d %7.2f%%" $flavour $count($flavour) $share]
}
puts [format "%-6s %8d" total $total]
puts "left out (macros, taps, fill and decap): $left_out"

set limit 35.0
if {[llength $unknown] > 0} {
  puts "cells of no known flavour: [llength $unknown], first [lrange $unknown 0 9]"
  puts "check_vt_share FAIL: [llength $unknown] cells of no known flavour"
  exit 1
}
if {$total == 0} {
  puts "check_vt_share FAIL: no standard cells in $input"
  exit 1
}
set slvt [expr {100.0 * $count(SL) / $total}]
puts [format "FIGURE slvt_share_percent %.2f" $slvt]
if {$slvt > $limit} {
  puts [format "check_vt_share FAIL: SLVT %.2f%% of cells, limit at most %.0f%%" $slvt $limit]
  exit 1
}
puts [format "check_vt_share PASS: SLVT %.2f%% of cells, limit at most %.0f%%" $slvt $limit]
