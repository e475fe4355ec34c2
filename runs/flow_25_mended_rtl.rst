Run flow_25: the mended RTL from an empty build folder to global route
=====================================================================

Run flow_25 is ``make route`` (8 threads) from an empty build folder on the
RTL of commit 8cc9ba5, which mends the block exponent and the two handshake
toggles, with the flow of that commit unchanged. It ran beside the local CI
run of commit 729c907 from 07:28 to 08:18, which slowed global placement
and the tree. The stage that repairs on global routes did not finish
its hold repair in the first attempt; with the clock gates sized by their
routed load it did (below). The stage ended with setup -24.6 ps; the
session ended before the detailed route, so the run has no detailed route, no ECO, no fix stage and no sign-off
run.

Stages
------

Figures from build/flow/reports, setup at SS with 5% OCV, the SRAM derate
and 3% uncertainty, propagated clocks from the tree on.

=============================== ========== ====================================
stage                           minutes    result
=============================== ========== ====================================
synthesis                       8          219,504 cells (``make synth``
                                           report), 202,266 by the command's
                                           size check (pass against 410,000)
floorplan, grid, scan swap      1
global placement                28.5       ended at overflow 0.194: the
                                           placer diverged at iteration 460
                                           and went back to iteration 415
                                           (GPL-0323, GPL-0999)
detailed placement and repair   2.5        setup +2.5 ps, TNS 0;
                                           utilization 51.00%
