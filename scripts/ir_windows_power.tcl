# Cell power of every candidate window at one corner

set_thread_count 1
source scripts/ir_windows_load.tcl

set output [open $::env(IR_POWER).new w]
puts $output [join {window pins_annotated pins_unannotated cell_internal_w cell_switching_w cell_leakage_w
  cell_total_w macro_liberty_w supply_v} "\t"]
foreach window [read_windows $::env(IR_WINDOWS)] {
  set name [dict get $window window]
  lassign [read_window $::env(IR_VCD_DIR)/$name.vcd] annotated unannotated

  # design_power: total, sequential, combinational, clock, macro and pad,
  # each as internal, switching, leakage and total
  set figures [sta::design_power [sta::cmd_scene]]
  if {[llength $figures] != 24} {
    error "design_power gave [llength $figures] figures, expected 24"
  }
  set cells {}
  foreach index {0 1 2 3} {
    lappend cells [expr {[lindex $figures $index] - [lindex $figures [expr {16 + $index}]] \
      - [lindex $figures [expr {20 + $index}]]}]
  }
  puts $output [join [concat $name $annotated $unannotated $cells [lindex $figures 19] $::env(IR_SUPPLY)] "\t"]
  puts "IR_WINDOWS power $corner $name cells [format %.3f [expr {[lindex $cells 3] * 1e3}]] mW"
}
close $output
file rename -force $::env(IR_POWER).new $::env(IR_POWER)
