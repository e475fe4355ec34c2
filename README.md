# Fulmar-DAE

Fulmar-DAE is the delay and angle estimator of a Wi-Fi 7 location access
point. It takes a set of eight 160 MHz channel-estimate hops from four
antennas, aligns them into one 1.14 GHz aperture, builds an 8x8 smoothed
covariance, diagonalizes it by complex Jacobi rotations and returns up to four
path delays with their antenna-to-antenna phases. It is one flat block,
`fulmar_dae`, in the ASAP7 kit at 960 MHz, with ten `fakeram_256x128` SRAM
macros.

![Run flow_23, final](runs/layout_flow_23_final.png)

Run flow_23's final database (the fix stage after run flow_22's ECO),
cells without fill; run flow_24 changed the flavour of four cells and no
placement. The SRAM row is along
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

The block is not signed off. The RTL changed at commit 8cc9ba5 (three
mends with their failing tests, see RTL freeze), after every layout run
that this file reports: each layout figure below is from the RTL before
it. Run flow_25 (runs/flow_25_mended_rtl.rst) took the mended RTL from an
empty build folder through global route and the setup and hold repair on
global routes (setup -24.6 ps at the stage's end, hold +10.0 ps after its
hold repair, on global-route parasitics; picture runs/layout_flow_25_grt.png);
it has no detailed route, ECO, final database or sign-off run, and its
figures are given only where a row says so. The function, coverage and
mutant rows are from `make test` at commit 729c907 on the mended RTL.

The table below is from the last routed
database that the command judged in a whole run: run flow_21 after its ECO (the RTL of commit 740a8f7; the flow of commit
5281120 to the route, rebuilt from an empty build folder, then the ECO
stages of commit 8a6605b): routed in detail with no router marker, then
judged by `make signoff` at commit 8a6605b: the command's whole run on 10
jobs, 3 h 55 min, beside the project's own checks, whose last line is
`SIGNOFF FAIL fulmar_dae (not signed off): 24 passed; failed: sdc,
record; open: slack, clocks, electrical` (runs/flow_21_signoff.rst). On
that run setup, hold, slew, clock-pin slew and the `clk_core` port
registers, idle power and one class of view figures were open; the views
have since passed on run flow_22 and setup and hold on run flow_24,
while slew, the clocks, the sdc audit and idle power stay open, each
with its cause below. Since run flow_09 the
outline is fixed, the RTL has four changes with their reasons (see RTL
freeze), the clock structure has been redesigned (runs flow_11 to
flow_21), the power grid rebuilt (run flow_12), the bypass stages are
fixed in their columns from placement on (run flow_18), the register
gates are cloned by place so that the register file's clock nets no longer
loop (run flow_21), and the ECO splits long output-port wires by buffer
chains (runs/flow_21_eco.rst). A second ECO on the same route, run
flow_22 (the ECO scripts of commit 7306de8, the constraints of commit
93d8c52), also splits the long wires into the SRAM inputs and repairs to
25 ps margins; its figures, from the flow's own reports and the command's
timing groups where they finished, are under Open (runs/flow_22_eco.rst).
The fix stage (commit 24b12ad and flow/eco_swap.tcl) then ran on run
flow_22's ECO database as runs flow_23 and flow_24: a small repair with
only the changed nets routed globally again, then flavour swaps on the
routed wires; its figures by the command's slack and electrical groups
and the own checks are under Open and Closed (runs/flow_23_fix.rst,
runs/flow_24_swap.rst). The table stays that of run flow_21's whole run
until a whole run judges a newer database.

