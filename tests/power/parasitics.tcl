# Extracted parasitics of a routed database; a placed one is left to the estimate
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(POWER_ODB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(POWER_SPEF)
}
puts "POWER routed $routed"
