Run flow_27: clock cells kept out of the SRAM row
=================================================

Run flow_27 takes run flow_26's stitched database (the RTL of commit
409712d, build/ linked to /var/cache/fulmar-build26, 8 threads) through
the tree stage again with the flow of commit 955759d, and on through the
global route, the repair on global routes and the detailed route.
Synthesis, placement and the stitch are run flow_26's, unchanged.

The cause of run flow_26's hold misses
--------------------------------------

Run flow_26 ended its repair on global routes with hold at -179.0 ps,
every one of the worst endpoints in the hop store, whose registers were
clocked up to 180 ps late at FF (runs/flow_26_register_reset.rst). A
probe of that run's databases found:

* After the tree, on placement estimates, the hop store's registers
  arrived 14.2 ps after the clk_core register mean at SS (mean over
  21,008 registers); on global-route parasitics they arrived 186.6 ps
  after it, and the stitcher's 153.1 ps after (68.8 ps after the tree).
* The hop store's unit gate stood at (186.6, 188.5) um, inside the
  15 um channel between hop SRAMs 2 and 3, and the first tree buffer
  below it at (209.5, 191.2) um in the hop gap east of SRAM 3. The
  global route of the net between them ran south to y = 153 um and back
  north (about 3 times the placement estimate: 32.1 fF against 10.3 fF),
  and the nets into the gate's taps likewise (23.4 against 9.0 fF,
  24.5 against 7.7 fF). These stages took 60 to 72 ps each at FF where
  the aligner's branch has 18 to 20 ps a stage.
* The tree stage had put the gate at the mean of its sinks, which the
  wrappers of hop SRAMs 0 and 1 (x = 63 to 129 um) pulled west into that
  channel.

Changes
-------

Commit 9a67f18 keeps clock cells out of the pair channels and off the
macros: a gate placed at the mean of its sinks, a tap, a delay buffer or
a tree or wire buffer that would stand there goes to the row's southern
edge below that point, unless it is a buffer that drives a cell in that
channel (the wires up to the SRAM gates at the channel's north end). The
hop gap is open logic area and keeps its cells.

A first tree stage with that commit alone (02:12 to 02:42 UTC) still had
the hop store's gate at (186.6, 188.5) um, and on global routes its
registers arrived 76.6 ps after the mean at SS (up to 214.9 ps), hold
-101.2 ps on hop SRAM 3's write data. A trial of the stage's first part
showed why: the gate was at (192.2, 146.9) um after its move and
legalization, and ``clock_tree_synthesis`` moved it to (197.8, 188.6) um,
onto hop SRAM 3, from where the legalizer put it back into the channel.
The builder moves each gate to the centre of its sinks again. The change
after commit 9a67f18 therefore moves gates that the builder left in the
row below it again, right after the tree is built; it moved 2 gates.

Stages
------

Figures from build/flow/reports and the probe, setup at SS with 5% OCV,
the SRAM derate and 3% uncertainty, propagated clocks.

=============================== ========== ====================================
stage                           minutes    result
=============================== ========== ====================================
tree, taps and repair           48         2 gates and 50 clock buffers moved
                                           out of the row, 14 clock drivers
                                           sized; setup -130.2 ps (the BIST
                                           mode synchronizer into aperture
                                           SRAM 0's write data), hold +9.3 ps
                                           (run flow_26: -76.9 ps, +9.7 ps);
                                           utilization 53.37%
global route                    20         no overflow, 2,330,225 um; setup
                                           -259.0 ps, hold -42.4 ps (run
                                           flow_26: -313.7 ps, -150.0 ps)
slew repair and chains          49         7 scan ports buffered; slew
                                           and capacitance, 491 buffers on
                                           287 nets; chains on 15 ports,
                                           58 buffers, and on 555 SRAM
                                           inputs, 1,604 buffers
setup repair on global routes   22         -406.6 to -135.2 ps at the
                                           repair's count (aperture SRAM
                                           write data), 2,517 cells resized
                                           (1,962 of them flavour swaps),
                                           211 buffers in, 312 out, 13
                                           clones; -144.9 ps after
                                           legalization (run flow_26:
                                           -186.6 ps)
hold repair on global routes    35 to 45   1,428 endpoints under 0, worst
                                           -78.8 ps (hop SRAM 3's write
                                           data); 1,355 buffers, +10.0 ps
                                           at the repair's count
slew repair, leakage swap       about 10   147 buffers on 80 nets; 29,070
                                           cells from SLVT to LVT above
                                           120 ps of slack, leakage at SS
                                           6.2063 to 4.7555 mW, setup
                                           -150.6 to -128.7 ps
=============================== ========== ====================================

At the end of the stage, on global-route parasitics: setup -128.7 ps
(TNS -7,226.7 ps), hold -13.3 ps (TNS -39.3 ps), utilization 53.96% and
234,879 standard cells without taps (run flow_25 at the same point:
-24.6 ps, 53.61%, 233,304). Four input pins of two cells in each of
the reset synchronizers ``u_core_reset`` and ``u_byp_reset`` have 448 to
449 ps of slew against 320 ps, and the next listed, in the path estimator,
326 to 331 ps; the fix stage repairs slew on extracted parasitics.

The worst setup endpoints are the aperture SRAMs' write-data pins, as in
run flow_26. After the tree the worst path ran from the BIST mode
synchronizer ``u_bist_mode_sync``, one of the 39 ungated ``clk_core``
registers (on global routes these arrive 48.4 ps after the register mean,
on mean), across the core into aperture SRAM 0's write-data multiplexer,
and the aperture SRAMs' clocks arrive one tree level early (566 ps at SS
after the tree, against 742 ps at that register). The SRAM read paths
have slack to spare (hop SRAM read +63.2 ps on global-route parasitics,
aperture SRAM read +523.3 ps after the tree), so the early SRAM clock
that the plan gives every SRAM costs these write paths without a need on
the aperture side; no run has tried a later clock for the aperture SRAMs.

