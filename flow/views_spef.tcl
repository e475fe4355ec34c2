# Parasitics of the routed block, extracted as in the final stage

source flow/settings.tcl
set views $::env(VIEWS_DIR)
set_thread_count $::env(VIEWS_THREADS)

read_db $::env(VIEWS_ODB)
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/work/${design}.spef
