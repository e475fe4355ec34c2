# Fulmar-DAE

Fulmar-DAE is the delay and angle estimator of a Wi-Fi 7 location access
point. It takes a set of eight 160 MHz channel-estimate hops from four
antennas, aligns them into one 1.14 GHz aperture, builds an 8x8 smoothed
covariance, diagonalizes it by complex Jacobi rotations and returns up to four
path delays with their antenna-to-antenna phases. It is one flat block,
`fulmar_dae`, in the ASAP7 kit at 960 MHz, with ten `fakeram_256x128` SRAM
macros.

![Run flow_28, final database](runs/layout_flow_28_final.png)

Run flow_28's final database, cells without fill. The SRAM row is along
the north edge; cells are coloured by unit: hop ingest orange, aligner
blue, pencil solver magenta, covariance engine green, SRAM stores yellow,
result_tx pink, register block brown, bypass red (the stage columns at the
west and east edges), and the BIST engine with the top level's clock-tree
and hold buffers grey.

The specification is [doc/plan.rst](doc/plan.rst) with its unit sections in
doc/plan/. The port and register behaviour is in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst) and the project's own checks in
[doc/own_checks.rst](doc/own_checks.rst). Integration notes are in [doc/integration.rst](doc/integration.rst), workload power in [doc/power.rst](doc/power.rst). Runs are recorded in
[runs/index.rst](runs/index.rst).

## Targets and results

The block is not signed off. Every layout row comes from run flow_28
(runs/flow_28_fix_route.rst): the RTL of commit 409712d, laid out by the
flow from an empty build folder through the fix stage and the final
stage, and judged on its final database by `make signoff
SIGNOFF_FLAGS=--record` at commit ce3b78b, which runs the command's whole
run and the project's own checks ("run flow_28" below). The whole run did
not end: the kernel killed it for want of memory after 80 minutes, when
19 of its groups had ended, so it gave no verdict and wrote no record.
Its other eight groups were then run alone with `--only` on the same
database (crossings and macros pass; ir, routing, clocks, exceptions, sdc and constrained had not ended after 87 minutes, when this file was written). A miss stands in the table in bold, with its
figure, and in the Open list.

