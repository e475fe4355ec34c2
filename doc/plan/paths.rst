Path estimator
~~~~~~~~~~~~~~

``path_estimator`` sits inside ``pencil_solver`` and turns the L signal
eigenvectors (L = 1 to 4) and the set's aperture into L path delays, three
antenna phases per path and a path amplitude. It is a small in-order engine
that issues one operation a cycle from a fixed operation stream, so its
latency depends only on L. The model ``model/paths.py`` runs the same stream
and is bit-exact with the RTL.

Delays by LS-ESPRIT
^^^^^^^^^^^^^^^^^^^

With Es1 the rows 0 to 6 and Es2 the rows 1 to 7 of the eigenvectors, Psi is
the least-squares solution of Es1 Psi = Es2. We form it through the normal
equations, Psi = (Es1^H Es1)^(-1) (Es1^H Es2). The columns of Es are
orthonormal, so Es1^H Es1 = I - r r^H with r the last row, and its eigenvalues
lie between ``1 - |r|^2`` and 1. The normal equations are therefore well
conditioned here, and a Gauss-Jordan solve without pivoting is safe. Because
the pivots are real and positive, each needs one reciprocal.

The delays are the angles of the eigenvalues of Psi. We take them as the roots
of its characteristic polynomial. The power sums tr(Psi^k) come from Psi and
Psi^2, Newton's identities give the coefficients, and a fixed count of 20
Durand-Kerner iterations finds all L roots at once::

  z_i <- z_i - p(z_i) / prod_{j != i} (z_i - z_j)

The roots start on the unit circle at angles 2 pi (k + 1/4) / L + 0.7. The
division takes a 0.4 % reciprocal seed from a 64-entry table. An inexact step
size only slows the last iterations slightly, because a root of p is a fixed
point of the iteration whatever the step scale. A fixed count of shifted QR
iterations was the alternative. In floating point it needed four or more
iterations per deflation step with Wilkinson shifts (a complex square root
each), plus a Hessenberg reduction and a normalized Givens rotation per step,
which did not fit the cycle budget on one complex MAC.

The delay is minus the root angle, from CORDIC vectoring, rounded to 16 bits
(one turn of 200 ns in 2^16 steps).

The polynomial route sets the precision. Close roots are sensitive to the
coefficients, and the coefficients carry the rounding of Psi^2 and of the
power sums. Over the 300 random channels of the accuracy run, results rounded
to 20 bits of magnitude put the worst delay 1.57 steps from floating-point
LS-ESPRIT. With 19 and 18 bits (``accuracy.py --mantissa 21`` and ``20``,
which keep two bits of headroom) it is 5.41 and 12.41 steps, so the engine
keeps 20.

Angles by projection and Gram solve
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

For each path the four antennas' points are turned by (n - 113.5) times the
path's phase step and summed over the 228 points. The phase accumulator has 17
bits (2^17 to a turn), starts at -227 D and adds 2 D a point, where D is the
delay word. The projection is the usual one times a phase common to the four
antennas, so the antenna differences are unchanged. With the origin at the
middle point, the mutual projection of paths l and m is the real Dirichlet
kernel::

  S(l, m) / 228 = sin(pi 228 d) / (228 sin(pi d)),   d = (D_m - D_l) / 2^16

Each point is turned by the phase's residual within a quarter turn on four
rotator lanes, one per antenna, with eight micro-rotations, and the quarter
turn is applied where the lane output enters its sum (a swap of x and y and a
subtraction). The residual is taken at 2^15 to a turn for the lanes. Eight
micro-rotations leave a point at most 0.45 degree (the arctangent of 2^-7)
from its exact turn. The four antennas of a point share that error, so it
cancels in the antenna differences; it reaches the phases only through the
Gram solve below, as a small residue of a strong path in a weak path's
projection. At 50 dB SNR this shows as a worst phase error of 0.83 degree
against 0.57 with sixteen micro-rotations (accuracy run, last line).

