Run flow_23: the fix stage on run flow_22's ECO database
=======================================================

Run flow_23 is the first run of the fix stage (flow/eco_fix.tcl, ``make
fix``) on run flow_22's ECO database (build/eco22/6_4_eco.odb, which is
run flow_21's route after its second ECO; runs/flow_22_eco.rst), followed
by the marker stage, the final stage, the GDS, the command's timing and
electrical groups and the project's own checks. The stage's sessions ran
by hand, as ``make fix`` runs them, with STAGE_IN, STAGE_OUT and
REPORT_DIR pointing at a folder of their own (build/fix23), since the
constraints of commit 93d8c52 make ``make`` want every stage from
placement again. NUM_CORES was 8, 14 threads for the router. The
constraints are those of commit 93d8c52.

Why this stage
--------------

Run flow_22's ECO repaired setup to +25.0 ps and hold to +9.8 ps on run
flow_21's routed wires, then routed the whole design globally and in
detail again; the command then read setup -68.7 ps and hold -56.4 ps at
SS. The new global route gave most nets new guides, so most wires moved:
of the 233,697 signal nets of run flow_21's route, 94,992 (41%) came out
of run flow_22's ECO route with identical wires, and the wire length of
the others changed by 162.7 mm in all. The fix stage repairs on the
extracted parasitics of that ECO route with small margins (setup 10 ps,
hold 15 ps) and routes only the nets of new, resized or moved cells
globally again, incrementally, so that every other net keeps its guide.
Threshold-flavour swaps keep a cell's footprint and pins.

The sessions
------------

Figures from build/fix23/reports/6_5_fix.rpt, 6_final.rpt and the logs;
timing at SS for setup, both corners of the flow (SS and FF) for hold.

================================ ========================================
step                             result
================================ ========================================
before the stage                 setup WNS -68.7 ps, TNS -2,097.7 ps;
                                 worst hold -39.5 ps, TNS -437.8 ps; 217
                                 pins over 320 ps of slew in the flow's
                                 report
slew and capacitance             125 violations: 31 cells resized, 82
                                 buffers on 122 nets
setup (flavour and size, 10 ps)  84 of 168 endpoints under the margin
                                 repaired (eco(repair_tns) 50%), 86 cells
                                 resized (22 up, 64 to a faster flavour),
                                 4 pin swaps; WNS +10.1 ps on the routed
                                 wires
hold (15 ps)                     291 endpoints under the margin, 312
                                 buffers; worst +15.1 ps
legalization                     444 cells placed around locked ones, at
                                 most 18.0 um of displacement
global route                     904 nets routed again, incrementally;
                                 every other net kept its guide
detailed route                   85,542 violations after its first
                                 iteration, 0 at the end; 58 min 13 s,
                                 peak 40.8 GB. The router routes every net
                                 from its guide and keeps no wire it
                                 finds (its track assignment took all
                                 1.98 million guide wires)
wires against run flow_22        of 252,918 signal nets, 143,280 (57%)
                                 identical; 2,953 of the same length
                                 with another encoding; 106,685 of
                                 another length, 38.6 mm changed in all
                                 of 1,810.7 mm routed
router markers                   none (the marker stage passed the
                                 database through)
final database                   setup at SS: ``clk_core`` -12.6 ps (TNS
                                 -13.4 ps), ``clk_byp`` +144.1 ps,
                                 ``clk_reg`` +5,091.1 ps; hold at FF:
                                 +12.0, +12.5 and +15.3 ps, no hold
                                 violation at either corner; 48 pins over
                                 320 ps of slew at SS, worst 380.1 ps at
                                 ``u_hop_store/g_hop[7].u_sram/_492_/B``
================================ ========================================

The repair session ran from 17:14 to 17:24 UTC, a pin access call that
repeated the router's own (6 min 43 s) and the detailed route (58 min 13
s, its own pin access of every cell 6 min 17 s included) ended at 18:38;
the marker stage took 8 s and the final stage 8 minutes (18:52 to
19:00). The session ended without writing its last line to the run
script's log after it had written its database; the marker and final
stages read that database without error.

Two things in the script that ran differ from commit 24b12ad: the
redundant pin access call is gone, and the cells are now keyed by name
and compared by footprint. The script that ran keyed them by database id,
which the database gives again to new cells after the fill is taken out,
so its report counted 165,544 fill and decap cells as resized or moved
(the line ``Fixes: 359 new cells, 165544 resized or moved``); and it
compared a kept cell by place only, so a cell resized in place kept its
wires until the detailed route, which routes every net from its guide in
either form. Neither change alters what the router was given: the global
route's incremental mode takes a resized cell's nets from the database's
own change callbacks.

What it shows
-------------