| target | specification | measured | from |
|---|---|---|---|
| function | result words equal the bit-accurate model | all bench runs pass, every result word equal (17 of 17 items) | `signoff` bench, run flow_28 |
| throughput | fix within 26,000 cycles of the last tone, at two to four lanes and up to six sweeps (the reset CTRL), each further sweep adding 946 cycles; from the transfer of the set's last tone to the transfer of its last result word, with res_ready high | 25,813 cycles, worst of five back-to-back four-path sets | the bench's fix-latency figure, run flow_28 |
| coverage | 90% of lines and branches | passes: 99.6% lines, 98.5% branches (the figures of `make test` at commit 409712d) | `signoff` coverage, run flow_28 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff` mutants, run flow_28 |
| gate-level simulation | every bench run passes on the synthesized and final netlists | 24 of 24 runs pass | `signoff` gatesim, run flow_28 |
| size | about 51,000 cells estimated; planned size corrected to 205,000, bar 410,000 | 202,268 cells counted by the command, passes | `signoff` size, run flow_28 |
| die | at most 88,100 um2 | 374.112 x 235.440 um, 88,081 um2, fixed in the flow settings; 53.96% utilization after the repair on global routes | flow report, run flow_28 |
| RTL against netlist | every register paired and equal | passes: every register paired and equal (101 of 69,109 compare points rest on 20,000 random cycles) | `signoff` rtl, run flow_28 |
| clock structure | at most two gates between root and register | 0 to 2 gates, every flop; routed, extracted, the clk_core registers spread 570.7 to 856.8 ps at SS; worst enable slack +9.7 ps (register gates), +30.7 (unit gates), +15.7 (SRAM) | `make clock-structure`, run flow_28 |
| clock-pin slew | at most 60 ps at TT | 59.0 ps at the worst pin, 0 of 22,281 pins over (the hop store's read-select registers) | `make clock-structure`, run flow_28; the command's clocks group had not ended on this database |
| port registers | within 5% of the period of the mean (52 ps clk_core, 62.5 ps clk_byp) | **clk_core 53.5 ps from the register mean at SS (open)**, 61.8 ps from their own mean; clk_byp 49.7 ps; clk_reg 2.4 ps; by the project's script | `make clock-structure`, run flow_28; the command's clocks group had not ended on this database |
| setup, slow corner, routed | met in every mode | **-156.1 ps in func and bist, 87 endpoints, TNS -6.113 ns (open)**, the BIST mode synchronizer to aperture SRAM 0's write data (`wd_in[74]`) | `signoff` slack, run flow_28 |
| hold, every corner, routed | met | met in every mode at SS, TT and FF | `signoff` slack, run flow_28 |
| slew, routed | at most 320 ps | **84 pins over at SS (53 at TT, 65 at FF), worst 420.8 ps (open)**, in the path estimator's register file | `signoff` electrical, run flow_28 |
| bypass segments | each within its budget, one whole clk_byp cycle west to east | setup +75.3, +499.7 and +340.6 ps at SS, hold +20.3, +51.7 and +29.2 ps at FF | `make bypass-segments`, run flow_28 |
| routing | no router marker, no open or short | the router ended with no marker and no antenna violation; the command's routing group had not ended on this database | router report and `signoff` routing, run flow_28 |
| DRC | the kit's deck clean | passes on the 183 of 912 windows the command draws; 18 rules that stock blocks break too are not judged | `signoff` drc, run flow_28 |
| LVS | no short, no open | passes: no short, no open net (metal and vias traced; the kit has no LVS deck) | `signoff` lvs, run flow_28 |
| scan | every chain shifts | 16 chains, all pass on the final netlist (2,415 flops in the longest) | `check-scan-shift`, run flow_28 |
| SLVT share | at most 35% of cells | 14.08% | `check-vt-share`, run flow_28 |
| clock gating | at least 92% of clk_core flops, unit gates ahead of register gates | 99.81% | `check-clock-gates`, run flow_28 |
| idle power | at most 15% of full load, clk_core cells at SS | **23.00% (open)**: 6.302 of 27.403 mW, 5.465 mW of it leakage at 100 C, 3.448 mW in SLVT cells | `power-workloads`, run flow_28 |
| ingest and alignment power | at most 45% of full load at SS | 34.66% (9.497 mW) | `power-workloads`, run flow_28 |
| workload power | reported | 29.044 mW of cells at TT at full load, SRAMs 2.210 mW (estimate); 27.403 mW clk_core cells at SS | `power-workloads`, run flow_28 |
| static IR drop, average | at most 2.4% at full load | not measured: the command's ir group had not ended on this database | `signoff` ir, run flow_28 |
| static IR drop, busiest windows | at most 3% at 1.25 x the window's power | passes at TT, FF and SS, each with its own busiest windows; SS worst: VDD 2.332%, VSS 2.240% (alignment window), routed and extracted; SRAMs at 4 / 0.2 mW, estimate | `check-ir-windows`, run flow_28 |
| hand-off views | read back within 1% of the block's timing | abstract passes; 2,128 port figures at each corner, all within 1% at FF; **one outside 1% at SS and TT (open)**, `scan_out[15]` clock-to-output from `clk_reg` (1.276% at SS, 1.120% at TT) | `make views`, run flow_28 |
| delay accuracy | stated in the specification | common delay offset 143 ps rms at 30 dB, down from 408 ps, over the 184 of 200 random four-path channels whose paths matched: delays 5 to 160 ns at least 8 ns apart, amplitudes 0.3 to 1.0 (one at 1.0), angles -60 to +60 degrees, random hop carrier phases, hop timing offsets within +/-1 ns, peak 1,800, SNR against the mean power of the noiseless response (specification, Aligner, Delay accuracy) | runs/accuracy_study.rst |

The SRAM power in these figures rests on the typical-only SRAM model, so
it is an estimate; the ratios count standard cells only.

## Size

The requirements estimated about 51,000 cells. The first synthesis at two
covariance lanes counted about 205,000 without buffers and ties, with
every unit's function as specified, so the planned size is 205,000 and the
bar 410,000. The synthesis of run flow_28 (the RTL of commit 409712d)
counts, by unit:

| unit | estimate | synthesized |
|---|---|---|
| aligner | 9,000 | 59,694 |
| pencil solver with path estimator | 25,000 | 123,293 |
| covariance engine (two lanes) | 9,000 | 24,471 |
| hop store | 4,000 | 3,811 |
| bypass | 3,500 | 2,313 |
| aperture store | 1,200 | 2,070 |
| result_tx | 500 | 1,693 |
| hop ingest | 1,500 | 800 |
| register block and its core port | 1,500 | 765 |
| stitcher | 600 | 315 |
| memory BIST | 1,500 | 210 |
| top level, resets and synchronizers | | 76 |
| total | 57,300 | 219,511 |

The aligner's CORDIC and correlator, the Jacobi rotators and the path
estimator's pipelined multipliers are each several times their estimate,
because they are pipelined for 960 MHz at full width.

## Outline

The outline was derived once, at the RTL freeze, from the synthesized area
at 48% starting utilization and 1.6:1 (run flow_06), and is fixed in
flow/settings.tcl: a core of 369.792 x 231.120 um and a die of 374.112 x
235.440 um (88,081 um2) with a 2.16 um margin. Every run since flow_11
uses it. Run flow_28 reached 53.96% utilization after the repair on global
routes (cells and macros over the core, before fill).

## RTL freeze

The RTL was frozen at commit c9d1f73. Each change since has its reason in
its commit and in runs/:

- 5dc65fc: the path estimator takes the root clock, so no register is
  behind three gates (run flow_10's tree spread, runs/flow_11_clock_structure.rst).
- d322e54: the aligner correlates over a lag of 16 tones, which takes the
  common delay offset from 408 to 143 ps rms (runs/accuracy_study.rst).
- a6f87db: packed arrays and one copy of registers that synthesis merged,
  so the `rtl` check pairs every register (runs/rtl_register_pairing.rst).
- da162e2 (synthesis): the ten unit reset registers are kept apart, since
  one merged register's tree set the worst enable slack (run flow_11).
- 8cc9ba5: the block exponent also compares R(7,7), which arrives in the
  exponent cycle; the register side's configuration toggle is cleared only
  by its own reset; status arrivals are ignored for four `clk_reg` cycles
  after a register reset. Each has a part of a bench run (`stalls`,
  `reset_core`, `reset_reg`) that fails on the RTL before it and passes
  after (doc/verification.rst, Runs).
- 409712d: the register side clears its configuration toggle only in a
  reset of its own while it sees the core in reset too, and the core side
  holds off configuration loads during a register reset, so `hop_ready`
  stays low until the register domain is out of reset and a word sent
  after it has been loaded. The joint resets of the `reset_core` run fail
  on the RTL before it (7 errors) and pass after it.

## Test command

    make test

It runs the `signoff` command on the RTL (`signoff run
signoff/fulmar_dae.toml --only lock,design,bench,coverage,mutants`), every unit
testbench under tests/unit/, the top-level bench at three and four
covariance lanes (tests/lanes/), and the fix stage's route driver
(`flow/eco_route.sh`) against a stand-in for `openroad` that stops with
the router's DRT-1231 message (tests/flow/). That test fails on a
driver of one session, as the stage's route ran before the driver (four
of its five cases), on a copy of the driver with one session fewer that
clears around the named pins, and on one that looks for another message
number. CI (`.ci/run`) runs `make test` side by side with the flow
through placement and its floorplan and constraint checks (`make
flow-ci`), then the scan stitch and `signoff run --early` on the
stitched database (`make early`, about 14 minutes). The flow at full
size keeps CI near an hour, over the 20 minutes aimed at: `.ci/run`
passed on a clean clone of commit b0619a7 with an empty HOME in
58.0 minutes (3,478 s). On commit 409712d `make test` alone took
18.3 minutes on a clean clone with an empty HOME.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default
/opt/orfs/flow), Yosys with `read_slang`, Verilator, Icarus Verilog, g++
(the IR check's VCD scanner) and Python 3 with NumPy.

## Build

| command | what it does |
|---|---|
| `make synth` | ORFS synthesis with register-level clock gates |
| `make place` | floorplan, power grid, scan flop swap, global and detailed placement |
| `make stitch` | scan chains stitched by location, one clock domain each |
| `make cts` | clock gates placed at their sinks, the balanced clock trees, clock-wire buffers, then slew, setup and hold repair |
| `make groute` | pin access and global route |
| `make grt` | scan port buffers, slew and capacitance repair, buffer chains on long output-port and SRAM-input wires, then setup and hold repair on global-route parasitics, each rerouted incrementally, and last a threshold-voltage swap by slack for leakage |
| `make route` | fill, then detailed route (`ROUTE_END_ITERATION=1` stops the router after two iterations, as in run flow_09) |
| `make markers` | the detailed route's last markers against supply wires cleared by moving the cell at the marker and routing its nets again |
| `make fix` | on the detailed route (`FIX_FROM=eco`: on the ECO's database): clock drivers sized for the routed wires, repair of slew, setup and hold on extracted parasitics, buffer chains on long output-port and SRAM-input wires where the global-route stage left any, new and resized cells legalized around locked ones, only their nets routed globally again and the old wires of their nets and of the nets of cells within 1 um of them taken out, then the detailed route (run again, with the wires around each pin it names taken out, while the router stops on a pin without an access point) and its last markers cleared; last, setup misses repaired by flavour swaps alone on the routed wires, with the stage failing if a cell moved or changed its footprint or a net lost its wire |
| `make eco` | outside the chain since commit 8d98276 (it ran in the chain up to commit 57969bc, runs flow_19 to flow_22): extraction, clock drivers sized, repair on extracted parasitics, port and SRAM-input buffer chains, the whole design routed globally and then in detail again, a leakage swap on the routed wires, and the last markers cleared |
| `make final` | final database, netlist, DEF, SPEF and reports, then the GDS, from the fix stage (`FINAL_FROM=route`: from the detailed route after `make markers`) |
| `make flow-ci` | the placed design with its floorplan and flow checks, and the floorplan check seen to fail on a bypass register moved out of its column |
| `make early` | `signoff run --early` on the stitched database, where the scan ports' bounds have paths to cover |
| `make own-checks` | clock gating, SLVT share and the four-state check |
| `make check-scan-shift` | shift simulation through every scan chain of the netlist |
| `make power-workloads` | power of the three workloads at SS and TT on the final netlist |
| `make check-sram-enable` | SRAM enables against accesses in the sustained run |
| `make bypass-segments` | setup and hold slack of the bypass bus's three segments on a routed database and its SPEF |
| `make clock-structure` | insertion, skew, port registers, gating depth, enable slack and clock-pin slew of a database with its tree |
| `make check-ir-windows` | static IR drop on the busiest windows of the workload run |
| `make views` | the hand-off views of the final database, read back against its timing |
| `make bump-sources` | the grid stage's bumps written into the sign-off configuration |
| `make picture` | the layout picture of a stage's database (default the final one) |
| `make cases` | the bench vectors, from the model |
| `make signoff` | every stage to GDS, the whole sign-off run and the own checks on the final netlist (`SIGNOFF_FLAGS=--record` records the run's figures in runs/signoff.csv) |

Every result is rebuilt from committed files by these commands; build/ holds
only generated files.

## Closed

- Specification, interface specification, design review table (with an
  independent review of the clock structure) and test plan; the
  bit-accurate model (model/) with the achieved accuracy and its limits in
  each unit section.
- Full RTL of every unit, pipelined for 960 MHz, with `LANES` = 2 chosen
  from the measured count (runs/lanes.rst).
- Top-level bench of twelve runs, self-checking against the model, with
  coverage and mutants passing; unit testbenches bit-exact against the unit
  models.
- Constraints for the func, shift and bist modes.
- The flow from RTL to GDS in make stages, each restarted when its inputs
  change, on the fixed outline. Run flow_28 took the current RTL from an
  empty build folder through the route, the fix stage and the final
  stage to the GDS.
- On run flow_28 the command's lock, design, bench, size, structure,
  coverage, equiv, mutants, gatesim, drc, placement, rtl, power, lvs,
  parasitics, corners and grid groups pass. In the run of the remaining groups crossings and macros pass.
- The clock structure on run flow_28's final database, by the project's
  script: at most two gates between a root and any register, every
  clock-pin slew under 60 ps at TT, every clock gate's enable met, and
  the `clk_byp` and `clk_reg` port registers within their limit of the
  mean.
- Hold at SS, TT and FF in every mode, and the bypass bus's three
  segments, on run flow_28.
- Own checks on run flow_28: scan shift through all 16 chains, clock-gated
  share, SLVT share, the four-state check, SRAM enables, ingest and
  alignment power, and the hand-off abstract.
- Static IR drop on the busiest windows at every corner on run flow_28's
  final database: SS is the worst corner, VDD 2.332% and VSS 2.240%
  against 3% (SRAM figures estimates).
- Integration notes (doc/integration.rst) and the workload power document
  (doc/power.rst).

## Open

The command's open items stand in signoff/pending with their figures.
Every figure below is of run flow_28.

- Setup at SS: -156.1 ps in func and bist, 87 endpoints, TNS -6.113 ns
  (the command's slack check). The worst paths start at the BIST mode
  synchronizer (`u_bist_mode_sync`), whose output is buffered through
  some twenty cells to the write-data multiplexers of every aperture SRAM
  (`g_aperture[0].u_sram/u_mem/wd_in[74]` at the worst). The fix stage's
  repair took setup from -150.3 to -116.4 ps on estimates for its new
  nets, but the routed, extracted result was -175.0 ps, and the flavour
  swap brought it to -156.1 ps. No ECO on the routed database has been
  run for these paths.
- Slew: 84 pins over 320 ps at SS (53 at TT, 65 at FF), worst 420.8 ps,
  all in the path estimator's register file (`u_registers`).
- Port registers: the `clk_core` port registers lie up to 53.5 ps from
  the register mean at SS against 52 ps, by the project's script
  (61.8 ps from their own mean). The command's clocks group had not ended on this database.
- Idle power at SS is 23.00% of full load against 15%: 5.465 mW of the
  idle window's 6.302 mW is leakage at 100 C, 3.448 mW of it in SLVT
  cells, which are 14.08% of the cells (doc/power.rst).
- Hand-off views: one port figure of 2,128 lies outside 1% at SS and at
  TT, the clock-to-output of `scan_out[15]` from `clk_reg` (1.276% and
  1.120%).
- The command's whole run on this database did not end, so there is no
  verdict and runs/signoff.csv still holds run flow_19's figures: the
  kernel killed it for want of memory 80 minutes in, beside the project's
  IR check, which `make signoff` now runs after the command (commit
  2a8eae5). The eight groups that had not ended were run with `--only`
  (crossings and macros pass; ir, routing, clocks, exceptions, sdc and constrained had not ended after 87 minutes); goals and record need a whole run and have not run.
- The fix stage's flavour swap is held to its input by
  `flow/keep_wires.tcl`, which fails on the database of the resizer's
  swap (52 cells of another footprint, 644 nets without their wire) and
  passes on the new swap's. `make test` has no test of the swap or of that
  check, because both need a routed database.
- Run time: `make signoff` from an empty build folder has not run in one
  piece. On run flow_28 the flow to the route took 5 h 33 min (2 h
  40 min of it in the repair on global routes), the fix stage about
  1 h 30 min (its first route session stops on DRT-1231 and the second
  routes), the final stage and the GDS 13 minutes, and the command's
  whole run has not ended on it (3 h 55 min on run flow_21), so
  `make signoff` comes to about 11 hours (runs/flow_28_fix_route.rst).
- Mutant survivors: four of 30 over all modules and three of 20 in control
  still survive; doc/verification.rst gives the reason for each.
- CI takes about an hour against the 20 minutes aimed at: 58.0 minutes
  for `.ci/run` on a clean clone of commit b0619a7 with an empty HOME
  (synthesis, placement at full size, the stitch and the early run are
  its chain).

Figures in this file come from run flow_28 (runs/flow_28_fix_route.rst):
the RTL of commit 409712d laid out by the flow from an empty build folder,
with the fix stage's route and everything after it made by `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 NUM_CORES=8` at commit ce3b78b,
which also ran the command's whole run and the own checks;
`make bypass-segments` was run by hand on the same final database. The
coverage percentages are those of `make test` on a clean clone of commit
409712d, and the delay accuracy row comes from runs/accuracy_study.rst.
The layout picture is run flow_28's final database.
