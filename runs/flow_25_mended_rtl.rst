Run flow_25: the mended RTL from an empty build folder to the route and a partial sign-off
==========================================================================================

Run flow_25 is ``make route`` (8 threads) from an empty build folder on the
RTL of commit 8cc9ba5, which mends the block exponent and the two handshake
toggles, with the flow of that commit unchanged. It ran beside the local CI
run of commit 729c907 from 07:28 to 08:18, which slowed global placement
and the tree. The stage that repairs on global routes did not finish
its hold repair in the first attempt; with the clock gates sized by their
routed load it did (below). The stage ended with setup -24.6 ps. On the
next session the same build folder went on to the detailed route, a final
database written straight from the route, the command's whole run on it
(killed when the machine ran out of memory, before it ended), the own
checks beside it, and the fix stage on the route.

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

Detailed route and final database
---------------------------------

``make route NUM_CORES=8`` (14 threads for the router) ran from 13:02 to
14:02 UTC on the next session, on the same build folder. The router took
51 min 53 s with a peak of 32.0 GB: 83,414 violations after its first
iteration, 0 after the eleventh of its optimization iterations, with no
antenna violation; 1,777,462 um of signal wire and 2,657,263 vias.

``make signoff FINAL_FROM=route`` (commit 91a8131) then cleared the route's
markers (there were none: ``router markers: 0``), wrote the final database,
netlist, DEF and SPEF from the route itself, with no ECO and no fix stage,
and streamed the GDS. The final stage's report (extracted parasitics, 5%
OCV, SRAM derate, 3% uncertainty):

================================== ====================================
figure                             final database from the route
================================== ====================================
setup, SS, ``clk_core``            -175.1 ps, TNS -4,291.4 ps
setup, SS, ``clk_byp``             +132.2 ps
setup, SS, ``clk_reg``             +5,294.9 ps
hold, FF                           ``clk_core`` -31.1 ps, ``clk_byp``
                                   +8.8, ``clk_reg`` +4.0; TNS -126.2 ps
slew at SS                         11 ``scan_out`` ports over 320 ps
                                   (worst ``scan_out[9]`` 1,371.5 ps),
                                   then the path estimator's register
                                   file gates' enables (401.1 ps) and the
                                   solver load's muxes (368.4 ps)
``clk_core`` arrival at SS         flops 568.9 to 908.7 ps (spread 339.7),
                                   port registers 635.8 to 908.7 (mean
                                   815.5); after the tree 629.3 to 828.9
================================== ====================================

The worst setup path runs from ``hop_data[84]`` (budget 380 ps after the
mean ``clk_core`` arrival) through fifteen hold buffers to
``u_hop_ingest/tone_word[84]``. Its capture clock ends in
``clock_tap_89137_0``, a BUFx4 that drives 111 hop ingest registers
through 58.0 fF of routed wire with a 198.6 ps transition (248.3 ps at the
register pins). The long ``scan_out`` wires and the slow clock taps are
what the ECO's buffer chains and clock-driver sizing mend; this database
has neither, so it is the route as the flow leaves it, not a repaired
database.

The command's run on the route's final database, stopped
--------------------------------------------------------

``make signoff FINAL_FROM=route SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12
OWN_CORES=3 NUM_CORES=8`` (commit 91a8131) started the command's whole run
at 14:15 UTC, with the own checks beside it. A trial of the fix stage's
repair, started beside it at the lowest priority and marked first for
the kernel's out-of-memory killer, was killed at 14:51 (8.8 GB) and
again at 15:56 (10.4 GB), the second time with the local CI run of
commit ff5e42f also beside it; at 15:58 the kernel killed the command's
main process (13.7 GB) as well. Running them
beside the whole run was the cause; the whole run had used 12 to 16 GB
alone. The groups that had ended by then, in the order they ended
(seconds from the start)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        17 of 17 items passed, 61 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 415 s
   PASS  gatesim      24 of 24 items passed, 1373 s
   PASS  drc          3 of 3 items passed, 1790 s
   PASS  rtl          7 of 7 items passed, 2159 s
   PASS  lvs          7 of 7 items passed, 3426 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    11 of 11 items passed, 3490 s
   PASS  power        5 of 5 items passed, 3979 s
   PASS  parasitics   3 of 3 items passed, 4868 s
   OPEN  electrical   10 of 19 items passed, 4868 s
   FAIL  slack        40 of 51 items passed, 4883 s
   PASS  placement    4 of 4 items passed, 4890 s
   PASS  corners      14 of 14 items passed, 4890 s
   PASS  grid         7 of 7 items passed, 4958 s

The exceptions, clocks, sdc, constrained, ir, macros and routing groups
had not ended, so the run has no verdict, and with ``--record`` killed
runs/signoff.csv was not written. What failed or stays open (figures in
ns, from the log):

- ``slack``: setup -0.12262 at SS in func and bist, ``hop_data[84]`` to
  ``u_hop_ingest/tone_word[84]``, 128 of 47,019 endpoints, 2.854 in all;
  hold -0.044904 at SS (7 endpoints), -0.036457 at TT (7), -0.031053 at FF
  (32), ``u_aperture_store/descriptor[1][18]`` to
  ``u_cov_engine/u_control/cv_desc[18]``, in func, shift and bist.
