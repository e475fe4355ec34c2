# Fulmar-DAE

Fulmar-DAE is the delay and angle estimator of a Wi-Fi 7 location access
point. It takes a set of eight 160 MHz channel-estimate hops from four
antennas, aligns them into one 1.14 GHz aperture, builds an 8x8 smoothed
covariance, diagonalizes it by complex Jacobi rotations and returns up to four
path delays with their antenna-to-antenna phases. It is one flat block,
`fulmar_dae`, in the ASAP7 kit at 960 MHz, with ten `fakeram_256x128` SRAM
macros.

![Block after the clock tree and global route, run flow_08](runs/layout_6_2_grt.png)

The block after the clock tree, hold repair and global route of run flow_08
(the RTL of commit c9d1f73); no detailed route has finished yet. The SRAM
row is along the north edge; cells are coloured by unit: hop ingest orange,
aligner blue, pencil solver magenta, covariance engine green, SRAM stores
yellow, result_tx pink, register block brown, bypass red, and the BIST
engine with the top level's clock-tree and hold buffers grey.

The specification is [doc/plan.rst](doc/plan.rst) with its unit sections in
doc/plan/. The port and register behaviour is in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst) and the project's own checks in
[doc/own_checks.rst](doc/own_checks.rst). Runs are recorded in
[runs/index.rst](runs/index.rst).

## Targets and results

The block is not signed off. This pass takes the placed block through scan
stitching, the clock trees and global routing (runs flow_07 and flow_08 on
the RTL of commit c9d1f73); detailed routing, GDS and the whole sign-off run
are still open (see Open).

