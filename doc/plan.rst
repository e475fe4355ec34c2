Fulmar-DAE block specification
==============================

Fulmar-DAE is the delay and angle estimator of a Wi-Fi 7 location access
point. It takes one set of eight 160 MHz channel-estimate hops, aligns them
into one 1.14 GHz aperture, and returns up to four path delays and
antenna-to-antenna phases. It is one flat block, ``fulmar_dae``, in ASAP7 at
960 MHz, with ten ``fakeram_256x128`` SRAM macros.

This document is the specification. Port-level behaviour that a testbench
checks is in the interface specification (``doc/interface.rst``). The detail
of each unit is in the included sections at the end.

Data flow
---------

A set is eight hops of 256 tones. Hop k starts 140 MHz (224 tones) above hop
k-1, so its tones 0 to 31 overlap tones 224 to 255 of hop k-1. Tones are
625 kHz apart and the 5 MHz aperture grid is every eighth tone.

1. ``hop_ingest`` accepts one tone per cycle, checks its indices and writes
   hop k into hop SRAM k. It also decides when a new set is admitted.
2. ``aligner`` correlates the overlap of hop k with the aligned hop k-1,
   finds the carrier phase and the delay slope with a CORDIC in vectoring
   mode, and derotates hop k with the same CORDIC in rotation mode.
3. ``stitcher`` keeps grid points 0 to 27 of hops 0 to 6 and grid points 0
   to 31 of hop 7, and writes the 228 points into the aperture SRAM that the
   set was given at admission.
4. ``cov_engine`` builds the 8x8 smoothed covariance of the aperture with
   ``LANES`` complex multiply-accumulate lanes.
5. ``pencil_solver`` loads the covariance, diagonalizes it by cyclic complex
   Jacobi rotations, picks the signal eigenvalues, takes the path delays from
   the shift invariance of the signal subspace, and measures each path's
   antenna phases from the aperture projected on its delay.
6. ``result_tx`` sends a header word and one word per path.

Word formats
------------

Hop stream word (``hop_data[111:0]``)
  ============= =========================================================
  bits          content
  ============= =========================================================
  24a+11:24a    antenna a (0 to 3) in-phase sample, signed 12 bit
  24a+23:24a+12 antenna a quadrature sample, signed 12 bit
  103:96        tone index, 0 to 255
  106:104       hop index, 0 to 7
  107           set start, 1 on hop 0 tone 0 only
  111:108       unused, ignored
  ============= =========================================================

Hop SRAM word (128 bits, address = tone index)
  Bits 107:0 are the stream word's bits 107:0 as received. Bit 108 is set
  when that word failed the index check. Bits 127:109 are written as zero.

Aligned tone and aperture word (128 bits)
  Antenna a in-phase at bits 32a+15:32a, quadrature at 32a+31:32a+16, signed
  16 bit. An aligned tone is the raw tone scaled by 4 and by the CORDIC gain
  K (about 1.6468) and rotated. The aperture word at address 28k+g holds
  grid point g (tone 8g) of hop k.

Covariance entry
  The 36 upper-triangle entries R(i,j), i <= j, are numbered row by row:
  e = 0 is (0,0), e = 7 is (0,7), e = 8 is (1,1), e = 35 is (7,7).
  R(i,j) = sum over antennas a and offsets m = 0..220 of
  X_a(m+i) * conj(X_a(m+j)). Real and imaginary parts are signed 44 bit.

Result words (``res_data[63:0]``)
  ======== ===================== =============================================
  word     bits                  content
  ======== ===================== =============================================
  header   63:62                 2'b10
  header   61:59                 number of path words that follow, 0 to 4
  header   58                    index error seen in this set
  header   57                    set skipped (covariance or solver switched off)
  header   56:48                 zero
  header   47:32                 set sequence number (counts admitted sets from
                                 core reset, from 0, wraps)
  header   31:0                  largest eigenvalue, format in the solver section
  path     63:62                 2'b01
  path     61:60                 path number, 0 to 3, strongest first
  path     59:44                 delay, unsigned, one turn of 200 ns in 2^16 steps
                                 (3.05 ps per step)
  path     43:32                 phase of antenna 1 minus antenna 0, 12-bit
                                 binary angle (4096 steps a turn)
  path     31:20                 phase of antenna 2 minus antenna 0
  path     19:8                  phase of antenna 3 minus antenna 0
  path     7:0                   path amplitude, format in the solver section
  ======== ===================== =============================================

