Run flow_09: first routed block and GDS
=======================================

This run took the global-routed database of run flow_08 (the RTL of commit
c9d1f73) through fill, a time-boxed detailed route, the final stage and the
GDS, and ran the sign-off command on the result. It is the first pass the
issue asked for, dirty as it is, and shows what closure has to fix.

Detailed route
--------------

A full ``make route`` was started first. Its first iteration took 21.5
minutes on 14 threads and 29 GB and left 80,565 markers; the second was
still running after 27 minutes, and the router would have needed well over
the two hours left in the session. It was stopped, and the stage was run
again with ``ROUTE_END_ITERATION=1``, which ends the router after its
second iteration (37 minutes for both):

::

   [INFO DRT-0199]   Number of violations = 80565.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 16215.   (iteration 1)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    467      0    156      0     16      0     11      0
   EOL                  0    926      0    182      0    420      0     37      0     10      0      1
   Metal Spacing      207    219      0   3490      0    370      0     30      0      8      0      1
   Recheck             27    715      0    524      0     71      0      0      0      0      0      0
   Short                0    578      8    165      4    558      4     27      0      3      0      0
   eolKeepOut           0   4278      0    735      0   1775      0    155      0     33      0      3
   Total wire length = 1764980 um.
   Total number of vias = 2623981.

No signal is routed above M7 (M7 carries 42.5 mm). Fill put 303,209 filler
and decap cells into the rows ahead of the router. The antenna check finds
nothing, since the kit has no antenna rules.

Timing with extracted parasitics
--------------------------------

``flow/final.tcl`` extracts the routed wires with the kit's RC rules and
times both corners:

.. list-table::
   :header-rows: 1

   * - figure
     - run flow_08, placement parasitics
     - run flow_08, global-route parasitics
     - this run, extracted
   * - setup WNS clk_core, slow (ps)
     - -40.0
     - -299.9
     - -382.7
   * - setup TNS, slow (ps)
     - -44.9
     - -72,507
     - -84,312
   * - hold WNS clk_core, fast (ps)
     -
     -
     - -68.4
   * - hold TNS, fast (ps)
     -
     -
     - -9,026

clk_byp meets setup by 56.6 ps and misses hold by 0.3 ps; clk_reg meets both.
So the global-route estimate was close, and the placement estimate was far
too hopeful. The worst path shows why: wires are much longer than the
placer assumed, and nothing repaired them after the tree.

::

   u_pencil_solver/u_paths/u_mac/_14321_/QN (SDFHx1)     36.7 fF  476.6 ps slew  228.1 ps
   u_pencil_solver/u_paths/u_mac/_13394_/Y (INVx4)        53.5 fF  312.6 ps slew  202.9 ps
   u_pencil_solver/u_paths/u_mac/u_product/_17104_/Y (AND3x1)  19.5 fF  310.7 ps  155.9 ps
   slack                                                               -382.7 ps

The same holds for slew: pins behind the hop SRAM 6 wrapper see 774 ps
against the 320 ps limit. The next pass needs electrical and timing repair
with global-route parasitics that finishes (``repair_design`` and setup
repair, and hold repair with the incremental router kept out of each
buffer), or a post-route ECO stage.

The clk_core flops now arrive at 216.6 to 936.3 ps (mean 616.7), the SRAM
clock pins at 456.0 to 589.0 ps, so the macros are clocked about 120 ps
ahead of the mean as planned, and the 188 port registers at 226.4 to 474.2
ps (``build/flow/reports/6_final_clocks.rpt``).

The standard cells without fill cover 30,680 um2, 52.3% of the core with the
macros, as in run flow_08. The die stays 374.1 x 235.4 um (88,081 um2).

Sign-off
--------

The command ran in five groups with ``--only``, each with its own output
folder, on this run's ``6_final.odb`` and ``6_final.gds``, because one
whole run would not have finished in the session. The RTL checks (lock,
design, bench, coverage and mutants) come from ``make test-bench`` at
commit 530d309.

.. list-table::
   :header-rows: 1

   * - group
     - checks
     - result
   * - layout
     - placement, macros, grid, antenna
     - pass (each also reported its stale pending row, now removed)
   * - layout
     - routing
     - not finished in the session
   * - logic
     - structure, equiv, crossings
     - pass (pending rows removed)
   * - logic
     - size
     - open: 201,050 cells without buffers and ties, at most 153,000
   * - logic
     - gatesim
     - 12 of 24: the synthesized netlist passes every run; on the final
       netlist every run fails at 1.933 ns
   * - logic
     - rtl
     - open: 6 of 678 outputs, 5,965 of 12,812 register next states and 28
       of 1,390 macro inputs differ, all through registers that have no
       partner by name (15,109 RTL registers)
   * - power
     - power, ir
     - pass: 25.256 mW at TT over a 95.9 us workload (macros 2.122 mW,
       an estimate), IR drop 0.964% (6.75 mV) against 2.4%
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions, levels, goals
     - not finished in the session
   * - decks
     - drc, lvs
     - not finished in the session

The timing group had written its reports for some modes and corners when
the session ended. Their worst slacks agree with the flow's own figures:

::

   func  SS  setup  -0.3827 ns      func  SS  hold  -0.0413 ns
   func  FF  setup  +0.1408 ns      func  FF  hold  -0.0684 ns
   shift SS  setup  +4.3987 ns      shift SS  hold  -0.0413 ns

Every gate-level run of the final netlist reports the same unexpected
result word at 1.933 ns, the second ``clk_core`` edge, while the core reset
pin is low but before the reset synchronizer's two stages have passed it
on. gatesim starts every register at a random value, and in this netlist
the result path starts with a word. The stitched netlist of run flow_08
passed with its own random start. Whether the bench should ignore the
result port until the reset has acted, or the result valid should clear
without a clock, is to be settled against the interface specification.

Own checks on the final netlist: all 16 scan chains shift (254 s),
99.86% of clk_core flops are gated, SLVT is 25.42% of cells, and the
four-state check passes. The workload power check, with parasitics
extracted from this database, gives 26.565 mW of standard cells at full
load, 18.16% of it for ingest and alignment and 5.00% idle (limits 45% and
15%), and each of the three bench runs passes to its end on the final
netlist in its Verilator build.
