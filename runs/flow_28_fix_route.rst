Run flow_28: the route rebuilt, and the fix stage's route driver
================================================================

``make signoff`` on a clean checkout of commit 0355d67 stopped in the fix
stage's detailed route (``flow/eco_route.tcl``) 14 minutes into the
router::

   [ERROR DRT-1231] Pin u_aligner/u_cordic/u_prerotate/out_y\[56\]$_DFF_P_/SE does not have access point

The pin is on a net that kept its wires from the route stage. Commit
0859af9 runs the fix stage's detailed route through ``flow/eco_route.sh``:
after a session that stops with DRT-1231, the next session reads the same
input and first takes out the wires of the nets of every cell within 1 um
of each pin named so far (twice at most); a last session takes out every
signal wire. Any other failure, or a stop in the last session, fails the
stage. The repair's database (``6_5_0_fix_grt.odb``) is now a target of
its own, so that a new route does not repeat the repair.

Run flow_28 rebuilds the layout of the RTL of commit 409712d from an empty
build folder on a new machine (build/ linked to /var/cache/fulmar-build26,
``make route NUM_CORES=8``, 14 threads for the router), with the flow of
commit 0859af9, whose stages up to the route are those of commit 955759d
(runs flow_26 and flow_27).

Stages
------

Figures from build/flow/reports, setup at SS with 5% OCV, the SRAM derate
and 3% uncertainty, propagated clocks from the tree on. Every figure
equals the one of runs flow_26 and flow_27 at the same point, so the
stages repeat exactly at this thread count.

=============================== ============= =================================
stage                           time (UTC,    result
                                2026-12-27)
=============================== ============= =================================
synthesis                       10:02 to      219,511 cells
                                10:09
floorplan, grid, scan swap      10:10
global placement                10:10 to
                                10:37
detailed placement and repair   10:37 to      setup -13.4 ps, TNS -17.7 ps
                                10:42         (run flow_26: the same)
scan stitch                     10:43 to      16 chains
                                10:44
tree, taps and repair           10:44 to      setup -130.2 ps, utilization
                                11:39         53.37% (run flow_27: the same)
global route                    11:39 to      no overflow, 2,330,225 um;
                                11:58         setup -259.0 ps, hold -42.4 ps
                                              (run flow_27: the same)
repair on global routes         11:58 to      setup -144.9 ps after the setup
                                14:38         repair, 1,355 hold buffers,
                                              29,070 cells swapped from SLVT
                                              to LVT; at the end setup
                                              -128.7 ps, hold -13.3 ps,
                                              utilization 53.96% (run
                                              flow_27: the same)
detailed route                  14:38 to      0 violations, 0 antenna
                                15:35         violations, 1,929,700 um,
                                              2,715,872 vias; 49 min 9 s in
                                              the router, 33.1 GB at the
                                              peak (run flow_27: the same
                                              wire and vias, 43 min 21 s)
=============================== ============= =================================

Fix stage
---------

``make fix NUM_CORES=8`` started at 15:42 on the route.

=============================== ==========================================
part                            result
=============================== ==========================================
extraction of the route         15:42 to 15:44
repair (``flow/eco_fix.tcl``,   15:44 to 15:54. Before, on the route's
14 threads)                     extracted parasitics: setup -150.3 ps
                                (TNS -7,883.0 ps), hold -10.4 ps (TNS
                                -79.5 ps), the worst slews 412.9 ps on
                                clock-gate enables in the path
                                estimator's register file. 17 clock
                                drivers sized for slew over 60 ps at SS;
                                after the slew, setup and hold repair
                                setup -116.4 ps (TNS -1,798.8 ps) and hold
                                +15.0 ps, new nets on placement
                                estimates. No port chain; chains on 62
                                aperture SRAM write-data pins, 200
                                buffers. 2,331 new cells, 265 resized or
                                moved, 305 flavour swaps in place; 4,922
                                nets routed globally again; the old wires
                                of 59,207 nets of cells within 1 um of a
                                changed cell taken out
detailed route, first session   15:54 to 16:09 (``flow/eco_route.sh``
                                session 1, 14 threads). Pin access 3 min
                                57 s; in the router's first iteration,
                                after 50% of it (46,424 violations), it
                                stopped with DRT-1231 on
                                ``u_aligner/u_cordic/u_prerotate/out_y\[56\]$_DFF_P_/SE``,
                                the pin of the failure on commit 0355d67
                                (see above)
detailed route, second session  from 16:09: the driver read the pin from
                                the log, and the session took out the
                                wires of 83 nets of the cells within
                                1 um of that register, kept their guides
                                and started the router at 16:15; by
                                16:24 it had passed the point of the
                                first stop without DRT-1231 (90% of its
                                first iteration, 67,857 violations), and
                                the run was stopped there
=============================== ==========================================

The second session's route did not end, so this run has no database
after the fix stage and no figure after its route. Still to run on this
route: the rest of the second session (and any later one that the driver
starts), the router's last markers, the extraction and the flavour swap
of the fix stage, then the final stage and the command's whole run.

The first session stopped on the same pin as the failing ``make
signoff`` on commit 0355d67, as every stage before it gave the figures of
runs flow_26 and flow_27. The driver's parse of the router's line and the route
session's clearing around a named pin ran on this database; the session
that takes out every signal wire has run only against the stand-in of
tests/flow/.

Time
----

The flow to the route took 5 h 33 min from an empty build folder on this
machine (10:02 to 15:35), against about four hours for run flow_25: the
repair on global routes took 2 h 40 min (run flow_27: 2 h) and the
detailed route 57 minutes with 49 min 9 s in the router (run flow_27:
49 minutes, 43 min 21 s).
