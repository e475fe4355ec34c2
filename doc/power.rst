Fulmar-DAE workload power
=========================

Fulmar-DAE works on one set at a time in each unit of its pipeline: ingest
and the aligner take about 2,600 cycles of a set period, while the
covariance engine runs through the whole period and the solver through
most of it. Its power therefore depends on how much of the pipeline is
busy. The specification names three workloads and limits the two partial
ones against full load, counting the standard cells of the ``clk_core``
domain at the targets' corner:

* full load, the steady state, in which one set's hops arrive and are
  aligned while covariance and the solver work on the previous set,
* ingest and alignment only, at most 45% of full load,
* idle, with the clocks running and no hops, at most 15% of full load.

All figures below come from ``make power-workloads`` on the routed block of
run flow_19 after its ECO (final database and netlist, the final stage's
extraction for both corners), with the scripts of commit f4a668a
(runs/flow_19_eco_signoff.rst); the figures of run flow_19 before its ECO
and of run flow_09 are given beside them where they differ. The activity is the gate-level simulation of that
netlist by the check itself. The method is described with the project's own
checks (section Workload power).

Windows
-------

Each workload is one window of one of the testbench's own runs on the
final netlist, and the same runs pass the bench to their end. The check
counts the traffic in each window from its VCD at every ``clk_core`` edge
and holds it to the workload's definition.

.. list-table::
   :header-rows: 1

   * - figure
     - full load
     - ingest and alignment
     - idle
   * - bench run
     - ``workload``, sets back to back
     - ``ingest``, covariance and solver switched off in CTRL
     - ``idle``
   * - window
     - set 2's first tone to set 3's, 15,978 cycles
     - the same, 15,912 cycles
     - from cycle 10,000, 15,978 cycles
   * - tones taken, of one set, each once
     - 2,048
     - 2,048
     - 0
   * - hop SRAM writes, reads
     - 2,048, 2,272
     - 2,048, 2,272
     - 0, 0
   * - aperture writes, reads
     - 228, 1,140
     - 228, 0
     - 0, 0
   * - result header in the window (sequence, paths)
     - set 1, 4 paths
     - set 2, skipped
     - none
   * - cycles open: ingest, aligner, stitcher gates
     - 2,052, 2,595, 2,048
     - 2,052, 2,595, 2,048
     - 0, 0, 0
   * - cycles open: covariance, solver, path estimator gates
     - 15,978, 9,023, 3,218
     - 4, 5, 0
     - 0, 0, 0
   * - definition met
     - yes
     - yes
     - yes

In the full-load window set 1's aperture buffer is read 951 times, its
four paths' angle step (4 x 228) and the last 39 covariance reads, and set
2's buffer 189 times as the covariance engine starts on it. The solver
finishes set 1 and sends its result. The engine is the bottleneck, so it runs in every cycle,
and the window holds one set period of every unit's work. In the ingest
window the solver only passes the skipped set on, which opens the
covariance and solver gates for a few cycles.

Corners
-------

The targets' corner is SS. The kit's SS Liberty files of the flow's list
(``asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS``) all give
``nom_voltage`` 0.63 and ``nom_temperature`` 100, operating condition
``PVT_0P63V_100C``, which is the specification's 0.63 V and 100 C. The TT
files give 0.7 V and 25 C. ``fakeram_256x128`` has a typical view only (0.7
V, 25 C), which is read at both corners. The kit's RC rules have one
corner, and the three sign-off SPEF files of run flow_09 are identical, so
only the Liberty differs between the two columns; run flow_19 read its one
extracted SPEF at both. The clock frequency and
the activity are the same at both corners.

Split
-----

Every standard cell is given the clocks that reach its outputs, as a clock
or as data, in the functional constraints. A cell reached by ``clk_core``
alone counts as ``clk_core``, and likewise for the two other clocks. A cell
reached by two clocks is counted as mixed (59 cells, and the 20 that the
log lists are all in ``u_reg_block``, behind the status word that crosses
from ``clk_core``). Run flow_19 after its ECO counts 216,856 ``clk_core``
cells, 7,711 ``clk_byp`` and 394 ``clk_reg``. A cell that no clock reaches is
counted as unclocked (315,100 cells, 0.064 mW at SS). Most of them are the fill and decap cells
of the route stage, with the tap and tie cells and any cell held constant
by the case analysis on the test pins. The domains and the SRAMs add up
to every instance, and their power to the tool's total within 0.1%.

