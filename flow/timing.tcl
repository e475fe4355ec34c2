# Slow and fast corners, the functional constraints and wire parasitics

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}

read_sdc constraints/func.sdc

# The flow leaves scan_en and mbist_en free, so that their nets get buffer
# trees and the functional and BIST paths are repaired together.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports mbist_en]

source $platform/setRC.tcl
# Clock nets will run on M5, whose resistance is far below the platform's clock default.
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $routing(signal) -] -clock [join $routing(clock) -]
