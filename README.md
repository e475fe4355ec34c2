# Fulmar-DAE

Fulmar-DAE is the delay and angle estimator of a Wi-Fi 7 location access
point. It takes a set of eight 160 MHz channel-estimate hops from four
antennas, aligns them into one 1.14 GHz aperture, builds an 8x8 smoothed
covariance, diagonalizes it by complex Jacobi rotations and returns up to four
path delays with their antenna-to-antenna phases. It is one flat block,
`fulmar_dae`, in the ASAP7 kit at 960 MHz, with ten `fakeram_256x128` SRAM
macros.

![Placed block, run flow_06](runs/layout_placed.png)

The placed block of run flow_06 (the RTL of commit c9d1f73). The SRAM row
is along the north edge; cells are coloured by unit: aligner blue, pencil solver magenta,
covariance engine green, SRAM stores yellow, result_tx pink, register block
brown, bypass red.

The specification is [doc/plan.rst](doc/plan.rst) with its unit sections in
doc/plan/. The port and register behaviour is in
[doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), the test plan in
[doc/verification.rst](doc/verification.rst) and the project's own checks in
[doc/own_checks.rst](doc/own_checks.rst). Runs are recorded in
[runs/index.rst](runs/index.rst).

## Targets and results

The block is not signed off. The flow ends at detailed placement; no clock
tree, routing or GDS has been built yet.

| target | specification | measured | from |
|---|---|---|---|
| function | result words equal the bit-accurate model | all 12 bench runs pass, every result word equal | `make test`, commit dad1d13 |
| throughput | fix within 26,000 cycles of the last tone | 25,813 cycles, worst of five back-to-back four-path sets | bench run `workload`, dad1d13 |
| coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | `signoff` coverage, dad1d13 |
| mutants | 26 of 30, 14 of 20 in control | **25 of 30 (open)**, 17 of 20; the survivors change only redundant or clock-gate enable logic | `signoff` mutants, dad1d13 |
| size | about 51,000 cells; at most 153,000 synthesized | **218,355 cells (open)** | synthesis of dad1d13 |
| placed timing, slow corner | WNS within 5% of the period | clk_core +6.2 ps, clk_byp +263.7 ps, TNS 0 (ideal clocks) | run flow_06, c9d1f73 |
| timing in every mode, SS and FF | met after routing | **not run (open)** | |
| SLVT share | at most 35% of cells | 26.7% placed; 32.8% at synthesis | run flow_06 |
| clock gating | at least 92% of clk_core flops, unit gates ahead of register gates | 99.86%, all 390 register-level gates below a unit-level gate | `check_clock_gates`, synthesis of dad1d13 |
| no unknown control output after reset | none | none on the RTL and the synthesized netlist | `check_xprop` |
| idle power | at most 15% of full load | **not measured (open)** | |
| ingest and alignment power | at most 45% of full load | **not measured (open)** | |
| SRAM enables | none without an access in the sustained run | 0 idle enables; every set has exactly its required accesses | `check_sram_enable`, RTL workload run at 24ca0fa |
| static IR drop | at most 3% at 1.25 x full load | **not run (open)** | |

## Outline

At 48% starting utilization and 1.6:1, the synthesized area of the current
RTL (run flow_06) gives a core of 369.8 x 231.1 um (85,466 um2) and a die of
374.1 x 235.4 um (88,081 um2) with a 2.16 um margin. No routed block exists
yet, so the routed die area is not measured; the outline is not fixed.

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
| `make flow-ci` | the placed design with its floorplan and flow checks |
| `make early` | `signoff run --early` on the placed database |
| `make own-checks` | clock gating, SLVT share and the four-state check |
| `make check-sram-enable` | SRAM enables against accesses in the sustained run |
| `make picture` | the layout picture of the placed block |
| `make cases` | the bench vectors, from the model |
| `make signoff` | the whole sign-off run |

Every result is rebuilt from committed files by these commands; build/ holds
only generated files.

## Closed

- Specification, interface specification, design review table and test
  plan; the bit-accurate model (model/) with accuracy figures in each unit
  section.
- Full RTL of every unit, hand-written and pipelined for 960 MHz, with
  `LANES` = 2 chosen from the measured count (runs/lanes.rst).
- Top-level bench of twelve runs, self-checking against the model, with
  coverage passing; unit testbenches bit-exact against the unit models.
- Constraints for the func, shift and bist modes; the flow to a placed
  database with the floorplan of the plan; placed slow-corner timing within
  5% of the period.

## Open

Every open item stands in signoff/pending with its figure.

- Size: 218,355 cells against about 51,000 planned and a bar of 153,000.
  The aligner (59,000), the Jacobi solver with the path estimator (124,000)
  and the covariance engine (24,000) are each several times their estimate.
- Clock tree, routing, GDS and the whole sign-off run in every mode and
  corner; hold is not timed yet.
- Scan chains are swapped but not stitched; the scan shift simulation is not
  written yet.
- Power of the three workloads and static IR on the busiest windows.
- The bypass stages are not yet held to their west and east columns; both
  were placed at the east edge in runs flow_05 and flow_06.
- A trial global route after placement overflows on 3,547 gcells (run
  flow_06), so congestion must be worked before routing.
- Six reset-synchronizer input pins miss the slew limit after placement.
- Mutants: 25 of 30 caught against 26. The survivors are listed with the
  reason no port test sees them in doc/verification.rst.

Figures in this file come from commit dad1d13 for the bench and from
run flow_06 (the RTL of commit c9d1f73) for the layout, unless a row says
otherwise.
