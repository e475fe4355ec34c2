Run flow_16: late unit gates after the tree
===========================================

Run flow_16 traced why the ``hop_in`` port registers arrive late after the
tree (96.5 ps from the ``clk_core`` register mean in run flow_13), tried
five versions of a fix on run flow_15's scan database, and then ran the
tree stage with the last one (commit 1dfae85, 6 threads). Its global route
was stopped at its start, since it would have met the same overflow as run
flow_15, whose placement it shares. Every figure here is from placement
parasitics at the slow corner.

Cause
-----

Mean clock arrival of the registers below each top-level gate after run
flow_15's tree, against the register mean of 711.9 ps (a trace script on
``6_1_cts_tree.odb``, not committed; ``make clock-structure`` gives the
committed figures below):

===================================== ========= ========== ============
top-level gate                        registers mean, ps   gate CLK, ps
===================================== ========= ========== ============
hop ingest, front gate (``hop_in``)   130       +98.3      622.6
stitcher                              136       +87.7      605.9
hop ingest, main gate                 130       +69.0      563.5
MBIST                                 35        +30.3      555.6
aligner                               3,561     +7.9       298.5
covariance engine                     5,106     +12.0      337.3
pencil solver                         5,938     -1.5       309.1
path estimator                        4,778     -22.5      315.6
result_tx                             530       -14.5      475.4
===================================== ========= ========== ============

The builder balances each gate's subtree as the gate's insertion delay and
puts a chain of delay buffers above each gate. For the four small units
the chain is too long for their shallow subtrees. The front gate's chain
ran from 184 um west to 138 um and back east to the gate at 217 um, eight
delay buffers and three wire buffers, 0.88 ps per um from the last one to
the gate.

Trials
------

Each trial ran the tree stage to its tree database (``CTS_TREE_ONLY``), 4
threads, about 7 minutes each:

1. Hang each gate whose registers arrive more than 20 ps late on the net
   up its chain whose arrival is nearest to the gate's less the excess,
   measured before the clock wire repair: the repair's buffers then moved
   every arrival by tens of ps, and the choice was wrong for four gates.
2. The same after the clock wire repair, limited to nets within 40 um of
   the gate: the parasitics were stale after the edit (EST-0104), and the
   nearby nets gave only 23 ps.
3. Any net of the chain, counting the new wire at 0.9 ps/um, then the clock
   wire repair again: the four gates came within 36 ps of the mean, but the
   second repair slowed the aligner's branch by 32 ps (registers up to
   887 ps).
4. As 3, with a tap buffer at the chosen net's driver: the same aligner
   figure.
5. As 4, with the branch carried by a chain of tap buffers every 32 um and
   no second wire repair: adopted.

Result of trial 5 (the tree stage of this run):

===================================== ============ ============
figure                                run flow_15  run flow_16
===================================== ============ ============
front gate registers from the mean    +98.3        +19.4
stitcher registers                    +87.7        +9.1
hop ingest main gate registers        +69.0        +49.8
MBIST registers                       +30.3        +15.1
clk_core port registers, min to max   681.6-812.4  682.2-770.9
clk_core port registers, spread       130.8        88.8
clk_core registers, min to max        632.0-825.6  632.0-825.6
setup WNS after the tree's repair     -32.1        -32.1
setup TNS after the tree's repair     -117.7       -117.9
hold WNS after the tree's repair      +9.9         +9.9
===================================== ============ ============

(first seven rows from ``6_1_cts_clocks_pre_repair.rpt`` and the trace
script, before the tree stage's repair; the last three from
``6_1_cts.rpt``.)

The hop ingest's main gate came out 20 ps later than its estimate.

``make clock-structure`` on the repaired tree databases of both runs
(placement parasitics, slow corner; its port registers are those of each
interface, 186 for clk_core):

============================================= ============ ============
figure                                        run flow_15  run flow_16
============================================= ============ ============
gating depth, clk_core registers              0 to 2       0 to 2
clk_core insertion, min to max, ps            626.7-798.7  626.7-797.1
hop_in port registers, ps                     747.4-797.0  712.5-747.5
res_in port registers, ps                     690.1-770.3  690.1-770.3
res_out port registers, ps                    687.2-747.2  687.2-747.2
clk_core port registers, from own mean, ps    66.4         64.4
clk_core port registers, from register mean   96.4         70.9
clk_byp port registers, from own mean, ps     90.8         90.8
unit gates, worst enable slack, ps            ..           -3.0
register gates, worst enable slack, ps        ..           +17.0
SRAM gates, worst enable slack, ps            ..           +5.9
clock-pin slew at TT, worst, ps               ..           41.5
============================================= ============ ============

(``..``: the flow_15 report's gate and slew sections were not kept.) The
``hop_in`` registers now sit within 36 ps of the register mean; what keeps
the clk_core port registers over 52 ps is result_tx, whose own port
registers spread from 687 to 770 ps (the ``res_ready`` skid registers and
the result stream registers behind different gates). clk_byp's port
registers spread 90.8 ps with the stages in their columns (37.0 ps in run
flow_13): the five ungated valid registers arrive at 287 ps and the 1,152
gated data registers at 370 to 387 ps; the late-gate step treats
clk_core only.
