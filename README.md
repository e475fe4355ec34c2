# Fulmar-DAE

Fulmar-DAE is the delay and angle estimator of a Wi-Fi 7 location access
point. It takes a set of eight 160 MHz channel-estimate hops from four
antennas, aligns them into one 1.14 GHz aperture, builds an 8x8 smoothed
covariance, diagonalizes it by complex Jacobi rotations and returns up to four
path delays with their antenna-to-antenna phases. It is one flat block,
`fulmar_dae`, in the ASAP7 kit at 960 MHz, with ten `fakeram_256x128` SRAM
macros.

![Run flow_19, routed](runs/layout_6_3_route.png)

Run flow_19 after detailed route, cells without fill. The SRAM row is along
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

The block is not signed off. The last routed database is that of run
flow_19 (the RTL of commit 740a8f7, the flow of commit 8b0e82e): routed in
detail with no router violation, then judged by the sign-off command's
routing, DRC and LVS checks, which pass every item, and by its netlist,
layout, timing and power checks, of which all pass but slack and
electrical (runs/flow_19_routed_checks.rst). The ECO stage that is to
repair that database on its extracted parasitics has repaired it and
routed it globally, but its detailed route has not yet run
(runs/flow_19_eco.rst). The clock, sdc, constraint, exception and
average-IR checks of the command last ran on run flow_09 (RTL of commit
c9d1f73, router stopped after two iterations, runs/flow_09_signoff.rst). Since run flow_09
the outline is fixed, the RTL has four changes with their reasons (see RTL
freeze), the clock structure has been redesigned (runs flow_11 to
flow_19), the power grid rebuilt (run flow_12), and the bypass stages are
fixed in their columns from placement on (run flow_18).

