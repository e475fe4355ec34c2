Run flow_21 after its ECO: make signoff on the ECO's database
=============================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=10 OWN_CORES=3`` at commit 8a6605b
took run flow_21's ECO database (runs/flow_21_eco.rst) through the final
stage and the GDS, then ran the command's whole run (``signoff run
signoff/fulmar_dae.toml -j 10 --out build/signoff/full``) and, beside it,
the project's own checks on the final netlist, database and SPEF, 3
threads each. The build folder's earlier stages were those of run flow_21
(RTL of commit 740a8f7, the flow of commit 5281120 to the route); the
Makefile found them current by content and did not redo them. It started
at 04:45 UTC.

The command
-----------

The command ran with 10 jobs from about 04:56 UTC and ended at 08:50 UTC
after 14,121 s (3 h 55 min); the make target took 4 h 05 min 30 s wall
time from 04:45 with the final stage and GDS, and exited with status 2,
since the command and two own checks failed. Its last line::

   SIGNOFF FAIL fulmar_dae (not signed off): 24 passed; failed: sdc, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Its status lines, in the order they ended (build/signoff_full.log)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 79 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  bench        17 of 17 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 466 s
   PASS  gatesim      24 of 24 items passed, 1514 s
   PASS  drc          3 of 3 items passed, 2119 s
   PASS  rtl          7 of 7 items passed, 2381 s
   PASS  power        5 of 5 items passed, 3720 s
   PASS  parasitics   3 of 3 items passed, 4605 s
   OPEN  electrical   10 of 19 items passed, 4606 s
   OPEN  slack        40 of 51 items passed, 4617 s
   PASS  corners      14 of 14 items passed, 4619 s
   PASS  placement    4 of 4 items passed, 4921 s
   PASS  crossings    11 of 11 items passed, 4924 s
   PASS  lvs          7 of 7 items passed, 10156 s
   PASS  exceptions   3 of 3 items passed, 12594 s
   OPEN  clocks       15 of 24 items passed, 12595 s
   FAIL  sdc          27 of 31 items passed, 12600 s
   PASS  constrained  26 of 26 items passed, 12601 s
   PASS  grid         7 of 7 items passed, 12778 s
   PASS  ir           2 of 2 items passed, 13039 s
   PASS  macros       7 of 7 items passed, 13041 s
   PASS  routing      6 of 6 items passed, 14121 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       17 of 21 items passed, 0 s
   SIGNOFF FAIL fulmar_dae (not signed off): 24 passed; failed: sdc, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The items that failed or stay open (from its log, figures in ns):

- ``slack``: setup -0.10189 at SS in func and bist, from
  ``u_bist_mode_sync/sync_out`` to ``u_hop_store/g_hop[6].u_sram/u_mem/wd_in[23]``,
  93 of 46,999 endpoints, 2.294 ns in all; hold -0.052112 at SS (52 of
  46,986 endpoints), -0.03326 at TT (35), -0.02131 at FF (49), from
  ``u_pencil_solver/u_paths/u_projector/lane_y[3][5]`` to
  ``u_stitcher/aw_data[111]``'s scan input, in func, shift and bist.
