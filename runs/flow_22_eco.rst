Run flow_22: a second ECO on run flow_21's routed database
==========================================================

Run flow_22 is the ECO stage of commit 7306de8 run again on run flow_21's
routed database (build/flow/6_3_route.odb and its extraction; RTL of
commit 740a8f7, the flow of commit 5281120 to the route), to judge two
changes against the first ECO of that database (runs/flow_21_eco.rst).
The stage's scripts ran by hand, one session each as ``make eco`` runs
them, with STAGE_IN, STAGE_OUT and REPORT_DIR pointing at a folder of
their own (build/eco22), since the new constraints of commit 93d8c52 make
``make`` want every stage from placement again. NUM_CORES was 8, 14
threads for the routers. The final stage (flow/final.tcl) followed, then
the GDS (the flow's KLayout script) and the command's timing groups and
the own checks on the final database.

What changed against the first ECO
----------------------------------

* Buffer chains on long wires into SRAM inputs (flow/macro_buffers.tcl,
  new). After the first ECO the worst setup path of the block ended in a
  104 um wire from a BUFx5 in the channel of hop pair 2-3 to hop SRAM
  6's ``wd_in[23]`` in the channel of pair 6-7: 124 ps of wire, 281 ps of
  slew at the pin. The hop SRAMs' write muxes are placed where their
  sources meet, near the hop stream gap, and 296 macro inputs of hop
  SRAMs 5 to 7 and the two aperture SRAMs lay more than 60 um from their
  drivers. Each such pin now gets BUFx4f buffers no more than 40 um
  apart, the first one micron outside the macro edge of its pin, on the
  straight line back to the driver.
* Repair margins on the routed wires (flow/settings_eco.tcl): setup to
  25 ps and hold to 25 ps at every corner, where the first ECO repaired
  to 0 and 10 ps. Its full route afterwards had cost up to 38 ps of
  setup between registers and 62 ps of hold at SS.
* Output-port chains for every port whose driver lies more than 80 um
  from its pin (commit c2b1233), so that ``scan_out[0]``, ``[1]``,
  ``[13]`` and ``[15]`` get chains as well.

The repair session read the constraints of commit 7306de8's first form
(scan ports with a budget of 0.25 ps, a slip of units that equals the
earlier zero budget); the leakage swap, the final stage and every check
after it read those of commit 93d8c52, which give the scan ports a bound
of one core period outside shift and no hold check. The scan ports'
paths are not near either limit (worst setup slack to a scan port over
360 ps at SS on run flow_21).

The ECO's sessions
------------------

Figures from build/eco22/reports/6_4_eco.rpt, 6_4_eco_leakage.rpt and
6_final.rpt and the logs; timing at SS for setup.

================================ ========================================
step                             result
================================ ========================================
before the ECO                   as run flow_21's: setup WNS -48.8 ps, TNS
                                 -633.2 ps; worst hold over both corners
                                 -63.6 ps
clock drivers sized              25 (slew over 60 ps at SS)
repair_design                    82 slew violations, 13 cells resized, 48
                                 buffers
setup (vt_swap, sizeup, 25 ps)   232 of 464 endpoints under the margin
                                 repaired, 339 cells resized (97 up, 242
                                 to a faster flavour), 30 pin swaps; WNS
                                 +25.0 ps on the routed wires
hold (25 ps)                     19,072 endpoints under the margin, 17,639
                                 buffers (2.9% of the cell area); not all
                                 within the margin (RSZ-0064), worst
                                 +9.8 ps
port chains                      59 buffers on 17 output ports
macro chains                     296 pins, 841 buffers; on run flow_21's
                                 final database the same query legalized
                                 them with at most 19.2 um of displacement
full global route                19,549 new or resized cells, 38,236 nets
                                 on them; every signal wire taken out
                                 (233,697 nets) and routed again with no
                                 overflow
detailed route                   49 min 47 s in the router, 0 violations
                                 after 83,550 in its first iteration
leakage swap                     setup before it -68.3 ps, TNS -2,678.3 ps;
                                 leakage at SS 4.7178 to 4.2773 mW, rounds
                                 L to R over 250 ps and over 180 ps kept,
                                 SL to L over 100 ps and L to R over 130
                                 and 100 ps undone (each cost WNS)
router markers                   none
final database                   setup at SS: ``clk_core`` -68.7 ps (TNS
                                 -2,097.7 ps), ``clk_byp`` +144.1 ps,
                                 ``clk_reg`` +5,089.5 ps; hold at FF:
                                 ``clk_core`` -21.2 ps (TNS -454.7 ps
                                 over the corners), ``clk_byp`` +8.1 ps,
                                 ``clk_reg`` +16.0 ps; worst hold over
                                 both corners -39.5 ps; 217 pins over the
                                 320 ps slew limit at SS in the report,
                                 worst 451.8 ps at ``u_hop_store/_1352_/C``
================================ ========================================

The stage ran from 10:59 to 13:06 UTC: the repair and global route 46
minutes (21 in the first ECO), the detailed route 57, extraction 2, the
leakage swap 21.5; the final stage 7.5 minutes and the GDS under a minute.

What it shows
-------------

Against the first ECO of the same database the worst setup slack after
the full route went from -101.9 to -68.7 ps, the TNS from -2,293.8 to
-2,097.7 ps, the worst slew from 547.1 to 451.8 ps, and the leakage at SS
from 4.314 to 4.277 mW with 17,639 more buffers; hold at FF stays at
-21.2 ps (-21.3 ps before).

The worst setup path still runs from the BIST select synchronizer
``u_bist_mode_sync/sync_out`` into hop SRAM 6, now to ``wd_in[17]``; the
macro chain took the wire delay out (15.8 ps of slew at the pin, where
281 ps had been). What is left is the select's own tree and the launch
clock: the synchronizer's clock arrives at 758.9 ps, 141 ps after the
mean ``clk_core`` register arrival of run flow_21 (617.5 ps), and inside
the wrapper a BUFx2 with 12 loads, an OR2x2 with 24 and a BUFx2 with 18
take 63, 83 and 81 ps. Neither move set of the ECO (flavour and size on
pins that keep their wires) reaches them: they need the select planned
as a tree at placement, and the synchronizer clocked early or
duplicated, which is a flow and RTL change for the next run from
placement. The 25 ps hold margin did not hold through the full route
either: the worst hold went from +9.8 ps in the repair to -39.5 ps over
the flow's two corners and -56.4 ps at SS by the command.
Repairing before a full route of every wire keeps losing what it gains;
the next attempt has to route only the changed nets, or repair on the
new route with moves that keep it.

The command's checks on this database
-------------------------------------

``signoff run signoff/fulmar_dae.toml --only
slack,electrical,clocks,sdc,constrained,exceptions -j 8 --out
build/signoff/flow22``, started at 14:24 UTC on the final database
above, with the own checks beside it (3 threads each).

Its slack and electrical checks ended after 3,485 s, both OPEN (they
failed only on their pending rows, of run flow_21 then); electrical
passed 10 of its 19 items and failed its nine slew items, slack passed 40
of its 51 items and failed setup at SS in func and bist and hold in every
mode and corner. The clock,
constraint and exception audits had started one of their nine sessions
when the session ended and the run was stopped, so the run gave no
verdict and sdc, clocks, constrained and exceptions have no result on
this database. The figures below are the items' own.

================================ ========================================
item                             figure
================================ ========================================
setup, func and bist, SS         -68.7 ps, 103 endpoints, TNS -2.094 ns,
                                 worst into hop SRAM 6's ``wd_in[17]``
setup, TT and FF                 +185.8 ps (TT), +285.1 ps (bist at FF)
hold, SS                         -56.4 ps, 43 endpoints, TNS -0.455 ns,
                                 worst ``u_hop_ingest/set_desc[2]`` at SI,
                                 a scan link
hold, TT                         -35.3 ps, 10 endpoints
hold, FF (bist and shift)        -21.2 ps, 4 endpoints
slew over 320 ps                 208 pins at SS (worst 451.8 ps at
                                 ``u_hop_store/_1352_/C``), 55 at TT, 68
                                 at FF
================================ ========================================

Against the command's whole run on run flow_21 after its first ECO:
setup -101.9 to -68.7 ps (93 to 103 endpoints), slew 241 to 208 pins at
SS and worst 547.1 to 451.8 ps; hold at SS -52.1 to -56.4 ps, at FF
-21.3 to -21.2 ps. The 25 ps hold margin bought nothing through the
full route at SS.

The project's own checks on this database
-----------------------------------------

* Workload power (``make power-workloads``, 3 threads, 14:25 to 15:02
  UTC): at SS full load 26.404 mW of ``clk_core`` cell power, ingest and
  alignment 32.72% of it (target at most 45%, pass), idle 20.86% (target
  at most 15%, miss: 5.509 mW, 4.675 mW of it leakage at 100 C, 3.214 mW
  in SLVT cells). Run flow_21 after its ECO: 26.101 mW, 33.04% and
  21.31%. SRAM figures rest on the typical-only model and are estimates.
* Clock structure (``make clock-structure`` on the final database and
  its SPEF, 15:02 to 15:10 UTC): ``clk_core`` registers 560.1 to 875.0
  ps at SS; the 186 ``clk_core`` port registers (the scan ports no
  longer count, having no port budget) lie at most 39.3 ps from their
  own mean and 60.5 ps from the register mean (661.2 ps); clock-pin slew
  at TT at most 55.4 ps, no pin over 60 ps (run flow_21 after its ECO:
  84.6 ps, 8 pins); worst enable slack at SS +18.2 ps at the unit gates
  (-65.6 ps on run flow_21), +18.8 ps at the SRAM gates, +1.7 ps at the
  register gates.
* Hand-off views (``make views``, 4 threads, 15:03 to 15:43 UTC, from
  an empty views folder): the abstract passes, and at SS, TT and FF each
  of the 2,128 port figures of the Liberty views agrees with the block's
  own timing within 1% (build/views/reports/check_CORNER.ports); run
  flow_21 after its ECO had 152, 136 and 123 ``byp_out_data`` figures
  outside. A first start at 14:25 ran with the make target's dependencies
  on the final database marked old (``make -o``), which kept run
  flow_21's abstract, netlist and GDS copies in the views folder; it was
  stopped at 15:02 and its output deleted.
* Bypass segments (``make bypass-segments``): setup +144.1, +410.7 and
  +296.7 ps, hold +8.1, +56.5 and +46.6 ps for input to stage 1, stage
  1 to stage 2 and stage 2 to output (run flow_21 after its ECO: setup
  +148.1, +470.2, +293.8 ps, hold +8.7, +57.4, +51.5 ps).
* SLVT share 12.85% of 251,016 cells (limit at most 35%, pass; 13.83% on
  run flow_21 after its ECO); clock gates 99.81% of ``clk_core`` flops
  (limit at least 92%, pass).
* Static IR on the busiest windows (``make check-ir-windows``, 19
  minutes), power times 1.25, the candidate of each class with the
  highest total power at FF: alignment VDD 2.082%, VSS 2.167%; solver VDD
  1.750%, VSS 1.766%; limit 3%, pass. The accessed SRAMs are counted at
  the requirements' 4 mW and the disabled ones at 0.2 mW, so these
  figures are estimates.

Not run on this database: the command's layout, DRC, LVS, IR, power,
netlist and RTL checks, and its clock, constraint and exception audits.