Keeping the guides of unchanged nets keeps most wires: 57% of the nets
came out identical, against 41% through run flow_22's full global route,
and a quarter of the wire length changed. The repair held through it:
setup went from +10.1 ps in the repair to -12.6 ps (two endpoints), hold
from +15.1 ps to +12.0 ps at FF and passes in every mode and corner by
the command. The one setup miss is the path estimator's sequencer into
its multiply-accumulate (``u_sequencer/op_c[1]`` to ``u_mac/s1_ce[7]``),
which run flow_22's ECO had repaired to +25 ps before its full route
took it to -54.3 ps; here it lost 22.7 ps from the repair to the route.
The BIST select and BIST address paths into the hop SRAMs' write data,
which ended run flow_22's worst paths (-68.7 and -58.5 ps), are now met
or within 0.8 ps: the two endpoints missed at SS were 13.4 ps short in
all, 12.6 ps of it at ``s1_ce[7]``.

The command's checks on this database
-------------------------------------

``signoff run signoff/fulmar_dae.toml --only
slack,electrical,clocks,sdc,constrained,exceptions -j 8 --out
build/signoff/flow23``, started at 19:10 UTC on the final database
above, with the own checks beside it (3 threads each). Slack and
electrical ended after 3,374 and 3,371 s, both OPEN (they failed only on
their pending rows, of run flow_22 then): slack passed 49 of its 51
items, electrical 10 of 19.

================================ ========================================
item                             figure
================================ ========================================
setup, func and bist, SS         -12.6 ps, 2 of 46,999 endpoints, 13.4 ps
                                 in all, ``u_pencil_solver/u_paths/
                                 u_sequencer/op_c[1]`` to ``u_mac/
                                 s1_ce[7]``
setup at TT and FF, shift        pass
hold, every mode and corner      pass
slew over 320 ps                 48 pins at SS (worst 380.1 ps at
                                 ``u_hop_store/g_hop[7].u_sram/_492_/B``),
                                 5 at TT and 5 at FF (worst 327.7 and
                                 328.3 ps at
                                 ``u_pencil_solver/u_paths/u_registers/
                                 _08941_/B1``)
================================ ========================================

Against run flow_22: setup -68.7 to -12.6 ps (103 to 2 endpoints, TNS
-2.094 to -0.013 ns), hold at SS -56.4 ps to a pass, slew at SS 208 to
48 pins and worst 451.8 to 380.1 ps.

The command's clock, constraint and exception audits of the same run
were still running when these records were written, and the run was
stopped before they ended, so sdc, clocks, constrained and exceptions
have no result on this database.

The project's own checks on this database
-----------------------------------------

* Workload power (``make power-workloads``, 3 threads, 19:10 to 19:48
  UTC): at SS full load 26.405 mW of ``clk_core`` cell power, ingest and
  alignment 32.73% of it (target at most 45%, pass), idle 20.88% (target
  at most 15%, miss: 5.514 mW, 4.683 mW of it leakage at 100 C, 3.222
  mW in SLVT cells). Run flow_22: 26.404 mW, 32.72% and 20.86%. SRAM
  figures rest on the typical-only model and are estimates.
* Clock structure (``make clock-structure`` on the final database and
  its SPEF): the 186 ``clk_core`` port registers lie at most 42.7 ps
  from their own mean and 61.1 ps from the register mean (661.4 ps; limit
  52.08 ps); clock-pin slew at TT at most 55.4 ps, no pin over 60 ps;
  worst enable slack at SS +12.8 ps at the unit gates, +16.9 ps at the
  SRAM gates, +10.1 ps at the register gates. Run flow_22: 39.3 and 60.5
  ps, 55.4 ps, +18.2, +18.8 and +1.7 ps.
* Hand-off views (``make views``, 3 threads, from an empty views
  folder, 19:10 to 19:53 UTC): the abstract passes, and at SS, TT and FF
  each of the 2,128 port figures of the Liberty views agrees with the
  block's own timing within 1% (build/views/reports/check_CORNER.ports).
* Bypass segments (``make bypass-segments``): setup +144.1, +414.5 and
  +297.2 ps, hold +12.5, +56.0 and +47.1 ps for input to stage 1, stage
  1 to stage 2 and stage 2 to output.
* SLVT share 12.86% of 251,410 cells (limit at most 35%, pass); clock
  gates 99.81% of ``clk_core`` flops (limit at least 92%, pass).
* Static IR on the busiest windows (``make check-ir-windows``), power
  times 1.25, the candidate of each class with the highest total power at
  FF: alignment VDD 2.089%, VSS 2.173%; solver VDD 1.748%, VSS 1.767%;
  limit 3%, pass. The accessed SRAMs are counted at the requirements' 4
  mW and the disabled ones at 0.2 mW, so these figures are estimates.

Not run on this database: the command's layout, DRC, LVS, IR, power,
netlist and RTL checks.
