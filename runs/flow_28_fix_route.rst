Run flow_28: the current RTL from an empty build folder to the whole sign-off run
================================================================================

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

The fix stage was then taken to its end by ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 NUM_CORES=8`` on a new checkout of
commit b0619a7 with the same build folder, alone on the machine. Every
stage up to the repair kept its database, since its inputs' content had
not changed, so the driver started again from session 1 on
``6_5_0_fix_grt.odb``.

=============================== ==========================================
part                            result
=============================== ==========================================
detailed route, session 1       17:28 to 17:46. Pin access 7 min 15 s;
                                DRT-1231 on the same pin, at 50 to 60%
                                of the first iteration, as at 16:09
detailed route, session 2       17:46 to 18:35. The same 83 nets taken
                                out around that register. Twelve
                                iterations: 94,200, 9,816, 6,237 and
                                997 violations after the first four, 0
                                after the last; 0 antenna violations;
                                1,933,443 um and 2,735,310 vias; 43 min
                                5 s in the router, 33.9 GB at the peak
router markers                  none, so ``flow/eco_drc.tcl`` moved no
                                cell
extraction and flavour swap     18:35 to 18:45. On the extracted
                                parasitics setup -175.0 ps (TNS
                                -9,119.4 ps, 188 endpoints), hold
                                +7.6 ps; the resizer's swap sequence
                                changed 398 cells and swapped pins on 9:
                                setup -150.8 ps (TNS -5,867.2 ps)
final database and GDS          18:45 to 18:55
=============================== ==========================================

The driver's log::

   eco_route.sh: session 1 on build/flow/6_5_0_fix_grt.odb
   eco_route.sh: session 1 stopped on pins without access point:
   u_aligner/u_cordic/u_prerotate/out_y\[56\]$_DFF_P_/SE
   eco_route.sh: session 2 on build/flow/6_5_0_fix_grt.odb, clearing around the pins in build/flow/reports/6_5_fix_pins.txt
   eco_route.sh: session 2 routed build/flow/6_5_0_fix_route.odb

The first session stopped on the same pin as the failing ``make
signoff`` on commit 0355d67, since every stage before it gave the figures
of runs flow_26 and flow_27. With the wires of the nets around that
register taken out, the route ended clean, so the stage now completes on
this database. The session that takes out every signal wire was not
needed, and has run only against the stand-in of tests/flow/. That test
fails on a driver of one session, as the stage ran before commit 0859af9
(four of its five cases fail).

The command's whole run started at 18:56 on that database. Its lvs
group failed after 48 minutes::

   FAIL  lvs          5 of 7 items passed, 2862 s
         fail shorts: 48 shorts: the inside of u_aperture_store/g_aperture[0].u_sram/_237_ to the inside of u_aperture_store/g_aperture[0].u_sram/macro_buf_u_aperture_store_g_aperture_0__u_sram_u_mem_wd_in_94__258007 ...
         fail opens: 644 of 239250 nets open: u_aligner/net48097 (u_aligner/hold48118/Y on M1 at 177.264 184.446 um does not reach u_aligner/_1518_/A) ...

The nets it named had wires in the route's database and none after the
swap. Comparing the swap's input and output database by database: 323
cells had a new master, 52 of them of another footprint (upsized in place,
such as BUFx4f to BUFx16f on the aperture SRAM write-data chains, over
fillers and neighbours), no cell had moved, and 644 nets had lost their
wire, the nets of the changed cells. ``repair_timing -sequence vt_swap``
with the global router's incremental state open had sized cells up as well
as swapping flavours, and every net of a changed cell had lost its wire;
which call took the wires off was not traced. The run was stopped at 19:56 (the groups that had
ended by then are not used here).

Commit ce3b78b swaps with ``replace_cell`` along the worst paths, as the
leakage swap does, and holds the result to its input with
``flow/keep_wires.tcl``. That check fails on the resizer's database::

   keep_wires: 568159 cells, 239109 of 239250 nets with a wire, build/flow/6_5_1_fix_drc.odb against 6_5_fix_resizer.odb
     cell u_hop_store/place42469: BUFx10_ASAP7_75t_SL became BUFx12f_ASAP7_75t_SL, of another footprint
     ...
   exit 1

The commit also makes the fix stage's route a target of its own. Its
stamp was written from the unchanged inputs, so the routed database was
kept, and ``make signoff`` redid the router-marker pass, the extraction,
the swap, the final stage and the GDS from 20:02:

=============================== ==========================================
part                            result
=============================== ==========================================
flavour swap (``replace_cell``) four rounds of 519, 29, 12 and 14 cells
                                (574 swaps): setup -175.0 to -156.1 ps
                                (TNS -6,112.6 ps), hold +7.6 ps
``flow/keep_wires.tcl``         passes: 568,159 cells in place with their
                                footprints, all 239,109 wired nets kept
final database and GDS          to 20:15
=============================== ==========================================


The repair's estimate after the fix stage's repair (setup -116.4 ps on
placement estimates for the new nets) was 58.6 ps better than the
extracted route (-175.0 ps). The setup miss that remains is at the
aperture SRAMs' write data, fed from the BIST mode synchronizer through
its buffer tree (see Sign-off).

