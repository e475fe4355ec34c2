Run flow_19: late port registers and the repair on global routes
================================================================

Run flow_19 took run flow_18's placed and stitched database (the same
placement) from the tree on, 4 threads to global route and 8 after, with
the late port registers hung higher up their clock chains (commit e14396a),
the scan output ports buffered beside their flop (commit 0bc1bf6) and the
threshold-voltage swap moved to the end of the repair on global routes
(commit 8b0e82e). Its repair stage was first started with the second full
global route replaced by an incremental one from the routes stored in the
database (commit 1257761); that stopped after three minutes with
``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'wire7930/Y' ... found route to 1 pins, expected 13``, so the change was
reverted and the stage run again with its full global route.

Clock structure after the tree and its repair
---------------------------------------------

``make clock-structure`` on build/flow/6_1_cts.odb (placement parasitics).
Two port registers of ``clk_core`` and 15 of ``clk_byp`` were more than
40 ps after their register mean and were hung higher up their chains:

============================================= ============ ============
figure                                        run flow_17  run flow_19
============================================= ============ ============
clk_core insertion, min to max, ps            552.0-753.5  454.8-779.9
hop_in port registers, ps                     677.9-694.8  600.9-646.9
res_in port registers, ps                     654.8-725.0  616.0-621.6
res_out port registers, ps                    652.9-688.2  614.2-649.9
clk_core port registers, from register mean   90.6         35.0
clk_byp port registers, from register mean    103.1        37.6
unit gates, worst enable slack, ps            -5.7         -5.7
register gates, worst enable slack, ps        +28.4        +9.4
SRAM gates, worst enable slack, ps            +3.2         -8.7
============================================= ============ ============

Both clocks' port registers are now within their limits (52 ps for
``clk_core``, 62.5 ps for ``clk_byp``) at the slow corner with placement
parasitics. The spread of all ``clk_core`` registers grew, from 201.6 to
325.1 ps, and the skew between launch and capture now sets the worst
setup paths (below).

Global route
------------

The tree database routed globally with no overflow after 12 extra
iterations, 2.240 m of wire, in 25 minutes (pin access included). With
global-route parasitics before repair: WNS -290.0 ps, TNS -22,509 ps, hold
-47.9 ps.

Repair on global routes
-----------------------

The setup repair took WNS from -125.7 to -37.7 ps and TNS to -268.5 ps
(build/flow/reports/6_2_grt_setup.rpt). Run flow_13, the last run
repaired on global routes before the columns, had -45.8 ps and TNS
-12,115 ps there. The worst endpoint is the Jacobi core's
``zero_magnitude``, as in run flow_18, where its path read 155 ps of skew
between launch (693 ps) and capture (538 ps) on global-route parasitics.

Hold repair inserted 951 buffers, and the last slew repair 133 buffers on
70 nets. The threshold-voltage swap then ran last
(build/flow/reports/6_2_grt_vt_swap.rpt)::

   leakage at SS before the swap: 6.0445 mW
   setup WNS before: -49.2 ps, TNS -442.5 ps
   SL to L above 120 ps: 30068 cells swapped, 0 without a twin; WNS -36.5 ps, TNS -358.3 ps, leakage 4.5626 mW
   SL to L above 80 ps: 15305 cells swapped, 0 without a twin; WNS -35.4 ps, TNS -445.2 ps, leakage 3.8390 mW
   SL to L above 50 ps: 9787 cells swapped, 0 without a twin; WNS -43.4 ps, TNS -732.2 ps, leakage 3.3715 mW

The slack that the swap read after its first round was wrong. With the
parasitics estimated again from the routes, in the same stage and again
from the written database in a session of its own, the database reads WNS
-161.7 ps and TNS -71,359 ps, hold -3.9 ps
(build/flow/reports/6_2_grt.rpt). The worst path, in the path estimator's
CORDIC (``shift[1]`` to ``y[23]``), is all LVT and has 156 ps of skew
(launch at 676.6 ps, capture at 520.6 ps). A swap outside the resizer leaves the
estimated parasitics of the swapped cells' nets stale. On the database
after the setup repair (WNS -37.7 ps), one round of SL to L above 120 ps
read -36.5 ps right after the swap, -37.7 ps with the parasitics estimated
again in the same session, and -37.7 ps again in a fresh session on the
written database. The later rounds of the run had read slack on stale
parasitics and swapped cells whose slack they overrated. The swap now
estimates the parasitics again before each round and each logged figure
(commit after this run); the leakage it reached, 3.37 mW for all cells
and macros at SS, shows the room there is. A repair after the swap in the
same session still stops with EST-0104, even after a new estimate.

After the repair the design holds 228,424 standard cells without taps,
30,937 um2, 52.63% utilization with the macros.

Bypass segments
---------------

On this database with its global-route parasitics, setup at the slow
corner and hold at the worse of the two (a script of its own, not kept), the bypass bus's three segments
meet setup by 31.7 ps (``byp_in_valid`` to ``stage1_valid``), 587.8 ps
(``stage1_data[240]`` to ``byp_out_data[240]``) and 299.6 ps
(``rst_bypass`` to ``byp_out_valid``); the input segment meets hold by
36.2 ps.

Detailed route
--------------

``make route`` on this database, 14 threads, routed clean in 50.5 minutes
(peak 33 GB), from build/flow/logs/6_3_route.log:

========= ===========
iteration violations
========= ===========
0         80,986
1         17,237
2         13,246
3         664
4         78
5         13
6         3
7         3
8         0
========= ===========

``check_antennas`` found 0 net and 0 pin violations. Run flow_09's router
had left 80,565 and 16,215 after its first two iterations and was stopped
there; this one converged because the global route had no overflow. The
sign-off command's routing, DRC and LVS checks have not run on it, and the
ECO stage has not run.

runs/layout_6_3_route.png is the routed database, cells without fill.

Extracted timing
----------------

flow/final.tcl run on the routed database (STAGE_IN, with its output
outside the build folder, since no ECO database exists), RC extraction for
both corners, from its 6_final.rpt:

================================== ============ ============
figure                             global route extracted
================================== ============ ============
setup WNS clk_core, slow, ps       -161.7       -176.2
setup WNS clk_byp, slow, ps        not read     +126.9
setup WNS clk_reg, slow, ps        not read     +5,214.8
setup TNS, ps                      -71,359      -77,393
hold WNS clk_core, fast, ps        -3.9         -13.6
hold WNS clk_byp, clk_reg, fast    not read     +8.3, +10.6
hold TNS, ps                       -3.9         -857.1
================================== ============ ============

Extraction read 14.5 ps worse than the global-route estimate at the worst
path (run flow_09: 83 ps). Slew exceeds 320 ps at pins in the path
estimator's register file and the Jacobi matrix (worst 427.2 ps). Most of
the setup loss is the threshold-voltage swap's (WNS -49.2 ps before it);
both are for the ECO stage, which has not run.