- ``electrical``: slew, 113 pins over 0.32 at SS, 46 at TT, 92 at FF,
  worst ``scan_out[9]`` at 1.372 in every mode.

The own checks beside it on the same final database (build/checks,
make's log):

========================== ==============================================
check                      result
========================== ==============================================
clock gates                99.81% of ``clk_core`` flops gated, pass
SLVT share                 13.75% of cells, pass
four-state, RTL            pass (50 design files)
four-state, netlist        stopped at elaboration: the netlist has the
                           solver's unit gate as ICGx1 in SLVT, for which
                           the check had no model; with the model under
                           every flavour's name (commit ff5e42f) it
                           passes, 4,770 checks, 0 errors (run by hand)
scan shift                 16 chains, 2,126 flops in the longest, pass
workload power, SS         ingest and alignment 33.78% of full load,
                           pass; idle 22.38% (5.190 mW leakage at 100 C),
                           miss
SRAM enables               pass
clock structure            ``clk_core`` registers 568.9 to 908.7 ps at
                           SS; port registers 199.2 ps from the register
                           mean; 177 clock pins over 60 ps at TT, worst
                           254.6 ps, all below ``clock_tap_89137_0``;
                           worst level-2 gate enable slack -23.0 ps
views                      the abstract passes; 15 port figures outside
                           1% at each corner, the ``scan_out`` ports'
                           clock-to-output (no buffer chain here)
busiest-window IR          passes at every corner; SS worst, VDD 2.195%
                           and VSS 2.209% in the alignment window, on
                           this routed and extracted database
========================== ==============================================

The IR figures are the first on a routed, extracted database of the
mended RTL, judged at TT, FF and SS each with its own busiest windows;
the SRAM figures in them are estimates.

runs/layout_flow_25_route_final.png is this final database, coloured by
unit as in the README.

Fix stage on the route
----------------------

The fix stage of commit 8d98276 (``FIX_FROM=route``) ran on the route by
the Makefile recipe's own commands, with its detailed route held until
the local CI run had ended. Its repair (16:04 to 16:23 UTC; 16 minutes in the repair session,
10.5 GB at its peak) sized 25
clock drivers for slew over 60 ps at SS, which alone took setup from
-175.1 to about -18 ps at the repair's first count; after the slew,
setup and hold repair the session read setup -4.1 ps and hold +15.0 ps
(new nets on placement estimates). It then gave 15 ``scan_out`` ports
chains of 58 buffers and 309 SRAM inputs chains of 853 buffers: 3,075
new cells, 152 resized or moved, 350 flavour swaps in place, 5,669 nets
routed globally again.

The detailed route of the fix stage (``flow/eco_route.tcl``, 14 threads)
started at 16:43 and stopped after 24.5 minutes (33.4 GB at its peak) in
its third iteration, with 28,873 violations after the first and 4,684
after the second::

   [ERROR DRT-1231] Pin u_cov_engine/u_window/window\[7\]\[18\]$_DFF_P_/SI does not have access point

That register did not move: it stands at (339.714, 129.870) um, flipped,
in the route and in the repair's database alike. Within a few um of it the
repair placed two new hold buffers (``hold54800`` two sites to its west in
its row, ``u_cov_engine/u_window/hold54094`` in the row below), and every
other cell nearby is unchanged. The fix stage kept the detailed wires of
every net it did not touch, and the kit's closing notes report DRT-1231
after an ECO on untouched nets, cleared by taking those nets' wires out
as well. The stage (commit 79da506) now takes out the old wires of
every signal net after the incremental global route and keeps their
guides, since the router routes every net from its guide in any case.
The change ran at 17:23 on the repair's database: the same loop in a
session of its own took out the old wires of 231,984 further nets and
wrote the database back (build/flow/6_5_0_fix_grt.odb; the loop and its
report line are those of flow/eco_fix.tcl at commit 79da506, so the
database is what the committed stage writes). The detailed route then
started from the guides alone, with 92,009 violations after its first
iteration (the route stage: 83,414), 21,635 after the second, 17,635
after the third, which it passed without DRT-1231, and 4,169 after the
fourth, 3,427 after the fifth and 3,227 after the sixth, against 529 and
288 after the fifth and sixth in the route stage. It converged more
slowly than the route stage, and the session ended while it was in its
seventh iteration, at 18:35, so no fix database was written and there is
no figure after the fix. The cause of the slow convergence has not been
examined; the repair's database with the wires taken out stays in the
build folder.

Time
----

========================================= ================================
part                                      time
========================================= ================================
detailed route                            60 minutes (51 min 53 s in the
                                          router), 32.0 GB
markers, final database, GDS              8 minutes (14:07 to 14:15)
the command's whole run, until killed     1 h 43 min (14:15 to 15:58)
own checks beside it                      about 1 h 40 min
fix stage: extraction and repair          19 minutes
fix stage: detailed route, until stopped  24.5 minutes, 33.4 GB
fix stage: detailed route from guides     over 71 minutes, unfinished
local CI run of commit ff5e42f            65.3 minutes, beside the above
========================================= ================================