runs/layout_flow_27_grt.png is this database, coloured by unit as in the
README.

Detailed route
--------------

``make route NUM_CORES=8`` (14 threads for the router) ran from 06:31 to
07:20 UTC on the stage's database. The router took 43 min 21 s with a
peak of 33.3 GB: 82,360 violations after its first iteration, 830 after
the fourth, 0 at the end, no antenna violation; 1,929,700 um of wire and
2,715,872 vias (run flow_25: 1,777,462 um of signal wire, 2,657,263 vias).

A probe extracted the routed database with the stage's own script
(``flow/extract.tcl``, into a folder outside the build) and timed it with
the flow's constraints and that SPEF at both corners (``flow/timing.tcl``,
propagated clocks):

=============================== ==========================================
figure                          routed, extracted
=============================== ==========================================
setup, worst                    -150.3 ps,
                                ``u_aperture_store/g_aperture[1]``
                                write data ``wd_in[51]``; next
                                ``u_pencil_solver/u_paths/u_mac/s1_ae[0]``
                                at -146.0 ps
setup, TNS                      -7,883.0 ps
``clk_byp`` setup               +82.5 ps
hold, worst                     -10.4 ps (a Jacobi matrix register; hop
                                SRAM 1's ``addr_in[2]`` -10.2 ps)
hold, TNS                       -79.5 ps
=============================== ==========================================

The second path runs from the path estimator's sequencer register
``op_a[5]`` through the register file's read select: an INVx3 with 15
loads (33.2 fF, 180.7 ps of slew), two placement buffers, an OR5x2, a
BUFx10 with 23 loads (61.8 fF) and an OR4x1 with 257.2 ps of slew at its
output: 1,091.1 ps from the launching clock pin to the capture pin at SS,
against 945.1 ps from the launch to the required time (the capturing
register is clocked 84.1 ps earlier). The fix stage (repair on extracted parasitics and a
detailed route of the changed nets), the final database and the
command's whole run on this route have not run yet.

Time
----

========================================= ================================
part                                      time (UTC, 2026-12-26)
========================================= ================================
first tree stage (commit 9a67f18 alone)   02:12 to 02:42
its global route                          02:42 to 03:01
tree stage                                03:18 to 04:06
global route                              04:06 to 04:27
repair on global routes                   04:28 to 06:28
detailed route                            06:31 to 07:20
extraction and timing probe               07:28 to 07:36
========================================= ================================

Register arrivals after the unit gates, in ps after the clk_core register
mean at SS, on global-route parasitics (the probe's figures for the gates
that moved most):

============================ ============ ============ ============
unit gate                    flow_26 tree flow_26 GR   flow_27 GR
============================ ============ ============ ============
hop store, mean              +14.2        +186.6       +80.9
hop store, latest            +62.5        +327.6       +231.3
stitcher                     +68.8        +153.1       +69.3
hop ingest front gate        +7.6         +51.4        -2.9
============================ ============ ============ ============

The hop store's branch is still the widest. Its latest register,
``u_hop_store/read_select[3]``, is clocked at 926.4 ps at SS through the
unit gate (below the row now), a tree delay buffer in the hop gap, the
next one in the channel of hop SRAMs 2 and 3 (a wire across SRAM 3,
75.8 ps), and a register gate near hop SRAMs 0 and 1 behind three wire
buffers: the gate's sinks span the hop gap, the channels' north ends and
the wrappers west of the row, and the builder's branches cross the
macros between them. A tree of the hop store's own that keeps its
branches off the macros has not been written.
