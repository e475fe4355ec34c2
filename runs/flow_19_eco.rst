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
the session's time ran out first. Until they have, the ECO's effect on
extracted timing is known only from the repair's own figures above, which
rest on the old wires' parasitics and none for the new buffers' nets.