A strong path leaks into a weak path's projection through S. We remove it by
taking c = (S / 228 + 2^-8 I)^-1 P for all four antennas at once. The diagonal
loading keeps the inverse bounded when two delays nearly coincide. The sines
come from CORDIC rotation of the delay differences while paths 0 and 1 are
projected. The matrix is inverted in place by Gauss-Jordan sweeps (each pivot
with a reciprocal refined by two Newton steps) while path 2 is projected, and
each projection's sums then enter c as one column of the inverse times a row
of P (16 MACs). Only the last column's MACs follow the last projection. The
phases are then the angles of c(a, l) conj(c(0, l)) for a = 1 to 3, rounded
to 12 bits.

Path amplitude
^^^^^^^^^^^^^^

The amplitude is ``v = K |c(0, l)|`` with K the CORDIC gain (1.6468), a
floating value from the vectoring. For a path of amplitude A aperture units
per point, v is close to 228 K^2 A, or 618 A. The 8-bit code has a 4-bit
exponent over 2^11 and four mantissa bits:

============== ==========================================================
v              code
============== ==========================================================
below 2^11     floor(v / 2^7), 0 to 15
2^11 to 2^25   (e << 4) + four bits below the leading one, e = floor(log2 v) - 10
from 2^25      255
============== ==========================================================

The code grows with v, so the paths are sorted on it, strongest first, with
ties going to the lower engine path number. Output slots at or above L are
zero. At the end of a run the unit keeps the slot order (the engine path of
each slot) and the outputs select the path registers through it. The path
registers are written only while a run is going, so the outputs hold from the
done pulse to the next start.

Number format and engine
^^^^^^^^^^^^^^^^^^^^^^^^

Every engine register holds one complex number in block floating point: a
21-bit signed real and imaginary mantissa and a shared 8-bit exponent (value
= mantissa x 2^exponent). After every operation the larger component's
magnitude is brought below 2^20 and to at least 2^19, with rounding half up;
a component that rounds up to 2^20 is held at 2^20 - 1. Zero has exponent
-128, and a result below 2^-128 becomes zero. The MAC aligns its addends in a
47-bit window, so a product is exact and the sum is rounded once.

=========== ==================================================== ==========
operation   result                                               write after
=========== ==================================================== ==========
MAC         c +/- a x b, optional conjugates, b may be an         6 cycles
            eigenvector entry (18-bit, 1.0 = 2^16)
RCP         seed of 1 / Re(a), refined by two Newton steps        4
            where full precision is needed
LDP         one antenna's projection sum into a register          3
VEC         CORDIC vectoring (angle to a delay or phase, or a     20
            magnitude)
SIN         the sine of a delay difference (times 1 or 228)       22
PROJ        projection of one path, 237 cycles busy               none
AMP, END    amplitude code, sort and results                      1
=========== ==================================================== ==========

The MAC has six stages: operands, partial products, carry-propagate addition,
alignment, addition, and the leading-bit search with shift; rounding and the
register write take the last cycle. The complex product is exact. Each real
product takes radix-4 Booth digits of the b part (11 digits), and its sign,
from the negate and conjugate flags, is applied by flipping the digits. The
two products of the real part share one tree of 3:2 compressors, and so do
the two of the imaginary part. A tree takes 22 partial products and two rows
of sign corrections down to three rows in the first stage, and the second
stage adds them. Every row is stored unsigned with its top bit inverted, so
the sign extensions of all rows collapse into one constant row.

The reciprocal, the projection loads and the CORDIC results enter the MAC's
last two stages, so there is one write port and one rounding rule. Issue
stalls on a busy source or destination register, on a reserved write cycle,
or on a busy unit. Operands are read at issue, so no write-after-read hazard
exists. The register file has 40 entries and three read ports, each an
AND-OR select on the decoded index.

