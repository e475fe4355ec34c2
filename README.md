# Fulmar-DAE

Fulmar-DAE is the delay and angle estimator of a Wi-Fi 7 location access
point. It takes a set of eight 160 MHz channel-estimate hops from four
antennas, aligns them into one 1.14 GHz aperture, builds an 8x8 smoothed
covariance, diagonalizes it by complex Jacobi rotations and returns up to four
path delays with their antenna-to-antenna phases. It is one flat block,
`fulmar_dae`, in the ASAP7 kit at 960 MHz, with ten `fakeram_256x128` SRAM
macros.

![Run flow_25, final from the route](runs/layout_flow_25_route_final.png)

Run flow_25's final database, written straight from the detailed route of
the RTL of commit 8cc9ba5 (before the register-reset mend), cells without
fill. The SRAM row is along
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

The block is not signed off. The RTL changed last at commit 409712d (the
configuration hold during a register reset, see RTL freeze). Run flow_26
(runs/flow_26_register_reset.rst) took that RTL from an empty build
folder to the repair on global routes, where the hop store's registers
came up to 180 ps late. Run flow_27 (runs/flow_27_gates_out_of_row.rst)
took run flow_26's stitched database through the tree stage of commit
955759d, which keeps clock cells out of the SRAM row, and through the
repair on global routes (setup -128.7 ps, hold -13.3 ps on global-route
parasitics) and the detailed route: no router marker, and on a probe's
extracted parasitics setup -150.3 ps (aperture SRAM write data) and hold
-10.4 ps. `make signoff` on that flow (commit 0355d67) stopped in the
fix stage's detailed route with DRT-1231; the fix stage's route now runs
again with more wires taken out while the router stops so (commit
0859af9). Run flow_28 (runs/flow_28_fix_route.rst) rebuilt the route
from an empty build folder with the same figures as runs flow_26 and
flow_27; in its fix stage the first route session stopped with DRT-1231
on the same pin and the driver routed again with the wires around it
taken out, which passed the point of the first stop; the run was stopped
in that session's first router iteration. No fix-stage database, final database or whole
run of the command exists for this RTL yet, so the layout rows below are
still run flow_25's.

