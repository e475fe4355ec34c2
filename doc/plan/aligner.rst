Aligner
~~~~~~~

The aligner turns the eight raw hops of a set into one phase-continuous
aperture. Hop 0 keeps its own carrier phase and timing. Every later hop is
correlated on its 32 overlap tones with the already aligned hop before it,
and is then rotated so that it continues that hop's phase and delay slope.
The estimate is the delayed-correlation phase estimate of the autocorrelator
in *Design and Implementation of Autocorrelation and CORDIC Algorithm for OFDM
Based WLAN* (section 3), applied across tones instead of time, and both the
estimate and the correction run on one pipelined CORDIC as in section 5.3 of
that paper.

Operation
^^^^^^^^^

The aligner works through hops 0 to 7 in order, set after set, with the one
read port into the hop SRAMs. A hop is read only while its ``hop_full`` bit is
set, so ingest and aligner never meet on one SRAM.

1. Hop 0 waits for ``hop_full[0]``. Its tones 0 to 223 are read one per cycle
   and rotated at angle zero, so every hop of the aperture carries the same
   CORDIC gain.
2. Before tone 224 of hop k (k < 7) the aligner waits for ``hop_full[k+1]``.
   The read port then alternates between hop k tone 224+t and hop k+1 tone t
   for t = 0 to 31. Hop k's tones are rotated and sent out as usual, and as
   each leaves the CORDIC it meets hop k+1's raw tone t in the correlator.
   ``hop_release`` is pulsed for hop k in the cycle after the read of its
   tone 255.
3. The two correlation sums are normalized and vectored on the same CORDIC,
   one after the other. The angles are the phase and the slope of hop k+1.
4. Hop k+1 is read again from tone 0 and rotated by its phase plus slope times
   (t - 15.5). Tones 0 to 223 go straight through, and step 2 repeats.
5. Hop 7 has no successor. Its 256 tones are read in one run, the hop is
   released after tone 255, and the aligner returns to hop 0 of the next set.

Every tone of every hop leaves in hop and tone order, at most one a cycle,
twelve cycles after its read request. The output is the aligned tone word of
the specification: the raw tone times 4 times the CORDIC gain K = 1.646760,
rotated, signed 16 bit for each antenna's I and Q. There is no backpressure.

================== ===== ==================================================
signal             dir   behaviour
================== ===== ==================================================
hop_full[7:0]      in    hop SRAM k may be read while bit k is set
hop_release        out   one-cycle pulse in the cycle after the last read of
                         a hop
hop_release_sel    out   the hop released, valid with ``hop_release``
hr_en              out   read request, high only in a cycle with a read
hr_sel, hr_addr    out   hop SRAM and tone of the read, held between reads
hr_data[95:0]      in    the tone, two cycles after ``hr_en``; bits 127:96
                         are ignored
aln_valid          out   one aligned tone this cycle
aln_hop, aln_tone  out   its hop and tone index
aln_data           out   antenna a I at 32a+15:32a, Q at 32a+31:32a+16
================== ===== ==================================================

Schedule
^^^^^^^^

With the stream at one tone a cycle and the aligner idle before the set,
the unit test measures the following, with cycle 0 the first cycle in which
``hop_full[0]`` is high and each figure the cycle of ``hr_en``:

================================================== ===================
event                                              cycle
================================================== ===================
hop 0 tones 0 to 223 read                          3 to 226
``hop_full[1]`` high                               256
overlap of hops 0 and 1: hop 0 tone 224+t          259 + 2t
overlap of hops 0 and 1: hop 1 tone t              268 + 2t
``hop_release`` for hop 0                          322
correlation ends, normalization, vectoring         330 to 363
hop 1 tones 0 to 223 read                          364 to 587
each later hop (224, 1 wait, 72, 33 estimate)      330 more
hop 7 tones 0 to 255 read                          2,344 to 2,599
last aligned tone of hop 7 on ``aln_valid``        2,611
================================================== ===================

