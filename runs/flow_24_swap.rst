Run flow_24: the flavour swap on run flow_23's fix database
==========================================================

Run flow_24 is the last session of the fix stage as committed
(flow/eco_swap.tcl): on run flow_23's database after its detailed route
and marker stage (build/fix23/6_5_fix.odb; runs/flow_23_fix.rst),
extracted in a session of its own, the resizer repaired the last setup
misses at SS with threshold-flavour swaps alone, which keep every cell's
footprint and pins, so no wire moved and nothing was routed again. The
final stage, the GDS and the command's slack and electrical groups
followed. The sessions ran by hand with STAGE_IN, STAGE_OUT and
REPORT_DIR pointing at build/swap24; 14 threads.

A first probe of the same swap on run flow_23's final database stopped
with a segmentation fault in the global router's change callback
(``GlobalRouter::addDirtyNet`` under ``dbInst::swapMaster``): the
resizer's swap calls it, and the router had no incremental state in that
session. The stage opens that state (``global_route -start_incremental``)
before the repair and routes nothing.

The session
-----------

Figures from build/swap24/reports/6_5_swap.rpt and 6_final.rpt; setup at
SS, hold over SS and FF.

================================ ========================================
step                             result
================================ ========================================
before the swap                  setup WNS -12.6 ps, TNS -13.4 ps (5
                                 endpoints under 0 in the flow's
                                 timing); worst hold +12.5 ps
swap to 5 ps                     4 cells to SLVT (an XOR2 of the
                                 aligner's CORDIC, R; three buffers of
                                 the path estimator's register file, L);
                                 WNS +6.8
                                 ps, TNS 0; worst hold +12.5 ps
final database                   setup at SS: ``clk_core`` +6.8 ps,
                                 ``clk_byp`` +146.4 ps, ``clk_reg``
                                 +5,091.1 ps; hold at FF: +12.0, +11.6
                                 and +15.3 ps; 48 pins over 320 ps of
                                 slew at SS in the flow's report
================================ ========================================

Extraction took 2.5 minutes (20:43 to 20:46 UTC), the swap session 7
(to 20:54), the final stage 9 (to 21:03, beside a CI run) and the GDS
under a minute.

The command's checks on this database
-------------------------------------

``signoff run signoff/fulmar_dae.toml --only slack,electrical -j 8 --out
build/signoff/flow24``, started at 21:03 UTC on the final database above,
beside a CI run and the tail of run flow_23's audits. Its last line:
``SIGNOFF FAIL fulmar_dae (not signed off): 0 passed; failed: slack;
open: electrical``. Slack failed only on its pending row: its other 51
items all passed, every setup and hold item in every mode and corner,
and the command asks for the row to be removed (``nothing fails under
the pending row fulmar_dae:slack: remove the row``); figures
setup_slack_ns 0.006845 and hold_slack_ns 0.011657. Electrical ended
OPEN, 10 of its 19 items passed: 48 pins over 320 ps of slew at SS in
each mode (worst 380.1 ps at ``u_hop_store/g_hop[7].u_sram/_492_/B``), 5
at TT (327.7 ps) and 5 at FF (328.2 ps), the worst at TT and FF at
``u_pencil_solver/u_paths/u_registers/_08941_/B1``. Both groups took
about 3,600 s.

The slack row leaves signoff/pending with this run: setup +6.8 ps and
hold +11.7 ps, the worst over every mode and corner, by the command.

Not run on this database: the command's audits (clocks, sdc,
constrained, exceptions) and its layout, DRC, LVS, IR, power, netlist
and RTL checks, and the project's own checks. The four swaps are on data paths and
change no wire and no clock cell; the own checks of run flow_23 stand for
the figures they name, on that database.
