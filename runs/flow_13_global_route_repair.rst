Run flow_13: current RTL to global-route repair
===============================================

Run flow_13 took the RTL and flow of commit 740a8f7 from an empty build
folder to the repair stage on global-route parasitics (``make grt
NUM_CORES=8``), on the fixed outline (374.112 x 235.440 um) with the 25 um
M8/M9 grid. Its RTL carries every change since the freeze: the path
estimator on the root clock, the aligner's 16-tone correlation lag, the
register pairing for the ``rtl`` check, and the ten unit reset registers
kept apart by synthesis. It repeats run flow_12, whose databases were lost
with its machine during the tree stage, and carries the power recovery of
the global-route repair for the first time. It was not routed in detail.

Stage times
-----------

From the databases' write times, 8 threads:

================================ ========
stage                            minutes
================================ ========
synthesis                        8.0
floorplan, grid, scan swap       0.5
global placement                 20.4
detailed placement               2.0
scan stitching                   2.5
tree (4.0) and its repair        15.4
pin access and global route      17.5
setup repair on GR parasitics    20.5
hold repair, power recovery,
final slew repair and reports    68.9
total to global-route repair     155.6
================================ ========

Results
-------

Slow corner (SS, 0.63 V, 100 C) for setup, fast corner for hold, with 5%
OCV and the 10% SRAM derate, all from the run's own reports
(build/flow/reports/5_place.rpt, 6_1_cts.rpt, 6_2_1_groute.rpt and
6_2_grt.rpt):

================================== ============ ============ ============ ============
figure                             placement    tree         global route global-route
                                                                          repair
================================== ============ ============ ============ ============
setup WNS clk_core, ps             +1.8         -30.1        -148.4       -45.8
setup TNS, ps                      0.0          -52.9        -32,171      -12,115
hold WNS, ps                       ideal clocks +9.9         -62.6        +6.3
slew over 320 ps                   ..           4 pins       ..           reset sync
                                                                          4 (325 ps),
                                                                          path
                                                                          estimator
                                                                          constants
                                                                          (464 ps)
utilization, cells and macros      50.97%       52.33%       ..           52.48%
================================== ============ ============ ============ ============

* Synthesis: 219,168 cells, the same count by unit as run flow_12.
* Global route: 0 overflowing gcells after the router's extra iterations,
  2.146 m of wire, 28.99% of the routing resource used (M2 49.3%).
* Repair on global-route parasitics: 147 slew buffers, setup repair of
  1,170 violating endpoints (1,827 cells resized, 1,608 of them by Vt, 31
  buffers, 13 clones), 957 hold buffers (hold from -31.9 to +10.0 ps on
  GR parasitics), then power recovery at a 30 ps setup margin, which ended
  after 500 tries without slack.
* Power recovery: leakage at the slow corner from 6.062 to 5.630 mW (-7.1%),
  total at the report's default activity from 384.7 to 381.9 mW
  (6_2_grt_power_before.rpt and 6_2_grt_power_after.rpt). The workload
  power of the idle set needs a final netlist and was not run.
* SRAM paths after the repair: hop read +324.8 ps, aperture read +476.9 ps,
  hop macro inputs +96.6 ps, aperture macro inputs +59.8 ps.

Clock structure after the tree
------------------------------

``make clock-structure CLOCK_ODB=build/flow/6_1_cts.odb`` (placement
parasitics, arrivals at the slow corner, slew at the typical corner):

============================================= ============ ============
figure                                        run flow_11  run flow_13
============================================= ============ ============
gating depth, clk_core registers              0 to 2       0 to 2
clk_core insertion, min to max, ps            561 to 789   627 to 799
unit gates, worst enable slack, ps            -33.6        -2.8
register gates, worst enable slack, ps        -12.1        +17.3
SRAM gates, worst enable slack, ps            +94.6        +6.3
clk_core port registers, from own mean, ps    29.2         65.7
clk_core port registers, from register mean  39.8         96.5
clk_byp port registers, from own mean, ps     30.1         37.0
clock-pin slew at TT, worst, ps               41.5         41.5
============================================= ============ ============

Keeping the ten unit reset registers apart took the worst unit-gate enable
from -33.6 to -2.8 ps, as intended. The clk_core port registers moved the
other way: the 113 ``hop_in`` registers arrive at 747 to 797 ps, about
95 ps after the clk_core register mean of 700.5 ps, so they fail the 52 ps
limit of the ``clocks`` check where run flow_11's passed. Their cause
(where the hop ingest's gate and leaf clusters sit in the pair channel
between the SRAM columns, see the picture) has not been traced; this is
the first item for the next tree trial.

Picture
-------

runs/layout_6_2_grt.png: the database after the repair, coloured by unit
as in the README. The bypass stages (red) sit along the east edge only;
the west column is not yet held by a region.

Not done
--------

No detailed route, extraction, final stage, views, workload power or
sign-off run: detailed routing alone takes over two hours and did not fit
the session. Every routed figure in the README still comes from run
flow_09.
