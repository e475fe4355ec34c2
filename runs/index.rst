Flow runs
=========

One row for each run of the flow. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, the 10% SRAM derate and ideal clocks until the tree is
built. Area is the standard cell area from the run's own report.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - cells
     - WNS clk_core (ps)
     - WNS clk_byp (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`flow_01_synthesis`
     - synthesis
     - 246,647
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 30,345
   * - :doc:`flow_02_checks`
     - checks only, on the scan database
     - 246,647
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 30,345
   * - :doc:`flow_03_placement`
     - detailed placement
     - 250,322
     - -122.8
     - +259.0
     - -14,526.7
     - not timed (ideal clocks)
     - 17.7 (global placement)
     - not run
     - 33,094
   * - :doc:`flow_04_detail_rerun`
     - detailed placement
     - 250,339
     - -131.4
     - +259.0
     - -11,749.2
     - not timed (ideal clocks)
     - 4,010 gcells (one route pass)
     - not run
     - 33,098
   * - :doc:`flow_05_placement`
     - detailed placement
     - 220,100
     - -15.7
     - +274.4
     - -15.7
     - not timed (ideal clocks)
     - top 0.5% congestion 0.95 (global placement)
     - not run
     - 29,385
   * - :doc:`flow_06_flow_ci`
     - detailed placement
     - 215,308
     - +6.2
     - +263.7
     - 0.0
     - not timed (ideal clocks)
     - 3,547 gcells (one route pass)
     - not run
     - 29,221
   * - :doc:`flow_07_clock_trees`
     - clock tree, setup and hold repair
     - 227,926
     - -40.0
     - +10.5
     - -42.9
     - +7.8 ps, slow corner, placement parasitics (4,957 hold buffers)
     - not run
     - not run
     - 30,677
   * - :doc:`flow_08_global_route`
     - global route; detailed route not finished
     - 227,936
     - -40.0 (placement), -299.9 (global route)
     - +9.1 (placement)
     - -44.9 (placement), -72,507 (global route)
     - +5.7 (placement), -62.4 (global route)
     - 0 gcells
     - not run
     - 30,680
   * - :doc:`flow_09_first_route`
     - GDS; router stopped after two iterations
     - 227,936 (without fill)
     - -382.7 (extracted)
     - +56.6 (extracted)
     - -84,312 (extracted)
     - -68.4 ps, fast corner, extracted
     - 0 gcells
     - 16,215 router markers
     - 30,680
   * - :doc:`flow_10_global_route_repair`
     - global route, with slew, setup and hold repair; not routed in detail
     - 231,373 (without taps)
     - -157.1 (global route), -194.1 (placement)
     - +68.3 (placement)
     - -13,304 (global route)
     - -90.0 ps, TNS -17,713, global route
     - 0 gcells
     - not run
     - 31,138
   * - :doc:`rtl_register_pairing`
     - floorplan, for the rtl check (PASS, every register paired)
     - 219,091
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 27,226

Sign-off runs
-------------

Whole runs of the sign-off command; runs/signoff.csv holds the figures of
the last one with ``--record``.

.. list-table::
   :header-rows: 1

   * - record
     - database
     - verdict
   * - :doc:`flow_09_signoff`
     - run flow_09 (GDS; router stopped after two iterations)
     - SIGNOFF FAIL: 16 checks pass; corners, parasitics and record failed
       only on stale pending rows, constrained on the scan ports' delays;
       gatesim, size, rtl, routing, drc, lvs, slack, clocks and electrical
       open. gatesim and constrained were fixed and rerun with ``--only``.