Angles inside the block are binary angles: a signed or unsigned 16-bit value
is one turn in 2^16 steps unless a section says otherwise.

Registers
---------

The register port is clocked by ``clk_reg`` and holds six 32-bit registers:
ID, CTRL (covariance and solver enables, the path limit and the Jacobi sweep
count), THRESHOLD (the signal eigenvalue threshold as a fraction of the
trace), STATUS, ERRORS and SET_COUNT. Their addresses, fields, reset values
and read behaviour during resets are given once, in the interface
specification (``doc/interface.rst``).

Configuration (CTRL and THRESHOLD) is always written into the ``clk_reg``
copy. It crosses to ``clk_core`` by a toggle handshake with the data held
stable, and the core captures it into each set's descriptor one cycle after
that set's first tone is admitted. A set keeps the configuration it was
admitted with through covariance and solve.

Schedule
--------

At two lanes the covariance engine is the bottleneck and the sustained set
period is 15,978 cycles: 15,927 cycles of covariance, the solver's 48-cycle
copy of the matrix and the hand-over to the next set. The period for each
``LANES`` value, for four-path sets at six sweeps (the reset CTRL), is the
mean spacing of the first tones of sets 1 to 4 in the workload run of the
top-level testbench:

====== ============== ==================================================
LANES  set period     set by
====== ============== ==================================================
1      about 31,890   the covariance (31,839 cycles) and the copy
2      15,978         the covariance (15,927 cycles) and the copy
3      11,465         the two aperture buffers
4      10,615         the two aperture buffers
====== ============== ==================================================

At three and four lanes a set holds its aperture buffer from its admission
to the end of its angle step, which is more than two covariance periods, so
each set waits for the buffer of the set two before it, and shorter and
longer spacings alternate. A four-path set makes one Jacobi run, so each
further sweep adds 946 cycles to every two consecutive spacings after set 2,
and slightly more at eight sweeps, where a finished covariance also waits
for the solver. At four lanes and eight sweeps the sets from set 2 on follow
each other at the solver's time, about 10,900 cycles apart (run record
Set period at more sweeps). The one-lane
figure is derived from the covariance cycle count, because the workload run
misses its time limit there. One lane also misses the fix latency goal (over
41,000 cycles in that run).

The fix latency runs from the transfer of a set's last tone to the transfer
of its last result word, with ``res_ready`` high. It is at most 26,000
cycles at two to four lanes and up to six sweeps (the reset CTRL), and each
further sweep adds 946 cycles.

A set's first tone is admitted only when all of these hold:

* the core is out of reset and has loaded the configuration since its last
  reset,
* the aperture buffer that the set will use (sets alternate between buffer 0
  and buffer 1) has been released,
* every set admitted before it has started its covariance, and the
  covariance engine reports at most ``ADMIT_LEAD`` cycles of work left.

``ADMIT_LEAD`` is the number of cycles from an admitted first tone to the
end of that set's stitch when the hop stream runs at one tone per cycle.

A hop SRAM is written only when the aligner has released the hop it held. An
aperture buffer is released when the solver's angle step for its set ends,
or, for a skipped set, when the solver passes over it.

Clocks and resets
-----------------

========= ============ ============================ ==========
clock     period       domain                       reset pin
========= ============ ============================ ==========
clk_core  1.0416 ns    every unit but the two below rst_core_n
clk_byp   1.25 ns      bypass_pipe                  rst_byp_n
clk_reg   10 ns        reg_block                    rst_reg_n
========= ============ ============================ ==========

