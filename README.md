# Fulmar-DAE

Fulmar-DAE is the delay and angle estimator of a Wi-Fi 7 location access
point. It takes a set of eight 160 MHz channel-estimate hops from four
antennas, aligns them into one 1.14 GHz aperture, builds an 8x8 smoothed
covariance, diagonalizes it by complex Jacobi rotations and returns up to four
path delays with their antenna-to-antenna phases. It is one flat block,
`fulmar_dae`, in the ASAP7 kit at 960 MHz, with ten `fakeram_256x128` SRAM
macros.

![Routed block, run flow_09](runs/layout_6_final.png)

The routed block of run flow_09 (the RTL of commit c9d1f73), cells without
fill. The SRAM row is along the north edge; cells are coloured by unit: hop
ingest orange, aligner blue, pencil solver magenta, covariance engine
green, SRAM stores yellow, result_tx pink, register block brown, bypass
red, and the BIST engine with the top level's clock-tree and hold buffers
grey.

The specification is [doc/plan.rst](doc/plan.rst) with its unit sections in
doc/plan/. The port and register behaviour is in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst) and the project's own checks in
[doc/own_checks.rst](doc/own_checks.rst). Integration notes are in [doc/integration.rst](doc/integration.rst), workload power in [doc/power.rst](doc/power.rst). Runs are recorded in
[runs/index.rst](runs/index.rst).

## Targets and results

The block is not signed off. Run flow_09 took it through scan stitching,
the clock trees, global and detailed routing to a GDS, on the RTL of commit
c9d1f73, and the whole sign-off run judged that database in every mode and
corner (runs/flow_09_signoff.rst): 16 checks pass, and size, rtl, routing,
drc, lvs, slack, clocks and electrical stay open. The detailed route was
stopped after two iterations to fit the session, and timing misses by 383
ps after routing (see Open).

