# Fulmar-DAE

Fulmar-DAE is the delay and angle estimator of a Wi-Fi 7 location access
point. It takes a set of eight 160 MHz channel-estimate hops from four
antennas, aligns them into one 1.14 GHz aperture, builds an 8x8 smoothed
covariance, diagonalizes it by complex Jacobi rotations and returns up to four
path delays with their antenna-to-antenna phases. It is one flat block,
`fulmar_dae`, in the ASAP7 kit at 960 MHz, with ten `fakeram_256x128` SRAM
macros.

![Run flow_19 after its ECO, final](runs/layout_6_final.png)

Run flow_19 after its ECO, final database, cells without fill. The SRAM row is along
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
flow_19 after its ECO (the RTL of commit 740a8f7; the flow of commit
8b0e82e to the route, then the ECO stages of commit f4a668a): routed in
detail with no router marker, then judged by a whole run of the sign-off
command at commit f4a668a, 188.5 minutes on 10 jobs, whose last line is
`SIGNOFF FAIL fulmar_dae (not signed off): 24 passed; failed: sdc; open:
slack, clocks, electrical` (runs/flow_19_eco_signoff.rst), and by the
project's own checks. Setup, hold, slew, the clock wires of the path
estimator's register file, idle power and one class of view figures stay
open, each with its cause below. Since run flow_09 the outline is fixed,
the RTL has four changes with their reasons (see RTL freeze), the clock
structure has been redesigned (runs flow_11 to flow_19), the power grid
rebuilt (run flow_12), and the bypass stages are fixed in their columns
from placement on (run flow_18). Run flow_21 (the flow of commit 5281120,
rebuilt from an empty build folder) clones the register gates by place
before the chains are stitched, so the register file's clock nets no
longer loop; it is routed in detail with no marker and judged by the
flow's own extracted timing and the project's scripts, but neither its
ECO nor the command has run on it (runs/flow_21_gate_clones.rst).

