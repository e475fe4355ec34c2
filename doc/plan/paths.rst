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
equations, Psi = (Es1^H Es1)^-1 (Es1^H Es2). The columns of Es are
orthonormal, so Es1^H Es1 = I - r r^H with r the last row, and its eigenvalues
lie between 1 - |r|^2 and 1. The normal equations are therefore well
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

A strong path leaks into a weak path's projection through S. We remove it by
solving (S / 228 + 2^-8 I) c = P for all four antennas at once (Gauss-Jordan
with four right-hand sides). The diagonal loading keeps the solve bounded when
two delays nearly coincide. The sines come from CORDIC rotation of the delay
differences while path 0 is projected. The phases are then the angles of
c(a, l) conj(c(0, l)) for a = 1 to 3, rounded to 12 bits.

Path amplitude
^^^^^^^^^^^^^^

The amplitude is v = K |c(0, l)| with K the CORDIC gain (1.6468), a floating
value from the vectoring. For a path of amplitude A aperture units per point,
v is close to 228 K^2 A, or 618 A. The 8-bit code has a 4-bit exponent over
2^11 and four mantissa bits:

============== ==========================================================
v              code
============== ==========================================================
below 2^11     floor(v / 2^7), 0 to 15
2^11 to 2^25   (e << 4) + four bits below the leading one, e = floor(log2 v) - 10
from 2^25      255
============== ==========================================================

The code grows with v, so the paths are sorted on it, strongest first, with
ties going to the lower engine path number. Output slots at or above L are
zero.

Number format and engine
^^^^^^^^^^^^^^^^^^^^^^^^

Every engine register holds one complex number in block floating point: a
22-bit signed real and imaginary mantissa and a shared 8-bit exponent (value
= mantissa x 2^exponent). After every operation the larger component's
magnitude is brought to at most 2^20 and at least 2^19, with rounding half up.
Zero has exponent -128, and a result below 2^-128 becomes zero.

=========== ==================================================== ==========
operation   result                                               write after
=========== ==================================================== ==========
MAC         c +/- a x b, optional conjugates, b may be an         6 cycles
            eigenvector entry (18-bit, 1.0 = 2^16)
RCP         seed of 1 / Re(a), refined by two Newton steps        4
            where full precision is needed
LDP         one antenna's projection sum into a register          3
VEC, SIN    CORDIC vectoring (angle to a delay or phase), or      22
            the sine of a delay difference
PROJ        projection of one path, 243 cycles busy               none
AMP, END    amplitude code, sort and results                      1
=========== ==================================================== ==========

The MAC has six stages: operands, split products (each 22 x 22 product as
22 x 11 halves), complex combination, alignment, addition, and the
leading-bit search with shift; rounding and the register write take the last
cycle. The reciprocal, the projection loads and the CORDIC results enter the
MAC's last two stages, so there is one write port and one rounding rule.
Issue stalls on a busy source or destination register, on a reserved write
cycle, or on a busy unit. Operands are read at issue, so no
write-after-read hazard exists.

There are two iterative CORDICs with 16 micro-rotations. Their shifts are
variable, and two micro-rotations in series would need about 24 logic levels,
so they take one micro-rotation a cycle. The four projection lanes are
pipelined with fixed shifts and take two micro-rotations a stage, eight
stages, with one shared angle pipeline.

Cycle count
^^^^^^^^^^^

The stream is fixed, so the latency depends only on L. The figures below are
from the unit testbench (``tests/unit/paths/run.sh``), start pulse to done.

=============================================== ========= ================
step at four paths                              cycles    from start
=============================================== ========= ================
subspace covariances, 182 MACs from the port    233       233
Gauss-Jordan for Psi (four pivots)              240       473
Psi^2 and power sums                            194       667
Newton's identities                             46        713
Durand-Kerner, 20 iterations of 58              1,170     1,883
root angles to delays                           27        1,910
Dirichlet kernel, during projection 0           202       2,112
four projections and loads                      797       2,909
Gram solve, four right-hand sides               232       3,141
phases, magnitudes, codes and results           190       3,331
=============================================== ========= ================

====== ======== ====================================
L      cycles   note
====== ======== ====================================
1      469      no polynomial, Psi is the root
2      1,565
3      2,337
4      3,331
====== ======== ====================================

The delay step takes 1,910 cycles at four paths against the 1,000 planned,
and the angle step with the Gram solve takes 1,421 against 912. Together they
use 3,331 of the 3,366 cycles that the set budget leaves for them (1,000 plus
912 plus the 1,454 spare), so a four-path set closes at 25,965 cycles against
26,000. A Durand-Kerner iteration is bound by issue: 52 operations for four
roots on one MAC.

Accuracy
^^^^^^^^

``tests/unit/paths/accuracy.py`` draws 20 channels per case at 30 dB SNR,
builds the covariance and eigenvectors in floating point, quantizes them, and
compares the model with floating-point LS-ESPRIT (numpy) on the same quantized
eigenvectors and with the true phases. Delays are in output steps of 3.05 ps,
phases in degrees, worst over the 20 channels and the three antenna
differences.

==================== ======== ======== ============= ================
case                 delay,   delay,   phase, plain  phase, Gram
                     vs float vs truth projection    solve
==================== ======== ======== ============= ================
one path             0.47     0.8      0.3           0.3
two paths 30/90 ns,  0.62     1.8      0.5, 1.4      0.2, 0.8
1.0/0.5
two paths 50/54.82   0.83     87.6     0.8, 69.7     0.3, 2.8
ns, 1.0/0.1
four paths           0.75     2.6      1.2, 2.2,     0.3, 0.4,
                                       1.2, 2.3      0.8, 1.0
==================== ======== ======== ============= ================

The model stays within one output step of floating-point LS-ESPRIT. On the
two close paths the plain projection puts the weak path's phase up to 70
degrees off, and the Gram solve brings it to 2.8 degrees. The weak path's
delay error against the truth (0.27 ns) is the estimator's own, since the
floating-point result is the same.

Over 600 random channels (2 to 4 paths, a third with a 4.82 ns pair, 10 to 40
dB SNR), 20 iterations left one four-path channel 4 steps from the
floating-point delays, and 16 iterations left one 5,166 steps off. Two and
three paths converged within 12 and 16 iterations.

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

Size
^^^^

Generic yosys synthesis (``tests/unit/paths/synth.sh``) gives 63,418 cells
and 6,241 flops for the whole unit. By submodule: projector with its four
lanes 20,709, MAC 18,777, register file (40 x 52 bits, three read ports)
10,512, each CORDIC 1,808, sequencer 1,511, reciprocal 401, and about 8,000
in the issue logic, constant tables and outputs. This is far above the 8,000
to 10,000 cells planned for this step. The main levers are sharing the four
projection lanes with the Jacobi rotators, as the plan intended, a narrower
mantissa, and a smaller register file.

Open points
^^^^^^^^^^^

* The size above.
* The unit's timing is not yet checked by a synthesis timing run. The MAC's
  last stage holds a 47-bit leading-bit search and a shift, and its write
  cycle a 23-bit increment before the register file.
* Durand-Kerner with a fixed count can stop short of convergence on rare
  four-path channels, as counted above.
