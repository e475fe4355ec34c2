Run flow_17: bypass pins spread over 142 um
===========================================

Run flow_17 took commit c01d4c8 from run flow_15's synthesis (the same
RTL, synthesis script and netlist) into global route, 8 threads; the
global route had not converged when the run was stopped. Against run
flow_15 it spreads the bypass pins at 0.24 um over 4 to 142 um of the west
and east edges, below the SRAM row at 149.28 um, with the columns up to
146.25 um, and it carries the late-unit-gate step of run flow_16 and the
vt swap rounds of SLVT to LVT only.

Stage times
-----------

From the databases' write times, 8 threads:

================================ ========
stage                            minutes
================================ ========
floorplan, grid, scan swap       0.5
global placement                 23.0
detailed placement               3.0
scan stitching                   3.0
tree (7.0) and its repair        18.0
pin access and global route      over 82, not finished
================================ ========

Results
-------

Slow corner for setup, fast corner for hold, 5% OCV and the 10% SRAM
derate, from build/flow/reports/5_place.rpt, 6_1_cts.rpt and
6_2_1_groute.rpt:

================================== ============ ============
figure                             placement    tree
================================== ============ ============
setup WNS clk_core, ps             -2.5         -60.3
setup WNS clk_byp, ps              +138.1       +8.5
setup TNS, ps                      -2.5         -2,275.0
hold WNS, ps                       ideal clocks +9.7
utilization, cells and macros      51.62%       52.95%
standard cells without taps        218,584      225,753
================================== ============ ============

The worst clk_byp path after the tree runs from ``byp_in_valid`` to the
stage 1 gate's enable.

* ``check_floorplan`` on the placed database passes every item; the stage
  cells lie at most 7.94 um from their core edge.
* A global route of the tree database with two congestion passes (4
  threads) left 8,207 overflow (M2 2,394, M4 4,201, M6 1,546), against
  56,287 for run flow_15, with 2.518 m of wire. The overflow summed over
  the report's gcells is 8,112, 3,474 of the 5,270 gcells carrying a
  bypass net; it now spreads over the height of the pins (505, 2,039, 763,
  707, 1,940 and 910 in the 20 um bands from 0 to 120 um) and sits mostly
  between 200 and 240 um across (4,994).
* The run's own global route (100 congestion iterations allowed) was at
  its 27th extra iteration after 74 minutes, with overflow left, when the
  run was stopped; run flow_10 had converged after 18 and
  run flow_13 within its 17.5-minute stage. Spreading the pins cut the
  overflow of the first passes sevenfold, but what is left, mostly on the
  horizontal layers between 200 and 240 um across and below 120 um, still
  takes the router many passes. The next step is to judge the remaining
  overflow at its location (the path estimator and the repeaters of the
  bypass wires between 200 and 240 um) before another full run.
* The late-unit-gate step worked on this tree too (below), and ``make
  check-flow`` (func, shift, bist) and ``make early`` (lock, placement,
  exceptions, sdc, constrained: SIGNOFF PARTIAL with those five passing)
  passed on the placed database.

Clock structure after the tree
------------------------------

``make clock-structure CLOCK_ODB=build/flow/6_1_cts.odb`` (placement
parasitics):

============================================= ============ ============
figure                                        run flow_16  run flow_17
============================================= ============ ============
gating depth, clk_core registers              0 to 2       0 to 2
clk_core insertion, min to max, ps            626.7-797.1  552.0-753.5
hop_in port registers, ps                     712.5-747.5  677.9-694.8
res_in port registers, ps                     690.1-770.3  654.8-725.0
res_out port registers, ps                    687.2-747.2  652.9-688.2
clk_core port registers, from own mean, ps    64.4         53.6
clk_core port registers, from register mean   70.9         90.6
clk_byp port registers, from own mean, ps     90.8         103.4
unit gates, worst enable slack, ps            -3.0         -5.7
register gates, worst enable slack, ps        +17.0        +28.4
SRAM gates, worst enable slack, ps            +5.9         +3.2
clock-pin slew at TT, worst, ps               41.5         41.5
============================================= ============ ============

The late-unit-gate step moved five gates in this tree (the aligner's, both
hop ingest gates, a clone of the hop ingest's main gate, the MBIST's). The
clk_core port registers now lie within 53.6 ps of their own mean, 1.6 ps
over the limit, but the register mean fell to 634.3 ps, so from it they
read 90.6 ps. clk_byp: the five ungated valid registers arrive at 310 ps
and the gated data registers at 405 to 475 ps, the latest in the east
column.

Picture
-------

runs/layout_6_1_cts.png: the tree database, coloured by unit as in the
README. The two red columns at the west and east edges are the bypass
stages; the red cells between them are the repeaters of the stage-to-stage
wires.