| target | specification | measured | from |
|---|---|---|---|
| function | result words equal the bit-accurate model | all 12 bench runs pass, every result word equal | `make test`, commit 253c8f3 |
| throughput | fix within 26,000 cycles of the last tone | 25,813 cycles, worst of five back-to-back four-path sets | bench run `workload`, 253c8f3 |
| coverage | 90% of lines and branches | 99.3% lines, 98.0% branches | `signoff` coverage, 253c8f3 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff` mutants, 253c8f3 |
| gate-level simulation | every bench run passes on the synthesized and final netlists | 24 of 24 runs pass | `signoff` gatesim on run flow_19 after the ECO |
| size | about 51,000 cells estimated; planned size corrected to 205,000, bar 410,000 | 201,954 cells counted by the command, passes (units below) | `signoff` size on the synthesis of run flow_19 |
| die | at most 88,100 um2 | 374.112 x 235.440 um, 88,081 um2, fixed in the flow settings; 52.63% utilization after the repair on global routes | runs flow_11 and flow_19 |
| RTL against netlist | every register paired and equal | passes: every register paired and equal | `signoff` rtl on run flow_19 after the ECO |
| clock structure | at most two gates between root and register | 0 to 2 gates, every flop, with 776 register-gate clones by place; after the tree and its repair the clk_core registers spread 597.0 to 800.8 ps (325 ps in run flow_19); worst enable slack -30.2 ps (unit gates), +8.3 (register), -1.3 (SRAM) | `make clock-structure`, run flow_21 after the tree |
| clock-pin slew | at most 60 ps at TT | 41.5 ps worst after the tree (placement parasitics); routed, extracted, after the ECO: **101.3 ps, 82 pins over (open)**, in the path estimator's register file, whose gates' clock nets loop from the global route on (153 pins, 135.3 ps before the ECO); run flow_21 with gate clones, routed before any ECO: **71.9 ps, 10 pins over** | `make clock-structure`, run flow_19 after the tree and after the ECO, run flow_21 routed |
| port registers | within 5% of the period of the mean (52 ps clk_core, 62.5 ps clk_byp) | after the tree 35.0 ps (clk_core) and 37.6 ps (clk_byp); routed, extracted, after the ECO: **75.0 ps at SS over 211 clk_core port registers (open)**; clk_byp within its limit (43.7 ps by the project's script) | `signoff` clocks and `make clock-structure`, run flow_19 after the ECO |
| setup, slow corner, routed | met in every mode | **-155.2 ps in func and bist, 332 endpoints, TNS -8.53 ns (open)**; -176.2 ps and TNS -77.39 ns before the ECO; run flow_21, routed, before any ECO: -48.8 ps, TNS -0.63 ns (the flow's extracted report) | `signoff` slack on run flow_19 after the ECO; flow/final.tcl on run flow_21's route |
| hold, every corner, routed | met | **-32.7 ps at FF (55 endpoints), -21.5 ps at TT, -8.0 ps at SS (open)**, scan shift paths in the register file; -13.6 ps at FF before the ECO; run flow_21, routed, before any ECO: -48.0 ps at FF, TNS -2.81 ns | `signoff` slack on run flow_19 after the ECO; flow/final.tcl on run flow_21's route |
| slew, routed | at most 320 ps | **197 pins over at SS, worst 683.1 ps (open)**, in the path estimator's register file; 344 pins, worst 427.2 ps before the ECO | `signoff` electrical on run flow_19 after the ECO |
| bypass segments | each within its budget, one whole clk_byp cycle west to east | setup +160.5, +521.6 and +313.6 ps at SS, hold +20.9, +55.4 and +47.7 ps at FF | `make bypass-segments`, run flow_19 after the ECO |
| routing | no router marker, no open or short | passes every item: no marker, short or open, nothing outside the die; 1.819 m of signal wire | `signoff` routing, run flow_19 after the ECO |
| DRC | the kit's deck clean | passes on the 183 of 912 windows the command draws; 18 rules that stock blocks break too are not judged | `signoff` drc, run flow_19 after the ECO |
| LVS | no short, no open | passes: no short, no open net (metal and vias traced; the kit has no LVS deck) | `signoff` lvs, run flow_19 after the ECO |
| scan | every chain shifts | 16 chains, all pass on the final netlist (2,131 flops in the longest) | `check-scan-shift`, run flow_19 after the ECO |
| SLVT share | at most 35% of cells | 4.61% | `check-vt-share`, run flow_19 after the ECO |
| clock gating | at least 92% of clk_core flops, unit gates ahead of register gates | 99.81%, all 364 register gates below a unit gate | `check-clock-gates`, run flow_19 after the ECO |
| idle power | at most 15% of full load, clk_core cells at SS | **17.52% (open)**: 4.082 of 23.304 mW, 3.278 mW of it leakage at 100 C; 16.20% before the ECO | `power-workloads`, run flow_19 after the ECO (doc/power.rst) |
| ingest and alignment power | at most 45% of full load at SS | 29.45% (6.862 mW) | `power-workloads`, run flow_19 after the ECO |
| workload power | reported | 24.979 mW at TT (SRAM share an estimate); 23.304 mW clk_core cells at SS at full load | `signoff` power and `power-workloads`, run flow_19 after the ECO |
| static IR drop, average | at most 2.4% at full load | VDD 0.63% (4.42 mV), VSS 0.67% at the workload's 25.0 mW at TT, fed at the 40 bumps of each supply | `signoff` ir, run flow_19 after the ECO |
| static IR drop, busiest windows | at most 3% at 1.25 x the window's power | VDD 1.800% and 1.725%, VSS 1.901% and 1.732% at FF, passes; SRAMs at 4 / 0.2 mW, estimate | `check-ir-windows`, run flow_19 after the ECO |
| hand-off views | read back within 1% of the block's timing | abstract passes; every port figure within 1% but **`byp_out_data` clock-to-output, 94 ports at SS, worst 1.525% (open)**, the output pins' capacitance counted twice on short port nets | `make views`, run flow_19 after the ECO |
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
| `make eco` | extraction, clock drivers sized for the routed wires, repair on extracted parasitics, the whole design routed globally and then in detail again, a leakage swap on the routed wires, and the router's last markers against supply wires cleared by moving the cell at the marker and routing its nets again |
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
- On run flow_19 after its ECO (runs/flow_19_eco_signoff.rst), the
  command's design, bench, size, structure, coverage, equiv, mutants,
  gatesim, rtl, grid, drc, lvs, ir, crossings, parasitics, corners,
  power, exceptions, constrained, macros, placement, routing and goals
  checks pass; the project's static IR check on the busiest windows passes at FF
  (1.901% worst against 3%), the bypass bus's three segments meet setup
  and hold, and the clock-gate, SLVT, four-state and SRAM-enable checks
  pass.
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

- Setup and hold on the routed database (run flow_19 after its ECO):
  setup -155.2 ps at SS (332 endpoints, TNS -8.53 ns, from -176.2 ps and
  -77.39 ns before the ECO), hold -32.7 ps at FF on scan shift paths in the
  path estimator's register file, where launch and capture clocks of one
  register gate arrive 106 ps apart. The ECO repaired hold on the old
  wires' parasitics, and its full reroute changed them (runs/flow_19_eco.rst).
- Clocks after routing: 82 clock pins over 60 ps at TT (worst 101.3 ps) and
  the `clk_core` port registers 76.0 ps from the register mean on run
  flow_19 after its ECO. The register file's gates had their root buffers
  together at the file's centre, and their nets looped 40 to 50 um beyond
  their pins from the global route on (runs/flow_19_clock_routes.rst).
  Run flow_21 clones each wide register gate by place: 14 clock nets
  reach more than 20 um beyond their pins at global route, against 70
  (runs/flow_21_gate_clones.rst). Its `clk_core` port registers are 53.6
  ps from the register mean after the tree's repair, 1.6 ps over the
  limit, since the repair moved the register mean after the late port
  registers were placed on their taps.
- Skew between register gates of one unit sets the worst setup path on
  both routed runs: 125.5 ps (run flow_19 after its ECO) and 105 ps (run
  flow_21, sequencer to CORDIC in the path estimator).
- Slew: 197 pins over 320 ps at SS, worst 683.1 ps, in the register file.
- Idle power at SS is 17.52% of full load against 15%. The ECO's setup
  repair moved cells to faster flavours, and its leakage swap undid every
  round, since each cost 0.4 ps of WNS or more; its rule is stricter than
  the target needs (doc/power.rst).
- Views: the `byp_out_data` clock-to-output arcs read up to 1.525% late,
  since write_timing_model gives each output pin its port wire's
  capacitance, which the arcs of short port nets already include; long
  port nets need it (runs/flow_19_views_probe.rst).
- Scan outputs: the chains end where their last group of flops lies, and
  their port nets cross the die to the south edge; `scan_out[14]` reached
  a 1.2 ns transition at its pin at SS on run flow_19
  (runs/flow_19_views_probe.rst). The constraints now give output ports
  the cells' 320 ps limit, and on run flow_21 10 of the 16 `scan_out`
  ports miss it routed, worst 1,384.9 ps: the slew repair sizes the driver
  and does not split the wire to the port (runs/flow_21_gate_clones.rst).
  The command's electrical check reads the constraints' limits, so it will
  count these ports on the next judged run.
- The command's sdc check fails: in func and bist the scan ports carry
  the constraints' delay of 0 against their chain's clock, which the
  constraint check needs, and no port budget of the limits names them.
  The configuration now gives them a budget of zero both ways in those
  modes; an early run passed sdc with it (31 of 31 items), but the whole
  run has not been repeated (runs/flow_19_eco_signoff.rst).
- Run time: `make signoff` from an empty build folder has not run in one
  piece. Adding up the measured stages gives about 10.5 hours against
  the seven hours allowed for a rebuild (runs/make_signoff_time.rst).
- Mutant survivors: four of 30 over all modules and three of 20 in control
  still survive; doc/verification.rst gives the reason for each.
- CI takes about an hour against the 20 minutes aimed at: 61.7 minutes on
  a clean clone of commit 5281120 with an empty HOME, beside the flow's
  repair stage (synthesis, placement at full size and the early run are
  its chain).
- Run flow_21 has not had its ECO, views, power, IR or the command's run;
  its hold after routing (-48.0 ps at FF, TNS -2.81 ns) is worse than run
  flow_19's before its ECO (-13.6 ps): 346 endpoints, the worst at the hop
  SRAMs' inputs, whose clocks arrive up to 133 ps later routed than after
  the tree. Its 55 setup misses start mostly in the path estimator's
  sequencer, and its slew misses are in the register file's clone enable
  nets and at the scan ports.

Figures in this file come from the runs each row names: run flow_19 after
its ECO (RTL of commit 740a8f7, the flow of commit 8b0e82e to the route and
the ECO stages of commit f4a668a) judged at commit f4a668a, with the
clock-gate check of the commit that records it
(runs/flow_19_eco_signoff.rst); run flow_19 before its ECO judged at
commits b36c929 and 526769a (runs/flow_19_routed_checks.rst); the whole
sign-off run of commit 65e6676 on run flow_09 for the rows it names; run
flow_21 (the flow of commit 5281120 from an empty build folder, RTL of
commit 740a8f7) for the rows that name it, with the flow's own extracted
report and the project's scripts; and `make test` at commit 253c8f3 for
the bench. The layout picture is run
flow_19's final database after the ECO.
