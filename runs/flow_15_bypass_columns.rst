Run flow_15: bypass stages in their columns, stopped in global route
===================================================================

Run flow_15 took commit eb70780 (with the vt swap of commit 10aa1ea, which
only the repair stage reads) from synthesis to global route, at 6 threads
to the scan stitching and 8 from the tree on. It carries three changes
against run flow_13:

* The bypass stages are held in their columns (plan, Floorplan): stage 1
  and its gate within 8 um of the west core edge, stage 2 within 8 um of
  the east edge, over the span of the bypass pins (4 to 87 um) and 8 um
  above it.
* The path estimator's constant table is flattened into its user by
  synthesis, so that the two instances with a constant index fold to tie
  cells instead of decoders fed by ties (their nets reached 464 ps of slew
  in run flow_13).
* The global-route repair swaps threshold-voltage flavours by slack for
  leakage, in place of the resizer's power recovery.

A first try with the columns as placement regions during global placement
stopped with GPL-0307 (divergence); the flow now places the stages with
the rest and moves them into their columns before legalization.

The run was stopped after 2 h 13 min in global route, at the router's 28th
extra iteration with overflow left. Run flow_14, started before it from
commit 8d6ed07, stopped in global placement because the placement script
changed in its work tree while the stage ran; it gave no figures.

Stage times
-----------

From the databases' write times:

================================ ======== =======
stage                            minutes  threads
================================ ======== =======
synthesis                        8.0      6
floorplan, grid, scan swap       0.4      6
global placement                 24.3     6
detailed placement               2.5      6
scan stitching                   2.9      6
tree (7.7) and its repair        20.8     8
pin access                       8.0      8
global route, stopped            125      8
================================ ======== =======

Results
-------

From build/flow/reports/5_place.rpt and 6_1_cts.rpt (slow corner, 5% OCV,
the 10% SRAM derate; placement parasitics):

=================================== ============ ============
figure                              placement    tree and
                                                 repair
=================================== ============ ============
setup WNS clk_core, ps              +2.6         -32.1
setup WNS clk_byp, ps               +149.1       +30.4
setup TNS, ps                       0.0          -117.7
hold WNS, ps                        ideal clocks +9.9
utilization, cells and macros       52.08%       53.42%
standard cells without taps         219,847      227,172
=================================== ============ ============

* ``make check-floorplan`` on the placed database: every item passes; the
  stage 1 cells lie at most 7.94 um from the west core edge and the stage 2
  cells at most 7.94 um from the east edge. The columns are 31% and 28%
  full. ``make check-floorplan-bad``, which moves one stage 2 register
  50 um west, fails on ``bypass_stage2`` as it must.
* clk_byp: every path met setup after the tree on placement parasitics,
  the crossing from stage 1 to stage 2 among them; the worst, by 30.4 ps,
  runs from ``byp_in_valid`` to the stage 1 gate's enable.

Why global route did not converge
---------------------------------

A global route of the tree database with two congestion passes (4
threads, 1 min 16 s after pin access) left 56,287 overflow on the
horizontal layers (M2 23,904, M4 25,107, M6 7,156; vertical layers under
100) and 2.567 m of wire, against 2.146 m routed clean in run flow_13. Of
the 10,044 overflowing gcells, 7,713 carry a bypass net, and the overflow
by height is 11,516 at 0 to 20 um, 6,403, 3,600, 2,621 and 5,905 in the
next four 20 um bands, and 681 above 100 um (units of overflow summed
over the report's gcells, 30,726 in all); by width, 30,220 of them lie
between 120 and 280 um, where the gcells' other nets are mostly the
pencil solver's and the path estimator's. With both stages in columns at the height of
their pins, every one of the 576 stage-to-stage wires runs horizontally
within the 87 um band of the pins, across the densest logic of the die.
In run flow_13 the stages sat near the east edge at any height, so the
same wires spread over the height of the die.

The next run (flow_17) spreads the bypass pins at 0.24 um over 4 to
142 um, below the SRAM row at 149.28 um, so that the same wires cross in a
band 1.6 times as tall.

Vt swap, tried on the tree database
-----------------------------------

The swap of ``flow/vt_swap.tcl`` ran on the repaired tree database with
placement parasitics (2 threads, 680 s for three rounds):

=========================== ============= ============ ============
round                       cells swapped setup WNS    leakage at SS
=========================== ============= ============ ============
before                      ..            -32.1 ps     5.988 mW
SLVT to LVT above 120 ps    34,228        -37.9 ps     4.310 mW
SLVT to LVT above 80 ps     14,733        -37.9 ps     3.617 mW
LVT to RVT above 150 ps     49,872        -77.0 ps     3.104 mW
=========================== ============= ============ ============

The two SLVT rounds took leakage down by 40% for 5.8 ps of setup; the LVT
to RVT round cost 39 ps more, so the flow keeps SLVT to LVT rounds only
(120, 80 and 50 ps). Leakage here counts every cell and the SRAM macros at
the slow corner. The first version of the script read each cell's slack
after swapping the one before, which timed the design again at every
query; it had not finished one round in 26 minutes and was stopped.