Each reset pin enters a two-stage synchronizer in its own domain (bypassed in
test_mode). The synchronized reset is active high, asserted and released on
a clock edge, and registered again at each unit. Registers use synchronous
reset or none. Every unit gate is held open while its domain is in reset.
The SRAM gates and the bypass stage gates open only for an access.

Sizes
-----

The first synthesis of the whole block (``LANES`` = 2) gave 246,647 cells,
and the synthesis of the current RTL gives 218,355 cells covering about
27,300 um2 (run flow_06), against the plan's 51,000 cells and 11,000 um2. The aligner, the
Jacobi solver and the path estimator are each several times their planned
size, because their CORDIC and multiplier datapaths are pipelined for
960 MHz at full width. ``LANES`` stays 2, the lane count nearest the
planned size (``runs/lanes.rst``). The planned size is corrected to
205,000 cells, the first synthesis counted without buffers and ties, so
the size bar is 410,000 cells.
The outline was derived once from the synthesized area of the frozen RTL
(run flow_06) and is now fixed in the flow settings, so a later synthesis
no longer moves it. The die of 374.1 x 235.4 um (88,081 um2) is the bound.

===================================== ==========================================
quantity                              value
===================================== ==========================================
standard cell area at synthesis       27,342 um2
macro area                            10 x 16.72 x 84.0 um = 14,045 um2
core at 48% utilization, 1.6:1        369.8 x 231.1 um (85,466 um2)
die                                   374.1 x 235.4 um (2.16 um core margin)
SRAM row                              10 x 16.72 + 5 x 15 + 20 = 262.2 um wide,
                                      84.0 um tall
logic band south of the SRAM row      147.1 um tall
===================================== ==========================================

Floorplan
---------

The outline is a fixed 1.6:1 rectangle, long side west to east, sized from the
synthesized cell and macro area at 48% utilization. The ten SRAMs stand in
one row flush with the north core edge and its east end, as five facing
pairs. In each pair the west macro is mirrored (pins east) and the east one
is plain (pins west), with a 15 um channel between them for pin access and
hold buffers, covered by a soft placement blockage. Back-to-back macros
abut, since rows narrower than 14 um get no taps. From west to east the row
holds hop pairs 0-1 and 2-3, a 20 um gap that takes the hop stream pins,
hop pairs 4-5 and 6-7, and the aperture pair. The 108 um of the north edge
west of the row is logic area.

Pins are placed by edge: the hop stream on the north edge in the gap of
the SRAM row, the bypass input on the west edge and its output on the east
edge (M4, lower part of each edge), and the result stream, register port,
clocks, resets and test pins on the south edge (M5). Signals route on M2 to
M7. The scripts find the macros and ports by name patterns, never by
position.

The scan chains are stitched by location, so most of them end in the east
half of the core, far from their ``scan_out`` pins near the south-west
corner; a chain's last register drives a wire of up to about 500 um. The
stage that repairs on global routes (since commit cd81cb7; before, the
fix stage and the ECO on the routed database) gives every output port
whose slew at the slow corner is over 250 ps a chain of BUFx4f buffers, one every 80 um
from its pin along the south edge and then in to the driver, each before
one load only (``flow/port_buffers.tcl``). On run flow_21 the ten
``scan_out`` ports over the 320 ps output limit, routed (worst 1,384.9 ps),
were all within it after the ECO (runs/flow_21_eco.rst).

The hop SRAMs' write muxes are placed where their sources meet, near the
hop stream gap, so the write data of the eastern hop SRAMs runs up to
about 140 um to its pins (run flow_21: 296 macro inputs over 60 um from
their drivers, the worst setup path ending in a 104 um wire of 124 ps).
The same stage gives every SRAM input whose driver lies more than 60 um
away a chain of BUFx4f buffers no more than 40 um apart, the first beside
the pin (``flow/macro_buffers.tcl``); on run flow_22's ECO that took 841
buffers and 15.8 ps of slew at the worst path's pin (runs/flow_22_eco.rst),
on run flow_26's global routes 1,557. The chains now go in before the
detailed route, since run flow_25's fix stage, which added them after it,
converged far more slowly in its detailed route than the route stage.

