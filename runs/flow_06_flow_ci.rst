Run flow_06: make flow-ci on the repipelined RTL
================================================

This was the first run of the whole chain through make, ``make flow-ci``
from synthesis to the checks, on the RTL as it stood at commit c9d1f73 with
the edits then in the working tree, after the solver and aligner owners
had reworked their long paths. ``LANES`` is 2.

Synthesis gave 218,355 cells (28,292 fewer than run flow_01), still over
four times the planned 51,000:

.. list-table::
   :header-rows: 1

   * - unit
     - flow_01
     - flow_05
   * - pencil_solver
     - 148,458
     - 123,895
   * - aligner
     - 61,554
     - 58,341
   * - cov_engine
     - 24,604
     - 24,057
   * - all others
     - 12,031
     - 12,062
   * - total
     - 246,647
     - 218,355

Inside the solver, ``jacobi_core`` is now 63,715 cells and
``path_estimator`` 53,624 (``path_mac`` 16,959). The aligner's CORDIC
pipeline holds 37,789 and its correlator 18,760. By cell count the netlist
is 15.9% LVT, 51.3% RVT and 32.8% SLVT, close to the 35% SLVT limit before
placement. It has 21,752 flops and 395 inferred clock gates.

The outline came to 369.8 x 231.1 um at 48.21%. Placement, with the same
settings as run flow_04, gave:

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - WNS clk_core (ps)
     - -67.1
     - +6.2
   * - WNS clk_byp (ps)
     - +263.9
     - +263.7
   * - WNS clk_reg (ps)
     - +5,351.1
     - +5,349.6
   * - TNS (ps)
     - -1,473.5
     - 0.0
   * - utilization
     -
     - 50.62%
   * - Vt by cell count (LVT, RVT, SLVT)
     -
     - 20.9%, 52.3%, 26.7%
   * - overflow after one global route pass
     -
     - 3,547 gcells, 5,787 in total, 22.1% of tracks

Setup repair found 82 failing endpoints after legalization and cleared all
of them with 185 resized cells (165 by Vt) and one buffer. The worst
clk_core path now runs from a register of ``jacobi_core`` through rotator
1 into its write-back (``u_pencil_solver/u_jacobi/_7215_`` to
``g_rotator[1].u_writeback/_1196_``), 979.9 ps against 986.1 required. The
worst bypass path is byp_in_valid into the stage 1 clock gate's enable.

``make flow-ci`` exited 0 after 75.6 minutes on 8 threads: synthesis 15,
global placement 34, detailed placement with its route pass 6, and
the checks 21. check_floorplan passed every item, and check_flow passed in
func, shift and bist (in shift with 41,857 registers behind gates whose SE
is held high noted as untimed by OpenSTA).

The clocks are still ideal, so 6.2 ps leaves almost nothing for the skew
and OCV of a real tree. Not done here: the clock tree, hold, routing and
DRC.