| target | specification | measured | from |
|---|---|---|---|
| function | result words equal the bit-accurate model | all 12 bench runs pass, every result word equal | `make test-bench`, commit 530d309 |
| throughput | fix within 26,000 cycles of the last tone | 25,813 cycles, worst of five back-to-back four-path sets | bench run `workload`, 530d309 |
| gate-level simulation | every bench run passes on the synthesized and final netlists | 24 of 24 runs pass | `signoff` gatesim on run flow_09, bench of commit 53f804e |
| coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | `signoff` coverage, 530d309 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff` mutants, 530d309 |
| size | about 51,000 cells; at most 153,000 synthesized | **218,355 cells (open)**; 201,050 without buffers and ties | synthesis of c9d1f73; `signoff` size, run flow_09 |
| setup, slow corner, routed | met in every mode | **clk_core WNS -382.7 ps, TNS -84,312 ps (open)**; clk_byp +56.6 ps; clk_reg met | final stage of run flow_09, extracted |
| hold, fast corner, routed | met | **clk_core -68.4 ps, TNS -9,026 ps; clk_byp -0.3 ps (open)** | final stage of run flow_09, extracted |
| routing | no router marker | **16,215 markers after two router iterations (open)**; the command counts 14,873 rule markers and 1,275 shorts, no net open; 1.76 m of wire on M2 to M7 | run flow_09; `signoff` routing |
| DRC | the kit's deck clean | **9 rules fail (open)**, 648 markers on 183 of the die's 912 windows, where the router left markers | `signoff` drc, run flow_09 |
| LVS | no short, no open | **584 shorts (open)**, no open net; the kit has no LVS deck, so the command traces metal to the cells' pins | `signoff` lvs, run flow_09 |
| global route | no overflow | 0 overflowing gcells | run flow_08 |
| scan | every chain shifts | 16 chains, 1,097 to 2,041 flops, all pass on the final netlist | `check-scan-shift`, run flow_09 |
| SLVT share | at most 35% of cells | 25.42% | `check-vt-share`, run flow_09 |
| clock gating | at least 92% of clk_core flops, unit gates ahead of register gates | 99.86%, all 390 register-level gates below a unit-level gate | `check-clock-gates`, final netlist of run flow_09 |
| no unknown control output after reset | none | none on the RTL and the final netlist | `check-xprop`, run flow_09 |
| idle power | at most 15% of full load | 5.00% (1.329 of 26.565 mW, TT, extracted) | `power-workloads`, run flow_09 |
| ingest and alignment power | at most 45% of full load | 18.16% (4.825 mW) | `power-workloads`, run flow_09 |
| SRAM enables | none without an access in the sustained run | 0 idle enables; every set has exactly its required accesses | `check_sram_enable`, RTL workload run at 24ca0fa |
| workload power | reported | 25.26 mW at TT over the bench's workload run (cells 23.13, SRAMs 2.12, estimate) | `signoff` power, run flow_09 |
| static IR drop | at most 3% at 1.25 x full load (2.4% at full load) | 0.964% (6.75 mV) at the workload's power; the busiest windows with 4 mW SRAMs not run (**open**) | `signoff` ir, run flow_09 |

The SRAM power in these figures rests on the typical-only SRAM model, so
it is an estimate; the ratios count standard cells only.

## Outline

At 48% starting utilization and 1.6:1, the synthesized area of the current
RTL (run flow_06) gives a core of 369.8 x 231.1 um (85,466 um2) and a die of
374.1 x 235.4 um (88,081 um2) with a 2.16 um margin. The routed block of run
flow_09 keeps that die, so its die_area_um2 is 88,081 um2; its standard
cells without fill cover 30,680 um2, 52.3% of the core with the macros.
The outline can be fixed at this size once the RTL freeze holds.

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
| `make groute` | pin access and global route |
| `make grt` | scan port buffers, then slew, capacitance and setup repair on global-route parasitics, hold repair, and global route again |
| `make route` | fill, then detailed route (`ROUTE_END_ITERATION=1` stops the router after two iterations, as in run flow_09) |
| `make final` | final database, netlist, DEF, SPEF and reports, then the GDS |
| `make flow-ci` | the placed design with its floorplan and flow checks |
| `make early` | `signoff run --early` on the placed database |
| `make own-checks` | clock gating, SLVT share and the four-state check |
| `make check-scan-shift` | shift simulation through every scan chain of the netlist |
| `make power-workloads` | power of the three workloads on the final netlist |
| `make check-sram-enable` | SRAM enables against accesses in the sustained run |
| `make picture` | the layout picture of a stage's database (default the final one) |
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
- Constraints for the func, shift and bist modes.
- The flow from RTL to GDS in make stages, each restarted when its inputs
  change: scan chains stitched by location and clock gate, clock trees
  with hold repair, global route without overflow, fill, detailed route,
  extraction and GDS.
- The whole sign-off run on run flow_09 (runs/flow_09_signoff.rst, figures
  in runs/signoff.csv): design, bench, coverage, mutants, structure, equiv,
  placement, grid, crossings, macros, power, ir, exceptions, sdc and the
  fix-latency goal pass, and corners and parasitics pass all their items.
  gatesim passes all 24 runs since the bench's result monitor waits for
  the core reset, and constrained passes 26 of 26 since the scan ports have
  port delays in func and bist (both rerun with `--only`).
- Own checks on the final netlist: scan shift through all 16 chains,
  clock-gated share, SLVT share, the four-state check, and the power of the
  three workloads with extracted parasitics.

## Open

Every open item stands in signoff/pending with its figure.

- Size: 218,355 cells against about 51,000 planned and a bar of 153,000.
  The aligner (59,000), the Jacobi solver with the path estimator (124,000)
  and the covariance engine (24,000) are each several times their estimate.
- Timing after routing: clk_core misses setup by 382.7 ps and hold by 68.4
  ps (run flow_09). The routed wires load many drivers far beyond the
  placement estimate (slews up to 774 ps against 320), and that run had no
  repair after the tree. Run flow_10 adds a repair stage on global-route
  parasitics: setup at global route improves from -299.9 ps (TNS -72.5 ns)
  to -157.1 ps (TNS -13.3 ns), but hold repaired on placement parasitics
  reads -90.0 ps after the second global route, and that route brings back
  slews up to 729 ps at the hop SRAM wrappers. Run flow_10 was not routed
  in detail. The clock tree spreads clk_core over 217 to 936 ps, because
  each of up to three gating levels adds a gate and its own subtree.
- Detailed routing: the router was stopped after two iterations (16,215
  markers) to fit the session; a full route takes over two hours.
- The `rtl` check fails. In run flow_09 synthesis named flops `_NNN_`, so
  15,109 RTL registers had no partner. Synthesis now keeps register names
  (`rename -wire` ahead of flop mapping, run flow_10, 219,017 cells): a
  trial of the check on that run's database pairs 20,682 registers, but
  3,934 RTL registers and 2,683 netlist registers still have no partner,
  205 next states differ and 565 are undecided. The crossing entries in
  signoff/fulmar_dae.toml now name those registers as flow_10 builds them;
  crossings passes there.
- Static IR on the busiest windows with each accessed SRAM at 4 mW.
- The bypass stages are not yet held to their west and east columns.
- Mutant survivors: four of 30 over all modules and three of 20 in control
  still survive; doc/verification.rst gives the reason for each.

- Electrical: besides the slews, 8 scan ports met a flop with no buffer in
  run flow_09 (buffered from run flow_10 on), and `test_mode` reaches the
  reset synchronizers unbuffered.
- CI runs the full-size flow through placement (over an hour), far over
  the 20 minutes aimed at.

Figures in this file come from commit 530d309 for the bench, from runs
flow_07 to flow_09 (the RTL of commit c9d1f73) for the layout, from the
whole sign-off run of commit 65e6676 on run flow_09, and from run flow_10
for the global-route repair, unless a row says otherwise.