The ECO (``flow/eco.tcl``, ``make eco``) routes the whole design globally
and in detail again after its repair, and the new guides move most wires,
which undid that repair on run flow_22 (setup +25.0 to -68.7 ps, hold +9.8
to -56.4 ps at SS). The fix stage (``flow/eco_fix.tcl``, ``make fix``)
repairs without that: it sizes clock drivers for the routed wires as the
ECO does, repairs slew, setup (by flavour and size) and hold on the
extracted parasitics to 10 and 15 ps, adds any port and SRAM-input buffer
chains still due, legalizes the new and resized cells around locked ones,
and routes only their nets globally again, incrementally, so every other
net keeps its guide. It takes out the old wires of those nets and of the
nets of every cell within 1 um of a changed one. The router can still stop
on a pin of a net that kept its wires, for want of an access point
(DRT-1231); the detailed route (``flow/eco_route.sh``) then runs again on
the same input, with the wires of the nets of every cell within 1 um of
each pin so named taken out as well, up to twice, and a last time
with every signal wire taken out; the stage fails if the router stops in
that session too. From the same guides the router gave
most nets their old wires on run flow_23 (57% identical, 38.6 mm of
1,810.7 mm changed). On run flow_22's ECO database the fix stage took
setup at SS from -68.7 to -12.6 ps after the fix route
(runs/flow_23_fix.rst). Last, the remaining setup misses are repaired by
flavour swaps alone (``flow/eco_swap.tcl``). Each round takes the worst
path to every endpoint within 5 ps of a miss and moves each logic cell on
it one flavour faster (RVT to LVT, LVT to SLVT) with ``replace_cell``,
which keeps the cell's footprint and pins and so every wire; a round that
leaves setup or hold worse is taken back. We do not use the resizer's
swap sequence here, because on run flow_28 it also sized 52 cells up in
place and took the wires off the 644 nets of the cells it changed.
``flow/keep_wires.tcl`` then holds the result to its input: the stage
fails if a cell moved or changed its footprint, or a net lost its wire.
Since commit 8d98276 the fix stage reads the
detailed route itself, and the ECO is outside the chain (``FIX_FROM=eco``
runs the fix stage after it, as runs flow_23 and flow_24 did).