| target | specification | measured | from |
|---|---|---|---|
| function | result words equal the bit-accurate model | all 12 bench runs pass, every result word equal | `make test-bench`, commit 530d309 |
| throughput | fix within 26,000 cycles of the last tone | 25,813 cycles, worst of five back-to-back four-path sets | bench run `workload`, 530d309 |
| coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | `signoff` coverage, 530d309 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff` mutants, 530d309 |
| size | about 51,000 cells; at most 153,000 synthesized | **218,355 cells (open)**; 201,050 without buffers and ties | synthesis of c9d1f73; `signoff` size on run flow_08 |
| timing after the tree, slow corner | met in every mode after routing | clk_core WNS -40.0 ps, TNS -44.9 ps; clk_byp +9.1 ps (placement parasitics); -299.9 ps with global-route parasitics (**open**) | run flow_08 |
| hold, slow corner | met | +5.7 ps after 4,957 hold buffers (placement parasitics); -62.4 ps with global-route parasitics (**open**) | run flow_08 |
| global route | no overflow | 0 overflowing gcells, 2.19 m of wire on M2 to M7 | run flow_08 |
| timing in every mode, SS and FF, routed | met | **not run (open)** | |
| scan | every chain shifts | 16 chains, 1,097 to 2,041 flops, all pass the shift simulation | `check-scan-shift`, stitched and clock-tree netlists |
| SLVT share | at most 35% of cells | 25.4% | run flow_08 database |
| clock gating | at least 92% of clk_core flops, unit gates ahead of register gates | 99.86%, all 390 register-level gates below a unit-level gate | `check_clock_gates`, stitched netlist of flow_07 |
| no unknown control output after reset | none | none on the RTL and the synthesized netlist; final netlist not run | `check_xprop` |
| idle power | at most 15% of full load | 4.88% (estimate: clock-tree database, placement parasitics) | `power-workloads`, run flow_07 database |
| ingest and alignment power | at most 45% of full load | 17.96% (estimate, as above) | `power-workloads`, run flow_07 database |
| SRAM enables | none without an access in the sustained run | 0 idle enables; every set has exactly its required accesses | `check_sram_enable`, RTL workload run at 24ca0fa |
| static IR drop | at most 3% at 1.25 x full load | **not run (open)** | |

Power figures rest on the typical-only SRAM model and on a database without
routed parasitics, so they are estimates.

## Outline

At 48% starting utilization and 1.6:1, the synthesized area of the current
RTL (run flow_06) gives a core of 369.8 x 231.1 um (85,466 um2) and a die of
374.1 x 235.4 um (88,081 um2) with a 2.16 um margin. After the tree and the
hold buffers the utilization is 52.3% (run flow_08). No detailed route has
finished, so the routed block's die_area_um2 is not measured yet; the
outline is not fixed.

## RTL freeze

The RTL is frozen at commit c9d1f73, the RTL of every layout run in runs/.
Coverage runs in CI with `make test`. A later RTL change needs a reason from
a report, a review or a failing test, and is recorded with that reason.

## Test command

    make test

It runs the `signoff` command on the RTL (`signoff run
signoff/fulmar_dae.toml --only lock,design,bench,coverage,mutants`), every unit
testbench under tests/unit/, and the top-level bench at three and four
covariance lanes (tests/lanes/). CI (`.ci/run`) runs `make test`, then the
flow through placement with its floorplan and constraint checks
(`make flow-ci`) and `signoff run --early` on the placed database
(`make early`). The flow at full size makes CI take about two hours, well
over the 20 minutes aimed at.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. It also uses OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default
/opt/orfs/flow), Yosys with `read_slang`, Verilator, Icarus Verilog and
Python 3 with NumPy.

## Build

| command | what it does |
|---|---|
| `make synth` | ORFS synthesis with register-level clock gates |
| `make place` | floorplan, power grid, scan flop swap, global and detailed placement |
| `make stitch` | scan chains stitched by location, one clock domain each |
| `make cts` | clock trees, then setup and hold repair |
| `make grt` | global route |
| `make route` | fill, then detailed route |
| `make final` | final database, netlist, DEF, SPEF and reports, then the GDS |
| `make flow-ci` | the placed design with its floorplan and flow checks |
| `make early` | `signoff run --early` on the placed database |
| `make own-checks` | clock gating, SLVT share and the four-state check |
| `make check-scan-shift` | shift simulation through every scan chain of the netlist |
| `make power-workloads` | power of the three workloads on the final netlist |
| `make check-sram-enable` | SRAM enables against accesses in the sustained run |
| `make picture` | the layout picture of the placed block |
| `make cases` | the bench vectors, from the model |
| `make signoff` | every stage to GDS, the whole sign-off run and the own checks on the final netlist |

Every result is rebuilt from committed files by these commands; build/ holds
only generated files.

## Closed

- Specification, interface specification, design review table and test
  plan; the bit-accurate model (model/) with accuracy figures in each unit
  section.
- Full RTL of every unit, hand-written and pipelined for 960 MHz, with
  `LANES` = 2 chosen from the measured count (runs/lanes.rst); RTL frozen
  at c9d1f73.
- Top-level bench of twelve runs, self-checking against the model, with
  coverage and mutants passing; unit testbenches bit-exact against the unit
  models.
- Constraints for the func, shift and bist modes; the flow to a placed
  database with the floorplan of the plan.
- Scan chains stitched by location and clock gate, checked by the scan
  shift simulation; clock trees with hold repaired at placement
  parasitics; global route without overflow.
- On the stitched and global-routed netlists, the sign-off command's
  structure, crossings and equiv checks pass (trial runs with --only).

## Open

Every open item stands in signoff/pending with its figure.

- Size: 218,355 cells against about 51,000 planned and a bar of 153,000.
  The aligner (59,000), the Jacobi solver with the path estimator (124,000)
  and the covariance engine (24,000) are each several times their estimate.
- Detailed route, GDS, extraction and the whole sign-off run in every mode
  and corner. Detailed routing of this block takes over two hours on 14
  threads and did not finish within the session of this pass.
- Setup misses by 299.9 ps and hold by 62.4 ps with global-route
  parasitics, against -40.0 and +5.7 ps with placement parasitics; repair
  at global route was stopped because hold repair reroutes after every
  buffer. The clock tree spreads clk_core over 213 to 785 ps, because each
  of up to three gating levels adds a gate and its own subtree.
- The `rtl` check fails on name matching: synthesis gives flops names like
  `_123_`, so 15,109 RTL registers have no partner. A trial synthesis with
  `rename -wire` ahead of flop mapping keeps the names (219,017 cells) and
  waits for the next full run.
- Power of the three workloads and static IR on the routed database; the
  figures above are estimates on the clock-tree database.
- The bypass stages are not yet held to their west and east columns.
- Mutant survivors: four of 30 over all modules and three of 20 in control
  still survive; doc/verification.rst gives the reason for each.

Figures in this file come from commit 530d309 for the bench and from runs
flow_07 and flow_08 (the RTL of commit c9d1f73, flow scripts of this
commit) for the layout, unless a row says otherwise.
