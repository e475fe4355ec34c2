Run flow_19 routed: the command's layout checks and the project's own checks
============================================================================

Run flow_19's routed database (build/flow/6_3_route.odb of that run, the
flow of commit 8b0e82e, before any ECO) was fed through flow/final.tcl and
the GDS stream (``do-gds``, 43 s), and then judged by the sign-off
command's routing, DRC and LVS checks and by four of the project's own
checks. The repository was at commit b36c929; none of these runs changed
the database.

Sign-off command: routing, DRC and LVS
--------------------------------------

``signoff run signoff/fulmar_dae.toml --only routing,drc,lvs -j 5``, with
its own ``--out`` folder, 46 min 23 s in all. Its status lines::

   FAIL  lvs          7 of 8 items passed, 642 s
           fail pending/*: nothing fails under the pending row fulmar_dae:lvs: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   FAIL  routing      6 of 7 items passed, 2228 s
           fail pending/*: nothing fails under the pending row fulmar_dae:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2779 s
           fail pending/*: nothing fails under the pending row fulmar_dae:drc: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 183 of the die's 912 windows; --seed draws others
           note: 171459 markers lie in 18 rules that stock blocks break too, and are not judged
   figures: wire_length_um=1.8241e+06

Each of the three checks passed every item of its own; each failed only
because signoff/pending still held its row from run flow_09. The rows are
removed. The router's checker, run afresh by the command, found no marker,
no short, no open and nothing outside the die; the DRC deck found no error
in a judged rule on the windows it ran; the LVS trace found no short and
no open. The routing check took 37 minutes here against 3 h 18 min on run
flow_09's unfinished route (14,873 markers then).

Sign-off command: netlist, layout, timing and power checks
----------------------------------------------------------

``signoff run signoff/fulmar_dae.toml --only
gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,antenna,corners,parasitics,slack,electrical,power,goals
-j 8`` on the same files, repository at commit 526769a, 60 min 48 s. Left
out: the checks of the RTL alone, which ``make test`` runs (lock, design,
bench, coverage, mutants), the three run above, and ir, clocks, sdc,
constrained and exceptions, whose constraint audit took over two hours on
run flow_09. Its status lines::

   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  gatesim      24 of 24 items passed, 1007 s
   FAIL  rtl          7 of 8 items passed, 1549 s
           fail pending/*: nothing fails under the pending row fulmar_dae:rtl: remove the row
           note: not a full proof: 100 of 69088 compare points rest on 20000 random cycles
   PASS  grid         7 of 7 items passed, 1790 s
   PASS  macros       7 of 7 items passed, 2912 s
   PASS  crossings    11 of 11 items passed, 2991 s
   PASS  placement    4 of 4 items passed, 3207 s
   PASS  power        5 of 5 items passed, 3370 s
   OPEN  electrical   10 of 19 items passed, 3614 s
   PASS  parasitics   3 of 3 items passed, 3619 s
   OPEN  slack        40 of 51 items passed, 3626 s
   PASS  corners      14 of 14 items passed, 3628 s
   ERROR goals        1 of 2 items passed, 0 s
   figures: synth_cells=2.1916e+05 die_area_um2=88081 core_area_um2=85466 cell_area_um2=30646
     power_mw=24.848 period_ns=1.0416 setup_slack_ns=-0.1762 hold_slack_ns=-0.013645

- ``rtl`` passes every item of its own on the routed netlist (every
  register paired; 100 of 69,088 compare points rest on 20,000 random
  cycles rather than proof), so its pending row is removed.
- ``gatesim``: all 12 bench runs pass on the synthesized and the final
  netlist.
- ``slack``: setup -176.2 ps at SS in func and bist (1,599 endpoints, 77.39
  ns in all); hold -13.6 ps at FF (183 endpoints), -9.9 ps at SS, -8.2 ps
  at TT; shift setup passes. The same figures as the final stage's own
  extraction.
- ``electrical``: 344 pins over the 320 ps slew limit at SS, 120 at TT and
  178 at FF, worst 427.2 ps, in the path estimator's register file.
- ``power``: 24.848 mW at TT over the workload run (SRAM share an
  estimate).
- ``goals`` errs only because ``--only`` left out the bench, which
  measures the fix latency that the goal reads.

Hand-off views
--------------

``make views`` with the final SPEF for all three corners (VIEWS_SPEF_DIR),
4 threads, 33 minutes. The three mode SDCs stand alone with their three
clocks; the abstract LEF passes every item (1,452 signal pins on their
planned edge and layer, supplies on M8 and M9, M1 to M7 covered, no pin
under an obstruction). The Liberty views agree with the block's own timing
within 1% at every port figure but one group: the clock-to-output arcs of
``byp_out_data`` at ``clk_byp``, 53 ports at SS, 40 at TT and 38 at FF,
worst ``byp_out_data[10]`` at 1.64% (559.4 against 550.4 ps at SS). The
two ``scan_out`` misses of run flow_09 are gone. The cause of the bypass
outputs' difference was not looked into in this run; ``make views`` fails
on it, and the views row stays in signoff/pending.

Names of cloned cells
---------------------

Every tool that read this database's SPEF warned ``STA-1650 ... net
clone_1_u_hop_ingest/u_gate/u_icg not found`` (and its net
``clonenet_1_u_hop_ingest/gated_clk``): the resizer named a clone of the
hop ingest's unit gate by prefixing the original's full name, so the first
part reads as a module instance that does not exist, and the gate's output
net is timed without parasitics in the project's own checks. The command's
parasitics check passed (it extracts and names nets itself). flow/final.tcl
now moves such a prefix behind the last hierarchy separator
(``u_hop_ingest/u_gate/clone_1_u_icg``), tried on this database; no final
stage has yet run with it.

Clock structure with extracted parasitics
-----------------------------------------

``make clock-structure`` on the final database with its SPEF
(CLOCK_SPEF), against the same database after the tree with placement
parasitics (runs/flow_19_port_registers.rst):

============================================== ============= =============
figure                                         after tree    routed
============================================== ============= =============
clk_core insertion, min to max, ps             454.8-779.9   498.4-834.8
clk_byp insertion, min to max, ps              410.8-456.6   429.2-519.7
hop_in port registers, ps                      600.9-646.9   662.2-727.0
clk_core port registers, from register mean    35.0          96.9
clk_byp port registers, from register mean     37.6          51.8
clk_reg port registers, from register mean     31.6          34.7
unit gates, worst enable slack, ps             -5.7          -45.3
register gates, worst enable slack, ps         +9.4          -104.6
SRAM gates, worst enable slack, ps             -8.7          -28.1
clock pins over 60 ps at TT                    0             153
worst clock-pin slew at TT, ps                 41.5          135.3
============================================== ============= =============

Two causes were read off the routed database:

- The worst clock slews are all in the path estimator's register file.
  Each of its 40 register gates drives a two-level subtree: a root buffer
  beside the gate and four leaf buffers about 25 um away on either side,
  each with 12 to 15 flops. A probe of every clock net at TT (a script of
  its own, not kept) found 125 nets whose worst load slew is over 45 ps
  and 76 over 60 ps; 36 of the 40 root nets are among them, up to
  233.9 ps at their leaf buffers' inputs. The root net of gate
  ``_08317_``, whose pins lie within 50 x 10 um, is routed over 204 um:
  96 um on M7 and 54 um on M6, down to the die's south edge at y = 1.7 um
  and back, with 4.1 kOhm and 40 fF extracted. M6 over the register file
  is full, so the router took the clock nets around it. The estimate
  after the tree (M5 at its own resistance, Steiner length) saw none of
  that.
- The hop ingest's front gate is reached by a tap chain (the late port
  registers' rehang) through ``u_hop_ingest/wire44775``, a BUFx3 that the
  tree's wire repair placed on it. Routed, it drives 22.8 fF with 104.6 ps
  of slew at SS, and the tap buffer after it takes 75.5 ps. The 113
  ``hop_in`` registers then arrive 93 ps after the register mean, outside
  the 52 ps limit.

Neither is fixed on this database. The register file needs room on M6
(or its clock nets routed ahead of the signals with a wider rule); the
tap chain needs its buffers sized for routed wire.

Bypass segments
---------------

``make bypass-segments`` (scripts/bypass_segments.tcl) on the final
database with its SPEF, setup at SS and hold at FF:

====================== ======== ======= ==============================================
segment                setup ps hold ps worst setup path
====================== ======== ======= ==============================================
input to stage 1       +126.9   +29.8   ``byp_in_valid`` to ``stage1_valid``
stage 1 to stage 2     +523.9   +55.8   ``stage1_data[240]`` to ``byp_out_data[240]``
stage 2 to output      +328.1   +35.8   ``byp_out_data[250]`` to its port
====================== ======== ======= ==============================================

On the repaired global routes the same segments had read +31.7, +587.8
and +299.6 ps (runs/flow_19_port_registers.rst, a script not kept).

Workload power
--------------

``make power-workloads`` with the final SPEF for SS and TT (POWER_PARASITICS),
32 min 27 s, gate-level activity of the final netlist:

======================= ========= ========= =========
figure at SS, mW        full load ingest    idle
======================= ========= ========= =========
clk_core cells          22.908    6.495     3.712
other domains' cells    0.340     0.340     0.340
SRAMs, Liberty view     2.210     2.028     1.289
SRAMs, 4 / 0.2 mW rule  3.353     3.079     2.000
======================= ========= ========= =========

SRAM figures rest on the typical-only SRAM model and are estimates.
Ratios of clk_core cell power at SS: ingest and alignment 28.35% (at most
45%, pass), idle 16.20% (at most 15%, **miss**). At idle, clk_core cells
leak 2.928 mW of their 3.712 mW (LVT 2.016, RVT 0.212, SLVT 0.699). Run
flow_09 had idle at 26.96% with 7.1 mW of leakage; the threshold-voltage
swap of run flow_19 brought most of the gain. At TT the ratios are
18.98% and 5.07%.

Static IR drop on the busiest windows
-------------------------------------

``make check-ir-windows`` on the same netlist, activity and SPEF, with the
bumps of the grid stage (IR_BUMPS), 17 min 56 s. FF has the highest power
in every candidate window; SRAMs at 4 mW accessed and 0.2 mW disabled
(estimates):

============= ==== ========= ======= ====== ======
window        net  power mW  drop mV drop % result
============= ==== ========= ======= ====== ======
alignment_3   VDD  91.783    13.75   1.785  PASS
alignment_3   VSS  91.783    14.59   1.895  PASS
solver_1      VDD  65.631    13.25   1.721  PASS
solver_1      VSS  65.631    13.31   1.728  PASS
============= ==== ========= ======= ====== ======

Power is 1.25 times the window's; the limit is 3% on each rail. Run
flow_09 (the grid before run flow_12, with the VDD bumps 25 um off their
straps) had 7.45% and 10.16% on VDD. The bad input of the check (bumps
east of the middle removed) was seen to fail in run flow_09 and was not
run again here.
