# Settings of the buffer chains (read on the global routes, flow/grt_repair.tcl)
# and of the ECO and fix stage on the routed database (their other settings
# are in flow/settings_late.tcl)

# Output ports whose slew at SS is over eco(port_slew) ps get a
# buffer chain on their wire, one eco(port_buffer_cell) every
# eco(port_buffer_step) um (flow/port_buffers.tcl). The output limit is the
# cells' 320 ps; the chains start below it, since the ECO routes every net
# again. An 80 um segment of the routed scan_out wires is about 15 fF, which
# a BUFx4f drives well within the limit.
set eco(port_slew) 250
set eco(port_buffer_step) 80
set eco(port_buffer_cell) BUFx4f_ASAP7_75t_L

# SRAM macro inputs whose driver lies more than eco(macro_pin_reach) um from
# the pin get a chain of eco(macro_buffer_cell), no two more than
# eco(macro_buffer_step) um apart (flow/macro_buffers.tcl). A 40 um segment
# is a fifth of the wire delay of the 104 um one that ended run flow_21's
# worst setup path.
set eco(macro_pin_reach) 60
set eco(macro_buffer_step) 40
set eco(macro_buffer_cell) BUFx4f_ASAP7_75t_L

# Setup is repaired on the routed wires to this margin (ps): the full route
# after the repair moves each path's wires, and on run flow_21 it cost up to
# 38 ps on paths between registers that the repair had left just met
set eco(setup_margin) 25

# Hold is repaired on the routed wires to this margin at every corner (ps):
# on run flow_21 the full route after the ECO's repair to 10 ps took hold
# to -52.1 ps at SS, 52 endpoints, 12.5 ps short on average
set eco(hold_margin) 25

# The fix stage after the ECO (flow/eco_fix.tcl) keeps every wire but those
# of new and resized cells, so it repairs to small margins (ps): setup
# between the routed wires' parasitics and the estimate of a resized
# cell's nets, and hold, whose new buffers are timed without their wires
# until routed, which only adds delay
set eco(fix_setup_margin) 10
set eco(fix_hold_margin) 15

# The flavour swap after the fix stage (flow/eco_swap.tcl) repairs setup to
# this margin (ps); its wires do not move, so the margin only covers the
# parasitics of the swapped cells' own pins
set eco(swap_setup_margin) 5

# Cells within this reach of a cell that the fix stage adds, resizes or
# moves give up their nets' detailed wires (um, flow/eco_fix.tcl), and so
# do the cells within it of a pin that the router named as without an
# access point (flow/eco_route.tcl). At 2 um, the 3,000 hold buffers of run
# flow_25's fix stage would have taken the wires of 68,436 nets.
set eco(neighbour_reach) 1.0
