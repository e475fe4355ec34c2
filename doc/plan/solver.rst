Pencil solver
~~~~~~~~~~~~~

``pencil_solver`` takes a finished covariance from ``cov_engine``, copies it
into its own registers so that the next set's covariance can start, and
diagonalizes it by cyclic complex Jacobi rotations built on CORDICs. It then
ranks the eigenvalues, hands the signal eigenvectors to ``path_estimator``
(the delay and angle step, described in its own section) and sends a header
word and one word per path to ``result_tx``. The bit-accurate model is
``model/solver.py``; the RTL matches it bit for bit.

A set passes these steps:

1. Load: 48 cycles of covariance reads and normalization, then
   ``cv_load_done``.
2. Jacobi: 946 cycles a sweep, ``sweeps`` sweeps from the set descriptor.
3. Selection: 61 cycles.
4. Delay and angle step, when at least one eigenvalue is above the threshold.
5. Result words: the header and L path words on consecutive cycles once
   ``tx_free`` is at least L + 1, then ``sol_release`` for one cycle.

Number formats
^^^^^^^^^^^^^^

=================== ====== ==================================================
quantity            bits   format
=================== ====== ==================================================
matrix entry        22     signed, covariance units times 2^-e (e the block
                           exponent), real and imaginary parts
eigenvector entry   18     signed, 1.0 = 2^16, real and imaginary parts
rotator x and y     24     signed; matrix entries enter shifted left by 1,
                           eigenvector entries by 4
angle               20     signed, one turn in 2^20 steps
block exponent e    8      signed, -16 to 26
=================== ====== ==================================================

Covariance load
^^^^^^^^^^^^^^^

The solver first reads the eight diagonal entries (e = 0, 8, 15, 21, 26, 30,
33, 35). With m the bit position of the most significant one of the largest
of them (m = 0 if that value is zero or negative) the block exponent is
e = m - 16, so the largest diagonal entry lands in [2^16, 2^17). All 36
entries are then read again in entry order. Each real and imaginary part v
becomes ``(v + 2^(e-1)) >> e`` for e > 0 and ``v << -e`` otherwise, saturated
to 22 bits. Diagonal imaginary parts are taken as zero.

Because every eigenvalue of a covariance is at most its trace, which is at
most eight times the largest diagonal entry, no matrix entry can exceed 2^20
during the sweeps, half the range of the 22-bit registers. Inside a rotator
an entry is doubled and grows by at most the CORDIC gain K = 1.6468 in a
pass, which fits 24 bits; between the two passes of a pivot it is held
scaled by 1/K.

During the load, V is set to the identity through the rotator write port,
two columns of one row a cycle, in 32 cycles.

``cv_index`` is driven the cycle before its data is taken, as
``cov_engine`` returns ``cv_data`` one cycle after the index. The set
descriptor ``cv_desc`` is captured with the first cycle of the load.
``cv_load_done`` pulses for one cycle after the last entry has been read.

Jacobi rotation
^^^^^^^^^^^^^^^

The working matrix A is held as its upper triangle in slot order: slot s
holds one index of the covariance, and the pivot always works on slots 0 (p)
and 1 (q). A pivot makes a_pq real with a phase rotation and then
annihilates it with a real plane rotation:

1. Phase: a_pq = \|a_pq\| e^(j phi). Column q of A and of V is multiplied by
   e^(-j phi), row q of A by e^(j phi).
2. Angle: with a_pq now real, 2 theta = atan2(2 \|a_pq\|, a_qq - a_pp), taken
   in [-90, 90] degrees. Rows p and q of A and columns p and q of V are
   rotated by theta in the (p, q) plane, real and imaginary parts alike.
3. Diagonal: with r = sqrt((a_qq - a_pp)^2 + 4 \|a_pq\|^2) and s = +1 when
   a_qq >= a_pp (else -1), a_pp = (a_pp + a_qq - s r) / 2 and
   a_qq = (a_pp + a_qq + s r) / 2; a_pq is set to zero.