| target | specification | measured | from |
|---|---|---|---|
| function | result words equal the bit-accurate model | all 12 bench runs pass, every result word equal | `make test`, commit 729c907 |
| throughput | fix within 26,000 cycles of the last tone, at up to six sweeps (the reset CTRL), each further sweep adding 946 cycles; from the transfer of the set's last tone to the transfer of its last result word, with res_ready high | 25,813 cycles, worst of five back-to-back four-path sets | bench run `workload`, 729c907 |
| coverage | 90% of lines and branches | 99.6% lines, 98.5% branches | `signoff` coverage, 729c907 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff` mutants, 729c907 |
| gate-level simulation | every bench run passes on the synthesized and final netlists | 24 of 24 runs pass | `signoff` gatesim, run flow_21 after the ECO |
| size | about 51,000 cells estimated; planned size corrected to 205,000, bar 410,000 | 202,266 cells counted by the command, passes (units below from run flow_21) | `signoff` size on the synthesis of run flow_25 |
| die | at most 88,100 um2 | 374.112 x 235.440 um, 88,081 um2, fixed in the flow settings; 53.48% utilization after the repair on global routes | runs flow_11 and flow_21 |
| RTL against netlist | every register paired and equal | passes: every register paired and equal | `signoff` rtl, run flow_21 after the ECO |
| clock structure | at most two gates between root and register | 0 to 2 gates, every flop, with 776 register-gate clones by place; routed, extracted, after the ECO the clk_core registers spread 558.1 to 805.2 ps; worst enable slack **-65.6 ps (unit gates, hop store)**, +22.9 (register), -26.3 (SRAM) | `make clock-structure`, run flow_21 after the ECO |
| clock-pin slew | at most 60 ps at TT | **84.6 ps, 8 of 22,264 pins over (open)**: two registers of the path estimator's register file on one clone's leaf net and six hop store registers on two wire buffers; run flow_19 after its ECO 101.3 ps, 82 pins | `signoff` clocks and `make clock-structure`, run flow_21 after the ECO |
| port registers | within 5% of the period of the mean (52 ps clk_core, 62.5 ps clk_byp) | **clk_core 131.9 ps at SS, 81.4 ps at TT, 53.8 ps at FF from the mean (open)**, 8 of 211 port registers over at SS, the worst an aperture store register (the project's script: 61.5 ps from the register mean); clk_byp within its limit (55.0 ps by the project's script) | `signoff` clocks and `make clock-structure`, run flow_21 after the ECO |
| setup, slow corner, routed | met in every mode | **-101.9 ps in func and bist, 93 endpoints, TNS -2.29 ns (open)**, the BIST select to hop SRAM 6's write data; the ECO's repair reached +0.011 ps on the route's wires, and its full route made new ones (-48.8 ps before the ECO) | `signoff` slack, run flow_21 after the ECO |
| hold, every corner, routed | met | **-52.1 ps at SS (52 endpoints), -33.3 ps at TT, -21.3 ps at FF (open)**, a scan link from the path estimator's projector into the stitcher; -48.0 ps at FF and TNS -2.81 ns before the ECO | `signoff` slack, run flow_21 after the ECO |
| slew, routed | at most 320 ps | **241 pins over at SS (64 at TT, 69 at FF), worst 547.1 ps (open)**, the select nets of the hop SRAM wrappers; every `scan_out` port within the limit (10 over, worst 1,384.9 ps, before the ECO's buffer chains) | `signoff` electrical, run flow_21 after the ECO |
| bypass segments | each within its budget, one whole clk_byp cycle west to east | setup +148.1, +470.2 and +293.8 ps at SS, hold +8.7, +57.4 and +51.5 ps at FF | `make bypass-segments`, run flow_21 after the ECO |
| routing | no router marker, no open or short | passes every item: no marker, short or open, nothing outside the die; 1.788 m of signal wire | `signoff` routing, run flow_21 after the ECO |
| DRC | the kit's deck clean | passes on the 183 of 912 windows the command draws; 18 rules that stock blocks break too are not judged | `signoff` drc, run flow_21 after the ECO |
| LVS | no short, no open | passes: no short, no open net (metal and vias traced; the kit has no LVS deck) | `signoff` lvs, run flow_21 after the ECO |
| scan | every chain shifts | 16 chains, all pass on the final netlist (2,337 flops in the longest) | `check-scan-shift`, run flow_21 after the ECO |
| SLVT share | at most 35% of cells | 13.83% | `check-vt-share`, run flow_21 after the ECO |
| clock gating | at least 92% of clk_core flops, unit gates ahead of register gates | 99.81% | `check-clock-gates`, run flow_21 after the ECO |
| idle power | at most 15% of full load, clk_core cells at SS | **21.31% (open)**: 5.563 of 26.101 mW, 4.722 mW of it leakage at 100 C, 3.197 mW in SLVT cells | `power-workloads`, run flow_21 after the ECO (doc/power.rst) |
| ingest and alignment power | at most 45% of full load at SS | 33.04% (8.623 mW) | `power-workloads`, run flow_21 after the ECO |
| workload power | reported | 28.293 mW of cells at TT at full load, SRAMs 2.210 mW (estimate); 26.101 mW clk_core cells at SS | `power-workloads`, run flow_21 after the ECO |
| static IR drop, average | at most 2.4% at full load | VDD 0.67% (4.69 mV), VSS 0.68% (4.78 mV), fed at the 40 bumps of each supply | `signoff` ir, run flow_21 after the ECO |
| static IR drop, busiest windows | at most 3% at 1.25 x the window's power | open: at TT, FF and SS on run flow_25's global-routed database, SS worst, VDD 2.284%, VSS 2.148% (alignment window), passes; no routed final database judged at SS yet (run flow_21's routed figures, VSS 2.279%, are at FF alone); SRAMs at 4 / 0.2 mW, estimate | `check-ir-windows`, run flow_25 after the setup repair on global routes |
| hand-off views | read back within 1% of the block's timing | abstract passes; **152 `byp_out_data` clock-to-output figures at SS outside 1%, worst 1.989% (open)**, the output pins' capacitance counts the port wire twice; a probe without it leaves 3, the `scan_out` ports without a buffer chain | `make views`, run flow_21 after the ECO |
| delay accuracy | stated in the specification | common delay offset 143 ps rms at 30 dB, down from 408 ps, over the 184 of 200 random four-path channels whose paths matched: delays 5 to 160 ns at least 8 ns apart, amplitudes 0.3 to 1.0 (one at 1.0), angles -60 to +60 degrees, random hop carrier phases, hop timing offsets within +/-1 ns, peak 1,800, SNR against the mean power of the noiseless response (specification, Aligner, Delay accuracy) | runs/accuracy_study.rst |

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
- 8cc9ba5: the block exponent also compares R(7,7), which arrives in the
  exponent cycle; the register side's configuration toggle is cleared only
  by its own reset; status arrivals are ignored for four `clk_reg` cycles
  after a register reset. Each has a part of a bench run (`stalls`,
  `reset_core`, `reset_reg`) that fails on the RTL before it and passes
  after (doc/verification.rst, Runs).

## Test command

    make test

It runs the `signoff` command on the RTL (`signoff run
signoff/fulmar_dae.toml --only lock,design,bench,coverage,mutants`), every unit
testbench under tests/unit/, and the top-level bench at three and four
covariance lanes (tests/lanes/). CI (`.ci/run`) runs `make test` side by
side with the flow through placement and its floorplan and constraint
checks (`make flow-ci`), then the scan stitch and `signoff run --early` on
the stitched database (`make early`, about 14 minutes). The flow at full size keeps CI near an
hour, over the 20 minutes aimed at: 49.8 minutes for `.ci/run` on a clean
clone of commit 729c907 with an empty HOME, beside run flow_25.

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
| `make markers` | the detailed route's last markers against supply wires cleared by moving the cell at the marker and routing its nets again |
| `make fix` | on the detailed route (`FIX_FROM=eco`: on the ECO's database): clock drivers sized for the routed wires, repair of slew, setup and hold on extracted parasitics, buffer chains on long output-port and SRAM-input wires, new and resized cells legalized around locked ones, only their nets routed globally again, then the detailed route from the kept guides and its last markers cleared; last, setup misses repaired by flavour swaps alone on the routed wires |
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
  change, on the fixed outline.
- Size: 201,048 cells without buffers and ties against the bar of 410,000.
- The clock structure: at most two gates between a root and any register,
  the tree balanced across gating levels, every gate placed by query at
  its sinks or at its SRAM's clock pin; after the tree all clock-pin slews
  are under 60 ps at TT and the port registers of every interface within
  their limit of the mean (run flow_19, placement parasitics).
- On run flow_21 after its ECO (runs/flow_21_signoff.rst), the command's lock, size, design, structure, bench, coverage, equiv, mutants, gatesim, drc, rtl, power, parasitics, corners, placement, crossings, lvs, exceptions, constrained, grid, ir, macros, routing and goals checks pass;
  the bypass bus's three segments meet setup
  and hold, and the clock-gate, SLVT, four-state, scan-shift and
  SRAM-enable checks pass. Every `scan_out` port is within the output
  slew limit after the ECO's buffer chains.
- The whole sign-off run on run flow_09 (runs/flow_09_signoff.rst): design,
  bench, coverage, mutants, gatesim, structure, equiv, placement, grid,
  crossings, macros, power, ir, exceptions, sdc, constrained and the
  fix-latency goal pass.
- Own checks: scan shift through all 16 chains, clock-gated share, SLVT
  share, the four-state check, SRAM enables, workload power at SS and TT,
  the clock structure report and the
  hand-off views with their read-back.
- Integration notes (doc/integration.rst) and the workload power document
  (doc/power.rst).
- Setup and hold on the routed database: on run flow_24 the command's
  slack check passes every setup and hold item in every mode and corner
  (setup +6.8 ps, hold +11.7 ps worst) and the slack row has left
  signoff/pending (runs/flow_24_swap.rst). The fix stage after the ECO
  repaired on the ECO's extracted parasitics with only the changed nets
  routed globally again, so 57% of the nets kept their wires (41%
  through the ECO's full route), and four flavour swaps on the routed
  wires took the last 12.6 ps (runs/flow_23_fix.rst). The whole command
  has not yet judged this database.
- Hand-off views on run flow_22: `make views` builds the abstract, the
  netlist, the GDS, a Liberty view and SPEF for SS, TT and FF and the SDC
  of each mode, and reads them back; the abstract links, and all 2,128
  port figures of each Liberty view agree with the block's own timing
  within 1% (runs/flow_22_eco.rst), and again on run flow_23
  (runs/flow_23_fix.rst). The output pins carry no
  capacitance and every output port whose driver lies over 80 um from
  its pin has a buffer chain (commit c2b1233).

## Open

Every open item stands in signoff/pending with its figure.

- The layout of the mended RTL (commit 8cc9ba5): run flow_25 reached the
  repair on global routes, where the hop store's unit gate (ICGx1) drove
  a global route of 136 um to loads 3 and 22 um away, with a 357 ps
  transition, and left 853 hold misses (worst -146.9 ps) that the hold
  repair did not clear in an hour. The stage now gives ICGx5 to each
  clock gate whose output net routes over 40 um (commit 1445c48); with it
  the hold repair reached +10.0 ps with 1,010 buffers
  (runs/flow_25_mended_rtl.rst). The detailed route, ECO, fix stage,
  final database and the whole sign-off run on this RTL have not run.
- Static IR on the busiest windows at SS: measured only on run flow_25's
  global-routed database (VDD 2.284%, VSS 2.148%, passes), not yet on a
  routed final database.

- Slew: 48 pins over 320 ps at SS on run flow_24 by the command's
  electrical check (5 at TT, 5 at FF), worst 380.1 ps in hop SRAM 7's
  wrapper; by the flow's report 37 of the 48 are in the path estimator, 6
  in the hop store, 4 in the reset synchronizers and 1 in the aperture
  store; 208 pins, worst 451.8 ps, on run flow_22 (runs/flow_24_swap.rst).
- Clocks after routing (run flow_21 after its ECO): the `clk_core` port
  registers lie 131.9 ps from the mean at SS by the command's measure (8
  of 211 over 52 ps; the worst `u_aperture_store/sr_data[82]`), 61.5 ps
  from the register mean by the project's script, against 66.6 ps routed
  before the ECO; 8 clock pins over 60 ps at TT, worst 84.6 ps, two of
  them in the register file on one clone's leaf net; the worst unit-gate
  enable slack is -65.6 ps at the hop store's gate. The register file's
  clock nets no longer loop since the gates are cloned by place
  (runs/flow_21_gate_clones.rst). On run flow_22 the project's script
  reads the 186 `clk_core` port registers (the scan ports, now without a
  port budget, no longer among them) 60.5 ps from the register mean,
  clock-pin slew at TT at most 55.4 ps and every gate level's enable
  slack positive (+1.7 ps worst); the command's clock audit did not run
  on it. On run flow_23 the script reads 61.1 ps from the register mean
  (42.7 ps from their own mean), clock-pin slew at most 55.4 ps and
  every enable slack positive (+10.1 ps worst); the command's audits on
  it were stopped before they ended (runs/flow_23_fix.rst).
- The command's sdc check failed on run flow_21 on the scan ports in func
  and bist, whose budget was zero against the mean clock arrival. The
  scan ports carry no traffic outside shift, and the constraints now
  give them a bound of one core period and no hold check, as the test
  result pins (commit 93d8c52); the early run passes sdc, constrained and
  exceptions with them on the stitched database (CI runs it there since
  commit afeddbb: on the placed database the chains do not yet exist and
  the four scan-port exceptions match no path). The audits of a whole run
  on a routed database with these constraints have not yet finished.
- The command's record check fails: runs/signoff.csv holds run flow_19's
  figures from its `--record` run, and this run's cell area, excepted
  endpoints, power and setup slack differ from them beyond their
  tolerance; the closing run must be made with `--record`.
- Idle power at SS is 21.31% of full load against 15%: 4.722 mW of the
  idle window's 5.563 mW is leakage at 100 C, 3.197 mW of it in SLVT
  cells, which are 13.83% of the cells after the setup repair on global
  routes (doc/power.rst). The closing run needs fewer SLVT cells from
  that repair, not only a swap after it. Run flow_22: 20.86% (5.509 of
  26.404 mW); run flow_23: 20.88% (5.514 of 26.405 mW).
- Naming: the placement stage's setup repair cloned the hop ingest's unit
  gate under a top-level name that holds the hierarchy's separator, so
  sessions that read the SPEF find neither the clone nor its net and time
  that net without its wire (runs/flow_21_eco.rst).
- Run time: `make signoff` from an empty build folder has not run in one
  piece. Adding up the measured stages gives about 11 hours with the fix
  stage (about 80 minutes) against the seven hours allowed for a rebuild
  (runs/make_signoff_time.rst);
  on this run the ECO took 111 minutes and the command's whole run
  took 3 h 55 min on 10 jobs beside the own checks, make signoff 4 h 05 min from the ECO's database.
- Mutant survivors: four of 30 over all modules and three of 20 in control
  still survive; doc/verification.rst gives the reason for each.
- CI takes about an hour against the 20 minutes aimed at: 63.9 minutes on
  a clean clone of commit 24b12ad with an empty HOME, beside the
  command's timing groups on run flow_24 (synthesis, placement at full
  size, the stitch and the early run are its chain).

Figures in this file come from the runs each row names: run flow_21 after
its ECO (RTL of commit 740a8f7, the flow of commit 5281120 to the route
from an empty build folder, the ECO stages of commit 8a6605b), judged by
`make signoff` at commit 8a6605b (runs/flow_21_signoff.rst); run flow_21
before its ECO for the figures that say so (runs/flow_21_gate_clones.rst);
the whole sign-off run of commit 65e6676 on run flow_09 for the rows it
names; run flow_22 for the figures that say so (runs/flow_22_eco.rst);
runs flow_23 and flow_24 (the fix stage of commit 24b12ad with
flow/eco_swap.tcl of the commit that records them) for the figures that
say so (runs/flow_23_fix.rst, runs/flow_24_swap.rst);
run flow_25 (the mended RTL of commit 8cc9ba5, through the repair on
global routes) for the figures that say so (runs/flow_25_mended_rtl.rst);
and `make test` at commit 729c907 (in its CI run) for the bench. The layout
picture is run flow_23's final database.
