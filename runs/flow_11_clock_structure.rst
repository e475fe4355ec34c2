Run flow_11: clock structure
============================

Run flow_11 rebuilt the block from synthesis to global route on the fixed
outline (374.1 x 235.4 um) to settle the clock structure before any
detailed route. Its RTL is that of commit 5dc65fc: the frozen RTL with one
change, the path estimator clocked from the root (reason below). The flow
is that of branch flow11 (commits 2af73e9 and 25cc6c1, merged into main).
Every figure was judged on placed databases with the project's own report,
``make clock-structure`` (``scripts/clock_structure.tcl``), which gives the
insertion delay by gating depth at the slow corner, the port registers by
interface, the clock-pin slew at the typical corner in a session of its
own, and the worst enable slack of each gate level. All its figures use
placement parasitics.

Cause
-----

Run flow_10 built its tree without insertion-delay balancing, so each of up
to three gating levels added a gate and its own subtree. Its tree spread
the ``clk_core`` registers over 212 to 793 ps, and a register behind three
gates (unit, path estimator, register level) arrived last:

====================== ======== ========= ========= =========
clk_core registers     pins     min, ps   mean, ps  max, ps
====================== ======== ========= ========= =========
0 gates                29       211.8     246.4     266.5
1 gate                 1,640    315.4     432.1     508.8
2 gates                14,164   398.9     557.4     651.3
3 gates                4,659    691.7     752.9     792.8
====================== ======== ========= ========= =========

Its port registers lay up to 167 ps from their mean, and the SRAM clock
pins, driven over 84 um of wire by an ICGx1 at the south end of each
macro, had slews up to 517 ps at the typical corner.

Fixes
-----

* RTL (commit 5dc65fc): the path estimator takes the root clock, so its
  own gate is a unit gate and no register is behind more than two gates.
  Its start and done only move while the solver's gate is open. The bench
  passes unchanged.
* Gate placement: before the tree, every unit and register gate is moved
  to the centre of its sinks and legalized (409 gates, largest move
  9.6 um). Each SRAM gate goes into its pair channel beside the macro's
  clock pin and is sized ICGx5 there.
* Tree: insertion-delay balancing on, leaf clusters of at most 10 sinks
  within 20 um, and clock wires over 40 um buffered after the tree (195
  buffers on 96 nets). ``-balance_levels`` is obsolete in this OpenROAD and
  was dropped.
* Electrical: ``test_mode`` gets a buffer at its port, and repair_design
  runs after the tree, ahead of setup and hold repair.

Trials
------

Each trial built the tree on the same placed database (setup -12.2 ps at
placement). t1 and t2 stopped after the tree; t3 and t4 ran the repair.

============================== ======== ======== ======== ======== ========
figure                         t1       t2       t3       t4       run
============================== ======== ======== ======== ======== ========
balancing                      off      on       on       on       on
leaf clusters                  default  default  default  10, 20um 10, 20um
clock wires over 40 um         kept     kept     kept     kept     buffered
clk_core insertion, ps         206-648  555-705  501-705  520-705  561-789
port registers from mean, ps   172      183      56       46       29
slew at TT, worst, ps          221      172      173      173      42
enable slack, unit gates, ps   15       -356     -90      -75      -34
enable slack, register gates   -19      -250     0        2        -12
enable slack, SRAM gates       141      -148     35       35       95
setup after repair, ps         ..       ..       -89.5    -74.6    -69.5
hold after repair, ps          ..       ..       9.9      10.0     9.9
============================== ======== ======== ======== ======== ========

Balancing took the spread from 441 to about 150 ps and brought the port
registers within the 52 ps limit, at the price of the unit gates' enable
paths: a unit gate is now clocked about 375 ps ahead of its registers.
The worst of them, into the aperture store's gate, starts at
``rst_aligner``. Synthesis had merged the ten unit reset registers into
that one register, so the reset of every unit runs through one tree across
the die (eight buffers, about 430 ps) before it reaches each gate's
enable OR. Synthesis now keeps the ten registers apart (commit da162e2);
run flow_12 carries that change.

Results
-------

After the tree and its repair (``6_1_cts.odb``), with placement parasitics:

=========================================== ==============
figure                                      run flow_11
=========================================== ==============
gating depth, clk_core registers            0 to 2
clk_core insertion, min to max              561 to 789 ps
clk_core port registers, furthest from mean 29.2 ps
clk_byp port registers, furthest from mean  30.1 ps
clk_reg port registers, furthest from mean  6.4 ps
clock-pin slew at TT, worst                 41.5 ps, none over 60
setup, clk_core, slow corner                -69.5 ps, TNS -4.06 ns
hold, worst                                 9.9 ps (3,422 hold buffers)
SRAM read, macro to flop                    +459.8 ps (hop), +470.3 (aperture)
cells, utilization                          30,017 um2, 51.55%
=========================================== ==============

Global route
------------

Pin access and global route (``6_2_1_groute.odb``) took the tree's
database to global-route parasitics with 0 overflowing gcells after the
router's extra iterations, 2.16 m of wire. Setup there read -148.1 ps
(TNS -44.5 ns) and hold -40.1 ps, against -299.9 ps setup in run flow_10
at the same stage. The repair stage on global-route parasitics (``make
grt``, with power recovery at a 30 ps setup margin) was at its hold repair
(-42.5 ps when last read) when the machine that ran it was replaced; its
databases and reports were lost with it, so this run has no figures after
global route. Run flow_13 repeats the flow on the current RTL.

Run time
--------

Stage times of this run on 8 threads: synthesis 7.6 min, floorplan to
detailed placement 24.5 min, scan stitching 2.5 min, tree and its repair
16.7 min, pin access and global route 22.8 min (13.7 of them in the
router). From these and run flow_09's sign-off groups, ``make signoff``
from an empty build folder is estimated at about 8.6 hours, over the seven
aimed at; detailed routing and the routing and IR checks dominate. That
total is an estimate, not a measured run.

Not checked
-----------

The clock figures are not yet those of an extracted route, and the
command's ``clocks`` check judges them at every corner on the routed
database; the report above is at the slow corner for arrivals and at the
typical corner for slew.
