Run flow_21: register gates cloned by place
===========================================

Run flow_21 rebuilt the flow from an empty build folder on a new machine
(the build folders of run flow_19 were gone), with the RTL of commit
740a8f7 and the flow of commit 5281120, 8 threads for placement and
repair and 14 for routing. Against run flow_19 it changes three things:

- Register gates cloned by place before the chains are stitched
  (``flow/clone_gates.tcl``; plan, Clocking): every register gate that
  drives registers only and whose registers span more than 40 um (half
  perimeter) gets one copy for each part of its registers, the parts
  halved level by level so that they stay of one size and hold at least 8
  registers. The bypass stage gates are left as planned.
- Output ports carry the cells' 320 ps transition limit in the
  constraints (constraints/common.tcl).
- The ECO's leakage rounds may cost up to 1 ps of a missed WNS if TNS does
  not get worse (flow/vt_swap.tcl); the ECO has not run on this run.

Synthesis, floorplan, grid and scan swap had the same inputs as in run
flow_19; placement had the new output limit as well. Global placement
took 23 minutes. An early run of the command on the placed database
(``signoff run --early``, 4 jobs, 12 minutes) passed lock, placement,
exceptions, sdc (31 of 31) and constrained with the new limit.

Two trials at the tree
----------------------

Both on this run's placed database, judged with ``make clock-structure``
on the tree database before its repair (placement parasitics) and with a
probe of the hold paths (a script of its own, not kept):

- First trial: gates cloned inside the tree stage, after stitching, each
  part halved on its own, bypass stage gates included. The stage 2 gate's
  twelve parts held 9 to 144 registers; the ``clk_byp`` port registers
  spread 66.2 ps from their mean (limit 62.5) and 57 of their clock pins
  reached 77.8 ps of slew at TT behind a late-register tap. 1,964 of 3,605
  hold endpoints under 10 ps were scan inputs: the chains, stitched before
  the cloning, ran across the parts of a gate.
- Second trial, the committed flow: parts of one size, the bypass stage
  gates left out, and the cloning done in the stitch stage, so that the
  stitcher groups each clone's registers. 166 gates got 776 clones (the
  register file's 40 gates four each, of 12 or 13 registers). Hold
  endpoints under 10 ps before repair fell to 2,101, 411 of them scan
  inputs, and the tree stage's hold repair inserted 5,863 buffers where
  the first trial's had inserted 8,153.

Clock structure after the tree
------------------------------

``make clock-structure`` on build/flow/6_1_cts.odb (after the tree and
its repair, placement parasitics, slow corner; slew at TT), against run
flow_19 at the same point (runs/flow_19_port_registers.rst):

============================================= ============ ============
figure                                        run flow_19  run flow_21
============================================= ============ ============
clk_core insertion, min to max, ps            454.8-779.9  597.0-800.8
clk_core port registers, from register mean   35.0         53.6
clk_byp port registers, from register mean    37.6         38.0
unit gates, worst enable slack, ps            -5.7         -30.2
register gates, worst enable slack, ps        +9.4         +8.3
SRAM gates, worst enable slack, ps            -8.7         -1.3
clock pins over 60 ps at TT                   0            0
============================================= ============ ============

The spread of all ``clk_core`` registers fell from 325.1 to 203.8 ps. The
``clk_core`` port registers are over their 52 ps limit by 1.6 ps: one
``res_out`` register at 721.7 ps and one ``hop_in`` register at 718.9 ps,
both under 40 ps late (the late-port move's threshold) when the tree
stage measured them, and the setup repair that followed took the register
mean from 681.1 to 668.2 ps. The worst unit-gate enable path starts at
the BIST mode synchronizer and ends at the aperture store's gate (-30.2
ps); after the repair the design had 7 violating endpoints, WNS -30.0 ps.

Global route
------------

The tree database routed globally with no overflow after 11 extra
iterations. A probe of every clock net's guides against its pins' box
(a script of its own, not kept; the same measure as in
runs/flow_19_clock_routes.rst):

============================================= ============ ============
clock nets whose guides reach beyond their    run flow_19  run flow_21
pins' box by
============================================= ============ ============
more than 20 um                               70 (55 in    14 (3 in
                                              the file)    the file)
more than 40 um                               38           1
============================================= ============ ============

The one net beyond 40 um is a leaf net of the hop store's gate (43.3 um);
the register file's longest is 22.2 um.

Repair on global routes
-----------------------

The stage (56 minutes) repaired setup from WNS -74.6 ps (TNS -18,929 ps,
global-route parasitics before repair) to -14.0 ps (TNS -59.7 ps;
build/flow/reports/6_2_grt_setup.rpt); run flow_19 had -37.7 ps and TNS
-268.5 ps there. Hold repair inserted 444 buffers (run flow_19: 951). The
leakage swap's one round (SL to L above 120 ps) swapped 29,793 cells,
leakage at SS from 6.1541 to 4.6719 mW, and read WNS -20.8 ps, TNS -126.1
ps after it (build/flow/reports/6_2_grt_vt_swap.rpt). The stage's report
read the written database with -29.9 ps, the BIST mode synchronizer to a
hop SRAM's inputs, and hold -23.1 ps. Utilization is 53.48% of the core
(cells and macros), 231,795 standard cells without taps.