Only rows p and q are stored (the columns follow as conjugates), so the
matrix rotations act on row entries a_pk and a_qk, k = slots 2 to 7, which
turn the opposite way to the columns of V.

On the CORDICs this is done as follows. Rotator 0 vectors a_pq (after a
quarter turn into the right half-plane) and records its 16 direction bits;
the result is K \|a_pq\|. Meanwhile a_qq - a_pp is scaled by K with a shift-add
network (nine terms, 1.6e-7 relative error). Rotator 0 then vectors
(K \|a_qq - a_pp\|, 2 K \|a_pq\|); the angle path sums the angle of this
vectoring, with the sign s, and halves it to theta, or sets theta to zero
when \|a_pq\| is zero. The same angle path then generates the 16 direction
bits of a rotation by theta, two a cycle, one cycle ahead of the first
datum in each rotator stage. The phase rotation replays the recorded
direction bits (inverted for the rows of A). Only the angle rotation uses
generated bits, because replaying the bits of the second vectoring would
rotate by 2 theta.

Each row and column value passes exactly two CORDIC rotations, so every one
carries K^2 and one correction serves both. The p side passes a rotation by
zero in the phase pass, with the fixed direction bits that the angle path
produces from angle zero (16'b1100111100101110, micro-rotation 0 in bit 0).
Its residual angle, 4.9e-6 turn, is a diagonal unitary factor on slot p and
leaves the eigenvalues unchanged. The phase-pass results are multiplied by
1/K^2 (a ten-term shift-add network, 1.3e-7 relative error) on their way back
to the registers, so the angle pass needs no correction. The new diagonal
takes r from the second vectoring, K^2 r times the same 1/K^2.

A rotator stage makes micro-rotations i and i+1 (i = 2 x stage) in one sum
per output, which is the product of the two micro-rotations written out:

* x' = x - s0 y/2^i - s1 y/2^(i+1) - s0 s1 x/2^(2i+1)
* y' = y + s0 x/2^i + s1 x/2^(i+1) - s0 s1 y/2^(2i+1)

with s0, s1 = +1 for a counterclockwise and -1 for a clockwise step. Each
shifted term is rounded half up on its own (its first dropped bit is added),
and the sum wraps at 24 bits. In hardware the four terms pass two carry-save
levels and one carry-propagate adder, and the three rounding bits take the
free low carry positions and the adder's carry-in. A vectoring stage takes s0
from the sign of y and s1 from the sign of y + s0 x/2^i; rotator 0 forms both
possible results beside that sign and selects one. The shift-add networks keep
three guard bits and round once at the end. Results are written back
rounded.

Pivot schedule
^^^^^^^^^^^^^^

Two pipelined rotators of eight stages, two micro-rotations a stage, do all
the work. Rotator 0 takes the p sides (and both vectorings), rotator 1 the q
sides. In the angle pass rotator 0 takes the real parts and rotator 1 the
imaginary parts. The table gives the cycle in which a datum is in stage 0; it
leaves stage 7 seven cycles later.

======= ===================================== =============================
cycle   rotator stage 0                       elsewhere
======= ===================================== =============================
0                                             slot shift, read a_pp, a_qq,
                                              a_pq, quarter turn of a_pq
1       first vectoring (a_pq)                a_qq - a_pp
2 - 7   A rows, phase pass (slots 2 to 7)     phase bits stored as the
                                              vectoring passes stages 0 to 7
8       V row 0, phase pass                   K \|a_pq\| leaves rotator 0
9       second vectoring                      
10 - 16 V rows 1 to 7, phase pass             A phase results written
                                              (cycles 11 to 16)
17                                            angle halved to theta
18                                            theta bits, stage 0
19 - 24 A rows, angle pass                    theta bits, stages 1 to 6;
                                              new a_pp, a_qq written (19)
25 - 32 V rows, angle pass                    theta bits, stage 7 (25); A
                                              angle results written (27 to
                                              32)
33 - 40                                       V angle results written, in
                                              cycles 0 to 7 of the next pivot
======= ===================================== =============================

V rows are read into a register in the cycle before they enter a rotator
(cycles 6, 8 to 14 and 23 to 30), which keeps the 288-bit row select out of
the rotator input path.

The critical chain is 1 (read) + 8 (first vectoring) + 8 (second vectoring)
+ 1 (halving) + 1 (first theta bits) + 6 (six A rows entering) + 7 (rest of
the pipeline) + 1 (write-back) = 33 cycles from the read of a_pq to the last
matrix write. V is off that chain: row k of V gets its last write-back in
cycle k of the next pivot, which reads that row in cycle 6 + k at the
earliest. A phase-pass result takes two cycles from the last stage to its
register (carry-save tree, then carry-propagate add); an angle-pass result
takes one.

The RTL asserts three things in simulation: every matrix write-back of the
angle pass lands at most 34 cycles after its pivot's read (33 by design), no
pivot starts while matrix write-backs are outstanding, and no V row is read
for a phase pass before its previous angle-pass write-back.

Pivot order and slot shifts
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pivots run cyclic by rows, (0,1), (0,2) to (0,7), (1,2) to (6,7), 28 a
sweep. Between pivots the slots are renumbered by one of two shifts, so that
the next pivot's indices are in slots 0 and 1:

* inner: slots 1 to 7 rotate down by one (slot s takes slot s+1, slot 7 takes
  slot 1), slot 0 keeps its index;
* all: all eight slots rotate down by one (slot 7 takes slot 0).

An entry that a shift moves below the diagonal is stored conjugated. Within
row p of the pivots, inner shifts bring q = p+1 to 7 into slot 1. After the
last q, p+1 more inner shifts restore the row's starting order, and an all
shift opens row p+1. That all shift is made in the first cycle of the row's
first pivot. After row 6 an all shift ends the sweep, and the all shift that
completes the return to the starting order is made in the first pivot of the
next sweep, or on its own after the last sweep. A sweep therefore takes
28 x 33 + 22 = 946 cycles, and six sweeps end 5,684 cycles after the start
(measured, including the final shift and the last V write-backs), against the
budget of 6 x 28 x 34 = 5,712. Eight sweeps take 7,576 cycles.

V is kept in index order: its columns are read and written by the indices
that slots 0 and 1 hold, which a small table of slot indices tracks. At the
end the slots are back in index order, so eigenvalue slot i belongs to
column i of V.

Selection
^^^^^^^^^

The eigenvalues are the final diagonal entries. The solver sums the trace,
forms threshold x trace bit-serially (threshold from descriptor bits 38:23),
and finds the four largest eigenvalues by four scans of the diagonal; on a
tie the lower index ranks first. L is the number of leading ranks, at most
max_paths (descriptor bits 19:18, plus 1), whose eigenvalue lambda satisfies
lambda x 2^16 > threshold x trace. With the reset threshold (0x0400) a path
must carry more than 1/64 of the trace.

The threshold sets the resolution. Two close paths give one large eigenvalue
and one that grows with the square of their spacing. For paths of amplitude
1 and 0.8 at 30 dB, 2.5 ns apart among two weaker paths (set 7 of the
testbench), the second one carries 0.59% of the trace and is not taken at the
reset threshold. A noise eigenvalue carries about 1/(8 SNR) of the trace, so
a lower threshold counts noise as paths at a lower SNR. At 0x0400 a pair of
that kind is resolved from 4 ns and noise stays out from 15 dB, and at 0x0100
from 2 ns and 20 dB (Verification, section Accuracy). The reset value keeps
the lower SNR.

L must not be smaller than the number of paths in the channel. A signal
eigenvector of a channel with more paths than L mixes them, and the delays
from it belong to no path. Set 2 of the testbench (four paths) at
max_paths 1 gives a delay 3.9 ns from the nearest path with six sweeps.

Eigenvector port
^^^^^^^^^^^^^^^^

``path_estimator`` reads eigenvector entries through ``ev_col`` (rank, 0 is
the largest eigenvalue) and ``ev_row``; ``ev_data`` holds the entry in the
next cycle, real part in bits 17:0 and imaginary part in bits 35:18. Its
aperture read port (``sr_en``, ``sr_addr``, ``sr_data``) is passed straight to
the solver's ports.

Result words
^^^^^^^^^^^^

The word formats are those of the result stream. The solver fills the
header's low 32 bits with the largest eigenvalue:

======= ===================================================================
bits    content
======= ===================================================================
31:24   block exponent e, signed
23:22   zero
21:0    largest eigenvalue in matrix units, unsigned (a negative value is
        sent as zero)
======= ===================================================================

The eigenvalue of the covariance is the mantissa times 2^e in covariance
units. For example, a one-path set whose covariance has a largest diagonal
entry of 1.2 x 10^11 (bit 36) gets e = 20, and its largest eigenvalue,
9.63 x 10^11, is sent as 917,973 x 2^20.

The path words carry the delay, phases and amplitude of ``path_estimator``
(path_delay, path_phase, path_amp; the amplitude format is in the path
estimator section), path 0 strongest.

A set whose descriptor has cov_enable or solve_enable clear is skipped: the
solver pulses ``cv_load_done`` without reading, and sends only a header with
the skipped flag set, zero paths and bits 31:0 zero. A set with L = 0 sends
its header with zero paths and no path words, and ``path_estimator`` is not
started. In every case the header keeps the descriptor's sequence number and
index-error flag, and ``sol_release`` follows the last word.

Control and clocking
^^^^^^^^^^^^^^^^^^^^

``busy`` is set by ``cv_valid`` and cleared by ``sol_release``, so it covers
a set from the first load cycle to its release. The unit clock gate is open
while ``busy``, ``cv_valid`` or ``rst`` is high; only ``busy`` stays on the
root clock. A new ``cv_valid`` is taken only in the cycle after
``sol_release``. The solver relies on ``cov_engine`` lowering ``cv_valid``
the cycle after ``cv_load_done``, because after a skipped set it looks at
``cv_valid`` again three cycles after that set's ``cv_load_done``.

Accuracy
^^^^^^^^

``tests/unit/solver/accuracy.py`` compares six sweeps of the model with
``numpy.linalg.eigh`` on synthetic apertures (20 random seeds each, paths of
-2 to -7 dB relative power, noise 34 dB below the strongest path). Errors
are relative to the largest eigenvalue; an eigenvector's error is its largest
entry error after the best common phase, with 1.0 = 2^16.

========= =================== ==================== ========================
channel   signal eigenvalues  signal eigenvectors  noise eigenvalues, ranks
                                                   L to 3
========= =================== ==================== ========================
one path  5.9e-6              1.6e-4               3.3e-5
two paths 2.8e-5              2.1e-4               5.5e-5
four      7.3e-5              4.4e-4               none ranked
========= =================== ==================== ========================

Accuracy is specified at six or more sweeps only. Fewer sweeps can serve
four-path sets, but no bound is given for them. On set 2 of the testbench,
for example, one sweep leaves the delays up to 2.5 ns from those of six
sweeps, two sweeps up to 1.0 ns, and three come within 25 ps. A one-path set gives the same delay after one
sweep as after six.

Eigenvector errors of 2e-4 are about thirteen steps of the 18-bit format. They
come mostly from the 16-micro-rotation angle resolution and follow the usual
1/(eigenvalue gap) sensitivity. Noise eigenvalues carry about 3e-5 of the
largest eigenvalue from the off-diagonal residue that the CORDIC rounding
leaves; at the reset threshold (1/64 of the trace) this is three orders of
magnitude below the decision.

Verification
^^^^^^^^^^^^

``tests/unit/solver/run.sh`` (from the repository root) writes test vectors
from the model, builds two Verilator testbenches and runs them:

* ``tb_jacobi`` loads ten normalized matrices (one, two and four paths,
  noise only, a scaled identity and a non-positive matrix; 1 to 8 sweeps)
  into ``jacobi_core`` and compares all eigenvalues and eigenvector entries
  with the model (720 words).
* ``tb_solver`` runs thirteen sets through ``pencil_solver`` and the real
  ``path_estimator``, with a covariance-engine model, an aperture buffer with
  two-cycle reads and a result buffer of eight words drained at random. It
  compares the eigen results at the end of Jacobi and every result word with
  the model, and checks that no word is pushed without room and that every
  set is released. The sets cover both kinds of skipped set, L = 0,
  max_paths of 1 to 4, an index error, sequence number 65535, and the load
  corners: a negative block exponent (-4), a full-scale aperture (e = 23), an
  all-zero aperture (e = -16, no path) and a matrix that saturates both
  ways. The last one is no covariance and overflows the rotators, which the
  model reproduces bit for bit.
* The same sets run again with a reset in the middle of set 3's sweeps while
  set 4 waits: set 3 sends nothing, no handshake output is seen during the
  reset, and set 4 is taken in the first cycle after it.
* A corrupted eigenvector expectation must make ``tb_jacobi`` report one
  failure.

The three assertions were each seen to fire on an altered copy of the RTL (a
30-cycle bound, and an extra angle-pass launch of a V row in cycle 5), and an
altered zero-rotation constant made 707 of 720 Jacobi comparisons fail.
Simulation runs the assertions with ``--assert``. The testbenches use a
behavioral model of the ASAP7 clock gate (``tests/unit/common``).

The Jacobi testbench also passes under Icarus. Scan is not exercised by
these unit runs.

Size and timing
^^^^^^^^^^^^^^^

``tests/unit/solver/synth.sh`` synthesizes the solver without
``path_estimator`` (a black box there) with yosys, generic and mapped to
ASAP7 RVT cells at the slow corner with a plain ABC pass:

==================== ======================= ===============================
design                generic cells (flops)   ASAP7 cells (plain mapping)
==================== ======================= ===============================
six rotators          69,722 (7,873)          64,593
two rotators          43,631 (5,814)          38,355
two rotators, merged  52,876 (5,813)          45,382
stages
identity written      48,071 (5,855)          48,344
through the port, V
read register
==================== ======================= ===============================

The ASAP7 figures come from ABC with a 1,041.6 ps delay target, which trades
area for speed differently from run to run (the last change removed about
4,800 generic cells but added cells after mapping); the generic count is the
steadier measure of the design.

The plan estimates 25,000 cells for the whole solver, delay and angle step
included, so this part alone is about twice that. Merging the micro-rotations
of a stage, which the slow-corner timing needed, cost about 7,000 cells, most
of them in the vectoring rotator that forms two results a stage. In the
two-rotator version before that change the rotators with their write-back
units were about 14,000 generic cells, the matrix and eigenvector registers
with their shift and select logic about 11,000, and the load about 3,100. The flow's speed mapping (ABC speed script at 1,041.6 ps) makes the
rotators about twice as large as the plain mapping: 11,493 LVT cells for
rotator 1 and 20,033 for the vectoring rotator 0.

``tests/unit/solver/timing.sh`` maps single modules the way
``flow/synth.tcl`` does (Kogge-Stone carries, ABC speed script), repairs them
in OpenROAD without placement or wires, and reports slow-corner setup slack
at 960 MHz with ideal clocks:

====================== ===== ============================ =================
module                 VT    register to register (ps)    before the change
====================== ===== ============================ =================
rotator, rotation      LVT   +37                          -266 (two adders a
                                                          stage)
rotator 0, vectoring   LVT   -58
rotator 0, vectoring   SLVT  +149
angle path             SLVT  +312                         +57 (LVT, chained)
write-back             LVT   +482
covariance load        LVT   +341
selection              LVT   +309
whole Jacobi core      LVT   -41                          -143 (V row read
                                                          not registered)
====================== ===== ============================ =================

The whole core maps to 62,374 LVT cells under the speed script. Its worst
path runs from a theta direction register through the direction select and
its fan-out into a stage of rotator 0. The direction bits of a stage are
produced one cycle before the first datum needs them, so they cannot be
registered any closer to the rotator without a longer pivot. The vectoring
rotator and this path therefore need SLVT cells, and every estimate still
lacks wires, placement and clock skew. Slack with the module ports at 300 ps is worse where a port feeds a
stage directly (the direction bits), but in the core those come from
registers.
