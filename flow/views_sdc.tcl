# Hand-off SDC of one mode, with the port budgets resolved on the routed block

source flow/settings.tcl
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set_thread_count $::env(VIEWS_THREADS)

read_db $::env(VIEWS_ODB)

# Sign-off corners of the flow, with the extracted parasitics
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}
read_spef -corner slow $views/spef/${design}_SS.spef
read_spef -corner fast $views/spef/${design}_FF.spef

# The budgets count from the register nearest the mean clock arrival. That
# register is chosen here, with the routed tree at both corners, and the SDC
# names it as the reference pin of each port delay.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

file mkdir $views/sdc
write_sdc -no_timestamp -digits 4 $views/sdc/$mode.sdc