A weakness the new output limit shows: after this stage 14 of the 16
``scan_out`` ports read over 320 ps of transition at SS, worst
``scan_out[14]`` at 1,673.9 ps on global-route parasitics. The port net of
``scan_out[14]`` is driven by a BUFx24 that the slew repair put beside
the chain's last flop in the east bypass column, and runs from there to
the south edge, 91.5 fF in one wire: ``repair_design`` buffered the net at
its driver but did not split the wire to the port. The chains end where
their last group of flops lies, not near their ports.

Detailed route
--------------

``make route`` (14 threads): 48 minutes in the router, peak 32.7 GB,
violations 81,755 after iteration 0 and 17,261 after iteration 1, then
down to 0; no antenna violation. Run flow_19's route stage took 50.5
minutes to the same end. runs/layout_flow_21_route.png is the routed
database, cells without fill, coloured by unit as the README's picture.

Routed and extracted, without ECO
---------------------------------

flow/final.tcl on build/flow/6_3_route.odb, with its own output folder
(STAGE_IN, STAGE_OUT, REPORT_DIR), 7 minutes: the final stage's report
with extracted parasitics, slow corner for setup and fast for hold,
against run flow_19 at the same point (runs/flow_19_routed_checks.rst,
the command's slack check there):

================================== ============ ============
figure                             run flow_19  run flow_21
================================== ============ ============
setup WNS clk_core, ps             -176.2       -48.8
setup WNS clk_byp, ps              ..           +185.9
setup TNS, ps                      -77,390      -633.2
hold WNS clk_core, FF, ps          -13.6        -48.0
hold WNS clk_byp, FF, ps           ..           +9.5
hold TNS, FF, ps                   -860         -2,813.2
================================== ============ ============

The worst setup path runs from the path estimator's sequencer
(``op_a[3]``, behind register gate ``_3349_``) to its CORDIC
(``x[18]``, behind ``_4650_``): the launch clock arrives at 667.7 ps and
the capture clock at 562.7 ps after the period, 105 ps of skew between two
register gates of one unit, neither of them cloned, as in run flow_19's
worst path after its ECO. Slew over 320 ps remains at 10 of the 16 ``scan_out``
ports (worst 1,384.9 ps at ``scan_out[12]``) and in the register file,
whose clones' enable nets now carry four loads each (worst 405.6 ps at an
enable pin, 420.6 ps in the hop store).

Neither the ECO stage nor the command has run on this run yet; the
checks below are the project's own.

Clock structure, routed
-----------------------

``make clock-structure`` on the routed database with its extracted
SPEF (CLOCK_ODB, CLOCK_SPEF), against run flow_19 routed before its ECO
and after it (runs/flow_19_routed_checks.rst, runs/flow_19_eco_signoff.rst):

============================================== ============ ============ ============
figure                                         flow_19      flow_19      flow_21
                                               routed       after ECO    routed
============================================== ============ ============ ============
clk_core insertion, min to max, ps             498.4-834.8  ..           602.9-915.7
clk_core port registers, from register mean    96.9         76.0         66.6
clk_byp port registers, from register mean     51.8         43.7         44.8
unit gates, worst enable slack, ps             -45.3        -21.3        -2.9
register gates, worst enable slack, ps         -104.6       -2.3         -15.6
SRAM gates, worst enable slack, ps             -28.1        -31.6        -38.6
clock pins over 60 ps at TT                    153          82           10
worst clock-pin slew at TT, ps                 135.3        101.3        71.9
============================================== ============ ============ ============

Of the ten clock pins over 60 ps, the report lists the eight slowest:
four in the register file on two clones' leaf nets (71.9 ps worst) and
four BIST registers of the hop SRAM wrappers behind one wire buffer. The ``clk_core`` port registers stay over their 52 ps limit: a ``hop_in``
register at 745.6 ps and a ``res_out`` register at 714.5 ps against the
register mean of 683.6 ps, the same registers as after the tree.

Where the routed misses lie
---------------------------

A probe of the routed database with its SPEF (a script of its own, not
kept), every violating endpoint at each corner:

- Setup at SS, 55 endpoints: 37 start in the path estimator's sequencer
  (to its multiply-accumulate, CORDIC and the Jacobi vectors, worst
  -48.8 ps), 16 in the covariance control's ``cv_valid`` (-11.4 ps), and
  the rest are single paths (the BIST mode synchronizer to the aperture
  store's SRAM gate, -38.6 ps). The sequencer's register gates are
  clocked later than those of the units it feeds.
- Hold at FF, 346 endpoints, only 10 of them scan inputs: the worst are
  the hop SRAMs' inputs (write data, address and enables, -48.0 ps),
  whose clocks arrive at 648.4 to 805.8 ps routed against 547.7 to 672.9
  ps after the tree, while the registers that drive them stay near the
  register mean of 683.6 ps. The SRAM gates' clock wires, which run 84
  um from the logic to each macro's clock pin, came out longer than the
  tree stage estimated.

These are the next ECO's work: hold buffers at the SRAM inputs, and
setup repair on the sequencer's paths, or a tap for the sequencer's gates
nearer the root.
