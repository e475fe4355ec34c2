Run flow_26: the register-reset mend from an empty build folder
================================================================

Run flow_26 is ``make route`` (8 threads) from an empty build folder
(build/ linked to /var/cache/fulmar-build26) on the RTL of commit
409712d, which holds the core's configuration loads during a register
reset, with the flow of commits cd81cb7 and 6c5bbd1. Those flow commits
make two changes against run flow_25:

* The tree stage sizes the drivers of clock nets whose worst load slew is
  over 60 ps at SS on placement estimates (``size_clock_drivers``, which
  the fix stage already ran on extracted parasitics). In run flow_25 the
  hop ingest's 111 port registers hung on one BUFx4 tap (58 fF, 198 to
  248 ps of slew at SS after routing) and came about 70 ps late.
* The SRAM-input and output-port buffer chains go in on the global routes,
  before the setup and hold repair and the detailed route, instead of in
  the fix stage after the route. In run flow_25 the fix stage added 911
  such buffers beside the SRAM pin edges, and its detailed route converged
  far more slowly than the route stage's.

A probe of the second change on run flow_25's global-route database (the
stage's commands up to its setup repair, in a session of its own) inserted
58 port and 848 SRAM-input buffers and ended its setup repair at -46.6 ps,
as the stage had without them.

Stages
------

Figures from build/flow/reports, setup at SS with 5% OCV, the SRAM derate
and 3% uncertainty, propagated clocks from the tree on. The first
synthesis ran on a first form of the mend and was stopped and started
again at 20:20 UTC on the committed one; the times count from there.

=============================== ========== ====================================
stage                           minutes    result
=============================== ========== ====================================
synthesis, floorplan, grid,     11         219,511 cells (``make synth``
scan swap                                  report)
global placement                28         overflow 0.195 at iteration 415;
                                           setup -367.0 ps before repair
detailed placement and repair   5          setup -13.4 ps, TNS -17.7 ps;
                                           utilization 51.10%
scan stitch                     2          16 chains, 22,271 flops listed
tree, taps and repair           36         13 clock drivers sized; setup
                                           -76.9 ps (BIST address into an
                                           aperture SRAM's write data), hold
                                           +9.7 ps; utilization 53.34%
global route                    21         no overflow, 2,338,920 um; setup
                                           -313.7 ps, hold -150.0 ps
chains and setup repair on      68         15 ports, 58 buffers; 543 SRAM
global routes                              inputs, 1,557 buffers; setup
                                           -186.6 ps after the repair (TNS
                                           -7,132 ps), hold -179.0 ps
hold repair on global routes    over 42    stopped, see below
=============================== ========== ====================================

After the tree the port registers sat where they should: the clk_core
port registers' mean arrival at SS was 667.2 ps against 671.0 ps for all
clk_core flops (run flow_25: 790.5 against 721.0 ps), and only four of 186
needed a new tap chain (run flow_25: 181, the hop ingest's 111 among
them).

The SRAM inputs
---------------

The placement of this run put the aperture store's write-data logic far
from the aperture SRAMs, and the repair on global routes could not bring
those paths back. The chains went on 543 SRAM inputs with 1,557 buffers,
against 309 inputs and 848 buffers on run flow_25's placement. The 20
worst setup endpoints after the repair are all aperture SRAM write-data
pins, for example::

   u_aperture_store/g_aperture[1].u_sram/u_mem/wd_in[55]   -186.55 (VIOLATED)
   u_aperture_store/g_aperture[0].u_sram/u_mem/wd_in[83]   -175.73 (VIOLATED)

The worst runs from ``u_mbist/bist_pattern[1]`` through three buffers
across the core (257 ps from its clock pin), the write-data logic of
aperture SRAM 1 (428 ps, five buffers among its gates) and a BUFx16f wire
buffer with the chain of four at the pin (313 ps), and arrives at 1,711.8 ps
against a macro clock at 552.1 ps, 162 ps earlier than the BIST register's
714.0 ps. In run flow_25 the aperture inputs were not among the worst
paths at this stage (worst -46.6 ps in the Jacobi core). The cause is the
placement of the aperture store's logic, not the chains; placing it
nearer its macros (a region or a macro-to-logic weight) has not been
tried. At detailed placement the aperture store's cells had their centre
at x = 296.2 um against 311.9 um in run flow_25 (its SRAMs at 323.5 and
355.2 um), and the BIST engine's at 101.5 against 84.5 um.

The hold misses
---------------

At the same point hold was -179.0 ps (TNS -86,181 ps), and the worst 30
endpoints are all in the hop store: scan inputs of its read registers and
the write-data pins of hop SRAM 3. The hop store's registers are clocked
late. At FF, ``u_aligner/u_correlator/half_low[120]`` is clocked at
350.1 ps and ``u_hop_store/hr_data[13]``, which it feeds through the
scan chain, at 530.7 ps (hold -124.2 ps at FF). The hop store's unit
gate, already an ICGx5, hangs on the tree through the tap chain that the
tree stage built for it (``u_hop_store/u_gate/u_icg``: registers 39.2 ps
after the mean on placement estimates, moved to ``net44532``). The chain
was laid on the straight line from its driver ``wire44552`` at
(187.3, 155.0) um to the gate at (186.6, 188.5) um, but legalization
placed its two BUFx4 taps at (216.3, 169.0) and (208.8, 179.0), up to
29 um east of that line, next to the SRAM row. The branch then reads
60.4 ps into the first tap, 71.7 ps through the gate (32 fF) and 66.6 ps
through the first buffer below it at FF, against 18 to 20 ps for each
stage of the aligner's chain. The tree stage judged the chain on
placement estimates and did not see this. A check of each tap's
displacement after legalization, or a second look at the unit gates'
register arrivals on global-route parasitics before the hold repair, has
not been written.

A later probe found that the taps were not the main cause: the centre
of the hop store's gate's sinks lies on hop SRAM 3, where both the tree
stage and, again, the tree builder put the gate, and the legalizer then
put it into the channel beside, from where its wires crossed the macro on global routes
at three times their placement estimate (runs/flow_27_gates_out_of_row.rst).

The stage's hold repair ran from 23:15 and had not ended at 23:57,
when it was stopped so that the local CI run of commit 88be525 could have
the machine; no database after the hold repair exists. The detailed
route, the final database, the fix stage and the command's whole run on
this RTL have not run.

Time
----

========================================= ================================
part                                      time (UTC, 2026-12-25)
========================================= ================================
synthesis to the stitched database        20:20 to 21:08
tree stage                                21:09 to 21:44
global route                              21:44 to 22:05
chains and setup repair on global routes  22:06 to 23:14 (chains to 22:53)
hold repair on global routes              23:15 to 23:57, stopped
local ``make test`` on a clean clone of   18.3 minutes, beside the tree
commit 409712d                            stage: lock, design, bench,
                                          coverage and mutants pass
``make flow-ci early`` on this build      about 15 minutes: floorplan and
                                          flow checks pass, the bad input
                                          fails as it must, the early run
                                          passes lock, placement,
                                          exceptions, sdc and constrained
========================================= ================================
