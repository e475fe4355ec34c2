Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later on cases worked through the plan
and the requirements. Each row below is a fault that was shown with a
failing case, the change made, and the test or run that covers it now. The
status column says what has been run; a row whose test has not run yet says
so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - high
     - Sets offered back to back and admitted as soon as an aperture buffer
       is free queue for the covariance engine. The second set of a run then
       completes 38,622 cycles after its last tone, against 26,000.
     - Covariance of one set overlaps the solve of the one before (own
       accumulator bank). A set's first tone is admitted only when the
       covariance engine will be free when that set's stitch ends
       (``ADMIT_LEAD``).
     - Bench run ``workload``: four or more back-to-back four-path sets,
       worst set printed as ``fix_latency_cycles``.
   * - D2
     - high
     - A toggle handshake loses its parity when one side alone is reset.
       After writes of 5 and then 7 and a core reset, both toggles read 0,
       nothing is resent and the core runs on its defaults while a read
       returns 7.
     - Each domain's reset is synchronized into the other and clears the
       handshake on both sides. The register block resends the whole
       configuration whenever either side leaves reset.
     - Bench runs ``reset_core`` (three core resets in mid-traffic after
       configuration writes, the next set checked against the programmed
       configuration) and ``reset_reg``; the periphery unit test's directed
       cases of a core reset after an odd and after an even number of
       writes. All pass.
   * - D3
     - medium
     - A reset pin falling just before a clock edge reaches the ingest flops
       and the ``hop_ready`` gate on different edges, so a tone is accepted
       and dropped. A unit enable can close its clock gate before the unit
       sees the reset.
     - The synchronized reset is asserted and released on a clock edge and
       registered at each unit. Ports are gated by the same registered
       reset. Clock gates are held open during reset.
     - Bench runs ``reset_core``, ``reset_reg`` and ``bypass``, with reset
       pins changing from 10 ps to 1.0 ns after a clock edge, and the
       bench's closed-port check in every run. All pass.
   * - D4
     - medium
     - Chained CORDIC passes with a separate gain correction make the Jacobi
       pivot 38 to 40 cycles, against 34.
     - Stored direction bits are replayed for the phase rotation, one shared
       angle path generates the rotation bits, and one 1/K^2 correction
       serves both rows.
     - Assertion in the Jacobi core that every pivot takes at most 34
       cycles (a pivot takes 33), active in every simulation; solver unit
       test bit-exact against the model; eigenvalue accuracy against a
       floating-point solver in the solver section; cell count per unit in
       runs/.
   * - D5
     - medium
     - A four-path delay step needs about 18 Givens rotations and a 4x4
       eigenvalue solve, about 1,000 cycles, not 300.
     - Delay step budgeted at 1,000 cycles, angles on four rotators (912
       cycles). Single-set total 24,546 cycles.
     - Bench run ``workload`` (four-path sets, worst fix latency 25,813
       cycles); model accuracy on two close paths in the path estimator
       section.
   * - D6
     - medium
     - Hop 1 stalls after tone 99. The aligner reads hop 1's overlap while
       ingest writes tone 100 into the same single-port SRAM, and one access
       is lost.
     - The aligner reads hop k only once hop k is completely written.
     - Bench run ``stalls`` (a 700-cycle stall after tone 99 of hop 1)
       and the one-requester assertion in the hop store, which was seen to
       fire on an injected violation.
   * - D7
     - medium
     - Ingest and alignment averaged over their own 3,000 cycles read 78% of
       full load against 45%.
     - Both partial loads are run at the full-load set rate and averaged
       over the same whole set periods.
     - Bench runs ``ingest`` and ``idle`` over three set periods of
       15,912 cycles. The power figures on the final netlist are not made
       yet.
   * - D8
     - low
     - The kit's SRAM model ORs a write into the old word, so BIST fails a
       good memory and a second set is ORed onto the first.
     - The project's overwrite model of ``fakeram_256x128`` is the macro's
       model in every simulation and in sign-off.
     - Bench runs ``+test=bist`` (no fail on good memories) and
       ``+test=bist`` with ``+sram_stuck`` in the aperture SRAMs and in hop
       SRAM 7 (the fail flag must rise); ``workload`` over five sets.
   * - D9
     - low
     - The SRAM read, select and capture path was credited 700 ps of slack
       without uncertainty, setup and OCV on wire.
     - Budget corrected to about 500 ps.
     - Placed timing at the slow corner (runs/). Routed timing is not made
       yet.
   * - D10
     - low
     - The bypass needs about 1,154 port buffers and 577 repeaters, and the
       solver estimate was low.
     - Estimates corrected. ``LANES`` is set from the first synthesis.
     - Cell count per unit at the first synthesis (runs/).
   * - D11
     - low
     - The cell bar in the limits is twice the planned size.
     - Kept. The size is held by the ``LANES`` rule and the recorded count.
     - Cell count at the first synthesis (runs/).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The second Jacobi vectoring works on a_qq - a_pp and 2|a_pq|, so its
       direction bits encode twice the rotation angle. With a_pp = a_qq = 2
       and a_pq = 1, replaying them swaps the two rows and the off-diagonal
       entry never falls.
     - The angle is accumulated during the second vectoring and halved, and
       one shared angle path generates the rotators' direction bits. Stored
       bits are replayed only for the phase rotation.
     - Solver unit test and eigenvector accuracy against a floating-point
       eigen-solver in the solver section. The fix is in the RTL: the angle
       path halves the second vectoring's angle.
   * - R2
     - high
     - A reset of the core alone lets a waiting set in before the register
       block has resent the configuration, and a 5 ns reset pulse can fall
       between two ``clk_reg`` edges so nothing is ever resent.
     - The core holds a configuration request as a level until it is served.
       ``hop_ready`` stays low after a core reset until the resent
       configuration is loaded.
     - Bench run ``reset_core`` (the set waiting at the port enters only
       after the reload and uses the programmed configuration); periphery
       unit test with 5 ns core reset pulses at 20 phases of ``clk_reg``.
   * - R3
     - medium
     - A configuration change between sets alters the set still being
       solved, and sets admitted with the engines off never release their
       aperture buffer.
     - Configuration is captured into each set's descriptor at admission
       and travels with the set. A skipped set passes through covariance and
       solver in order and releases its buffer there.
     - Bench runs ``ingest`` (five skipped sets at the full-load rate, each
       buffer released) and ``reset_reg`` (a set in flight keeps its
       configuration).
   * - R4
     - medium
     - Static IR drop judged on period-averaged power hides the ingest,
       alignment and covariance bursts.
     - Static IR is to be run on the busiest windows of the sustained run
       with burst macro power. Period averages stay for the power ratios.
     - Not run yet: needs the routed database.
   * - R5
     - medium
     - A strong path leaks into a weak path's projection (amplitudes 1.0 and
       0.1, 4.82 ns apart) and turns its antenna phase by up to 35 degrees.
     - Solve the paths' mutual projections for each antenna's amplitudes
       before taking phases.
     - Comparison of the model with true angles in the path estimator section: the
       weak path's phase error falls from 70 to 2.8 degrees with the mutual
       projections solved. The fix is in the RTL and the model.
   * - R6
     - medium
     - At four lanes a new set is admitted while the angle step still reads
       the aperture buffer that the new set will be stitched into.
     - A set is admitted only when its aperture buffer has been released,
       and the aperture store asserts that the stitcher never writes a
       buffer that is not its own.
     - Aperture store assertions in every simulation, each seen to fire on
       an injected violation in the datapath unit test. At two lanes the
       case does not arise; a four-lane run has not been made.