A hop takes 330 cycles against 256 of ingest, so the aligner sets the pace
from hop 2 on and ends 819 cycles after ``hop_full[7]`` rises (cycle 1,792).
A reference tone leaves the CORDIC eleven cycles after its read request and a
raw tone arrives two cycles after its own, so the raw reads of an overlap
trail the reference reads by nine cycles, and both enter the correlator in
the same cycle. One cycle of the 330 is the wait state before an overlap.

Arithmetic
^^^^^^^^^^

The model ``model/aligner.py`` is the bit-exact definition, and this section
states it. Shifts of signed values are arithmetic (floor). Angles in this unit
are binary angles of 22 bits, one turn in 2^22 steps, because the 16-bit
angles used elsewhere in the block are coarser than the last micro-rotation.

Rotation of a raw tone by angle A:

* x = I << 6 and y = Q << 6 (the factor 4 and four guard bits), on 20-bit
  paths.
* A quarter-turn pre-rotation by q = ((A + 2^19) >> 20) mod 4, done exactly
  by swapping and negating x and y, leaves z = ((A + 2^19) mod 2^20) - 2^19,
  at most an eighth of a turn.
* Eight steps s = 0 to 7, each two micro-rotations i = 2s and i+1 fused into
  one sum per output. With d = +1 when z >= 0 and -1 otherwise, d1 taken from
  z and d2 from z - d1 a_i:

  - x' = x - d1 (y >> i) - d2 (y >> i+1) - d1 d2 (x >> 2i+1)
  - y' = y + d1 (x >> i) + d2 (x >> i+1) - d1 d2 (y >> 2i+1)
  - z' = z - d1 a_i - d2 a_i+1, with a_i = round(2^22 atan(2^-i) / 2 pi)

* The raw output is the 20-bit x and y. The aligned tone is (x + 8) >> 4 and
  (y + 8) >> 4. It stays below 19,081 in magnitude, so no saturation is
  needed.

Vectoring of a vector with 18-bit parts uses the same steps with d1 = +1 when
y < 0, and d2 = +1 when y + d1 (x >> i) < 0. A vector with negative x is
negated first and starts at z = 2^21. The result is z, a signed 22-bit angle.
No gain correction is applied, because only the angle is used (the argument of
section V.A of the reference on CORDIC time and frequency offset estimation
for OFDM).

Correlation of hop k+1 against the aligned hop k, for t = 0 to 31:

========================= ==================================================
quantity                  definition
========================= ==================================================
level L                   bit length of the OR, over hop k tones 0 to 223 and
                          every I and Q, of the aligned value v xor (v >> 15),
                          15 bits; 0 to 15
reference shift           r = max(0, L - 11)
q shift                   m = max(0, L - 4)
reference u_a(t)          raw CORDIC output of hop k tone 224+t, rounded at
                          2^(4+r) and saturated to 12 bits
current c_a(t)            raw hop k+1 tone t, 12 bit
p(t)                      sum over antennas of u_a(t) conj(c_a(t)), 27 bit
C0                        sum of p(t) over 32 tones, 32 bit
q(t)                      p(t) rounded at 2^m and saturated to 16 bits
C1                        sum over t = 0 to 15 of q(t+16) conj(q(t)), 38 bit
========================= ==================================================

Rounding at 2^n is (v + 2^(n-1)) >> n, and v itself for n = 0. The shifts
follow the level so that a weak hop keeps its precision. At full scale
(L = 15) the reference is the aligned tone divided by 16 and q is p divided
by 2,048. Neither saturation is reached by overlap tones within twice the
level of tones 0 to 223.
Rounding instead of truncating matters here, because a floor bias correlates
with the channel and tilts the slope estimate.

C0 and C1 are each shifted left by the number of redundant sign bits common to
their real and imaginary parts, and the top 18 bits are vectored. The phase is
the angle of C0. C1 spans 16 tones, so the slope is its angle over 16, rounded
to the 22-bit step: slope = ((angle + 8) modulo 2^22, signed) >> 4. Hop k+1
tone t is then rotated by

  A(t) = (2 phase + slope (2t - 31)) >> 1, taken modulo 2^22,

which is phase + slope (t - 15.5) to half a step. Hop 0 uses A = 0.

