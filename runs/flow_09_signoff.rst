Sign-off of run flow_09, whole
==============================

The first whole run of the sign-off command, ``signoff run
signoff/fulmar_dae.toml --record -j 8``, on the routed database, GDS,
final netlist and synthesized netlist of run flow_09 (the RTL of commit
c9d1f73; repository at commit 65e6676). Every mode (func, shift, bist) and
every corner (SS, TT, FF) was judged. It took 198 minutes on 8 jobs; the
routing check (3 h 18 min, the last to end) and the static IR check (2 h 18
min) took longest. The run wrote runs/signoff.csv.

Verdict
-------

The command's last line::

   SIGNOFF FAIL fulmar_dae (not signed off): 16 passed; failed: corners,
   parasitics, constrained, record; open: gatesim, size, rtl, routing, drc,
   lvs, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its status lines, in the order they ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  bench        17 of 17 items passed, 60 s
   OPEN  size         1 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  placement    4 of 4 items passed, 948 s
   OPEN  gatesim      12 of 24 items passed, 1252 s
   PASS  mutants      2 of 2 items passed, 1780 s
   OPEN  drc          3 of 12 items passed, 1920 s
   OPEN  rtl          3 of 6 items passed, 2231 s
   PASS  grid         7 of 7 items passed, 2264 s
   PASS  crossings    11 of 11 items passed, 2876 s
   PASS  power        5 of 5 items passed, 3065 s
   OPEN  lvs          6 of 7 items passed, 3784 s
   OPEN  electrical   9 of 19 items passed, 4089 s
   FAIL  parasitics   3 of 4 items passed, 4092 s
   OPEN  slack        36 of 51 items passed, 4099 s
   FAIL  corners      14 of 15 items passed, 4100 s
   PASS  macros       7 of 7 items passed, 4324 s
   PASS  ir           2 of 2 items passed, 8271 s
   PASS  exceptions   3 of 3 items passed, 10417 s
   OPEN  clocks       9 of 24 items passed, 10419 s
   PASS  sdc          31 of 31 items passed, 10423 s
   FAIL  constrained  22 of 26 items passed, 10423 s
   OPEN  routing      4 of 37 items passed, 11866 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s

OPEN marks a check that fails under a row of signoff/pending; FAIL a check
that fails with no row, or a row over a check that passes.

Diagnosis and figures
---------------------

parasitics, corners, record
   Each passed its own items and failed only with "nothing fails under the
   pending row ... remove the row": every loaded net of the 229,842 has
   parasitics at SS, TT and FF; the corners suit their RC rules; the run
   wrote 19 figures to runs/signoff.csv. The three rows are removed.

constrained
   ``input_delay`` and ``output_delay`` fail in func and bist: the 16
   ``scan_in`` and 16 ``scan_out`` ports had no port delay outside shift.
   constraints/budgets.tcl now gives each a zero delay against the clock of
   its chain; the ports carry no traffic in those modes.

gatesim
   The synthesized netlist passes all 12 runs. On the final netlist every
   run fails from its first random start, at 1.933 ns (the second
   ``clk_core`` edge), with the same word: ``ERROR at 1.933 ns: unexpected
   result word c222721a1587e9e7``. The core reset pin is low then, but the
   reset synchronizer has not yet passed it on, so the result port still
   shows its power-up state. The command judges no output before reset has
   acted; the bench's result monitor did, while its bypass checker already
   waited. The monitor now waits until the port must be closed (three
   edges with the reset pin low, the bench's ``CORE_CLOSED``).

size
   201,050 cells without buffers and ties against at most 153,000 (1.5
   times the 102,000 planned). Open.

rtl
   6 of 678 outputs, 5,965 of 12,812 register next states and 28 of 1,390
   macro inputs differ, and 15,109 RTL registers have no partner: the
   synthesized flops are named ``_NNN_``. Clocks and resets of the 9,192
   matched registers are proved equal. Open until a layout is built from
   the synthesis that keeps register names.

routing
   No net open and nothing above M7, but 14,873 rule markers (largest:
   Lef58EolKeepOut on M2 4,281, Metal_Spacing on M3 3,482, Lef58EolKeepOut
   on M4 1,775, Lef58SpacingEndOfLine on M2 926) and 1,275 shorts: the
   router was stopped after two of its iterations (run flow_09).

drc
   The deck ran 258 rules on 183 of the die's 912 windows; the GDS matches
   the database. Nine rules fail: M4.AUX.3 (213), M4.S.2 (228), M4.S.1
   (154), V4.S.1-2-3 (22), M5.S.2 (14), M6.S.2 (8), V5.S.1-2-3 (5), V3.S.2
   (2) and V6.S.1-2-3 (2). They lie where the unfinished route left
   markers.

lvs
   The kit has no LVS deck; the command traced metal and vias to the
   cells' pins. No net is open, wells and labels pass, and 584 shorts join
   nets (the supplies among them), again from the unfinished route.

slack
   Setup misses in func and bist at SS by 382.7 ps (870 of 45,208
   endpoints, 84.3 ns in all), on a multiplier path of the path estimator
   whose flop output drives 36.7 fF. Hold misses at every corner: -41.3 ps
   at SS, -55.5 ps at TT, -68.4 ps at FF (473 endpoints), and output hold on
   ``res_data`` at TT and FF (-15.4 ps at FF, 61 ports). Shift setup passes.

clocks
   Port skew of clk_core is 360 ps at SS (limit 52 ps; all 185 port
   registers over), of clk_byp 146 ps (limit 62.5 ps; 3 of 1,155 over);
   clk_reg passes. Clock slew reaches 261 ps at TT (limit 60 ps) at 129 of
   21,752 clock pins.

electrical
   1,116 pins over the 320 ps slew limit at SS (336 at FF), worst 774 ps at
   the hop SRAM wrappers' gates, and 8 ``scan_in`` ports that reach flops
   with no buffer between.

Passing
   design, bench, coverage (99.3% of lines, 98.0% of branches), mutants
   (26 of 30, 17 of 20 in control), structure, equiv, placement, grid,
   crossings, macros, power (25.26 mW at TT over the workload run, of which
   the SRAMs' share rests on the typical-only SRAM model and is an
   estimate), ir (0.964% on VDD, 0.872% on VSS, limit 2.4%, at the
   workload's power), exceptions, sdc and the goal (fix latency 25,813
   cycles, at most 26,000).

What it decided
---------------

The timing, electrical, clock, routing and deck items all trace back to the
router having been stopped and to no repair after global routing; run
flow_10 repairs slew, capacitance and setup on the global routes. The
result monitor and the scan port delays were fixed in the bench and the
constraints, and rerun with ``--only gatesim,constrained``.

The rerun, ``signoff run signoff/fulmar_dae.toml --only gatesim,constrained
--record -j 8`` on the same database with the bench and constraints of
commit 8d6841c (139 minutes, most of it the constraint audit of each mode)::

   FAIL  gatesim      24 of 25 items passed, 742 s
           fail pending/*: nothing fails under the pending row fulmar_dae:gatesim: remove the row
   PASS  constrained  26 of 26 items passed, 8328 s

All 24 gate-level runs pass, and the row was removed.

