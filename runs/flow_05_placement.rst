Run flow_05: placement after the first timing and size fixes
=============================================================

Commit 531ad6f was built from a clean folder with ``make place NUM_CORES=8``
(synthesis 14 minutes, floorplan to detailed placement 42 minutes). Since
run flow_03 the aligner's CORDIC and correlator were repipelined, the path
estimator was rebuilt around one Booth MAC and one CORDIC (41,000 cells
instead of 63,000 in its own ASAP7 synthesis), and the covariance engine
split its 44-bit add.

Timing is at the slow corner with ideal clocks, placement parasitics, 5%
OCV, the 10% SRAM derate and 3% setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - flow_03 (700b456)
     - flow_05 (531ad6f)
   * - synthesized cells
     - 246,647
     - 220,100
   * - cell area at synthesis (um2)
     - 30,345
     - 27,342
   * - core (um)
     - 383.6 x 239.8
     - 369.8 x 231.1
   * - utilization after placement
     - 51.25%
     - 50.81%
   * - WNS clk_core (ps)
     - -122.8
     - -15.7 (1.5% of the period)
   * - TNS clk_core (ps)
     - -14,526.7
     - -15.7 (one endpoint)
   * - WNS clk_byp (ps)
     - +259.0
     - +274.4
   * - Vt by cell count (LVT, RVT, SLVT)
     - 23.1%, 52.4%, 24.4%
     - 20.8%, 52.5%, 26.7%
   * - top 0.5% routing congestion in global placement
     - 0.98
     - about 0.95

The target, placed slack within 5% of the period (-52 ps on clk_core), is
met. The one failing endpoint is a register in ``u_pencil_solver/u_jacobi``
fed from rotator 0's vectoring stage through an OR tree::

   Startpoint: u_pencil_solver/u_jacobi/g_rotator[0].u_rotator/_40244_
   Endpoint: u_pencil_solver/u_jacobi/_7055_
   ...
   990.6   data arrival time
   974.9   data required time
   -15.7   slack (VIOLATED)

Setup repair stopped there (RSZ-0062) after resizing 230 cells, 164 of them
by Vt.

Cells by unit at synthesis:

============================ ========
unit                         cells
============================ ========
pencil_solver                124,480
aligner                       59,188
cov_engine (two lanes)        24,374
hop_store                      3,811
bypass_pipe                    2,313
aperture_store                 2,109
result_tx                      1,693
hop_ingest                       796
reg_block, reg_core_port         743
stitcher                         315
mbist                            221
synchronizers, top level          57
total                        220,100
============================ ========

Left open by this run:

* Six reset-synchronizer pins miss the 320 ps slew limit (up to 427 ps),
  on the nets from the reset pins.
* Both bypass stages were placed at the east edge (see
  ``runs/layout_placed.png``, bypass in red); the plan puts stage 1 in a
  column at the west edge. The bypass meets its budget as placed, but the
  stages are not yet held to their columns.
* Hold is not timed before the clock tree.

The layout picture ``runs/layout_placed.png`` was made from this database
with ``make picture``. Colours: aligner blue, pencil solver magenta,
covariance green, hop store and aperture store yellow, ingest orange,
result_tx pink, register block brown, bypass red, macros dark grey.
