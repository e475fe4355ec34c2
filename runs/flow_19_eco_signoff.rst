Run flow_19 after its ECO: the command's whole run and the own checks
=====================================================================

The final database, GDS, final netlist and SPEF of run flow_19 after its
ECO (runs/flow_19_eco.rst), judged from a worktree at commit f4a668a whose
build folder held those files:

- ``signoff run signoff/fulmar_dae.toml --record -j 10`` with an ``--out``
  folder of its own, started at 14:39 UTC and ended at 17:48 UTC;
- beside it, the project's own checks on the same files, 3 threads each.

The command
-----------

It took 188 min 33 s. Its last line::

   SIGNOFF FAIL fulmar_dae (not signed off): 24 passed; failed: sdc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its status lines, in the order they ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 31 s
   PASS  bench        17 of 17 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  mutants      2 of 2 items passed, 796 s
   PASS  gatesim      24 of 24 items passed, 857 s
   PASS  rtl          7 of 7 items passed, 1195 s
   PASS  grid         7 of 7 items passed, 2001 s
   PASS  drc          3 of 3 items passed, 2151 s
   PASS  crossings    11 of 11 items passed, 2973 s
   OPEN  electrical   10 of 19 items passed, 3537 s
   PASS  parasitics   3 of 3 items passed, 3540 s
   OPEN  slack        40 of 51 items passed, 3548 s
   PASS  corners      14 of 14 items passed, 3549 s
   PASS  power        5 of 5 items passed, 5917 s
   PASS  lvs          7 of 7 items passed, 8272 s
   PASS  ir           2 of 2 items passed, 8447 s
   PASS  exceptions   3 of 3 items passed, 10062 s
   OPEN  clocks       15 of 24 items passed, 10062 s
   FAIL  sdc          27 of 31 items passed, 10065 s
   PASS  constrained  26 of 26 items passed, 10065 s
   PASS  macros       7 of 7 items passed, 10334 s
   PASS  placement    4 of 4 items passed, 10518 s
   PASS  routing      6 of 6 items passed, 11286 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared

The items that failed (from the command's log, figures in ns):

- ``slack``: setup -0.155 at SS in func and bist (332 of 46,223 endpoints,
  8.533 ns in all), from ``u_paths/u_sequencer/op_c[5]`` to
  ``u_paths/u_mac/s1_ce[5]`` in the path estimator; hold -0.0327 at FF (55
  endpoints, 0.673 ns in all), -0.0215 at TT (18) and -0.0080 at SS (7), all
  scan shift paths inside the path estimator's register file (QN to SI
  between ``entry`` registers) in func, shift and bist alike.
- ``electrical``: slew over 0.32 ns at 197 pins at SS, 67 at TT and 95 at
  FF, worst 0.683 ns at ``u_paths/u_registers/_08660_/B``, in every mode.

- ``clocks``: clock-pin slew 101.26 ps at TT at
  ``u_paths/u_registers/entry[1613]`` (82 of 22,264 pins over 60 ps), in
  every mode; port-register skew of ``clk_core`` 75.0 ps at SS from the
  mean (``u_core_reset/held``, 121 of 211 port registers over 52.08 ps),
  63.6 ps at TT and 57.6 ps at FF (``u_hop_ingest/tone_word[4]``), in func
  and bist.
- ``sdc``: in func and bist, ``scan_in`` and ``scan_out`` carry the
  constraints' delay of 0 against their chain's mean clock arrival, and no
  port budget of the limits names them (the limits' entry for every other
  port gives none). The delays stay, since the constrained check needs
  every port constrained; the configuration now gives the scan ports a
  budget of their own in func and bist, zero both ways, which states what
  the constraints do. An early run with it (``signoff run --early`` on run
  flow_19's placed database, 8 jobs, 17 minutes) passed sdc with 31 of 31
  items, and exceptions and constrained; the whole run above was not
  repeated with it.

The slack, electrical and clocks items stay in signoff/pending with these
figures.

The worst setup path (timing/func/SS/setup.rpt of the command's run)
launches at 636.0 ps, behind the path estimator's unit gate and the
sequencer's register gate ``_3349_``, and captures at 510.5 ps after the
period, behind the same unit gate and the multiply-accumulate's gate
``_13636_``: 125.5 ps of the 155.2 ps miss is skew between two register
gates of one unit, and the data path itself (1,054.4 ps from clock pin to
D) does not fit the 1,041.6 ps period either. The worst hold paths are
the opposite case inside the register file (launch 338.8 ps, capture
445.3 ps at FF, one gate).

The own checks
--------------

================================ ======== ===========================================
check                            minutes  result
================================ ======== ===========================================
clock structure (routed, SPEF)   5.6      82 clock pins over 60 ps at TT, worst
                                          101.3 ps; clk_core port registers 76.0 ps
                                          from the register mean (limit 52),
                                          clk_byp 43.7 (limit 62.5); level-1 gates'
                                          worst enable slack -21.3 ps, SRAM gates
                                          -31.6 ps, register gates -2.3 ps
bypass segments                  5.6      setup +160.5, +521.6, +313.6 ps at SS;
                                          hold +20.9, +55.4, +47.7 ps at FF
views                            34.6     abstract passes; SS, TT and FF fail only on
                                          byp_out_data clock-to-output (94, 73 and 53
                                          ports, worst 1.525%); every bus's worst
                                          figure within 1%
power of the three workloads     28.8     idle 17.52% of full load at SS (miss),
                                          ingest 29.45% (pass); full load 23.304 mW
                                          clk_core cells at SS, 25.857 at TT
static IR, busiest windows       16.5     PASS at FF, 1.25 x window power: VDD
                                          1.800% and 1.725%, VSS 1.901% and 1.732%
clock gates                      0.3      PASS after the fix below: 99.81% of
                                          clk_core flops gated, 364 register gates
                                          all below a unit gate
SLVT share                       0.1      PASS, 4.61% of cells
four-state, RTL and netlist      0.8      PASS
SRAM enables                     0.6      PASS
scan shift                       3.4      PASS: 16 chains, 2,131 flops in the
                                          longest, 4,326 shift cycles
================================ ======== ===========================================

The clock-gate check first failed on this netlist: "385 register-level
gates hang off the root". It counted a gate as a unit gate only in the
cell ICGx1_ASAP7_75t_R, and the tree stage and the ECO had resized every
unit gate (ICGx5, two of them SLVT). The check now takes any clock-gate
cell of the library inside the RTL's ``clock_gate`` module
(scripts/check_clock_gates.py). It passes on this netlist and on the
synthesized netlist (22 unit gates there, 23 here with the hop ingest's
cloned gate; the SRAM wrappers' ten gates count among them, as on the
synthesized netlist before the fix), and ``make own-checks-bad`` still sees it fail on both of
its bad inputs. The scan shift check first failed for want of the
stitcher's chain file in the judging worktree's build folder, which was
then copied from the run's own build folder.

Machine
-------

The own checks ran beside the command with up to 38 GB of 47 in use at
once; the command's audits at the end of its run used one core.
