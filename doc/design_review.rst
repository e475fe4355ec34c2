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