Clock structure review
----------------------

The two-level clock structure of run flow_11 (plan, Clocking, Clock
structure) was reviewed against the requirements and the sign-off's clock
limits. The cases come from the reports of the run's trials t4 and t6 and
of its clock tree stage, which had built the tree, buffered the
clock wires and repaired setup and hold, and from the clock structure report
of that stage's database. Nothing was rerun for the review. Figures marked
as calculated were worked out by hand from those reports and the library
tables.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - The builder delays the root registers to the leaf latency, but their
       main loads are unit-gate enables, and the balanced tree clocks those
       gates about 400 ps earlier. In trial t4 after repair, ``rst_aligner``
       is clocked at 691.1 ps and the aperture store's gate at 238.9 ps, and
       the enable misses by 74.6 ps at SS. Of that, 45.5 ps is the 5% derate
       on two clock paths that share nothing, because the 25 delay buffers
       in front of the root registers leave the clock port directly (CRPR
       0). The path estimator's ``running``, now on the root clock, reaches
       its own gate across 460.5 ps of setup skew (t6). In run flow_11 after
       repair the worst unit gate is again the aperture store's, at
       -33.6 ps, and the worst register gate misses by 12.1 ps.
     - Clock the registers that open a gate, and the unit reset registers,
       from the branch that feeds that gate. After the tree their clock
       pins move to the net that drives the gate's clock pin, as is done for
       the SRAM gates. Their loads inside the unit then launch early and
       need hold padding or a second copy at the leaf latency. A register
       that also reaches a port (``tone_valid``, the reset that masks
       ``hop_ready`` and ``res_valid``) keeps a leaf-latency copy for the
       port.
     - Not yet covered. The clock structure report gives only the worst
       gate of each level, so it should also list the enable slack of every
       unit gate.
   * - C2
     - high
     - The clock wires are buffered after the tree has been balanced. In
       run flow_11 this put 195 buffers on 96 clock nets, and the resizer
       warned that a bound under 151 um lengthens wire delay. The clk_core
       registers then arrive at 561.3 to 789.2 ps, against 520.2 to
       705.0 ps for the same tree without the buffers (t4). After setup and
       hold repair the stage still misses setup by 69.5 ps (252 endpoints,
       TNS -4,068.9 ps) from ``theta[1][1]`` to ``g_stage[6].y_i0[11]`` in
       Jacobi rotator 1. Five of the new buffers sit on the launch branch,
       which is clocked at 757.6 ps, against 558.8 ps at the capture flop.
       Trial t6 measured only the slew of this structure.
     - Keep the clock-pin slew inside the builder, with leaf clusters and a
       wire bound that it balances against, or buffer only the nets whose
       pins exceed 60 ps (the root-register net and the few leaf nets that
       t4 lists). Skew and enable slack are measured after every change to
       a clock net.
     - The stage report of run flow_11 shows the miss. No run has the fix
       yet.
   * - C3
     - medium
     - The clock structure report measures each clock's port registers
       from the mean of those registers alone. The sign-off counts from the
       mean arrival of all the clock's registers, as the port budgets do.
       In run flow_09 it reported 360 ps of clk_core port skew while those
       registers arrived at 226.4 to 474.2 ps, which no mean of theirs can
       give and the mean of all registers (616.7 ps) does. In t4 the report
       passed the port registers at 45.6 ps, but against the mean of all
       registers (608.2 ps) they arrive up to 88.5 ps late, against 52.1 ps,
       and 113 hop input registers up to 61.0 ps late. In run flow_11 the
       report gives 29.2 ps and the mean of all registers 39.8 ps at SS.
       Neither TT nor FF has been measured, and the root registers on port
       paths sit behind a chain of cells that scales unlike the wire-loaded
       branches.
     - Measure the port registers from the mean of all the clock's
       registers, midway between early and late, at SS, TT and FF. Keep
       the reset registers off the port paths (C1) so that the delay chain
       does not set the port skew.
     - The sign-off clocks check at every corner on the routed database
       (not yet run for flow_11). The project's report is not yet
       corrected.
   * - C4
     - medium
     - Run flow_11 was synthesized before the change that keeps the ten
       unit reset registers apart, and branch flow11 does not contain it.
       The run's netlist still has one ``rst_aligner`` for the whole core
       and no ``rst_ingest`` to ``rst_port``, so the run repeats the case of
       C1. No synthesis or trial has shown that the kept registers meet
       their gates, and each of them still sits on the root-register branch
       (581.6 to 696.9 ps in run flow_11) ahead of a gate at about 200 to
       270 ps.
     - Synthesize run flow_11 again with the change, check that the netlist
       has the ten unit reset registers, and take the enable slack of every
       unit gate.
     - Not yet covered.
   * - C5
     - medium
     - Balancing inserted 275 delay buffers (261 on clk_core, 10 on
       clk_byp, 4 on clk_reg). They are BUFx12f on the root nets ahead of
       every gate, so they switch in idle as well. From the library tables
       a stage with its 3.1 fF load takes about 4.4 fJ a cycle at TT, so the
       clk_core buffers draw about 1.1 mW at 960 MHz (calculated, no power
       run). Run flow_09 measured 1.329 mW idle against 26.565 mW full load
       (5.00%), which would become about 8.8%. The 25-stage chain ahead of
       the root registers loses about 21 ps to the derate on its own.
     - Build the balancing delay from small buffers rather than the root
       buffer, and drop the root-register chain with C1.
     - ``make power-workloads`` on the flow_11 netlist (not yet run).
   * - C6
     - medium
     - The clk_core register-to-register budget (plan, Timing budgets)
       takes only the 31.3 ps uncertainty off the period, but the 5%
       derates act on the clock paths too. Two leaves of different units
       at about 600 ps that part near the root lose about 50 ps, and the
       t4 enable path of C1 lost 45.5 ps. The budget for logic is about
       960 ps, not 1,010 ps (calculated).
     - Add a row for the clock derate, 0.1 times the insertion that launch
       and capture do not share, and derive the logic budget from it.
     - Sign-off slack applies the derates. The budget table is not yet
       corrected.
   * - C7
     - low
     - The plan's column of flow_11 figures takes insertion, port-register
       spread and enable slack from t4, which had no clock-wire buffers, and
       the 43 ps slew from t6, which had them and was measured for slew
       only. No run has both sets of figures. The text also blames the
       -75 ps on a strobe that crosses the block, while that path starts at
       the merged reset register.
     - Replace the column by the clock structure report of one run, and
       name it.
     - Not yet covered.
   * - C8
     - low
     - The plan's level table hangs the SRAM gates' clocks on the root, but
       each SRAM wrapper takes its store's gated clock, and the report puts
       all ten SRAM clock pins at depth 2. The plan also says that every
       gate is held open in reset. That holds for the twelve clk_core unit
       gates and the inferred gates, but not for the two bypass stage gates
       and the ten SRAM gates. No register behind those has a reset, and an
       SRAM must not be clocked without an access, so only the text is
       wrong.
     - Correct both statements in the plan.
     - Text only. Nothing covers it yet.
   * - C9
     - low
     - ``scan_en`` is held constant in every mode (0 in func and bist, 1 in
       shift), and the flow gives it no input delay. Its fall before the
       capture edge at the SE pins of the 420 gates and the 21,752 scan
       flops is therefore timed nowhere.
     - Add a capture mode (``test_mode`` 1, ``scan_en`` switching, 100 MHz)
       that times ``scan_en`` against the capture clock, or bound the net
       with a written reason.
     - Not yet covered.

