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
run flow_28 (final database and netlist after the fix stage, the final
stage's extraction for both corners), run by ``make signoff`` at commit
ce3b78b (runs/flow_28_fix_route.rst). The activity is the gate-level
simulation of that netlist by the check itself. The method is described with the project's own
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
corner, so only the Liberty differs between the two columns, and the check
reads the one extracted SPEF at both. The clock frequency and
the activity are the same at both corners.

Split
-----

Every standard cell is given the clocks that reach its outputs, as a clock
or as data, in the functional constraints. A cell reached by ``clk_core``
alone counts as ``clk_core``, and likewise for the two other clocks. A cell
reached by two clocks is counted as mixed (59 cells, and the 20 that the
log lists are all in ``u_reg_block``, behind the status word that crosses
from ``clk_core``). Run flow_28 counts 224,677 ``clk_core``
cells, 7,982 ``clk_byp`` and 416 ``clk_reg``. A cell that no clock reaches is
counted as unclocked (335,015 cells, 0.064 mW at SS). Most of them are the fill and decap cells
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

Power in mW, run flow_28. SRAM figures are estimates.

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
     - 27.403
     - 0.264
     - 0.016
     - 0.064
     - 2.210
     - 3.353
   * - SS
     - ingest and alignment
     - 9.497
     - 0.264
     - 0.016
     - 0.064
     - 2.028
     - 3.079
   * - SS
     - idle
     - 6.302
     - 0.264
     - 0.016
     - 0.064
     - 1.289
     - 2.000
   * - TT
     - full load
     - 28.807
     - 0.221
     - 0.013
     - 0.006
     - 2.210
     - 3.353
   * - TT
     - ingest and alignment
     - 5.955
     - 0.221
     - 0.013
     - 0.006
     - 2.028
     - 3.079
   * - TT
     - idle
     - 1.800
     - 0.221
     - 0.013
     - 0.006
     - 1.289
     - 2.000

The ratios of ``clk_core`` cell power to full load:

.. list-table::
   :header-rows: 1

   * - workload
     - SS (judged)
     - TT (for reference)
     - limit
     - result
   * - ingest and alignment
     - 34.66%
     - 20.67%
     - 45%
     - pass
   * - idle
     - 23.00%
     - 6.25%
     - 15%
     - **miss**

Idle misses its limit at the targets' corner by 8.00 points. At SS the
``clk_core`` cells leak 5.465 mW in the idle window against 0.837 mW of
internal and switching power; SLVT cells leak 3.448 mW of it, LVT 1.791
and RVT 0.226. At full load the same cells leak 4.280 mW, because leakage
depends on the states the logic holds. SLVT cells are 14.08% of the cells
on this netlist. The setup repair on global routes reaches its slack
largely by moving cells to the fastest flavour, and the swap after it
(SLVT to LVT above a slack threshold) gives back only part of that
leakage. With full load as it is, the idle cells would have to leak at
most 3.27 mW instead of 5.47 mW at 100 C, so the closing run needs fewer
SLVT cells from the repair on global routes, not only a swap after it.
The netlist also misses setup at SS by 156.1 ps.

The ``clk_byp`` and ``clk_reg`` cells draw nearly the same in all three
windows, since the bypass bus carries no traffic in any of the bench's
runs. ``clk_byp`` cells draw 0.264 mW at SS: its tree carries the chain of delay buffers that
brings the ungated valid registers to the register mean, and the stage
columns' clock wires cross the die (plan, Clocking).

Not covered
-----------

The simulation has no delays, so glitch power is missing. Each workload is
one window of one set period. The netlist of run flow_28
misses setup at SS by 156.1 ps, so it does not run at 960 MHz at that
corner, and its power is computed at the nominal clock all the same. The
SRAM figures are estimates, and the SS column uses the typical SRAM view.
