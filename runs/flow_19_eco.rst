Run flow_19: the ECO stage on the routed database
================================================

The ECO stage (``make eco``) ran for the first time on run flow_19's routed
database (build/flow/6_3_route.odb), with the SPEF that flow/final.tcl had
extracted from it. Its scripts were run by hand in the stage's order, each
with STAGE_IN, STAGE_OUT and REPORT_DIR, since the build folder's earlier
stages were made with the flow of commit 8b0e82e. Three attempts were
needed; the first two decided how the stage is built.

First attempt: killed for memory
--------------------------------

flow/eco.tcl of commit 0574f8f, 8 threads for repair and 14 for routing,
started beside the command's layout checks, the workload power run and run
flow_20. After 36 minutes, still in the first setup repair pass
(``-repair_tns 100``, 1,571 violating endpoints, no progress line after
iteration 0, 331 ``RSZ-0075 makeBufferedNet failed`` warnings on routed
nets), the kernel killed it for memory: the session held 8.4 GB, and the
gate-level bench build of the power run 5.7 GB beside the others.

Second attempt: DRT-1231 in the incremental detailed route
----------------------------------------------------------

The setup repair was limited to moves that keep every net's pins
(``-sequence vt_swap,sizeup``, eco(setup_sequence)), so that the extracted
parasitics stay those of the routed wires and no buffer is tried on a
routed net, and to half of the violating endpoints (eco(repair_tns) 50).
The session read the SPEF instead of extracting itself, because
``extract_parasitics`` drops the router's patches from the database in
memory and the session writes the database again. From its report
(build/flow/reports/6_4_eco.rpt) and log:

- before: setup WNS -176.2 ps, TNS -77,393 ps; hold -13.6 ps, TNS
  -857.1 ps (as the final stage had read)
- repair_design: 200 slew violations, 38 cells resized, 147 buffers in 198
  nets
- setup: 785 of 1,571 endpoints repaired, 4,068 cells resized (403 up,
  3,665 to a faster flavour), WNS -25.1 ps, TNS -378.7 ps at endpoints,
  102 endpoints left, the worst the aperture store's SRAM gate enable
- hold: 518 endpoints, 739 buffers, WNS +10.0 ps
- 4,500 new or resized cells legalized with every other cell locked, and
  the wires of their 10,343 nets taken out

The incremental detailed route took its first iteration from 53,844
violations, its second to 12,940, and stopped in its third with
``[ERROR DRT-1231] Pin u_aperture_store/sol_ptr$_DFFE_PP_/SI does not have
access point``: a pin of an untouched scan net, which the router ripped up
in a region with violations and could not join again, since pin access had
been computed only for the 6,648 pins of the touched nets. The session
ended after 50 minutes, peaking at 39.4 GB, and wrote nothing.

The stage is now four sessions (Makefile, target build/flow/6_4_eco.odb):
flow/extract.tcl on the routed database; flow/eco.tcl, which repairs,
legalizes, routes the changed nets globally, places the fill, takes out
every signal wire and writes 6_4_0_eco_grt.odb with the guides;
flow/eco_route.tcl, which routes every net again from its guides as the
route stage does; flow/extract.tcl on that; and flow/eco_leakage.tcl,
the leakage swap on the routed wires with each round undone if setup gets
worse. Fill now goes in ahead of the router, as in the route stage.

Third attempt: every net routed again from the old guides
--------------------------------------------------------

The stage as just described, with clock drivers sized for the routed
wires ahead of the repair (eco(clock_slew), 60 ps at SS). From
build/flow/reports/6_4_eco.rpt of that attempt and its log:

- 97 clock drivers to BUFx16f or ICGx5
- repair_design as before (147 buffers in 198 nets)
- setup: 790 of 1,581 endpoints repaired, 4,077 cells resized (401 up,
  3,676 to a faster flavour), WNS -38.0 ps, 83 endpoints left, the worst
  again the aperture store's SRAM gate enable; 13 ps worse than the second
  attempt, since the larger clock drivers bring that gate's clock earlier
- hold: 404 endpoints from -18.6 ps, 477 buffers (739 without the
  sizing)
- 4,344 new or resized cells legalized (largest move 16.2 um), 301,119
  fill cells, the wires of all 219,243 signal nets taken out

