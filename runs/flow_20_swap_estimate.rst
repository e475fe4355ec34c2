Run flow_20: the repair on global routes with the swap's new estimates
=====================================================================

Run flow_20 repeated run flow_19's repair on global routes (``make grt``,
8 threads, from a copy of run flow_19's build folder up to
6_2_1_groute.odb) with the threshold-voltage swap of commit 94dec6e, which
estimates the parasitics again before each round and before each figure of
its log. Everything before the swap repeated run flow_19 to the digit
(setup repair to -37.717 ps, 951 hold buffers). The stage took 62 min 45 s.
It was not routed.

The swap's log (build/flow/reports/6_2_grt_vt_swap.rpt), against run
flow_19's:

============== ======================= ======================
round          run flow_19             run flow_20
============== ======================= ======================
before         WNS -49.2, TNS -442.5   WNS -49.2, TNS -442.5
SL to L > 120  30,068 cells, WNS -36.5 30,068 cells, WNS -48.4
SL to L > 80   15,305 cells, WNS -35.4 8,604 cells, WNS -57.0
SL to L > 50   9,787 cells, WNS -43.4  8,383 cells, WNS -85.7
leakage at SS  3.3715 mW               3.7653 mW
============== ======================= ======================

The written database, timed again in a session of its own with estimated
global-route parasitics (build/flow/reports/6_2_grt.rpt), reads WNS
-85.7 ps, TNS -5,541.2 ps and hold -3.8 ps: the figure the swap logged.
Run flow_19's database had read -161.7 ps against the -43.4 ps logged. The
swap's own figures are now true, and they show what its later rounds
cost: each round takes every cell whose own slack is above the threshold,
so a path that has several such cells loses more than the threshold. The
80 ps round cost 8.6 ps of WNS and the 50 ps round 28.7 ps.

What it decided: the swap on global routes keeps to the rounds that cost
nothing, and the leakage left is recovered on the routed wires, after the
ECO's repair, by rounds that are undone when setup gets worse
(flow/eco_leakage.tcl).