| target | specification | measured | from |
|---|---|---|---|
| function | result words equal the bit-accurate model | all 12 bench runs pass, every result word equal | `make test`, commit 253c8f3 |
| throughput | fix within 26,000 cycles of the last tone | 25,813 cycles, worst of five back-to-back four-path sets | bench run `workload`, 253c8f3 |
| coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | `signoff` coverage, 253c8f3 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff` mutants, 253c8f3 |
| gate-level simulation | every bench run passes on the synthesized and final netlists | 24 of 24 runs pass | `signoff` gatesim on run flow_19 before the ECO |
| size | about 51,000 cells estimated; planned size corrected to 205,000, bar 410,000 | 218,355 cells, 201,048 without buffers and ties, passes (units below) | `signoff` size on the synthesis of run flow_09 |
| die | at most 88,100 um2 | 374.112 x 235.440 um, 88,081 um2, fixed in the flow settings; 52.63% utilization after the repair on global routes | runs flow_11 and flow_19 |
| RTL against netlist | every register paired and equal | passes: every register paired and equal; 100 of 69,088 compare points rest on 20,000 random cycles | `signoff` rtl on run flow_19 before the ECO |
| clock structure | at most two gates between root and register | 0 to 2 gates, every flop; worst enable slack -2.8 ps (unit gates), +17.3 (register), +6.3 (SRAM) | `make clock-structure`, run flow_13 |
| clock-pin slew | at most 60 ps at TT | 41.5 ps worst after the tree (placement parasitics); routed and extracted: **135.3 ps, 153 pins over (open)**, in the path estimator's register file, whose clock nets detour round a full M6 | `make clock-structure`, run flow_19 after the tree and routed |
| port registers | within 5% of the period of the mean (52 ps clk_core, 62.5 ps clk_byp) | after the tree 35.0 ps (clk_core) and 37.6 ps (clk_byp); routed and extracted: **96.9 ps (open)**, the `hop_in` registers behind a weak tap-chain buffer, and 51.8 ps | `make clock-structure`, run flow_19 after the tree and routed |
| setup, slow corner, routed | met in every mode | **-176.2 ps in func and bist, 1,599 endpoints, TNS -77.39 ns (open)**; -37.7 ps after the setup repair on global routes, before the threshold-voltage swap; the ECO's repair read -38.0 ps on the old wires, not yet routed | `signoff` slack on run flow_19 before the ECO; runs/flow_19_eco.rst |
| hold, every corner, routed | met | **-13.6 ps at FF (183 endpoints), -9.9 ps at SS, -8.2 ps at TT (open)** | `signoff` slack on run flow_19 before the ECO |
| slew, routed | at most 320 ps | **344 pins over at SS, worst 427.2 ps (open)**, in the path estimator's register file | `signoff` electrical on run flow_19 before the ECO |
| bypass segments | each within its budget, one whole clk_byp cycle west to east | setup +126.9, +523.9 and +328.1 ps at SS, hold +29.8, +55.8 and +35.8 ps at FF | `make bypass-segments`, run flow_19 before the ECO |
| routing | no router marker, no open or short | passes every item: no marker, short or open, nothing outside the die; 1.824 m of signal wire | `signoff` routing, run flow_19 before the ECO |
| DRC | the kit's deck clean | passes on the 183 of 912 windows the command draws; 18 rules that stock blocks break too are not judged | `signoff` drc, run flow_19 before the ECO |
| LVS | no short, no open | passes: no short, no open net (metal and vias traced; the kit has no LVS deck) | `signoff` lvs, run flow_19 before the ECO |
| scan | every chain shifts | 16 chains, all pass on the final netlist | `check-scan-shift`, run flow_09 |
| SLVT share | at most 35% of cells | 25.42% | `check-vt-share`, run flow_09 |
| clock gating | at least 92% of clk_core flops, unit gates ahead of register gates | 99.86% | `check-clock-gates`, run flow_09 |
| idle power | at most 15% of full load, clk_core cells at SS | **16.20% (open)**: 3.712 of 22.908 mW, 2.928 mW of it leakage at 100 C | `power-workloads`, run flow_19 before the ECO (doc/power.rst) |
| ingest and alignment power | at most 45% of full load at SS | 28.35% (6.495 mW) | `power-workloads`, run flow_19 before the ECO |
| workload power | reported | 24.848 mW at TT (SRAM share an estimate); 22.908 mW clk_core cells at SS at full load | `signoff` power and `power-workloads`, run flow_19 before the ECO |
| static IR drop, average | at most 2.4% at full load | 0.964%, fed over every M9 strap | `signoff` ir, run flow_09 |
| static IR drop, busiest windows | at most 3% at 1.25 x the window's power | VDD 1.785% and 1.721%, VSS 1.895% and 1.728% at FF, passes; SRAMs at 4 / 0.2 mW, estimate | `check-ir-windows`, run flow_19 before the ECO |
| hand-off views | read back within 1% of the block's timing | abstract passes; every port figure within 1% but **`byp_out_data` clock-to-output, 53 ports at SS, worst 1.64% (open)** | `make views`, run flow_19 before the ECO |
| delay accuracy | stated in the specification | common delay offset 143 ps rms at 30 dB, down from 408 ps | runs/accuracy_study.rst |

The SRAM power in these figures rests on the typical-only SRAM model, so
it is an estimate; the ratios count standard cells only.

## Size

The requirements estimated about 51,000 cells. The first synthesis at two
covariance lanes counted about 205,000 without buffers and ties, with
every unit's function as specified, so the planned size is 205,000 and the
bar 410,000. The synthesis of runs flow_12 and flow_13 (commit 253c8f3
and its flow, and commit 740a8f7) counts, by unit:

| unit | estimate | synthesized |
|---|---|---|
| aligner | 9,000 | 59,410 |
| pencil solver with path estimator | 25,000 | 123,252 |
| covariance engine (two lanes) | 9,000 | 24,471 |
| hop store | 4,000 | 3,811 |
| bypass | 3,500 | 2,313 |
| aperture store | 1,200 | 2,070 |
| result_tx | 500 | 1,693 |
| hop ingest | 1,500 | 800 |
| register block and its core port | 1,500 | 747 |
| stitcher | 600 | 315 |
| memory BIST | 1,500 | 210 |
| top level, resets and synchronizers | | 76 |
| total | 57,300 | 219,168 |

The aligner's CORDIC and correlator, the Jacobi rotators and the path
estimator's pipelined multipliers are each several times their estimate,
because they are pipelined for 960 MHz at full width.

## Outline

The outline was derived once, at the RTL freeze, from the synthesized area
at 48% starting utilization and 1.6:1 (run flow_06), and is fixed in
flow/settings.tcl: a core of 369.792 x 231.120 um and a die of 374.112 x
235.440 um (88,081 um2) with a 2.16 um margin. Runs flow_11 to flow_19 use
it, with 52.63% utilization after the repair on global routes in run flow_19.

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

## Test command

    make test

It runs the `signoff` command on the RTL (`signoff run
signoff/fulmar_dae.toml --only lock,design,bench,coverage,mutants`), every unit
testbench under tests/unit/, and the top-level bench at three and four
covariance lanes (tests/lanes/). CI (`.ci/run`) runs `make test` side by
side with the flow through placement and its floorplan and constraint
checks (`make flow-ci`), then `signoff run --early` on the placed database
(`make early`, about 14 minutes). The flow at full size keeps CI near an
hour, over the 20 minutes aimed at.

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
| `make grt` | scan port buffers, then slew, capacitance, setup and hold repair on global-route parasitics, each rerouted incrementally, and last a threshold-voltage swap by slack for leakage |
| `make route` | fill, then detailed route (`ROUTE_END_ITERATION=1` stops the router after two iterations, as in run flow_09) |
| `make eco` | extraction, clock drivers sized for the routed wires, repair on extracted parasitics, the whole design routed globally and then in detail again, and a leakage swap on the routed wires (its detailed route not yet run to the end) |
| `make final` | final database, netlist, DEF, SPEF and reports, then the GDS |
| `make flow-ci` | the placed design with its floorplan and flow checks, and the floorplan check seen to fail on a bypass register moved out of its column |
| `make early` | `signoff run --early` on the placed database |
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
| `make signoff` | every stage to GDS, the whole sign-off run and the own checks on the final netlist |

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
  change, on the fixed outline.
- Size: 201,048 cells without buffers and ties against the bar of 410,000.
- The clock structure: at most two gates between a root and any register,
  the tree balanced across gating levels, every gate placed by query at
  its sinks or at its SRAM's clock pin; after the tree all clock-pin slews
  are under 60 ps at TT and the port registers of every interface within
  their limit of the mean (run flow_19, placement parasitics).
- On run flow_19 routed (runs/flow_19_routed_checks.rst), the command's
  routing, DRC, LVS, rtl, gatesim, equiv, structure, crossings, placement,
  macros, grid, power, parasitics and corners checks pass; the project's
  static IR check on the busiest windows passes at FF (1.895% worst
  against 3%), and the bypass bus's three segments meet setup and hold.
- The whole sign-off run on run flow_09 (runs/flow_09_signoff.rst): design,
  bench, coverage, mutants, gatesim, structure, equiv, placement, grid,
  crossings, macros, power, ir, exceptions, sdc, constrained and the
  fix-latency goal pass.
- Own checks: scan shift through all 16 chains, clock-gated share, SLVT
  share, the four-state check, SRAM enables, workload power at SS and TT,
  the busiest-window IR check, the clock structure report and the
  hand-off views with their read-back.
- Integration notes (doc/integration.rst) and the workload power document
  (doc/power.rst).

## Open

Every open item stands in signoff/pending with its figure.

- Setup and hold on the routed database (run flow_19): setup -176.2 ps,
  hold -13.6 ps. Before the threshold-voltage swap on global routes, the
  repair there had left -37.7 ps; the swap's later rounds cost the rest
  (run flow_20 measured each round, and only the first is kept now). The
  ECO stage repaired setup to -38.0 ps and hold to +10.0 ps on the old
  wires' parasitics and routed the design globally with no overflow, but
  two earlier attempts at its detailed route failed (DRT-1231 in an
  incremental route; a route from old and new guides together that had
  not converged after five iterations), and the route from the new global
  route has not yet run (runs/flow_19_eco.rst).
- Clocks after routing: 153 clock pins over 60 ps at TT (worst 135.3 ps),
  where the path estimator's register file fills M6 and its gates' root
  nets detour to the die's edge; the `hop_in` port registers 96.9 ps from
  the register mean, behind a BUFx3 on their tap chain. The ECO sizes
  such drivers; a detoured wire needs room on M6 or a clock route ahead
  of the signals (plan, Clocking).
- Slew: 344 pins over 320 ps at SS in the register file; the ECO's
  repair_design buffered 198 nets, not yet routed.
- Idle power at SS is 16.20% of full load against 15% (run flow_19, down
  from 26.96% in run flow_09 by the swap from SLVT to LVT); the ECO's
  leakage swap on the routed wires has not yet run.
- Views: the `byp_out_data` clock-to-output arcs differ from the block's
  timing by up to 1.64%; the cause is not yet found.
- The command's clocks, sdc, constrained, exceptions and ir checks have
  not run on a routed database since run flow_09; the routing, DRC and
  LVS checks have not run on an ECO database.
- Run time: from placement, run flow_19 took 28 minutes for the tree, 25
  for global route, 52 (62 in run flow_20) for the repair on global
  routes and 50.5 for detailed route; the ECO's repair and global route
  30 minutes, and its detailed route, if it runs as the route stage did,
  about 50 more; synthesis and placement take about 35. The command's
  checks took 46 minutes for routing, DRC and LVS and 61 minutes for the
  netlist, layout, timing and power checks on 8 jobs, and run flow_09's
  constraint audit over two hours. `make signoff` from an empty build
  folder has not been timed, and likely exceeds seven hours.
- Mutant survivors: four of 30 over all modules and three of 20 in control
  still survive; doc/verification.rst gives the reason for each.
- CI takes about an hour against the 20 minutes aimed at.

Figures in this file come from the runs each row names: run flow_19 (the
flow of commit 8b0e82e, RTL of commit 740a8f7) judged at commits
b36c929 and 526769a (runs/flow_19_routed_checks.rst), the whole sign-off
run of commit 65e6676 on run flow_09 for the rows it names, and `make
test` at commit 253c8f3 for the bench.