The bypass bus has its stage 1 registers in a column at the west edge and
its stage 2 registers in a column at the east edge, so the one full cycle
between them carries the wire across the die. Each column is an inclusive
placement region 8 um wide, from the core's south edge to 8 um above the
top bypass pin, that holds the stage's gate and the 576 data registers it
clocks; other cells may use it too. Before global placement each register
is put in its column at the height of its own pin and held fixed, so that
the placer and the buffers its timing-driven repair keeps are built around
it; the columns become regions after global placement, which diverged with
them, and the legalizer keeps the stages there (``flow/place.tcl``). In run
flow_17 the stages were moved in only after global placement, and every
bypass wire ran from its pin to where the placer had put its register, in
the middle of the die, and back; global route did not converge. The floorplan check in CI holds
every stage cell within 8 um of its edge and fails on a database with one
stage 2 register moved out. In run flow_15 the columns were 31% and 28%
full, and every clk_byp path, the crossing from stage 1 to stage 2 among
them, met setup after the tree on placement parasitics, the worst by
30.4 ps (``byp_in_valid`` to the stage 1 gate's enable).

Clocking
--------

``clk_core``, ``clk_byp`` and ``clk_reg`` are asynchronous, and every
crossing between ``clk_reg`` and ``clk_core`` goes through two-stage
synchronizers with the data held stable. The bypass domain crosses nothing.
Each ``clk_core`` unit has its own unit-level gate, and synthesis puts
register-level gates (ICGx1) on the enabled registers below it, so the
tree's gated branches start at the units. Each SRAM wrapper gates its
macro's clock with the access enable. The plan takes the SRAM clock pins
off the tree before clock tree synthesis and hangs them about 50 ps early,
which helps both the SRAM input hold and the read path.

Clock structure
^^^^^^^^^^^^^^^

A ``clk_core`` register sits behind at most two gates: the unit gate of
its unit, which takes the root clock, and a register-level gate that
synthesis adds for registers with a common enable. The path estimator has
a unit gate of its own on the root clock, beside the solver's, so that its
registers are not behind three. About 30 registers stay on the root clock
because they must see edges while their unit's gate is closed: the unit
reset registers, the flags that open the gates, and the synchronizers.

=================== ======== ==================================================
level               gates    sinks
=================== ======== ==================================================
root                         unit gates and the root registers
unit                20       register gates, SRAM gates and the unit's
                             ungated registers
register            390      registers with one enable; from run flow_21
                             the wide ones cloned by place, 1,140 gates
                             in all (below)
SRAM                10       one macro each, ICGx5 beside the macro's clock
                             pin, below its store's unit gate
=================== ======== ==================================================

The 20 unit gates count those of all three clocks (the two bypass stage
gates and the register block's gate among them).

The tree is built with insertion-delay balancing, so that each gate's
subtree counts as that gate's own delay and the branches of all levels
end at the same latency. Leaf clusters hold at most 10 sinks within 20 um,
and clock wires longer than 40 um get a buffer after the tree, because a
few far-apart registers on one buffer gave clock-pin slews of 173 ps at the
typical corner against 60 ps. Before the tree, every unit and register
gate is moved to the centre of its sinks and legalized, since a gate left
at one side of its registers lengthens every branch below it. Each SRAM
gate goes into its pair channel next to the macro's clock pin, which lies
at the north end of the pin edge, 84 um from the logic, and is sized
ICGx5 there. After the tree, the SRAM gates take their clock from one
buffer level higher, as before.

No other clock cell stands in a pair channel or on a macro: a gate, tap
or delay buffer whose place falls there goes to the row's southern edge
below that point, and so does a gate that the tree builder, which moves
each gate to the centre of its sinks again, left in the row, and a tree or
wire buffer that drives nothing in its channel. A clock wire from a
channel to cells elsewhere crosses a macro on the upper layers and runs
far longer on global routes than the placement estimate: in run flow_26
the hop store's gate stood in the channel of hop SRAMs 2 and 3, its wires
ran three times their estimate, and its registers arrived 186.6 ps after
the ``clk_core`` register mean at SS on global routes, against 14.2 ps on
placement estimates (runs/flow_27_gates_out_of_row.rst). The hop gap is
open logic area and keeps its cells.

A balanced tree clocks a unit gate about 375 ps ahead of its registers,
which is the depth of the gate's own subtree. The gate's enable is
therefore launched by registers at the leaf latency and must arrive that
much earlier than a register-to-register path. The root registers, which
must see edges while their gates are closed, are delayed by the builder to
the leaf latency as well, so their paths into the units see no skew but
their paths into the gates do. The worst enable path starts at a unit
reset register: synthesis had merged the ten unit reset registers into
one, whose tree crossed the die before reaching each gate's enable OR, so
the flow now keeps them apart (run flow_11 record). Clocking the root
registers from their gate's own branch, with a leaf-latency copy of any
that reaches a port, would close these paths by design (design review,
C1); no run has it yet.

The port registers of each interface are ordinary leaves of the balanced
tree. The ``clk_core`` port registers (hop stream inputs and hop_ready on
the north edge, result stream on the south edge) must lie within 5% of the
period, 52 ps, of the mean arrival at all ``clk_core`` registers, since the
port budgets count from that mean.

Figures of run flow_10 after its tree, and of run flow_11 after its tree
and repair, both with placement parasitics at the slow corner (clock-pin
slew at the typical corner), from ``make clock-structure``:

=========================================== ================ ================
figure                                      run flow_10      run flow_11
=========================================== ================ ================
gating depth, clk_core registers            0 to 3           0 to 2
clk_core insertion, min to max              212 to 793 ps    561 to 789 ps
clk_core port registers, furthest from mean 167 ps           29 ps
clk_byp, clk_reg port registers             166, 80 ps       30, 6 ps
clock-pin slew at TT, worst                 517 ps           42 ps
worst enable slack, unit gates              16 ps            -34 ps
worst enable slack, register gates          -42 ps           -12 ps
worst enable slack, SRAM gates              -18 ps           95 ps
=========================================== ================ ================

The port figures count from the port registers' own mean; from the mean
of all ``clk_core`` registers, run flow_11 reads 39.8 ps (design review,
C3).

Late unit gates. The builder balances a unit gate's subtree as the gate's
own insertion delay, with a chain of delay buffers above the gate. For the
small units it overshoots: after run flow_15's tree the registers below the
hop ingest's front gate (the 108 ``hop_in`` port registers), the hop
ingest's main gate, the stitcher's and the MBIST's arrived 98, 69, 88 and
30 ps after the ``clk_core`` register mean of 711.9 ps, and the front
gate's chain ran 80 um west and back before reaching the gate. After the
tree and the clock wire repair, the flow therefore hangs each unit gate
whose registers arrive more than 20 ps late on the net of its own chain
whose arrival, plus 0.9 ps/um of buffered wire to the gate and a tap
buffer, is nearest to the gate's arrival less the excess; a chain of tap
buffers every 32 um carries the new branch, so that the shared net sees one
input pin, and the buffers that then drive nothing are removed
(``flow/cts.tcl``).

Early ungated registers. Registers below no gate hang on the builder's top
tree, which counts a gate's subtree only in part: after run flow_17's tree
the five ``clk_byp`` valid registers arrived at 310 ps and the 1,152 gated
stage registers at 405 to 475 ps. Each leaf net whose ungated registers
arrive more than 20 ps before the clock's register mean gets a chain of
delay buffers at their centre, each measured as it goes in, until they are
within half a buffer of the mean (run flow_18: four buffers, 100 ps early
to 10 ps).

Late port registers. The clock-wire repair puts a buffer on each long leaf
wire, and a port register behind one arrives late: after run flow_18's
tree, ``set_sent`` (``res_ready``) was at 711 ps and the register behind
``hop_ready`` at 683 ps against the ``clk_core`` register mean of 627 ps,
and 22 bypass stage registers at up to 494 ps against 419 ps. Each port
register more than 40 ps late takes its clock from the net up its own
chain, below its gate, that comes nearest to the mean, in the same way as a
late gate; registers that move to the same net share one tap chain, and a
branch to one or two registers has its taps 60 um apart. On run flow_18's
tree database the port registers then came within 28.2 ps (``clk_core``)
and 37.6 ps (``clk_byp``) of their register mean, from 84.0 and 75.3 ps,
with clock-pin slew at most 41.5 ps at the typical corner.

Clock wires after routing. The tree and its buffers are sized on placement
estimates, and routed wires can run far longer. On run flow_19's routed
and extracted database (runs/flow_19_routed_checks.rst), 153 clock pins
were over 60 ps at the typical corner, worst 135.3 ps, and the ``hop_in``
port registers came 93 ps after the register mean: the path estimator's
register file fills M6, so its gates' root nets (four leaf buffers within
50 x 10 um) were routed over about 200 um down to the die's south edge,
and a BUFx3 on the hop ingest's tap chain drove 22.8 fF. The ECO stage
therefore first gives every clock net whose worst load slew at the slow
corner is over 60 ps, extracted, the largest driver of its kind (BUFx16f,
ICGx5), keeping its pins, before it repairs the data paths
(``flow/eco.tcl``). After the ECO (runs/flow_19_eco.rst), 82 clock pins
were over 60 ps at TT, worst 101.3 ps, and the ``clk_core`` port registers
76.0 ps from the register mean, ``clk_byp``'s 43.7 ps. A driver cannot
shorten a looping wire. The loops come from the global route, and giving
the clock nets M2 and M3 as well did not remove them
(runs/flow_19_clock_routes.rst): some 40 register gates of the file each
have their root buffer at the file's centre, since each gate's registers
are spread over the whole file, and their 160 branches start from the same
few gcells. The next run has to spread those roots towards their own leaf
buffers, or keep cell density low at the file's centre.

Register gates cloned by place. Run flow_21 takes the branching of such
gates above them. Before the chains are stitched, every register gate that
drives registers only, and whose registers span more than 40 um (half
perimeter of their box), is cloned: its registers are halved across the
longer side of each part's box, all parts of a gate at once so that they
stay of one size, until every part spans at most 40 um or one would hold
fewer than 8 registers; each part gets a copy of the gate on the same
clock, enable and test-enable nets, at the centre of its part
(``flow/clone_gates.tcl``). The gating depth stays what it was: a clone
stands where its gate stood in the structure. The bypass stage gates,
which stand in their columns, are not cloned, since a first trial that
cloned them spread the stage 2 registers' arrivals over 123 ps against
the 62.5 ps limit. On run flow_21's placement 166 gates got 776 clones:
each of the register file's 40 gates four, of 12 or 13 registers, and the
aligner's CORDIC stage gates sixteen each. The stitcher then groups the
registers of each clone, so that a chain's links stay below one gate:
cloned after stitching, in a first trial, 1,964 scan-shift inputs missed
hold by up to 72 ps before repair at the tree (placement parasitics), and
cloned before it 411.
At run flow_21's global route 14 clock nets reach more than 20 um beyond
their pins' box (3 of them the register file's) and one more than 40 um,
against 70 and 38 in run flow_19. Routed and extracted, before any ECO,
the ``clk_core`` port registers lie 66.6 ps from the register mean
(96.9 ps in run flow_19 at the same point) and the worst unit-gate enable
slack is -2.9 ps (runs/flow_21_gate_clones.rst); the port registers stay
over their 52 ps limit. After the ECO and its full route (runs/flow_21_signoff.rst) the
project's script reads them 61.5 ps from the register mean and the
command 131.9 ps from its own mean at SS, one aperture store register the
worst; 8 clock pins are over 60 ps at TT (84.6 ps worst), and the hop
store's unit gate has the worst enable slack, -65.6 ps.