The lag of 16 tones is what makes the slope usable. Summed over adjacent
tones, the products q(t+1) conj(q(t)) have nearly equal magnitudes, and their
sum points close to the phase difference of tones 31 and 0 over 31 steps, so
the noise of two tones sets the slope. At a lag of 16 every q(t) enters one
product, and the slope noise comes within about 16% of a weighted line fit
over the 32 tones (section Delay accuracy below). Lags of 16 to 24 give the
same accuracy within 2%, and 16 needs only a shift. The lag limits the slope to
1/32 of a turn a tone, a relative timing offset of 50 ns between adjacent
hops.

CORDIC iterations
^^^^^^^^^^^^^^^^^

The reference on CORDIC time and frequency offset estimation for OFDM
(section IV.B) models the angle error of an N-iteration CORDIC as uniform
noise bounded by the last micro-rotation, 2^-(N-1) rad, and its section V
accepts a CORDIC when it degrades the estimate by at most 0.25 dB against an
exact angle. We apply that criterion to the aperture after all seven
alignments, because the alignment is a recursion. The slope error of hop k
enters hop k+1 through the reference, so slope errors add up from hop to hop
and the phase error grows with 224 tones times their running sum. The
CORDIC's error and the noise-driven error of the estimate pass through the
same recursion, so the criterion can be checked on the whole aperture.

The measure is the phase of the aligned set against the true channel, summed
over antennas, after removing the best common phase and delay (both are free,
since hop 0 keeps its own carrier phase and timing offset). The degradation is
10 log10(1 + e^2 / f^2), with f the rms phase of the floating-point model and
e the rms difference between the fixed-point and the floating-point phase.
The test channels come from ``make_set`` in the model: paths
exp(-j 2 pi f tau) with random antenna phases, a random carrier phase and a
timing offset of up to 2 ns per hop, complex noise at the stated SNR and a
peak of 1,600 on the 12-bit scale. Tone t of hop k is at (224 k + t) x
625 kHz. One path is 20 ns. Two paths are 20 ns and 32 ns at gains 1 and 0.7.
The run is ``tests/unit/aligner/accuracy.py``, 100 sets a case, and the
table gives f and, for each N, e in mrad and the degradation.

========== ======= ======= =============== =============== =============== ===============
channel    SNR     float   N = 12          N = 14          N = 16          N = 18
========== ======= ======= =============== =============== =============== ===============
one path   40 dB   29.6    4.6, 0.10 dB    1.4, 0.01 dB    0.8, 0.00 dB    0.7, 0.00 dB
one path   60 dB   3.0     5.1, 5.91 dB    1.4, 0.90 dB    0.7, 0.25 dB    0.7, 0.22 dB
one path   none    0.7     4.5, 16.60 dB   1.4, 7.46 dB    0.8, 3.98 dB    0.7, 3.29 dB
two paths  40 dB   32.4    4.6, 0.09 dB    1.5, 0.01 dB    1.0, 0.00 dB    1.0, 0.00 dB
two paths  60 dB   7.2     5.1, 1.78 dB    1.5, 0.19 dB    1.2, 0.12 dB    1.0, 0.09 dB
two paths  none    6.2     4.4, 1.73 dB    1.7, 0.29 dB    1.2, 0.15 dB    1.1, 0.13 dB
========== ======= ======= =============== =============== =============== ===============

We take 40 dB as the design SNR of the channel estimates. There the allowed
extra error for 0.25 dB is 0.243 times the floating-point error, 7.2 mrad for
one path and 7.9 mrad for two. The C1 angle is divided by 16, so its
vectoring error is too, and the extra error comes mostly from the C0
vectoring and the rotations. It falls by a factor of about 3 for every two
iterations from 12 to 14, and from 16 on the other fixed-point steps set a
floor of about 1 mrad. At 40 dB twelve iterations already meet the criterion
(0.09 and 0.10 dB). The CORDIC has 16, which meet it at 60 dB as well (0.25
and 0.12 dB). With two micro-rotations a stage the CORDIC has eight stages.

At 60 dB and without noise the datapath itself shows: 0.7 to 1.2 mrad
against 0.7 to 7.2 mrad for floating point. That is less than one step of the
12-bit path angle of the result words.

