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
routing, DRC and LVS checks, which pass every item
(runs/flow_19_routed_checks.rst). Its setup, hold, clock and electrical
figures below are from the project's own extraction of that database
before any ECO; the command's timing, clock and electrical checks last ran
on run flow_09 (RTL of commit c9d1f73, router stopped after two
iterations, runs/flow_09_signoff.rst), whose whole sign-off run is also
the source of the bench, coverage and gate-level rows. Since run flow_09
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
| gate-level simulation | every bench run passes on the synthesized and final netlists | 24 of 24 runs pass | `signoff` gatesim on run flow_09 |
| size | about 51,000 cells estimated; planned size corrected to 205,000, bar 410,000 | 218,355 cells, 201,048 without buffers and ties, passes (units below) | `signoff` size on the synthesis of run flow_09 |
| die | at most 88,100 um2 | 374.112 x 235.440 um, 88,081 um2, fixed in the flow settings; 52.63% utilization after the repair on global routes | runs flow_11 and flow_19 |
| RTL against netlist | every register paired and equal | every register paired, 0 differing, 91 undecided next states left to random runs; check passes on a placed database (**open** until a routed run) | trial of the `rtl` check, runs/rtl_register_pairing.rst |
| clock structure | at most two gates between root and register | 0 to 2 gates, every flop; worst enable slack -2.8 ps (unit gates), +17.3 (register), +6.3 (SRAM) | `make clock-structure`, run flow_13 |
| clock-pin slew | at most 60 ps at TT | 41.5 ps worst after the tree (placement parasitics); routed and extracted: **135.3 ps, 153 pins over (open)**, in the path estimator's register file, whose clock nets detour round a full M6 | `make clock-structure`, run flow_19 after the tree and routed |
| port registers | within 5% of the period of the mean (52 ps clk_core, 62.5 ps clk_byp) | after the tree 35.0 ps (clk_core) and 37.6 ps (clk_byp); routed and extracted: **96.9 ps (open)**, the `hop_in` registers behind a weak tap-chain buffer, and 51.8 ps | `make clock-structure`, run flow_19 after the tree and routed |
| setup, slow corner, routed | met in every mode | **clk_core WNS -176.2 ps, TNS -77.4 ns (open)**, clk_byp +126.9 ps; -37.7 ps after the setup repair on global routes, before the threshold-voltage swap | run flow_19 routed and extracted, no ECO (final stage's reports) |
| hold, fast corner, routed | met | **clk_core -13.6 ps, TNS -857 ps (open)**, clk_byp +8.3 ps, clk_reg +10.6 ps | run flow_19 routed and extracted, no ECO |
| routing | no router marker, no open or short | passes every item: no marker, short or open, nothing outside the die; 1.824 m of signal wire | `signoff` routing, run flow_19 before the ECO |
| DRC | the kit's deck clean | passes on the 183 of 912 windows the command draws; 18 rules that stock blocks break too are not judged | `signoff` drc, run flow_19 before the ECO |
| LVS | no short, no open | passes: no short, no open net (metal and vias traced; the kit has no LVS deck) | `signoff` lvs, run flow_19 before the ECO |
| scan | every chain shifts | 16 chains, all pass on the final netlist | `check-scan-shift`, run flow_09 |
| SLVT share | at most 35% of cells | 25.42% | `check-vt-share`, run flow_09 |
| clock gating | at least 92% of clk_core flops, unit gates ahead of register gates | 99.86% | `check-clock-gates`, run flow_09 |
| idle power | at most 15% of full load, clk_core cells at SS | **16.20% (open)**: 3.712 of 22.908 mW, 2.928 mW of it leakage at 100 C | `power-workloads`, run flow_19 before the ECO (doc/power.rst has run flow_09's) |
| ingest and alignment power | at most 45% of full load at SS | 28.35% (6.495 mW) | `power-workloads`, run flow_19 before the ECO |
| workload power | reported | 25.26 mW at TT (SRAMs 2.12 mW, estimate); 26.913 mW clk_core cells at SS | `signoff` power and `power-workloads`, run flow_09 |
| static IR drop, average | at most 2.4% at full load | 0.964%, fed over every M9 strap | `signoff` ir, run flow_09 |
| static IR drop, busiest windows | at most 3% at 1.25 x the window's power | VDD 1.785% and 1.721%, VSS 1.895% and 1.728% at FF, passes; SRAMs at 4 / 0.2 mW, estimate | `check-ir-windows`, run flow_19 before the ECO |
| hand-off views | read back within 1% of the block's timing | 2,142 of 2,144 port figures; **scan_out[15] and [2] miss (open)** | `make views`, run flow_09 |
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
| `make eco` | repair with extracted parasitics on the routed database, only the changed nets routed again (written, not yet run) |
| `make final` | final database, netlist, DEF, SPEF and reports, then the GDS |
| `make flow-ci` | the placed design with its floorplan and flow checks, and the floorplan check seen to fail on a bypass register moved out of its column |
| `make early` | `signoff run --early` on the placed database |
| `make own-checks` | clock gating, SLVT share and the four-state check |
| `make check-scan-shift` | shift simulation through every scan chain of the netlist |
| `make power-workloads` | power of the three workloads at SS and TT on the final netlist |
| `make check-sram-enable` | SRAM enables against accesses in the sustained run |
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

- Run flow_19 is routed in detail with no router violation, but neither
  the ECO stage nor the sign-off command has run on it, so routing, DRC,
  LVS, slack, clocks and electrical stand at run flow_09's figures. From
  its placement, run flow_19 took 28 minutes for the tree, 25 for global
  route, 52 for the repair on global routes and 50.5 for detailed route
  (33 GB), and synthesis and placement take about 35 more; the whole
  sign-off run took 198 minutes on run flow_09's unfinished route. Whether
  `make signoff` from an empty build folder fits in seven hours is not yet
  measured.
- Setup on run flow_19's routed and extracted database misses by 176.2 ps
  (TNS -77.4 ns) and hold by 13.6 ps. Before the threshold-voltage swap
  the setup repair on global routes had left -37.7 ps (TNS -268.5 ps),
  the worst paths set by skew between launch and capture inside the
  pencil solver (the clk_core registers spread over 325 ps after the
  tree). Slew exceeds 320 ps in the path estimator's register file and the
  Jacobi matrix (427.2 ps worst). The ECO stage that repairs on extracted
  parasitics has not yet run.
- The port registers are within their limits after the tree (run flow_19:
  late unit gates and late port registers hung higher up their chains,
  early ungated registers delayed; runs/flow_19_port_registers.rst), but
  only with placement parasitics; the unit-gate enables miss by 5.7 ps and
  the SRAM gates' by 8.7 ps there, and the root registers that launch the
  enables still wait for the leaf latency (design review, C1).
- Idle power at SS is 26.96% of full load against 15%, from SLVT leakage at
  100 C (run flow_09). Power recovery in run flow_13 cut leakage at the
  slow corner by 7.1% (6.062 to 5.630 mW). The threshold-voltage swap by
  slack that replaces it took leakage from 5.988 to 3.617 mW for 5.8 ps of
  setup on run flow_15's tree database (runs/flow_15_bypass_columns.rst).
  A repair after the swap in the same session stops with EST-0104 (run
  flow_18), so the swap now ends the repair on global routes. In run
  flow_19 it took leakage from 6.04 to 3.37 mW, but the slack its later
  rounds read was wrong, and the database reads WNS -161.7 ps after it
  against -49.2 ps before (runs/flow_19_port_registers.rst). The swap now
  estimates the parasitics again before each round, which gave the true
  slack in a one-round trial; no flow run has used it yet. The workloads have not
  been simulated on a newer netlist.
- Static IR on the busiest windows: VDD 7.45% and 10.16% at FF against 3%
  on run flow_09's grid, whose VDD bumps stood off the VDD straps. The grid
  of run flow_12 has M8 and M9 every 25 um and every bump on its own
  supply's crossing; not yet measured.
- The `rtl` check passes on a placed database of the current RTL but has not
  run on a routed one; 91 next states are left undecided to random runs.
- The views read back within 1% except at two scan outputs of run flow_09.
- The bypass stages are held in their west and east columns, and the
  floorplan check holds them there. Runs flow_15 and flow_17 overflowed
  global route because the stage registers went into their columns only
  after global placement, whose kept buffers ran each bypass wire to the
  middle of the die and back; fixed at their pins through placement (run
  flow_18), global route converges with no overflow
  (runs/flow_18_stages_at_their_pins.rst). On run flow_19's repaired
  global routes its three segments meet setup by 31.7, 587.8 and 299.6 ps;
  not yet on extracted parasitics.
- Mutant survivors: four of 30 over all modules and three of 20 in control
  still survive; doc/verification.rst gives the reason for each.
- CI takes about an hour against the 20 minutes aimed at.

Figures in this file come from the whole sign-off run of commit 65e6676 on
run flow_09 for the routed rows, from `make test` at commit 253c8f3 for the
bench, and from runs flow_11, flow_13 (commit 740a8f7), flow_15 to flow_17
(commits eb70780 to c01d4c8) and flow_18 and flow_19 (commits d1c425d to
8b0e82e) for the clock structure and the flow changes, unless a row says
otherwise.
