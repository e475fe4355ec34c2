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
   * - :doc:`flow_11_clock_structure`
     - global route; the repair stage was lost with its machine
     - not counted
     - -148.1 (global route), -69.5 (tree)
     - ..
     - -44,500 (global route)
     - -40.1 ps, global route
     - 0 gcells
     - not run
     - 30,017 (tree)
   * - :doc:`flow_12_placement`
     - detailed placement; the tree stage was lost with its machine
     - 219,168 (synthesis)
     - +1.8 (placement)
     - ..
     - 0.0 (placement)
     - not timed (ideal clocks)
     - not recorded
     - not run
     - ..
   * - :doc:`flow_13_global_route_repair`
     - global route with slew, setup, hold repair and power recovery; not routed in detail
     - 225,939 (without taps)
     - -45.8 (global route), -30.1 (tree)
     - +24.5 (placement parasitics)
     - -12,115 (global route)
     - +6.3 ps, global route
     - 0 gcells
     - not run
     - 30,805
   * - flow_14 (no record)
     - stopped in global placement: the placement script changed in its
       work tree while the stage ran (commit 8d6ed07)
     - ..
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - ..
   * - :doc:`flow_15_bypass_columns`
     - global route stopped at its 28th extra iteration with overflow
     - 227,172 (tree, without taps)
     - -32.1 (tree), +2.6 (placement)
     - +30.4 (tree), +149.1 (placement)
     - -117.7 (tree)
     - +9.9 ps, tree
     - 56,287 after two passes (probe)
     - not run
     - 31,610 (tree)
   * - :doc:`flow_16_late_unit_gates`
     - tree and its repair, on run flow_15's placement; global route not run
     - 226,832 (tree, without taps)
     - -32.1 (tree)
     - +30.4 (tree)
     - -117.9 (tree)
     - +9.9 ps, tree
     - not run
     - not run
     - 31,583 (tree)
   * - :doc:`flow_17_spread_bypass_pins`
     - global route not converged; stopped at its 27th extra iteration
     - 225,753 (tree, without taps)
     - -60.3 (tree), -2.5 (placement)
     - +8.5 (tree), +138.1 (placement)
     - -2,275 (tree)
     - +9.7 ps, tree
     - 8,207 after two passes (probe)
     - not run
     - 31,209 (tree)
   * - :doc:`flow_18_stages_at_their_pins`
     - global route converged; repair on it stopped (EST-0104 after the Vt swap)
     - 226,783 (tree, without taps)
     - -24.1 (tree), +1.7 (placement); -125.4 after setup repair on global routes
     - +162.4 (tree), +249.1 (placement)
     - -56.5 (tree)
     - +8.2 ps, tree; +10.0 ps after hold repair on global routes
     - 0 after 16 extra iterations
     - not run
     - 30,778 (tree)
   * - :doc:`flow_19_port_registers`
     - detailed route, 0 router violations, extracted (-176.2 ps setup, -13.6 ps hold); ECO not run
     - 226,772 (tree, without taps)
     - -24.1 (tree); -37.7 after setup repair on global routes
     - +162.0 (tree)
     - -65.4 (tree); -268.5 after setup repair on global routes
     - +8.2 ps, tree
     - 0 after 12 extra iterations
     - 0 router violations (the command not run)
     - 30,777 (tree)
   * - :doc:`flow_20_swap_estimate`
     - repair on global routes of run flow_19's database, with the swap estimating again before each round; not routed
     - 228,424 (run flow_19's count before the swap)
     - -37.7 after setup repair; -85.7 after the swap (a fresh session reads the same)
     - not read
     - -5,541.2 after the swap
     - -3.8 ps after the swap
     - run flow_19's global route
     - not run
     - not read
   * - :doc:`flow_19_eco`
     - run flow_19's ECO: repair on extracted parasitics, full global and detailed route, leakage swap (every round undone), router marker cleared; final and GDS
     - 229,058 in the layout picture (no fill)
     - -155.2 (extracted)
     - +160.5 (extracted)
     - -8,533 (extracted)
     - -32.7 ps, fast corner, extracted
     - 0 gcells
     - 0 router violations
     - not read
   * - :doc:`flow_21_gate_clones`
     - register gates cloned by place before stitching; routed in detail with no marker, extracted; no ECO
     - 231,795 (global-route repair, without taps)
     - -48.8 (routed, extracted); -14.0 after setup repair on global routes
     - +185.9 (routed, extracted)
     - -633.2 (routed, extracted)
     - -48.0 ps at FF, routed
     - 0 after 11 extra iterations
     - 0 router markers
     - 31,660 (global-route repair)
   * - :doc:`flow_21_eco`
     - run flow_21's ECO: repair on the route's parasitics, output-port
       buffer chains, full route again, leakage swap; final database and GDS
     - 232,199 (final database, the layout picture's count without fill)
     - -101.9 (final, extracted); +0.011 in the ECO's repair on the
       route's wires
     - +148.1 (final, extracted)
     - -2,293.8 (final, extracted)
     - -21.3 ps at FF, -52.1 ps at SS (the command)
     - 0 after 13 extra iterations
     - 0 router markers
     - not measured
   * - :doc:`flow_22_eco`
     - a second ECO on run flow_21's route: chains on long wires into SRAM
       inputs, repair to 25 ps margins, full route again, leakage swap;
       final database and GDS
     - 251,026 (final database, the layout picture's count without fill)
     - -68.7 (final, extracted); +25.0 in the ECO's repair on the route's
       wires
     - +144.1 (final, extracted)
     - -2,097.7 (final, extracted)
     - -21.2 ps at FF, -56.4 ps at SS (the command)
     - 0
     - 0 router markers
     - not measured
   * - :doc:`flow_23_fix`
     - the fix stage on run flow_22's ECO database: repair to small
       margins, only the changed nets routed globally again, the detailed
       route from the kept guides; final database and GDS
     - 251,410 (final database, the layout picture's count without fill)
     - -12.6 (final, extracted); +10.1 in the stage's repair
     - +144.1 (final, extracted)
     - -13.4 (final, extracted)
     - met in every mode and corner (the command); +12.0 ps at FF
     - not reported by the incremental global route
     - 0 router markers
     - not measured
   * - :doc:`flow_24_swap`
     - flavour swaps on run flow_23's fix database, no wire moved; final
       database and GDS
     - 251,410 (four cells of run flow_23 in a faster flavour)
     - +6.8 (final, extracted; the command's worst over every mode and
       corner)
     - +146.4 (final, extracted)
     - 0
     - met in every mode and corner (the command, +11.7 ps worst)
     - no route
     - 0 router markers
     - not measured
   * - :doc:`flow_25_mended_rtl`
     - the mended RTL from an empty build folder through the repair on
       global routes, clock gates sized by their routed load, the detailed
       route, a final database straight from the route with the command's
       whole run on it killed before it ended, and the fix stage on the
       route
     - 219,504 (synthesis)
     - -122.6 (final from the route, the command); -24.6 at the end of
       the repair on global routes
     - +132.2 (final from the route, the flow's report)
     - -2,854 (final from the route, the command)
     - -44.9 ps at SS, -31.1 ps at FF (final from the route, the command)
     - 0
     - 0 router markers; the command's drc passes
     - 31,772 (end of the repair on global routes)
   * - :doc:`flow_26_register_reset`
     - the register-reset mend from an empty build folder, clock drivers
       sized after the tree and buffer chains on the global routes; the
       repair on global routes, stopped in its hold repair
     - 219,511 (synthesis)
     - -186.6 after the setup repair on global routes (aperture SRAM
       write data)
     - not recorded
     - -7,132 (same point)
     - -179.0 ps (same point, before the hold repair; the hop store's
       registers clocked late)
     - 0
     - not run
     - 31,547 (after the tree)
   * - :doc:`flow_27_gates_out_of_row`
     - run flow_26's stitched database through a tree stage that keeps
       clock cells out of the SRAM row, the global route and the repair
       on global routes, the detailed route (0 markers; extracted by a
       probe: setup -150.3 ps, hold -10.4 ps)
     - 234,879 standard cells without taps (end of the repair on global
       routes)
     - -128.7 (end of the repair on global routes, global-route
       parasitics; aperture SRAM write data)
     - +142.6 (same point, the stage report on placement estimates)
     - -7,227 (same point)
     - -13.3 ps (same point)
     - 0
     - 0 router markers
     - 32,070 (end of the repair on global routes)
   * - :doc:`flow_28_fix_route`
     - the stages of run flow_27 rebuilt from an empty build folder (the
       same figures at every stage), the fix stage (its route in two
       sessions, the first stopped by DRT-1231), the final database and
       GDS; the command's whole run was killed for memory after 19 groups
     - 237,210 standard cells without taps, fill and decap (final)
     - -156.1 (the command's slack check, final; aperture SRAM write data)
     - +75.3 (``make bypass-segments``, input to stage 1)
     - -6,113 (the command's slack check)
     - met at SS, TT and FF (the same check)
     - 0
     - 0 router markers; the command's DRC passes
     - 31,977 without taps and fill (final)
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
   * - :doc:`flow_19_routed_checks`
     - run flow_19 (routed in detail, no ECO), ``--only routing,drc,lvs``
     - SIGNOFF FAIL, partial: routing, DRC and LVS pass every item of their
       own and fail only on their stale pending rows, which are removed
   * - :doc:`flow_19_routed_checks`
     - run flow_19 (routed in detail, no ECO), ``--only`` netlist, layout,
       timing and power checks
     - SIGNOFF FAIL, partial: size, structure, equiv, gatesim, grid, macros,
       crossings, placement, power, parasitics and corners pass; rtl passes
       its items (stale row removed); slack (-176.2 ps setup, -13.6 ps
       hold) and electrical (344 pins over 320 ps) open; goals errs without
       the bench
   * - :doc:`flow_19_eco_signoff`
     - run flow_19 after its ECO (final database and GDS), whole run
     - SIGNOFF FAIL: 24 checks pass, routing, DRC and LVS among them;
       sdc fails on the scan ports' budgets in func and bist (budget added
       since, sdc passes in an early run); slack
       (-155.2 ps setup, -32.7 ps hold), clocks and electrical open
   * - :doc:`flow_21_signoff`
     - run flow_21 after its ECO (final database and GDS), whole run in
       ``make signoff``
     - SIGNOFF FAIL: 24 checks pass, routing, DRC, LVS and IR among them;
       sdc fails on the scan ports' zero budget, record on run flow_19's
       recorded figures; slack (-101.9 ps setup, -52.1 ps hold at SS),
       clocks and electrical open

   * - :doc:`flow_28_fix_route`
     - run flow_28 (final database and GDS), whole run in ``make signoff``,
       killed for memory after 80 minutes; the other groups by ``--only``
     - no verdict: 19 groups ended (slack and electrical open, the rest
       pass, LVS among them); of the eight others by ``--only``, crossings and macros pass and six had not ended after 87 minutes

Hand-off views
--------------

Runs of ``make views``, which writes the views and reads them back.

.. list-table::
   :header-rows: 1

   * - record
     - database
     - result
   * - :doc:`flow_09_views`
     - run flow_09 (GDS; router stopped after two iterations)
     - abstract passes; 2,142 of 2,144 port figures within 1% at SS, TT and
       FF; ``scan_out[15]`` and ``scan_out[2]`` miss (8.48% and 1.71% at
       SS), so ``make views`` fails
   * - :doc:`flow_19_routed_checks`
     - run flow_19 (routed in detail, no ECO)
     - abstract passes; every port figure within 1% at SS, TT and FF but
       ``byp_out_data`` clock-to-output (53, 40 and 38 ports, worst 1.64%),
       so ``make views`` fails
   * - :doc:`flow_19_eco_signoff`
     - run flow_19 after its ECO
     - abstract passes; every port figure within 1% at SS, TT and FF but
       ``byp_out_data`` clock-to-output (94, 73 and 53 ports, worst
       1.525%), so ``make views`` fails; cause in
       :doc:`flow_19_views_probe`
   * - :doc:`flow_21_signoff`
     - run flow_21 after its ECO
     - abstract passes; every port figure within 1% at SS, TT and FF but
       ``byp_out_data`` clock-to-output (152, 136 and 123 ports, worst
       1.989%), so ``make views`` fails; without the output pins'
       capacitance 3 figures miss at SS, the unbuffered ``scan_out`` ports

   * - :doc:`flow_28_fix_route`
     - run flow_28 (final database)
     - abstract passes; every port figure within 1% at FF, one outside at
       SS and TT (``scan_out[15]`` clock-to-output from ``clk_reg``,
       1.276% and 1.120%), so ``make views`` fails

Model studies
-------------

Runs of the block model that changed the design or its specification.

.. list-table::
   :header-rows: 1

   * - record
     - model runs
     - outcome
   * - :doc:`accuracy_study`
     - aligner, covariance, solver and path estimator against the channel
       truth and floating point
     - slope over a lag of 16 tones: common delay offset 407.6 to 143.3 ps
       rms at 30 dB; set 7 threshold, Durand-Kerner count and one-path
       configuration are limits, stated in the specification

Workload power
--------------

Runs of ``make power-workloads`` on a routed database.

.. list-table::
   :header-rows: 1

   * - record
     - database
     - result
   * - :doc:`flow_09_power_workloads`
     - run flow_09 (GDS; router stopped after two iterations)
     - at SS, ``clk_core`` cells: ingest 36.69% of full load (pass), idle
       26.96% (miss, leakage at 100 C); at TT 18.03% and 4.83%
   * - :doc:`flow_19_routed_checks`
     - run flow_19 (routed in detail, no ECO)
     - at SS, ``clk_core`` cells: ingest 28.35% of full load (pass), idle
       16.20% (miss; 2.928 of its 3.712 mW is leakage); at TT 18.98% and
       5.07%
   * - :doc:`flow_19_eco_signoff`
     - run flow_19 after its ECO
     - at SS, ``clk_core`` cells: ingest 29.45% of full load (pass), idle
       17.52% (miss; 3.278 of its 4.082 mW is leakage); at TT 19.21% and
       5.35%
   * - :doc:`flow_21_signoff`
     - run flow_21 after its ECO
     - at SS, ``clk_core`` cells: ingest 33.04% of full load (pass), idle
       21.31% (miss; 4.722 of its 5.563 mW is leakage, 3.197 mW in SLVT
       cells); at TT 20.29% and 6.06%

   * - :doc:`flow_28_fix_route`
     - run flow_28 (final database)
     - at SS, ``clk_core`` cells: ingest 34.66% of full load (pass), idle
       23.00% (miss; 5.465 of its 6.302 mW is leakage, 3.448 mW in SLVT
       cells); at TT 20.67% and 6.25%

Static IR drop on the busiest windows
-------------------------------------

Runs of ``make check-ir-windows`` on a routed database.

.. list-table::
   :header-rows: 1

   * - record
     - database
     - result
   * - :doc:`flow_09_ir_windows`
     - run flow_09 (GDS; router stopped after two iterations)
     - FAIL at FF, 1.25 times the window power (estimates): VDD 7.450% in
       the alignment window and 10.163% in the solver window against 3%,
       VSS 2.394% and 2.360%; VDD bumps lie 25 um off the VDD M8 straps
   * - :doc:`flow_19_routed_checks`
     - run flow_19 (routed in detail, no ECO)
     - PASS at FF, 1.25 times the window power (estimates): VDD 1.785% and
       1.721%, VSS 1.895% and 1.728% in the alignment and solver windows
   * - :doc:`flow_19_eco_signoff`
     - run flow_19 after its ECO
     - PASS at FF, 1.25 times the window power (estimates): VDD 1.800% and
       1.725%, VSS 1.901% and 1.732% in the alignment and solver windows
   * - :doc:`flow_21_signoff`
     - run flow_21 after its ECO
     - PASS at FF, 1.25 times the window power (estimates): VDD 2.219% and
       1.742%, VSS 2.279% and 1.758% in the alignment and solver windows

   * - :doc:`flow_28_fix_route`
     - run flow_28 (final database)
     - PASS at TT, FF and SS, 1.25 times the window power (estimates); SS
       worst: VDD 2.332%, VSS 2.240% in the alignment window

Studies
-------

Probes that decided what to change next; none of them changed a committed
database.

.. list-table::
   :header-rows: 1

   * - record
     - database
     - finding
   * - :doc:`flow_19_clock_routes`
     - run flow_19, routed and global-route databases
     - the register file's clock nets loop 40 to 50 um beyond their pins
       from the global route on; clock nets on M2 to M7 as well leave 73
       such nets against 70
   * - :doc:`flow_19_views_probe`
     - run flow_19 before its ECO, SS view
     - the output pins' capacitance counts short port wires twice; without
       it, long port nets (``scan_out[14]``, 100 fF) read 12% early
   * - :doc:`make_signoff_time`
     - runs flow_15 to flow_19 and their checks
     - ``make signoff`` adds up to about 10.5 hours against seven
   * - :doc:`set_period_sweeps`
     - top-level testbench at two to four lanes, six to eight sweeps
     - each further sweep adds 946 cycles to every two consecutive set
       spacings at three and four lanes, slightly more at eight sweeps
