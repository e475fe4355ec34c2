# Settings of the ECO on the routed database that no earlier stage reads
# (the ECO's other settings are in flow/settings_late.tcl)

# Output ports whose extracted slew at SS is over eco(port_slew) ps get a
# buffer chain on their wire, one eco(port_buffer_cell) every
# eco(port_buffer_step) um (flow/port_buffers.tcl). The output limit is the
# cells' 320 ps; the chains start below it, since the ECO routes every net
# again. An 80 um segment of the routed scan_out wires is about 15 fF, which
# a BUFx4f drives well within the limit.
set eco(port_slew) 250
set eco(port_buffer_step) 80
set eco(port_buffer_cell) BUFx4f_ASAP7_75t_L