Accuracy
^^^^^^^^

The first alignment, where both models see the same inputs, measures the
datapath alone. Over 400 sets at 40 dB (one and two paths) the phase differs
from floating point by 38 urad rms (184 urad at most) and the slope by 3.9
urad rms (17.2 urad at most). With 16 iterations the error model gives 2^-15 /
sqrt(3) = 17.6 urad rms for one vectoring. The slope takes a sixteenth of
that, so most of its error comes from the rounding of the reference, q and
the slope itself.

The same run sweeps the signal level on two paths at 40 dB, 50 sets a level:

============ ============== ======================== ============
peak sample  float (mrad)   fixed point adds (mrad)  degradation
============ ============== ======================== ============
1,600        31.7           1.2                      0.01 dB
500          31.8           0.8                      0.00 dB
160          32.7           1.8                      0.01 dB
50           46.5           5.0                      0.05 dB
============ ============== ======================== ============

Before the shifts followed the level, the same run measured 1.28 dB at a peak
of 160 and 7.26 dB at 50, with the reference fixed at the aligned tone divided
by 16 and q at p divided by 64 (and the slope then taken over adjacent tones).

Note that the phase comes from C0, whose angle is the power-weighted mean of
the overlap phase. When the channel power varies across the 32 tones (two
paths), that mean is not at tone 15.5, and the phase is off by the slope times
the distance. This belongs to the estimator, not to the datapath, and it is
why the two-path floating-point figure without noise is 6.2 mrad and not near
zero.

Delay accuracy
^^^^^^^^^^^^^^

Every hop after hop 0 is aligned to the aligned hop before it, so a hop's
slope error is carried into every later hop. Across the aperture this adds
up to a delay error common to all paths of the set, and the solver reports
each delay with it. Within a set the paths keep their spacing to a few
picoseconds. The phase estimates hardly contribute: with the exact slope and
the estimated phases the offset was 2.4 ps rms (200 channels at 30 dB, accuracy
study run).

``accuracy.py delay`` measures the offset on the aligned hops of 200 random
four-path channels of the block's channel generator (``random_channel``,
hop timing offsets up to 1 ns, peak 1,800), as a power-weighted line fit of
the 5 MHz grid's phase against the channel without hop errors. The bound is
the same alignment with each slope from a weighted line fit of the overlap
phase, which no per-overlap estimate beats by much:

====== ====================== ====================== ======================
SNR    fixed point            floating point         line-fit bound
====== ====================== ====================== ======================
30 dB  159.0 ps (worst 489)   159.3 ps (worst 493)   137.4 ps (worst 387)
40 dB  49.9 ps (worst 156)    50.1 ps (worst 158)    43.3 ps (worst 124)
====== ====================== ====================== ======================

The offset follows the noise amplitude, a factor of about 3.2 for 10 dB. On
the solver's delays the offset is the same: the bit-accurate model of the
whole block gives 143.3 ps rms at 30 dB over 184 four-path channels (the
accuracy study run), and the four-path sets of the testbench 142.2 ps rms.
Taken over adjacent tones, the slope gave 407.6 ps on those 184 channels.

These figures hold for the channels of ``random_channel`` and for no other
channel. Each has four paths with delays drawn uniformly from 5 to 160 ns
and at least 8 ns apart, amplitudes uniform from 0.3 to 1.0 with one path
set to 1.0, angles of arrival uniform from -60 to +60 degrees on a
half-wavelength line of four antennas, and a random phase per path. Each hop has
a carrier phase uniform over a turn, and each hop after hop 0 a timing
offset uniform within +/-1 ns. The SNR is the mean power of the noiseless response,
hop errors included, over every tone and antenna, against complex white
Gaussian noise. The noisy samples are scaled so that the largest I or Q is
1,800 and rounded to 12 bits. The 184 channels are those of the 200 in which
the solver's four paths matched the four true ones.

Implementation
^^^^^^^^^^^^^^

