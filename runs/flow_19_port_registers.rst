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
iterations, 2.240 m of wire, in 24 minutes (pin access included). With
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
