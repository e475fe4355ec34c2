# Timing-driven global placement with port buffers and electrical repair

source flow/settings.tcl
read_db build/flow/4_scan.odb
source flow/timing.tcl
set_thread_count $place(threads)
set_dont_use $place(dont_use)

# Ties
# Each constant load gets its own tie cell near it, ahead of placement.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$pin
}

# Global placement
remove_buffers
global_placement -timing_driven -routability_driven -density $place(density)

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

write_db build/flow/5_1_global.odb

set report build/flow/reports/5_1_global.rpt
source flow/report.tcl