``aligner`` holds the read sequencer, the tone angle, the output stage with
the level tracker, and the unit clock gate. ``cordic_pipeline`` is the CORDIC:
``cordic_prerotate`` and eight ``cordic_stage`` instances.
``aligner_correlator`` forms p, C0, q and C1, normalizes the sums and sends
them to the CORDIC. For C1 it keeps the last 16 q values in a shift register
that moves once a tone, and each q from tone 16 on is multiplied with the one
that leaves it. The aligner divides the C1 angle by 16 as it stores the
slope.

The rotation angle is kept doubled in a 23-bit accumulator. It is loaded with
2 phase - 31 slope when the estimate is ready and steps by 2 slope with every
rotated tone, so A(t) is its top 22 bits. Rotation entries carry no tags,
because tones leave in read order and counters at the output name them.

Each CORDIC stage forms both of its micro-rotations as one four-term sum per
output, which needs two carry-save levels and one carry-propagate adder. In
rotation the angle path runs one stage ahead and hands each stage its two
directions in registers, so the x/y paths never wait for an angle. In
vectoring only one vector is carried, and the second direction is the sign of
an intermediate y, known late. Paths 0 and 1 therefore compute both outcomes,
and the next stage picks one with a registered bit. A select at the end of
the stage would be folded back into the adders by synthesis. The angle path
forms both outcomes beside the intermediate y and picks one.

The correlator takes each overlap pair in two cycles, the real part of p in
the first and the imaginary part in the second. The reference and the q pair
swap their I and Q parts between the two cycles, so the products need no
operand select. A 12 x 12 product is two 12 x 6 halves, and a 16 x 16 product
four 16 x 4 slices, each summed in the next stage. The two products of a C1
term are combined in a stage of their own, so the accumulators add one
operand. The normalization shifts
the accumulators in place by 8, 4 or 1 bits a cycle for eight cycles.

The unit clock gate is enabled by ``work_q``, a root-clock register that is
set in reset and while any of these holds: the sequencer is not waiting, the
hop it waits for is full, a read, release or output is pending, or a CORDIC
or correlator stage holds an entry. Every register that can change has a
reason in that list, so gating never strands a valid bit. The angle, the
estimate and the correlator operands are written only with their enables.

Verification
^^^^^^^^^^^^

``tests/unit/aligner/run.sh`` builds the Verilator testbench
``tb_aligner.sv``. It holds the eight hop SRAMs as behavioural memories with
the two-cycle read latency, drives ``hop_full`` from an ingest model that
writes a released SRAM at one tone a cycle, and compares every aligned tone
and its indices with the model. It fails on a read of an SRAM that is not
full, on a release of a hop that is not full, on a missing tone and on a
unit that is not idle at the end. ``make_vectors.py`` writes the vectors.

===================== =========================================================
set                   what it covers
===================== =========================================================
small first alignment two overlap tones 16 apart only; C1 of the first
                      alignment after reset needs seven normalization steps,
                      and six change the result
one path              20 ns, 40 dB, level 14
two paths, hop 3 late ingest of hop 3 starts 1,500 cycles late, so the aligner
                      waits before the overlap of hops 2 and 3; level 12
two paths, noisy      25 dB, timing offsets up to 20 ns, level 13
full-scale random     every tone random, every seventh tone -2048, written back
                      to back after the set before
zeros and minus ones  C0 and C1 of zero and of minus one, levels 0 and 3
weak one path         peak 40, level 9
saturated overlap     weak hops with full-scale overlaps, so the reference and
                      q saturate
tiny sums             sparse values of -2 to 2 in overlap tones 0 to 3 and 16
                      to 19, sums of a few units
===================== =========================================================

Four runs are made. ``sets`` passes all nine sets (18,432 tones, no
mismatch). ``sets_icarus`` runs the same bench in Icarus, four-state, where
the bench also fails on any unknown control output after reset and on any
unknown index or data while its valid is high. ``reset_mid_set`` resets the aligner and the ingest model in the middle
of set 3 and checks sets 4 to 8 after it. ``corrupted_expectation`` flips one
expected bit and passes only when the comparison reports exactly one
mismatch. Sets that find the aligner idle end 819 cycles after ``hop_full[7]``
rises, and the set written back to back ends 1,338 cycles after it. Over the
nine sets, which are separated by 1,500 idle cycles, the clock gate is open in
23,345 of 32,776 cycles.