The touched nets were routed globally again incrementally, every other net
kept its guide from run flow_19's global route, and the router started on
all nets from those guides. It did not converge as the route stage had
(violations after each iteration, against run flow_19's route stage):

========= =========== ==============
iteration ECO         route stage
========= =========== ==============
0         116,835     80,986
1         47,962      17,237
2         43,124      13,246
3         29,667      664
4         26,763      78
========= =========== ==============

After iteration 1 it had 4,783 shorts on M2 and 3,438 on M4 against 604
and 587, and 8,655 end-of-line keep-out markers on M2 against 4,635: the
guides of the rerouted nets, added to the old ones without rip-up, crowd
each other. The router was stopped after iteration 4 (87 minutes of the
stage, peak 33.4 GB), to leave the machine to the command's checks.

Fourth attempt
--------------

flow/eco.tcl now takes out every wire and routes the whole design globally
again (``pin_access``, then ``global_route`` with the global-route stage's
congestion iterations and layer adjustments), so that the router starts
from guides made together, as the route stage did.

It repeated the third attempt's repair to the cell (97 clock drivers,
4,344 new or resized cells), and the full global route converged with no
overflow on any layer after extra iterations (2.231 m, 230,950 nets, 6
minutes for the route itself); the session took 30 minutes and wrote
build/flow/6_4_0_eco_grt.odb. The detailed route of that database
(flow/eco_route.tcl), the extraction and the leakage swap have not run:
the session's time ran out first.

The fourth attempt completed
----------------------------

The remaining parts ran in a later session, by hand in the order of the
Makefile's eco rule, on 6_4_0_eco_grt.odb, repository at commit b3f05db
and then f4a668a for the last stage.

Detailed route (flow/eco_route.tcl, 14 threads): 44 minutes, peak 31.9 GB.
It followed the route stage's course until its last marker:

========= =========== ==============
iteration ECO         route stage
========= =========== ==============
0         57,154      58,747
1         15,228      15,972
2         12,543      12,351
3         546         597
4         47          72
5 to 24   23, then 1  13, 3, 3, 0
========= =========== ==============

The one marker left was an M3 spacing marker between
``u_pencil_solver/u_paths/u_registers/_01224_`` and VSS at (242.946,
55.063) um. Extraction took 1.5 minutes.

Leakage swap on the routed wires (flow/eco_leakage.tcl, 21 minutes):
leakage at SS was 3.5796 mW with setup WNS -155.5 ps and TNS -8,550.5 ps
before it. Every one of its five rounds was undone, since each left setup
worse by the stage's measure (WNS more than 0.05 ps or TNS more than 1 ps
worse):

=================== ======= ========= ========= ==========
round               cells   WNS (ps)  TNS (ps)  leakage mW
=================== ======= ========= ========= ==========
SL to L above 100   829     -155.5    -8,573.0  3.5422
L to R above 250    22,642  -156.0    -6,497.7  3.3010
L to R above 180    29,484  -155.9    -6,529.3  3.2407
L to R above 130    36,963  -155.9    -13,957.2 3.1770
L to R above 100    44,196  -164.9    -20,970.7 3.1188
=================== ======= ========= ========= ==========

The second and third rounds improved TNS and cost 0.4 to 0.5 ps of WNS;
the rule that undid them is stricter than the leakage target needs, and a
rule that keeps a round whose WNS moves by less than a picosecond would
have kept 0.28 to 0.34 mW of leakage saving. The database went on
unchanged (the swap stage's output).

Router marker (flow/eco_drc.tcl, new, 18 minutes, peak 33.4 GB): a first
session took the net's wires out and routed it again from a new global
route; the router's iterations 2 to 16 left the same marker, and the
session was stopped. The net's pins showed the cause: the QN pin of
``entry[1240]`` (242.932 to 242.982 um) lies under the VSS via stack of the
M5 strap at 242.94 to 243.06 um, whose M3 pad sits 9 nm from the pin's
only access. The stage now moves the cell whose pin lies nearest such a
marker until that pin is 0.25 um clear of it (a thin placement blockage
keeps the legalizer from putting it back, with every other cell locked and
the fill taken out and placed again), then routes the marker's net and the
moved cell's nets again (5 nets). ``entry[1240]`` moved 0.324 um east,
its pin 0.301 um clear; the router went from 172 markers to 0 in six
iterations.

Final stage and GDS (flow/final.tcl, 6.5 minutes; the flow's GDS merge,
26 s). From build/flow/reports/6_final.rpt, extracted, slow corner for
setup and fast corner for hold:

================================== ============ ============
figure                             before ECO   after ECO
================================== ============ ============
setup WNS clk_core, ps             -176.2 (1)   -155.2
setup WNS clk_byp, ps              ..           +160.5
setup TNS, ps                      -77,390 (1)  -8,533.0
hold WNS clk_core, ps              -13.6 (1)    -32.7
hold WNS clk_byp, ps               ..           +8.5
hold TNS, ps                       -860 (1)     -675.7
================================== ============ ============

(1) the command's slack check on run flow_19 before the ECO.

The ECO took setup TNS down by a factor of nine but its WNS only by 21 ps,
and hold got worse. The worst hold path is a scan shift inside the path
estimator's register file, ``entry[712]`` QN to ``entry[713]`` SI, both
behind the same register gate ``_14830_``: the launch clock arrives at
338.8 ps and the capture clock at 445.3 ps, 106.5 ps apart before
reconvergence pessimism. That is the register file's looping clock nets
(runs/flow_19_clock_routes.rst): the hold repair of the ECO ran on the old
wires' parasitics, and the new route looped differently. The command's
whole run on this database is recorded in runs/flow_19_eco_signoff.rst.
