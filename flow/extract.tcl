# Extracted parasitics of a routed database, in a session of its own
#
# extract_parasitics drops the router's patches from the database in memory,
# so the stage that reads this SPEF and writes the database again never
# extracts before it writes.

source flow/settings.tcl
set stage_in $::env(STAGE_IN)
set spef [expr {[info exists ::env(SPEF_OUT)] ? $::env(SPEF_OUT) : "[file rootname $stage_in].spef"}]
set_thread_count $place(threads)
read_db $stage_in
foreach lib $liberty(slow) {
  read_liberty $lib
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
