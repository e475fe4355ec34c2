# Scan flops: DFFHQN swapped for SDFH of the same drive and Vt, by odb

source flow/settings.tcl
read_db build/flow/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# Masters by name
set masters [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] $master
  }
}

# Swap
# Until the chains are stitched after global placement, each SI pin is tied
# to its own QN, which loads no other net and keeps every input driven.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set scan_name SDFHx${drive}_ASAP7_75t_$vt
  if {![dict exists $masters $scan_name]} {
    error "no scan flop $scan_name for [$inst getName]"
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [dict get $masters $scan_name] $inst_name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    error "$inst_name drives nothing"
  }
  [$scan_flop findITerm SI] connect $output
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# Clock gates
# Synthesis ties SE of the gates that it infers low. Shift needs every gate
# open, so their SE pins move to scan_en like those of the RTL's own gates.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no SE net"
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  $enable disconnect
  $enable connect $scan_enable
  incr gates
}

# Ties that now drive nothing
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ties
  }
}

global_connect

# Nothing of the old kind may stay.
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "$plain flops have no scan twin"
}

write_db build/flow/4_scan.odb

set report [open build/flow/reports/4_scan.rpt w]
puts $report "flops swapped to SDFH: $swapped"
puts $report "inferred clock gates moved to scan_en: $gates"
puts $report "tie cells removed: $ties"
close $report