These were checked and found sound, from the same reports:

- Gating depth. The clk_core registers sit behind 0 to 2 gates in every
  trial and in run flow_11, and 20,462 of 20,492 (99.85%, target 92%) are
  behind a gate, with the unit gates ahead of the register gates.
- Test mode. The RTL's unit and SRAM gates take SE from ``scan_en``, and the
  scan swap moves the SE pins of the 395 inferred gates from the synthesis
  tie to ``scan_en``, so every gate is open in shift and capture uses the
  functional enables.
- Reset. Each clk_core unit gate ORs its unit reset into the enable (the
  register-port gate also the register domain's reset), and the synthesis
  map opens an inferred gate with its register's synchronous reset.
- Hold and shift hold. The root registers launch at or after the leaf
  mean, so their paths into the units have hold to spare. Run flow_11's
  hold repair started at -142.3 ps on a scan input of Jacobi rotator 0, and
  with 3,422 buffers the stage report gives +9.9 ps (placement parasitics,
  both corners).
- Early SRAM clocks. The SRAM clock pins arrive at 568.0 to 621.5 ps
  against a register mean of 637.9 ps in run flow_11. The macro's
  clock-to-output of 218 ps covers hold into the capture flops, and the
  read paths keep 459.8 ps (hop) and 470.3 ps (aperture), the macro inputs
  110.3 and 174.9 ps, at SS. These figures rest on the typical-only SRAM
  model and are estimates.
- SRAM gate at the macro pin. With the ICGx5 in the pair channel and at
  least 84 um of enable wire, the SRAM gates' enables meet by 94.6 ps at SS
  in run flow_11 (35.0 ps in t4), on placement parasitics.
- Clock-pin slew. Run flow_11 reaches 41.5 ps at TT (SRAM clock pins), with
  no register or SRAM clock pin over 60 ps. The pass reads the rising slew
  at those pins and leaves out the gates' own clock pins.
- Bypass and register domains. The bypass stage 1 gate's enable from
  ``byp_in_valid`` meets by 60.6 ps at SS in run flow_11, with stage 1
  still near the east edge. The clk_byp port registers lie within 30.1 ps
  of the mean (limit 62.5 ps), where nearly every clk_byp register is a
  port register. The clk_reg port registers lie within 6.4 ps, and the
  register port's gate enables meet by 5,273.5 ps.
- Path estimator on the root clock. The solver's gate stays open while
  ``start`` and ``done`` move, and the estimator's own gate opens on
  ``start``, so no handshake pulse is lost. Its timing cost is in C1.