SRAM power rests on the typical-only SRAM model and is an estimate in both
of its forms: the Liberty view with the window's activity, and the
specification's 4 mW for a macro accessed in every cycle and 0.2 mW when
disabled, weighted by the share of cycles with ``ce_in`` high. Neither
counts in the ratios.

Results
-------

Power in mW, run flow_19 after its ECO. SRAM figures are estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - workload
     - ``clk_core`` cells
     - ``clk_byp`` cells
     - ``clk_reg`` cells
     - mixed and unclocked
     - SRAM, Liberty (estimate)
     - SRAM, 4 / 0.2 mW (estimate)
   * - SS
     - full load
     - 23.304
     - 0.261
     - 0.016
     - 0.065
     - 2.210
     - 3.353
   * - SS
     - ingest and alignment
     - 6.862
     - 0.261
     - 0.016
     - 0.065
     - 2.028
     - 3.079
   * - SS
     - idle
     - 4.082
     - 0.261
     - 0.016
     - 0.065
     - 1.289
     - 2.000
   * - TT
     - full load
     - 25.857
     - 0.218
     - 0.013
     - 0.006
     - 2.210
     - 3.353
   * - TT
     - ingest and alignment
     - 4.967
     - 0.218
     - 0.013
     - 0.006
     - 2.028
     - 3.079
   * - TT
     - idle
     - 1.383
     - 0.218
     - 0.013
     - 0.006
     - 1.289
     - 2.000

The ratios of ``clk_core`` cell power to full load:

.. list-table::
   :header-rows: 1

   * - workload
     - SS, after the ECO (judged)
     - TT, after the ECO (for reference)
     - SS, before the ECO
     - SS, run flow_09
     - limit
     - result
   * - ingest and alignment
     - 29.45%
     - 19.21%
     - 28.35%
     - 36.69%
     - 45%
     - pass
   * - idle
     - 17.52%
     - 5.35%
     - 16.20%
     - 26.96%
     - 15%
     - **miss**

Idle still misses its limit at the targets' corner, by 2.52 points, and
by more than before the ECO. At SS the ``clk_core`` cells leak 3.278 mW in
the idle window against 0.804 mW of internal and switching power; LVT cells
leak 1.972 mW of it, SLVT 1.095 and RVT 0.212. At full load the same cells
leak 2.613 mW, because leakage depends on the states the logic holds.
Before the ECO the idle cells leaked 2.928 mW (SLVT 0.699): the ECO's
setup repair moved 3,676 cells to a faster flavour, and its leakage
recovery on the routed wires (``flow/eco_leakage.tcl``) undid all five of
its rounds, since each left setup WNS worse by 0.4 ps or more
(runs/flow_19_eco.rst). The second of those rounds would have saved 0.28
mW of the block's leakage at SS, as the swap measures it, for 0.5 ps of
WNS, with TNS better; all five together 0.46 mW, for 9.4 ps of WNS. Idle
needs 0.59 mW less, so the swap alone cannot close it on this netlist: the
cells that the setup repair made faster have to go back too, and that
needs setup margin first. In run flow_09 the idle cells
leaked 7.089 mW, 5.749 mW of it in SLVT cells; the threshold-voltage swap
on global routes made most of that difference. With full load as it is,
the idle cells would have to leak at most 2.69 mW instead of 3.28 mW at
100 C. The netlist also misses setup at SS by 155.2 ps (runs/flow_19_eco.rst).

The ``clk_byp`` and ``clk_reg`` cells draw nearly the same in all three
windows, since the bypass bus carries no traffic in any of the bench's
runs. ``clk_byp`` cells draw 0.261 mW at SS in run flow_19 after its ECO against 0.117
mW in run flow_09: its tree now carries the chain of delay buffers that
brings the ungated valid registers to the register mean, and the stage
columns' clock wires cross the die (plan, Clocking).

Not covered
-----------

The simulation has no delays, so glitch power is missing. Each workload is
one window of one set period. The netlist of run flow_19 after its ECO
misses setup at SS by 155.2 ps, so it does not run at 960 MHz at that
corner, and its power is computed at the nominal clock all the same. The
SRAM figures are estimates, and the SS column uses the typical SRAM view.
