# Global route, then repair with global-route parasitics

source flow/settings_late.tcl
set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "build/flow/6_1_cts.odb"}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : "build/flow/6_2_1_groute.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
read_db $stage_in
set ::clock_tree_built 1
source flow/timing.tcl
set_thread_count $place(threads)
set_dont_use $place(dont_use)

# SRAM clock gates
# Each drives its macro's clock pin, which sits at the far corner of the
# macro's pin edge, over a wire that the tree builder leaves unbuffered. The
# ICGx1 that synthesis chose gives over 600 ps of slew there, so the gate is
# upsized in place.
set block [ord::get_db_block]
set db [ord::get_db]
set sram_gate_master [$db findMaster $cts(sram_gate)]
set upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] swapMaster $sram_gate_master
      incr upsized
    }
  }
}
puts "SRAM clock gates upsized to $cts(sram_gate): $upsized"

# Track adjustment by layer: M2 and M3 carry the cells' pin access.
foreach {layer adjustment} $routing(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
repair_design
detailed_placement
pin_access
global_route -congestion_iterations $routing(congestion_iterations) -verbose \
  -congestion_report_file $report_dir/6_2_congestion.rpt
global_connect
write_db $stage_out

# Timing with global-route parasitics, before repair
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/6_2_1_groute.rpt
report_worst_slack -min -digits 1 >> $report_dir/6_2_1_groute.rpt
report_tns -digits 1 >> $report_dir/6_2_1_groute.rpt
report_check_types -max_slew -max_capacitance -violators -max_count 5 >> $report_dir/6_2_1_groute.rpt
set report $report_dir/6_2_1_groute.rpt
source flow/report_sram.tcl