``run.sh mutants`` applies each single-line change of ``mutants.tsv`` to a copy
of the RTL and runs the bench, which must fail. All 13 are caught: a
``hop_release`` left out of reset (caught by the unknown check in Icarus), a wrong
raw-read lag, an early release (caught by the check for reads of an SRAM that
is not full), a wrong angle origin, a wrong level threshold, a clock gate that
ignores a full hop, a normalization two steps short, q without saturation, a
wrong vectoring candidate, a sequencer that starts a hop before its
estimate (caught by the assertion that rotation and vectoring entries never
meet), a slope tap one tone short of the lag, a C1 that starts one tone early
and a slope without its rounding. The short normalization first survived.
Only sums of a few units need all the steps, and because the step counter
wraps, the mutant shortens just the first normalization after reset. The
small first set was added for it. Its C1 is a single product, so its two
tones must be 16 apart, and its values were chosen so that the angle of a C1
normalized one step short moves the rounded slope.

The run does not use the real ``hop_store`` and ``hop_ingest``. Their timing is
the interface specification, and the chain test covers the units together.

Size and timing
^^^^^^^^^^^^^^^

``tests/unit/aligner/synth.sh`` (yosys generic synthesis) gives 45,972 cells
with 3,511 flops. The same synthesis of the parts gives 17,390 cells (1,628
flops) for ``aligner_correlator`` and, in a run before the slope lag, 26,843
(1,612 flops) for the unchanged ``cordic_pipeline``, which leaves about 1,700 for the sequencer, the angle,
the output stage and the level. The 16 q values that the slope lag holds are
512 of the correlator's flops. The plan estimates 9,000 cells for the unit.
The CORDIC alone holds 128 four-term sums of 20 bits, each a carry-save tree
and an adder (about 1.75 times the cells of the two chained adders they
replace, which do not meet 960 MHz), the angle paths and its flops. The
correlator needs 16 products of 12 x 12 and 4 of 16 x 16 every two cycles to
keep pace with the overlap reads. A four-path, 16-iteration CORDIC at 960 MHz
does not fit the estimate, so the planned size needs correcting.

``tests/unit/aligner/timing.sh`` maps each part on its own to ASAP7 LVT at the
slow corner (Kogge-Stone carries, the flow's ABC speed script, OpenROAD fanout
and timing repair, ideal clocks, no placement and no wires):

=================== ============ ================================
module              ASAP7 cells  register-to-register slack
=================== ============ ================================
cordic_pipeline     37,732       +0.4 ps
aligner_correlator  22,951       +45.7 ps
cordic_prerotate    1,390        +837 ps
=================== ============ ================================

The CORDIC meets the cycle only before placement, with no margin for wires.
Its longest paths start at the registered directions and the vector select,
which fan out to every path of a stage, and the repair chains buffers on
them. Placement-aware buffering should recover part of that. The correlator
keeps 46 ps, with the C1 term's sum and difference on one adder with a
carry-in (as a selected sum or difference it missed by 50.9 ps once the slope
lag was added). If placement shows two micro-rotations a stage too
slow, the pipeline splits into 16 stages of one, at about 1,300 more flops and
16 more cycles a hop.

Weaknesses
^^^^^^^^^^

* The size is five times the plan's estimate, as above.
* The CORDIC meets timing only before placement in the estimate, with no
  margin.
* The C0 phase is a power-weighted mean, so the phase carries a bias of the
  slope times the distance of that mean from tone 15.5.
* Each overlap has 32 tones, and the noise of seven overlap estimates leaves
  a delay offset common to the set, 159 ps rms at 30 dB (section Delay
  accuracy above). The lag-16 slope is about 16% above a line fit, which
  bounds this alignment.
* The CORDIC has 16 iterations, where 12 meet the 0.25 dB criterion at 40 dB.
* The levels come from tones 0 to 223 of the reference hop. An overlap more
  than twice as strong as those tones saturates the reference or q, which is
  exact to the model but no longer a plain correlation.