Sign-off
--------

The command's whole run (``signoff run signoff/fulmar_dae.toml -j 12
--record``, inside ``make signoff``) started at 20:17 on the final
database of 20:15, with the own checks beside it on three threads. These
groups had ended when, at 21:36, the kernel killed the command for want
of memory (its Python process held 13.5 GB, and the own IR check on the
busiest windows had just started three OpenROAD sessions of 4 to 5 GB
each beside the command's timing runs)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 66 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 428 s
   PASS  gatesim      24 of 24 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 1594 s
   PASS  placement    4 of 4 items passed, 1668 s
   PASS  rtl          7 of 7 items passed, 1825 s
   PASS  power        5 of 5 items passed, 2766 s
   PASS  lvs          7 of 7 items passed, 3366 s
   OPEN  electrical   10 of 19 items passed, 3586 s
   PASS  parasitics   3 of 3 items passed, 3588 s
   OPEN  slack        49 of 51 items passed, 3596 s
   PASS  corners      14 of 14 items passed, 3610 s
   PASS  grid         7 of 7 items passed, 3786 s

The crossings, exceptions, clocks, sdc, constrained, ir, macros and
routing groups had not ended, and the run gave no verdict and wrote no
record. Commit 2a8eae5 runs the IR check after the command in ``make
signoff``. The eight groups were then run alone on the machine with
``signoff run signoff/fulmar_dae.toml --only
crossings,exceptions,clocks,sdc,constrained,ir,macros,routing -j 12
--out build/signoff/rest`` from 21:46::

   PASS  crossings    11 of 11 items passed, 2958 s
   PASS  macros       7 of 7 items passed, 3704 s

The ir, routing, clocks, exceptions, sdc and constrained groups had not
ended when this record was written, 87 minutes into that run.

The failing items of the whole run::

   fail setup/func/SS: -0.15605 ns (at least 0), u_bist_mode_sync/sync_out$_SDFF_PP0_/QN to u_aperture_store/g_aperture[0].u_sram/u_mem/wd_in[74]; 87 of 46981 endpoints miss, by 6.113 ns in all
   fail slew/func/SS: 84 pins over; worst u_pencil_solver/u_paths/u_registers/_11344_/A2 0.4208 ns (at most 0.32), u_pencil_solver/u_paths/u_registers/_11172_/A2 0.4177 ns (at most 0.32)

The worst setup path launches at the BIST mode synchronizer's register
(``u_bist_mode_sync/sync_out``, clock arrival 735 ps) and crosses some
twenty buffers of the mode select's tree to an OA21 of aperture SRAM 0's
write-data multiplexer and the buffer chain to ``wd_in[74]``.

Own checks on the final database (``make signoff``, three threads each):

=============================== ==========================================
check                           result
=============================== ==========================================
``check-clock-gates``           PASS, 99.81% of ``clk_core`` flops gated
``check-vt-share``              PASS, SLVT 14.08% of cells
``check-xprop``,                PASS (50 design files; the final netlist's
``check-xprop-netlist``         6 files)
``check-scan-shift``            PASS, 16 chains, 2,415 flops in the
                                longest, 4,894 shift cycles
``power-workloads``             MISS: idle 23.00% of full load at SS
                                against 15% (6.302 of 27.403 mW,
                                leakage 5.465 mW, 3.448 mW in SLVT);
                                ingest and alignment 34.66%, PASS
``check-sram-enable``           PASS, 17,064 enables in the window, none
                                idle or in excess
``clock-structure``             0 to 2 gates; clock-pin slew at most
                                59.0 ps at TT, none over 60; worst
                                enable slack +9.7 ps; ``clk_core`` port
                                registers 53.5 ps from the register mean
                                at SS (limit 52.1), ``clk_byp`` 49.7 ps
                                (limit 62.5), ``clk_reg`` 2.4 ps
``views``                       abstract PASS; port figures: FF PASS
                                (2,128 within 1%), SS and TT FAIL on one,
                                ``scan_out[15]`` clock-to-output from
                                ``clk_reg``, 1.276% and 1.120%
``check-ir-windows``            PASS at TT, FF and SS; SS worst: VDD
                                2.332%, VSS 2.240% in the alignment
                                window (1.25 x 65.0 mW, SRAMs
                                estimated)
``bypass-segments`` (by hand)   setup +75.3, +499.7 and +340.6 ps at SS,
                                hold +20.3, +51.7 and +29.2 ps at FF
=============================== ==========================================

Time
----

The flow to the route took 5 h 33 min from an empty build folder on this
machine (10:02 to 15:35), against about four hours for run flow_25: the
repair on global routes took 2 h 40 min (run flow_27: 2 h) and the
detailed route 57 minutes with 49 min 9 s in the router (run flow_27:
49 minutes, 43 min 21 s). The fix stage took about 1 h 30 min: the repair
10 minutes, the route 67 minutes in two sessions (the first stops on
DRT-1231 after 18 minutes), the marker pass, extraction and swap
10 minutes. The final database and the GDS took 13 minutes, and the
command's whole run did not end (killed after 80 minutes).