There is one iterative CORDIC with 16 micro-rotations. Its shifts are
variable, and two micro-rotations in series would need about 24 logic levels,
so it takes one micro-rotation a cycle: 18 cycles for vectoring, 20 for a
sine, which first forms the spread of the two delays and its phase. For a
sine, x and y hold the two delays, then the spread and the phase, so the unit
keeps no operand registers besides x, y, z and the exponent.

The four projection lanes are pipelined with fixed shifts and take two
micro-rotations a stage, four stages. One angle pipeline (14 bits) drives all
four lanes and runs one cycle ahead of them, so each lane stage takes its two
directions from a register.

The constant table is read only for operand b. The stream takes a constant a
only as 1 and a constant c only as 2, so those two are fixed, and assertions
in the unit check it.

Cycle count
^^^^^^^^^^^

The stream is fixed, so the latency depends only on L. The figures below are
from the unit testbench (``tests/unit/paths/run.sh``), start pulse to done,
with the step boundaries taken from the issue cycles of a four-path run.

==================================================== ========= ===========
step at four paths                                   cycles    from start
==================================================== ========= ===========
subspace covariances, 182 MACs from the port         233       233
Gauss-Jordan for Psi (four pivots)                   240       473
Psi^2 and power sums                                 194       667
Newton's identities                                  46        713
Durand-Kerner, 20 iterations of 58                   1,170     1,883
root angle of path 0                                 23        1,906
projection 0: other delays, wide sines               241       2,147
projection 1: narrow sines, rest of kernel, loading  241       2,388
projection 2: inversion of S, S^-1 P of paths 0, 1   255       2,643
projection 3: S^-1 P of path 2                       241       2,884
S^-1 P of path 3, phases, magnitudes, codes, results 333       3,217
==================================================== ========= ===========

Each projection row ends when the next projection starts, or for the last
when its sums are loaded; the projector is busy for 237 cycles of each.
Projection 2 waits 14 cycles for the inversion. The last row is bound by the
CORDIC: 16 vectorings of 19 cycles each.

====== ======== ====================================
L      cycles   note
====== ======== ====================================
1      500      no polynomial, Psi is the root
2      1,630
3      2,254
4      3,217
====== ======== ====================================

Up to the first root angle the delay step takes 1,906 cycles at four paths
against the 1,000 planned, and the rest takes 1,311 against 912. Together
they use 3,217 of the 3,366 cycles that the set budget leaves for them (1,000
plus 912 plus the 1,454 spare), so a four-path set closes at 25,851 cycles
against 26,000. With one and two paths the step is longer than before the
single CORDIC (500 and 1,630 cycles against 465 and 1,557), which stays far
inside the budget. A Durand-Kerner iteration is bound by issue: 52 operations
for four roots on one MAC.

Accuracy
^^^^^^^^

``tests/unit/paths/accuracy.py`` draws 20 channels per case at 30 dB SNR,
builds the covariance and eigenvectors in floating point, quantizes them, and
compares the model with floating-point LS-ESPRIT (numpy) on the same quantized
eigenvectors and with the true phases. Delays are in output steps of 3.05 ps,
phases in degrees, worst over the 20 channels and the three antenna
differences. The delay step's arithmetic differs from the design before the
size work only where a component is held below 2^20, and the table's delays
are the same.

==================== ======== ======== ============= ================
case                 delay,   delay,   phase, plain  phase, Gram
                     vs float vs truth projection    solve
==================== ======== ======== ============= ================
one path             0.47     0.8      0.3           0.3
two paths 30/90 ns,  0.62     1.8      0.5, 1.4      0.2, 0.8
1.0/0.5
two paths 50/54.82   0.83     87.6     0.8, 70.0     0.3, 2.8
ns, 1.0/0.1
four paths           0.75     2.6      1.2, 2.2,     0.3, 0.4,
                                       1.1, 2.3      0.8, 1.0
