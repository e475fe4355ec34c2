# Settings of the stages from the scan stitch on

source flow/settings.tcl

# Register gates cloned by place before the chains are stitched
# (flow/clone_gates.tcl): a gate whose registers span more than
# clone(span) um (half perimeter) gets a copy for each part of at least
# clone(min) registers
set clone(span) 40
set clone(min) 8
# Gates left uncloned: the bypass stage gates, placed in their columns by
# the placement stage (plan, Floorplan). Cloned in a first trial, the stage
# 2 gate's parts, with the late port registers' taps, spread its registers'
# arrivals over 123 ps against 62.5 and gave 57 clock pins 78 ps of slew
set clone(skip) {u_bypass_pipe/*}

# Clock trees and repair after them
set cts(root_buf) BUFx12f_ASAP7_75t_L
set cts(buf_list) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree is balanced across gating levels: each gate's subtree counts as
# the gate's insertion delay. Small, tight leaf clusters and a bound on clock
# wire length keep the clock-pin slew at the typical corner under 60 ps.
set cts(options) {-sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load}
set cts(clock_wire_length) 40
set cts(sram_early) 1
set cts(sram_gate) ICGx5_ASAP7_75t_R
# A unit gate whose registers arrive on mean more than this after the
# clock's register mean is hung higher up its chain (ps)
set cts(gate_late) 20
# Delay of a buffered clock wire at the slow corner, for that move (ps/um),
# as the hop ingest's front-gate chain gave in run flow_15
set cts(clock_ps_per_um) 0.9
# Tap buffer of each moved gate's new branch, and its delay (ps)
set cts(tap_buffer) BUFx4_ASAP7_75t_L
set cts(tap_delay) 18
# Port registers later than this after their clock's register mean are hung
# higher up their chain (ps), by the port groups of each clock: inputs, outputs
set cts(port_late) 40
set cts(port_tap_step) 60
set cts(port_groups) {
  clk_core {{hop_valid hop_data[*] res_ready} {hop_ready res_valid res_data[*]}}
  clk_byp {{byp_in_valid byp_in_data[*]} {byp_out_valid byp_out_data[*]}}
}
set cts(hold_margin) 10
set cts(hold_buffer_percent) 10
# Threshold-voltage swap for leakage (flow/vt_swap.tcl): rounds of
# from-flavour, to-flavour and the setup slack (ps) a cell must keep
# at its outputs to be swapped. Run flow_20 measured the rounds: above
# 120 ps WNS held (-49.2 to -48.4 ps), above 80 ps it lost 8.6 ps and above
# 50 ps another 28.7 ps, so only the first stays here; the ECO recovers the
# rest on the routed wires, undoing any round that costs setup.
set cts(vt_swap_rounds) {SL L 120}
# Margins of the last electrical repair on global-route parasitics (%)
set cts(slew_margin) 10
set cts(cap_margin) 10

# Routing
set routing(adjustment) {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set routing(congestion_iterations) 100
set route(threads) 14
set route(end_iteration) 24
# Rows carry the implant of each threshold flavour, so each flavour needs its fillers.
set route(fill_cells) {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend route(fill_cells) ${cell}_ASAP7_75t_$vt
  }
}

# ECO on the routed database (flow/eco.tcl): setup moves that keep every
# net's pins, the share of violating endpoints repaired (%), and rounds of
# the leakage swap on the routed wires (from-flavour, to-flavour, slack in
# ps), each undone if setup gets worse
set eco(setup_sequence) "vt_swap,sizeup"
set eco(repair_tns) 50
set eco(vt_swap_rounds) {SL L 100 L R 250 L R 180 L R 130 L R 100}
# Setup WNS that a leakage round may cost where WNS is already missed (ps);
# a met WNS must stay met
set eco(swap_wns_tolerance) 1.0
# Clock nets whose worst load slew at SS is over this get the largest driver
# of their kind, on placement estimates after the tree and extracted in the
# ECO and fix stages (ps)
set eco(clock_slew) 60
# A cell whose pin lies at a router marker against a supply wire moves until
# that pin lies this far beside the marker (um, flow/eco_drc.tcl)
set eco(marker_clearance) 0.25