The layout rows of the table therefore come from run flow_25
(runs/flow_25_mended_rtl.rst), whose RTL (commit 8cc9ba5) differs from
the current one only in the register-reset handshake of `reg_block` and
`reg_core_port`: its final database written straight from the detailed
route, judged by `make signoff FINAL_FROM=route` (commit 91a8131) until
the command was killed 1 h 43 min in, when the machine ran out of memory
with a trial of the fix stage and the local CI run beside it. Its
exceptions, clocks, sdc, constrained, ir, macros and routing groups had
not ended and it gave no verdict. The table gives the groups that ended
and the own checks on that database ("run flow_25, final from the
route"); rows that no check of run flow_25 judged keep the figures of run
flow_21 after its ECO (the RTL before both mends;
runs/flow_21_signoff.rst, whose whole run ended `SIGNOFF FAIL`) and say
so. The function, coverage and mutant rows are of the current RTL.

| target | specification | measured | from |
|---|---|---|---|
| function | result words equal the bit-accurate model | all 12 bench runs pass, every result word equal | `signoff` bench in `make test` on a clean clone of commit 409712d |
| throughput | fix within 26,000 cycles of the last tone, at two to four lanes and up to six sweeps (the reset CTRL), each further sweep adding 946 cycles; from the transfer of the set's last tone to the transfer of its last result word, with res_ready high | 25,813 cycles, worst of five back-to-back four-path sets | bench run `workload`, 729c907 |
| coverage | 90% of lines and branches | 99.6% lines, 98.5% branches | `signoff` coverage in `make test`, 409712d |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff` mutants in `make test`, 409712d |
| gate-level simulation | every bench run passes on the synthesized and final netlists | 24 of 24 runs pass | `signoff` gatesim, run flow_25, final from the route |
| size | about 51,000 cells estimated; planned size corrected to 205,000, bar 410,000 | 202,266 cells counted by the command, passes (units below from run flow_21) | `signoff` size, run flow_25 |
| die | at most 88,100 um2 | 374.112 x 235.440 um, 88,081 um2, fixed in the flow settings; 53.61% utilization after the repair on global routes | run flow_25 |
| RTL against netlist | every register paired and equal | passes: every register paired and equal (104 of 69,097 compare points rest on 20,000 random cycles) | `signoff` rtl, run flow_25, final from the route |
| clock structure | at most two gates between root and register | 0 to 2 gates, every flop; routed, extracted, the clk_core registers spread 568.9 to 908.7 ps at SS; worst enable slack **-23.0 ps (register gates, open)**, +1.2 (unit gates), +27.5 (SRAM) | `make clock-structure`, run flow_25, final from the route |
| clock-pin slew | at most 60 ps at TT | **254.6 ps, 177 of 22,277 pins over (open)**: the worst are the 111 hop ingest registers on one tap buffer (BUFx4, 58.0 fF routed) | `make clock-structure`, run flow_25, final from the route; the command's clocks group did not end |
| port registers | within 5% of the period of the mean (52 ps clk_core, 62.5 ps clk_byp) | **clk_core 199.2 ps from the register mean at SS, 134.5 ps from their own mean (open)**, the hop ingest's registers on that tap; clk_byp 56.5 ps; by the project's script | `make clock-structure`, run flow_25, final from the route; the command's clocks group did not end |
| setup, slow corner, routed | met in every mode | **-122.6 ps in func and bist, 128 endpoints, TNS -2.854 ns (open)**, `hop_data[84]` to the hop ingest's `tone_word[84]`, captured through that tap | `signoff` slack, run flow_25, final from the route |
| hold, every corner, routed | met | **-44.9 ps at SS (7 endpoints), -36.5 ps at TT (7), -31.1 ps at FF (32) (open)**, the aperture store's descriptor into the covariance control, in every mode | `signoff` slack, run flow_25, final from the route |
| slew, routed | at most 320 ps | **113 pins over at SS (46 at TT, 92 at FF), worst 1,372 ps (open)**, the `scan_out` ports, which have no buffer chain on this database | `signoff` electrical, run flow_25, final from the route |
| bypass segments | each within its budget, one whole clk_byp cycle west to east | setup +148.1, +470.2 and +293.8 ps at SS, hold +8.7, +57.4 and +51.5 ps at FF | `make bypass-segments`, run flow_21 after the ECO; not run on run flow_25 |
| routing | no router marker, no open or short | the router ended with no marker on run flow_25; the command's routing group did not end. Run flow_21 after the ECO: passes every item, 1.788 m of signal wire | router report, run flow_25; `signoff` routing, run flow_21 after the ECO |
| DRC | the kit's deck clean | passes on the 183 of 912 windows the command draws; 18 rules that stock blocks break too are not judged | `signoff` drc, run flow_25, final from the route |
| LVS | no short, no open | passes: no short, no open net (metal and vias traced; the kit has no LVS deck) | `signoff` lvs, run flow_25, final from the route |
| scan | every chain shifts | 16 chains, all pass on the final netlist (2,126 flops in the longest) | `check-scan-shift`, run flow_25, final from the route |
| SLVT share | at most 35% of cells | 13.75% | `check-vt-share`, run flow_25, final from the route |
| clock gating | at least 92% of clk_core flops, unit gates ahead of register gates | 99.81% | `check-clock-gates`, run flow_25, final from the route |
| idle power | at most 15% of full load, clk_core cells at SS | **22.38% (open)**: 6.020 of 26.892 mW, 5.190 mW of it leakage at 100 C, 3.214 mW in SLVT cells | `power-workloads`, run flow_25, final from the route |
| ingest and alignment power | at most 45% of full load at SS | 33.78% (9.083 mW) | `power-workloads`, run flow_25, final from the route |
| workload power | reported | 28.688 mW of cells at TT at full load, SRAMs 2.210 mW (estimate); 26.892 mW clk_core cells at SS | `power-workloads`, run flow_25, final from the route |
| static IR drop, average | at most 2.4% at full load | VDD 0.67% (4.69 mV), VSS 0.68% (4.78 mV), fed at the 40 bumps of each supply | `signoff` ir, run flow_21 after the ECO; the group did not end on run flow_25 |
| static IR drop, busiest windows | at most 3% at 1.25 x the window's power | passes at TT, FF and SS, each with its own busiest windows; SS worst: VDD 2.195%, VSS 2.209% (alignment window), routed and extracted; SRAMs at 4 / 0.2 mW, estimate | `check-ir-windows`, run flow_25, final from the route |
| hand-off views | read back within 1% of the block's timing | abstract passes; **15 port figures at each corner outside 1% (open)**, the `scan_out` ports' clock-to-output, which have no buffer chain on this database (worst 9.0%) | `make views`, run flow_25, final from the route |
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
the router's DRT-1231 message (tests/flow/); that test fails on a copy of
the driver with one session fewer that clears around the named pins, and
on one that looks for another message number. CI (`.ci/run`) runs `make test` side by
side with the flow through placement and its floorplan and constraint
checks (`make flow-ci`), then the scan stitch and `signoff run --early` on
the stitched database (`make early`, about 14 minutes). The flow at full size keeps CI near an
hour, over the 20 minutes aimed at: 65.3 minutes for `.ci/run` on a clean
clone of commit ff5e42f with an empty HOME, beside run flow_25's fix stage.
On commit 409712d `make test` alone took 18.3 minutes on a clean clone
with an empty HOME, beside run flow_26's tree stage. `.ci/run` passed on
a clean clone of commit 88be525 with an empty HOME in 56.0 minutes, with
the machine otherwise idle.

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
| `make fix` | on the detailed route (`FIX_FROM=eco`: on the ECO's database): clock drivers sized for the routed wires, repair of slew, setup and hold on extracted parasitics, buffer chains on long output-port and SRAM-input wires where the global-route stage left any, new and resized cells legalized around locked ones, only their nets routed globally again and the old wires of their nets and of the nets of cells within 1 um of them taken out, then the detailed route (run again, with the wires around each pin it names taken out, while the router stops on a pin without an access point) and its last markers cleared; last, setup misses repaired by flavour swaps alone on the routed wires |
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
- Size: 202,266 cells counted by the command on run flow_25 against the bar of 410,000.
- The clock structure: at most two gates between a root and any register,
  the tree balanced across gating levels, every gate placed by query at
  its sinks or at its SRAM's clock pin; after the tree all clock-pin slews
  are under 60 ps at TT and the port registers of every interface within
  their limit of the mean (run flow_19, placement parasitics).
- On run flow_25's final database from the route (the mended RTL), the
  command's lock, design, bench, size, structure, coverage, equiv,
  mutants, gatesim, drc, rtl, lvs, crossings, power, parasitics,
  placement, corners and grid groups pass; its exceptions, clocks, sdc,
  constrained, ir, macros and routing groups had not ended when the run
  was killed (runs/flow_25_mended_rtl.rst). On run flow_21 after its ECO
  (the RTL before the mends, runs/flow_21_signoff.rst) the exceptions,
  constrained, ir, macros, routing and goals groups passed as well, and
  the bypass bus's three segments met setup and hold.
- Static IR drop on the busiest windows at every corner on a routed,
  extracted database of the mended RTL: SS is the worst corner, VDD
  2.195% and VSS 2.209% against 3%, on run flow_25's final database from
  the route (SRAM figures estimates).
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
## Open

The command's open items stand in signoff/pending with their figures.

- The layout of the current RTL (commit 409712d): run flow_27 ended the
  repair on global routes with setup -128.7 ps at SS and hold -13.3 ps on
  global-route parasitics, the worst setup endpoints aperture SRAM
  write-data pins, fed from BIST registers across the core while the
  aperture SRAMs are clocked one tree level early (566 ps against 742 ps
  at the worst path's register after the tree); the aperture SRAMs'
  reads have over 500 ps to spare, and a later clock for them has not
  been tried. The hop store's registers still arrive 80.9 ps after the
  `clk_core` register mean on mean at SS on global routes (up to
  231.3 ps), against 186.6 ps in run flow_26: the tree builder's branches
  of the hop store's gate cross the macros between the hop gap, the
  channels' north ends and the wrappers west of the row. Its detailed
  route ended with no marker; extracted, setup was -150.3 ps and hold
  -10.4 ps. The fix stage, the final database and the command's whole
  run on this RTL are still to run (runs/flow_27_gates_out_of_row.rst).
- The whole sign-off run on the mended RTL: on run flow_25's final
  database from the route the command was killed when the machine ran
  out of memory, 1 h 43 min in, with a trial of the fix stage and the
  local CI run beside it; seven groups had not ended and there is no
  verdict (runs/flow_25_mended_rtl.rst). A whole run needs the machine to
  itself.
- The fix stage on the route of the current RTL: `make signoff` on a
  clean checkout of commit 0355d67 stopped in the fix stage's detailed
  route with DRT-1231 (no access point on
  `u_aligner/u_cordic/u_prerotate/out_y[56]$_DFF_P_/SE`, a pin of a net
  that kept its wires from the route stage). The stage's route now runs
  again on the same input while the router stops so (`flow/eco_route.sh`:
  the wires around each named pin taken out, twice at most, then every
  signal wire). Run flow_28 rebuilt the route from an empty build folder
  (the same figures as runs flow_26 and flow_27 at every stage) and ran
  the fix stage on it: the repair took setup from -150.3 to -116.4 ps
  and hold from -10.4 to +15.0 ps on extracted parasitics (new nets on
  estimates); the first route session stopped with DRT-1231 on the same
  pin, and the driver started a second session with the wires of 83 nets
  around that register taken out. That session passed the point of the
  first stop without DRT-1231 (90% of its first iteration, 67,857
  violations) and was stopped there, before its route ended. No database
  after the fix stage, final database or whole run of the command exists
  for this RTL (runs/flow_28_fix_route.rst).
- Setup and hold on the route of the mended RTL, before any fix: setup
  -122.6 ps at SS (128 endpoints), from `hop_data[84]` into the hop
  ingest's registers, whose 111 clock pins hang on one BUFx4 tap
  (58.0 fF routed, 248 ps at the pins); hold -44.9 ps at SS, -31.1 ps at
  FF. On the RTL before the mends the fix stage after the ECO met both
  (run flow_24: setup +6.8 ps, hold +11.7 ps by the command's slack
  check, runs/flow_24_swap.rst).
- Slew: 113 pins over 320 ps at SS on run flow_25's final database from
  the route (46 at TT, 92 at FF), worst `scan_out[9]` at 1,372 ps, since
  that database has no port buffer chains; run flow_24 after the fix
  stage: 48 pins at SS, worst 380.1 ps in hop SRAM 7's wrapper.
- Clocks after routing: on run flow_25's final database from the route
  the project's script reads 177 clock pins over 60 ps at TT (worst
  254.6 ps, the hop ingest's tap), the `clk_core` port registers 199.2 ps
  from the register mean at SS and a worst register-gate enable slack of
  -23.0 ps. The tree stage hung the late port registers on one chain of
  BUFx4 taps whose last buffer drove them all (flow/cts.tcl). Since
  commit cd81cb7 the tree stage sizes clock drivers by their load on
  placement estimates as well; on run flow_26 it sized 13, and after the
  tree the clk_core port registers' mean arrival at SS was 667.2 ps
  against 671.0 ps for all clk_core flops (placement parasitics; no
  routed figure yet). Run flow_21 after its ECO, by the command: port
  registers 131.9 ps from the mean at SS, clock-pin slew 84.6 ps at TT;
  run flow_23 by the script: 61.1 ps and 55.4 ps.
- Hand-off views: on run flow_25's final database from the route 15 port
  figures at each corner lie outside 1%, the `scan_out` ports'
  clock-to-output, which have no buffer chain there (worst 9.0%); all
  2,128 agreed on runs flow_22 and flow_23 with the chains.
- The command's sdc check failed on run flow_21 on the scan ports in func
  and bist, whose budget was zero against the mean clock arrival. The
  scan ports carry no traffic outside shift, and the constraints now
  give them a bound of one core period and no hold check, as the test
  result pins (commit 93d8c52); the early run passes sdc, constrained and
  exceptions with them on the stitched database (CI runs it there since
  commit afeddbb: on the placed database the chains do not yet exist and
  the four scan-port exceptions match no path). The audits of a whole run
  on a routed database with these constraints have not yet finished.
- The command's record check: runs/signoff.csv holds run flow_19's
  figures from its `--record` run; run flow_25's whole run was started
  with `--record` but was killed before it wrote the file.
- Idle power at SS is 22.38% of full load against 15% on run flow_25's
  final database from the route: 5.190 mW of the idle window's 6.020 mW
  is leakage at 100 C, 3.214 mW of it in SLVT cells, which are 13.75% of
  the cells. The closing run needs fewer SLVT cells from the setup repair
  on global routes, not only a swap after it (doc/power.rst). Run flow_21
  after its ECO: 21.31%; run flow_23: 20.88%.
- Naming: the placement stage's setup repair cloned the hop ingest's unit
  gate under a top-level name that holds the hierarchy's separator, so
  sessions that read the SPEF find neither the clone nor its net and time
  that net without its wire (runs/flow_21_eco.rst).
- Run time: `make signoff` from an empty build folder has not run in one
  piece. With the ECO out of the chain (commit 8d98276) the flow to the
  final database is the flow to the route (about four hours on run
  flow_25; 5 h 33 min from an empty build folder on run flow_28, 2 h
  40 min of it in the repair on global routes), the fix stage and the
  final stage; the command's whole run took 3 h 55 min on run flow_21,
  so make signoff comes to about 10 hours (runs/make_signoff_time.rst,
  runs/flow_28_fix_route.rst).
- Mutant survivors: four of 30 over all modules and three of 20 in control
  still survive; doc/verification.rst gives the reason for each.
- CI takes about an hour against the 20 minutes aimed at: 56.0 minutes
  for `.ci/run` on a clean clone of commit 88be525 with an empty HOME
  (65.3 minutes on commit ff5e42f beside the fix stage's repair on run
  flow_25) (synthesis, placement at
  full size, the stitch and the early run are its chain).

Figures in this file come from the runs each row names: run flow_25 (the
mended RTL of commit 8cc9ba5, the flow of commit 1445c48 to the route
from an empty build folder), its final database from the route judged by
`make signoff FINAL_FROM=route` at commit 91a8131 until the command was
killed, the four-state netlist check run again by hand at commit ff5e42f
(runs/flow_25_mended_rtl.rst); run flow_21 after its ECO
(RTL of commit 740a8f7, judged by `make signoff` at commit 8a6605b,
runs/flow_21_signoff.rst) for the rows that say so; runs flow_22 to
flow_24 for the figures that say so; runs flow_26 and flow_27 (the RTL of commit
409712d, runs/flow_26_register_reset.rst and
runs/flow_27_gates_out_of_row.rst, and run flow_28, the same stages
rebuilt by the flow of commit 0859af9, runs/flow_28_fix_route.rst) for
the figures that say so;
`make test` on a clean clone of commit 409712d with an empty HOME for
the function, coverage and mutant rows, and `make test` at commit
729c907 for the throughput row. The layout picture is run flow_25's
final database from the route (the RTL before commit 409712d).