==================== ======== ======== ============= ================

The model stays within one output step of floating-point LS-ESPRIT on these
cases. On the two close paths the plain projection puts the weak path's phase
up to 70 degrees off, and the Gram solve brings it to 2.8 degrees. The weak
path's delay error against the truth (0.27 ns) is the estimator's own, since
the floating-point result is the same. Before the size work (sixteen lane
micro-rotations, a Gauss-Jordan solve with four right-hand sides) the table
was the same except for the plain projection of the weak close path (69.7)
and of the third of four paths (1.2).

The run then takes 300 random channels (2 to 4 paths, a third with a 4.82 ns
pair, 10 to 40 dB SNR) for the delays, and 60 channels at 50 dB for the
phases, where the lanes' own error is most visible:

======================================== ============= =============
figure                                   before        now
======================================== ============= =============
delay vs float, worst of 300             1.54 steps    1.57 steps
delay vs float, 99th percentile          1.13 steps    1.13 steps
phase at 50 dB, median                   0.04 degree   0.05 degree
phase at 50 dB, 90th percentile          0.09 degree   0.13 degree
phase at 50 dB, worst                    0.57 degree   0.83 degree
======================================== ============= =============

We traced the Durand-Kerner iterations on 2,100 random channels of that kind
(the first 600 of the run's generator and 1,500 drawn with another seed)
against floating-point LS-ESPRIT on the same eigenvectors, taking a root's
delay after every iteration. A channel counts as settled from the iteration
after which its delays stay within two steps of those at iteration 40. All
but five channels settle by iteration 18. One settles at 23 and is already
0.42 steps from floating point at 20, and four wander (below). Two paths settle within 13 iterations
and three within 17. At 16 iterations one four-path channel is still 152
steps off.

After 20 iterations ten channels are more than 2 steps from floating point,
6.8 steps at most, and 40 or 80 iterations leave them about as far (5.3 and
7.1 steps at most). Every one of them has two paths closer than 3.6 ns, and
the exact roots of its own fixed-point polynomial (numpy) already lie 0.9 to
4.6 steps from floating point. The last few steps there are the precision of
the polynomial route, and in four of the channels the iteration wanders by
more than two steps around the roots up to iteration 40. More iterations do
not remove that. The 149 cycles left under 26,000 at four paths hold two more
iterations of 58 cycles, and a convergence test could only end the stream
earlier on easy channels, so the count stays at 20 and the latency stays
fixed.

Verification
^^^^^^^^^^^^

``tests/unit/paths/run.sh`` builds the testbench with Verilator, drives the
eigenvector port (data the cycle after the address) and the aperture read
port (data two cycles after the request) from vectors that
``make_vectors.py`` writes with the model, and compares the three result
buses bit for bit after each done pulse. It first resets the unit 1,500
cycles into a four-path run and checks that no done pulse and no SRAM read
follow. It then runs the five cases above and random channels (16 by
default), prints the worst latency for each L, fails when four paths take
more than 3,366 cycles, and runs once more with one expected bit flipped,
which must report exactly one mismatch. The last run of 40 channels matched
bit for bit.

``tests/unit/paths/timing.sh`` maps a submodule onto ASAP7 slow-corner cells
(Kogge-Stone carries, the flow's ABC speed script), repairs fanout and timing
in OpenROAD without placement, and reports the worst slack at 960 MHz, between
registers and with the ports 300 ps into the cycle. The last runs at LVT:

=============== ========== ========== ======== ==============================
submodule       registers  with ports cells    note
=============== ========== ========== ======== ==============================
path_mac        +23.8 ps   +21.9 ps   15,442   includes the Booth trees
path_projector  +0.3 ps    +0.3 ps    19,646   a buffer chain on one net of
                                               high fanout into an
                                               accumulator
path_cordic     +58.2 ps   +58.2 ps   2,755
path_sequencer  +462.8 ps  +376.7 ps  1,747
path_reciprocal +360.6 ps  +360.6 ps  596
=============== ========== ========== ======== ==============================

The MAC's worst path is the leading-bit search and shift of its sixth stage,
from the sign bit of the sum (``s5_real[46]``) to ``s6_imag``; about 230 ps
of it is a buffer chain on that sign, which feeds the magnitude of all 47
bits. The projector closes only after the repair. The unplaced repair builds
long buffer chains on high-fanout nets, so placement will move both figures
in either direction. The register file and the issue logic are not timed on
their own, nor is the path from the register file through the operand muxes
into the MAC. At RVT (``VT=RVT``) the MAC misses by 207.8 ps and the
projector by 288.5 ps, so both rely on the flow's LVT cells.

Size
^^^^

``tests/unit/paths/synth_asap7.sh`` synthesizes the unit with Yosys (default
Brent-Kung adders, flattened), maps the flops with ``dfflibmap`` and the logic
with ABC onto the ASAP7 RVT slow-corner cells, and counts cells with ``stat``.
``BREAKDOWN=1`` adds a run that keeps the hierarchy. A flop with an enable
counts here as a flop and a mux cell; the flow turns these enables into clock
gates, so its counts differ from these. The generic Yosys count
(``tests/unit/paths/synth.sh``) is 48,219 cells, against 63,418 before.

================================ =========== ===========
unit                             before      now
================================ =========== ===========
whole unit, flat                 63,083      41,054
flops                            6,246       4,765
path_mac with its product trees  18,190      13,061
path_regfile                     16,021      9,659
four path_rotator lanes          15,844      8,392
path_projector                   4,717       3,339
path_cordic                      4,062 (two) 1,759 (one)
path_estimator (issue, outputs)  3,952       3,962
path_sequencer                   1,079       1,301
reciprocal and constant tables   722         712
================================ =========== ===========

"Before" is the design with 16-step lanes, split 22 x 11 products, two
CORDICs and the Gram solve by Gauss-Jordan after the projections. The
submodule figures come from the hierarchical run, whose total (42,186 now,
64,588 before) differs from the flat count; in it the two fixed constant
ports still count as tables. The largest gains came from the AND-OR register
read (about 6,000 cells), the eight-step lanes with the quarter turn at the
sums and the narrower angle pipeline (about 8,800 with the projector), the
Booth product trees (about 4,700), the single CORDIC (about 2,300) and the
21-bit mantissas (about 900). Of the flat count, 4,661 flops have an enable
and so carry a mux cell here.

The unit is still far above the 8,000 to 10,000 cells planned for this step,
and twice the 20,000 that this work aimed at. The register file (40 x 50
bits, three read ports) and the MAC take more than half of it, and the four
lanes a fifth. Neither of the first two can shrink much without a slower
engine: the Durand-Kerner iterations are bound by issue on the one MAC, and
most MACs read three registers. Each lane costs about 2,100 cells, but two
lanes would make the projections about 920 cycles longer at four paths, and
the time that is left in the stream (114 cycles against 3,331, and about 180
more from four partial power sums and antisymmetric Durand-Kerner
differences) does not cover that. The plan's intent to share the projection
lanes with the Jacobi rotators would take them out of this unit, which needs
a change of the unit's interface.

Open points
^^^^^^^^^^^

* The size above: 41,054 cells against 20,000.
* Timing is checked per submodule without placement only (table above). The
  projector closes with 0.3 ps and the MAC with 23.8 ps at LVT; neither
  closes at RVT.
* With eight lane micro-rotations the worst phase at 50 dB is 0.83 degree,
  1.46 times the figure with sixteen.
* Delays of paths closer than about 3.6 ns can end up to 7 steps from
  floating-point LS-ESPRIT, from the precision of the polynomial route. Such
  pairs are below the resolution of the reset threshold in any case
  (Verification, section Accuracy).