Power
-----

The grid has M1 and M2 rails, M5 straps at a 2.16 um pitch, M6 at 4.32 um,
M7 at 10.8 um, and M8 and M9 straps 1.6 um wide at a 50 um pitch that carry
power from bumps on a 50 um pitch. Each macro has its own M5 grid over its
M4 supply bars, joined to the core grid on M6.

Static IR drop is limited to 3% at 1.25 times full-load power, that is
2.4% at full-load power. Full load averaged over a set period hides the
bursts: the aligner works about 2,600 of the 15,912 cycles, and a hop SRAM
draws about 4 mW during its 256-cycle bursts against 0.33 mW averaged. The
static IR analysis therefore uses the power of the busiest windows of the
sustained run (ingest with alignment and covariance, and covariance with
the solver), with each accessed macro at 4 mW. Period averages are used
only for the power ratios of the three workloads.

Timing budgets
--------------

============================== ==============================================
path                           budget at the slow corner with OCV
============================== ==============================================
clk_core register to register  1,041.6 ps less 31.3 ps uncertainty
SRAM read, select and capture  one cycle: 240 ps macro, about 160 ps wire,
                               three mux levels and flop setup, about
                               500 ps to spare with the early SRAM clock
hop stream inputs              1,041.6 - 380 - 31.3 = 630.3 ps to the first
                               flop
hop_ready, res_valid, res_data straight from flops, 380 and 470 ps outside
res_ready                      into a skid-buffer flop, 540 ps inside
bypass input to stage 1        1,250 - 560 - 37.5 = 652.5 ps, stage 1 at the
                               west edge
bypass stage 1 to stage 2      one 1.25 ns cycle across the die
bypass stage 2 to output       1,250 - 620 - 37.5 = 592.5 ps, stage 2 at the
                               east edge
register port                  4.0 ns each way at 10 ns
============================== ==============================================

Unit sections
-------------

.. include:: plan/units.rst

.. include:: plan/dataflow.rst

.. include:: plan/aligner.rst

.. include:: plan/cov.rst

.. include:: plan/solver.rst

.. include:: plan/paths.rst

.. include:: plan/periphery.rst