scan stitch                     2.7        16 chains, 22,267 flops listed
tree, taps and repair           22         setup -31.3 ps (``clk_core``,
                                           the Jacobi core's zero_magnitude),
                                           TNS -100.1 ps, hold +9.3 ps;
                                           utilization 53.39%
global route                    17         no overflow, 2,169,694 um; setup
                                           -91.8 ps, hold -94.2 ps
setup repair on global routes   21         setup -89.4 to -45.9 ps (TNS
                                           -67,568 to -223 ps at the
                                           repair's count), 1,521 cells
                                           resized, 109 buffers, 13 clones
hold repair on global routes    over 60    853 endpoints under 0, worst
                                           -146.9 ps; no progress line
                                           after the first, stopped; see
                                           below for the stage again
=============================== ========== ====================================

Run flow_21, the same flow on the RTL before the mends, had -30.0 ps after
the tree and -20.8 ps after the whole repair stage, whose hold repair
inserted 444 buffers within its 56 minutes.

The hold misses
---------------

All the worst hold paths end at registers below the hop store's unit gate,
for example ``u_mbist/bist_pattern[0]`` to
``u_hop_store/g_hop[1].u_sram/expect_q[1]`` at -146.9 ps. The capture clock
arrives 312 ps after the launch clock. Of that, 184 ps is the gate itself:
``u_hop_store/u_gate/u_icg`` (ICGx1) drives its output net with a 418 ps
transition, and the next delay buffer adds 89 ps. The net has two loads,
3 um and 22 um from the gate after the tree, but its global route runs
from the delay buffer at (186.8, 182.3) down to y = 145 um on M5 and M4,
east, and back up to the gate at (208.8, 185.8): 22.2 fF of wire, about
five times the direct length. The tree stage timed the net on placement
parasitics and saw hold +9.3 ps, and no stage repairs a clock net's
transition. The detour was already there after the global route (hold
-94.2 ps), so the setup repair did not cause it.

Run flow_21 after its ECO showed the same gate as the worst unit-gate enable
slack (-65.6 ps) and a 43.3 um leaf net below it, so the gate is weak in
both runs. For the next run we would move the tree's first buffer beside
each unit gate's output, size unit gates by their output load after the
global route, and check the clock nets' global-route length against their
pins before the repair stage. None of this was tried here.

Static IR on the busiest windows at three corners
-------------------------------------------------

``make check-ir-windows`` (commit 5bf4ef2) ran on the database after the
setup repair (build/flow/6_2_grt_setup.odb), its netlist and the SPEF that
``estimate_parasitics -global_routing -spef_file`` writes, with the
activity of ``scripts/power_workloads.sh`` on that netlist (by hand, in
build/ir25). It passed in 17.5 minutes:

========= ========= ============== ================ ========= =========
corner    class     window         power x 1.25 mW  VDD drop  VSS drop
========= ========= ============== ================ ========= =========
TT        alignment 1,317 to 1,573 85.015           2.101%    1.922%
FF        alignment 1,317 to 1,573 101.090          2.092%    1.901%
SS        alignment 1,317 to 1,573 84.366           2.284%    2.148%
TT        solver    2,765 to 3,021 58.388           1.488%    1.438%
FF        solver    3,831 to 4,087 72.538           1.928%    1.793%
SS        solver    2,765 to 3,021 59.997           1.615%    1.607%
========= ========= ============== ================ ========= =========

SS gives the largest share in the alignment window on both rails, as on
run flow_09, although FF draws 20% more power there: the drop in percent
follows the current over the supply, and SS has the lowest supply. The
worst VDD terminal is a clock tap at (215.8, 208.2) under the hop SRAM
row, the worst VSS terminal a repair buffer of hop SRAM 7's wrapper. The
SRAM figures are estimates, and the database has neither hold buffers
nor the leakage swap, so this is not yet the figure of a final database.

The same power run read idle at 28.19% of full load at SS (8.459 of
30.005 mW of ``clk_core`` cells, 7.605 mW of it leakage, 6.084 mW in
SLVT cells), before the stage's leakage swap; it is not a result of the
finished stage.

Clock gates sized by their load
-------------------------------

A trial on the routed-globally database replaced the hop store's gate by
ICGx5: its output transition went from 357 to 82 ps at SS, and the worst
hold path above from about -94 ps to -4.1 ps. Sizing in the repair stage
itself by that measure (each gate over 100 ps at SS, five gates) stopped
twice at the next repair with EST-0104 (inconsistent parasitics state),
with and without an incremental global route around the swaps, and once
more in the full global route that followed, as the flow's leakage swap
met in run flow_18. The stage now swaps in the database before any
estimate: each gate whose output net's global route from the previous
stage is longer than 40 um takes ICGx5 of its flavour, the SRAM gates'
size (flow/grt_repair.tcl). On this run that took two gates, the hop
store's (route 136.2 um) and the aperture store's (42.2 um). The stage
then ran again from the global-route database:

=============================== =================== ===================
after the setup repair          first attempt       gates sized
=============================== =================== ===================
setup WNS ``clk_core``, ps      -45.6               -46.6
setup TNS, ps                   -230.3              -316.5
worst hold, ps                  -146.9 (hop store)  -55.1 (aligner)
=============================== =================== ===================

The worst hold paths are now the aligner's scan inputs and data registers
(-55.1 to -33.9 ps), and no register of the hop store is among them. The
hold repair found 872 endpoints under 0 and cleared them in about 25
minutes with 1,010 buffers (+0.3% area): worst hold +10.0 ps, TNS 0, on
global-route parasitics (run flow_21: 444 buffers).

The stage then ended as committed, 41 minutes after the setup database:
the leakage swap turned 29,182 cells from SLVT to LVT above 120 ps of
slack (leakage at SS 6.1268 to 4.6782 mW), and its report reads setup
-24.6 ps on ``clk_core`` (TNS -67.8 ps), +156.9 ps on ``clk_byp``,
utilization 53.61% and 233,304 standard cells without taps (run flow_21:
-29.9 ps, 53.48%, 231,795). runs/layout_flow_25_grt.png is this database,
coloured by unit as in the README.

Not run
-------

The detailed route, the ECO, the fix stage, the final database and GDS, the
command's whole run and the own checks on a final database did not run on
this RTL. The figures of the README's table stay those of the runs on the
RTL before the mends.