- ``electrical``: slew, 241 pins over 0.32 at SS, worst
  ``u_hop_store/g_hop[6].u_sram/_388_/B`` at 0.5471; 64 at TT (0.4119),
  69 at FF (0.3804, hop SRAM 3's wrapper); in every mode.
- ``clocks``: ``clk_core`` port skew 0.13191 at SS (8 of 211 port
  registers over 0.05208; worst ``u_aperture_store/sr_data[82]`` at 0.7494
  against a mean of 0.6175), 0.081354 at TT (6), 0.05384 at FF (2); clock
  slew 84.562 ps at TT at ``u_pencil_solver/u_paths/u_registers/entry[414]``
  (8 of 22,264 pins over 60 ps); in func, shift (slew) and bist.
- ``sdc``: in func and bist, input and output delays of all 16 ``scan_in``
  and ``scan_out`` ports read ``[0, 0] ns against the mean clock arrival at
  SS (max above 0)``. Their budget in the configuration is zero both ways;
  the constraints set the delay against a register whose clock arrives
  near the mean (``at_mean_arrival``), and the check reads it against the
  mean itself, so a routed clock's difference between the two lies above
  a zero budget. This is reasoned from the message and the written
  constraints, not measured; an early run with ideal clocks passed the
  same items.

- ``record``: runs/signoff.csv holds the figures of run flow_19 after its
  ECO, written by that run with ``--record``, and four of this run's
  figures lie outside their tolerance of them: cell area 31,406 against
  30,712 um2, excepted endpoints 3,448 against 3,444, power 26.889
  against 24.979 mW, setup slack -0.10189 against -0.15524 ns. The
  comparison is between two different databases; this run was not made
  with ``--record``, so the file still holds run flow_19's figures.

The routing check passed all 6 items at 14,121 s. The static IR of the
command (``ir``) at the workload's average power
reads VDD 0.67% (4.69 mV) and VSS 0.68% (4.78 mV) in its logs.

The project's own checks
------------------------

Run by the make target one after another beside the command, in this
order (build/make_signoff.log):

========================== ======== ==============================================
check                      result   figures
========================== ======== ==============================================
clock gates                pass     20,965 of 21,004 ``clk_core`` flops (99.81%)
                                    behind a gate, limit 92%
SLVT share                 pass     13.83% of cells, limit 35% (4.61% on run
                                    flow_19 after its ECO)
four-state, RTL and        pass     4,770 checks each, no error
netlist
scan shift                 pass     16 chains, 2,337 flops in the longest,
                                    4,738 shift cycles in 3 runs, on
                                    build/flow/6_final.v
workload power             **miss** ingest and alignment 33.04% of full load
                                    (limit 45%), idle **21.31%** (limit 15%),
                                    ``clk_core`` cells at SS (doc/power.rst)
SRAM enables               pass
clock structure            report   below
views                      **fail** abstract passes; the Liberty views miss at
                                    SS, TT and FF (below)
static IR, busiest windows pass     at FF, 1.25 times the window power: VDD
                                    2.219%, VSS 2.279% (alignment window,
                                    99.0 mW), VDD 1.742%, VSS 1.758% (solver
                                    window, 69.1 mW), limit 3%; SRAMs at 4 /
                                    0.2 mW, estimates
========================== ======== ==============================================

The bypass segments (``make bypass-segments``, not part of the target) ran
on the same files after the own checks, 2 threads: setup +148.1 ps (input
to stage 1, ``byp_in_valid``), +470.2 ps (stage 1 to stage 2) and
+293.8 ps (stage 2 to ``byp_out_data``) at SS; hold +8.7, +57.4 and +51.5
ps at FF.

Clock structure (build/flow/reports/clock_structure_final.rpt; insertion at
SS with the final SPEF, slew at TT):

======================================== ===================== =====================
figure                                   run flow_21, ECO      run flow_21, routed
======================================== ===================== =====================
``clk_core`` registers, insertion        558.1 to 805.2 ps     602.9 to 915.7 ps
``clk_core`` SRAMs                       559.9 to 707.0 ps     ..
``clk_core`` port registers from the     61.5 ps (limit 52)    66.6 ps
register mean
``clk_byp`` port registers from the      55.0 ps (limit 62.5)  44.8 ps
register mean
clock pins over 60 ps at TT              8 (worst 84.6 ps)     10 (worst 71.9 ps)
worst enable slack: unit gates           -65.6 ps              -2.9 ps
(``u_hop_store/u_gate``)
worst enable slack: register gates       +22.9 ps              -15.6 ps
worst enable slack: SRAM gates           -26.3 ps              -38.6 ps
======================================== ===================== =====================

The worst clock pins are two registers of the path estimator's register
file on one clone's leaf net (84.6 and 83.1 ps) and six hop store
registers on two wire buffers (76.9 to 65.6 ps).

Views: the read-back compared 2,144 port figures at each corner; 152 at
SS, 136 at TT and 123 at FF lie outside 1%, every one a ``byp_out_data``
clock-to-output figure, worst ``byp_out_data[97]`` at SS, 728.79 ps in the
view against 714.58 ps in the block (1.989%). The view gives that pin
4.107 fF of capacitance, which its arcs already hold. In a probe on the
same SS view with every output pin's capacitance set to 0, 3 figures
stayed outside 1%: ``scan_out[0]``, ``[1]`` and ``[15]``, up to 1.3% early,
the three ``scan_out`` ports without a buffer chain, whose drivers lie
228, 247 and 123 um from their pins (the fourth, ``scan_out[13]``, 158 um,
read 0.77% early). The twelve ``scan_out`` ports with chains agree within
0.07% in both views. Commit c2b1233 takes both changes into the flow for
the next run: the views give output pins no capacitance, and the ECO
buffers every output port whose driver lies more than 80 um from its pin.

What stays open and why
-----------------------

- Setup (-101.9 ps at SS, 93 endpoints, TNS -2.29 ns). The worst path
  runs from ``u_bist_mode_sync/sync_out`` to hop SRAM 6's ``wd_in[23]``
  through the hop SRAM wrappers' select nets; the ECO had repaired every
  setup miss on the route's wires (+0.011 ps), and its full route made
  new wires (runs/flow_21_eco.rst). The select of each wrapper's 138
  multiplexers comes from one synchronizer for all ten SRAMs, and inside
  the wrapper an OR2x2 drives 24 loads.
- Hold (-52.1 ps at SS, -33.3 ps at TT, -21.3 ps at FF): a scan link from
  ``u_pencil_solver/u_paths/u_projector/lane_y[3][5]`` into
  ``u_stitcher/aw_data[111]``, where a chain passes from one unit's gate
  to another's. The ECO's hold repair reached +10.0 ps on the route's
  wires before the same full route.
- Slew (241 pins at SS, worst 547.1 ps): the same select nets of the hop
  SRAM wrappers lead, then the path estimator's projector, constant tables
  and register file.
- Clocks: the ``clk_core`` port registers (131.9 ps from the mean at SS
  by the command, 61.5 ps from the register mean by the project's
  script) and 8 clock pins over 60 ps at TT (84.6 ps worst).
- sdc: the scan ports' zero budget in func and bist, above.
- Idle power (21.31% against 15%): leakage at 100 C in SLVT cells from
  the setup repair on global routes (doc/power.rst).
- Views (152 figures at SS outside 1%): the output pins' capacitance;
  changed for the next run by commit c2b1233.

What the next run changes, each at its cause: the ECO routes only what it
changed, or repairs again after its route with moves that keep it; the
hop SRAM wrappers' select gets its own buffering at each wrapper, planned
with the read select of the Risks section; the setup repair on global
routes uses fewer SLVT cells, so that the leakage needs no swap that
costs timing; a gate cloned by the repair gets a name without the
hierarchy's separator. None of these has run yet.
