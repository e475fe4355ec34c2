Aligner
~~~~~~~

The aligner turns the eight raw hops of a set into one phase-continuous
aperture. Hop 0 keeps its own carrier phase and timing. Every later hop is
correlated on its 32 overlap tones with the already aligned hop before it, and
is then rotated so that it continues that hop's phase and delay slope. The
estimate is the delayed-correlation phase estimate of the autocorrelator in
*Design and Implementation of Autocorrelation and CORDIC Algorithm for OFDM
Based WLAN* (section 3), and both the estimate and the correction run on one
pipelined CORDIC as in section 5.3 of that paper.

Operation
^^^^^^^^^

The aligner works through hops 0 to 7 in order, set after set, with one read
port into the hop SRAMs (``hr_en``, ``hr_sel``, ``hr_addr``; data two cycles
later on ``hr_data[95:0]``). A hop is only read while its ``hop_full`` bit is
set.

1. Hop 0 waits for ``hop_full[0]``. Its tones 0 to 223 are read one per cycle
   and rotated at angle zero, so every hop of the aperture carries the same
   CORDIC gain.
2. Before tone 224 of hop k (k < 7) the aligner waits for ``hop_full[k+1]``.
   The read port then alternates between hop k tone 224+t and hop k+1 tone t
   for t = 0 to 31. Hop k's tones are rotated and sent out as usual, and as
   each leaves the CORDIC it meets hop k+1's raw tone t in the correlator.
   The cycle after the read of hop k tone 255, ``hop_release`` is pulsed with
   ``hop_release_sel`` = k.
3. The two correlation sums are normalized and vectored on the same CORDIC,
   one after the other. The angles give the phase and the slope of hop k+1.
4. Hop k+1 is read again from tone 0 and rotated by its phase plus slope times
   (t - 15.5). Tones 0 to 223 go straight through, and step 2 repeats.
5. Hop 7 has no successor. Its tones 0 to 255 are read in one run, the hop is
   released after tone 255, and the aligner returns to hop 0 of the next set.

Every tone of every hop leaves on ``aln_valid``, ``aln_hop``, ``aln_tone`` and
``aln_data``, in hop and tone order, at most one a cycle. There is no
backpressure. The output format is the aligned tone word of the specification:
the raw tone times 4 times the CORDIC gain K = 1.646760, rotated, signed 16 bit
for each antenna's I and Q.

================== ===== ==================================================
signal             dir   behaviour
================== ===== ==================================================
hop_full[7:0]      in    hop SRAM k may be read while bit k is set
hop_release        out   one-cycle pulse after the last read of a hop
hop_release_sel    out   the hop released, valid with ``hop_release``
hr_en              out   read request, asserted only in a cycle with a read
hr_sel, hr_addr    out   hop SRAM and tone of the read
hr_data[95:0]      in    the tone two cycles after ``hr_en``; bits 127:96
                         are ignored
aln_valid          out   one aligned tone this cycle
aln_hop, aln_tone  out   its hop and tone index
aln_data           out   antenna a I at 32a+15:32a, Q at 32a+31:32a+16
================== ===== ==================================================

Arithmetic
^^^^^^^^^^

The model in ``model/aligner.py`` is the bit-exact definition. All shifts of
signed values are arithmetic (floor). Angles in this unit are binary angles of
22 bits, one turn in 2^22 steps, because the 16-bit angles used elsewhere in
the block are coarser than the last micro-rotation.

Correlation of hop k+1 against the aligned hop k, for t = 0 to 31:

========================= ==================================================
quantity                  definition
========================= ==================================================
reference r_a(t)          aligned hop k tone 224+t, antenna a, rounded to
                          12 bits: (x + 8) >> 4 for I and Q
current c_a(t)            raw hop k+1 tone t, antenna a, 12 bits
p(t)                      sum over a of r_a(t) conj(c_a(t)), 26 bit
C0                        sum of p(t) over 32 tones, 32-bit accumulators
q(t)                      (p(t) + 32) >> 6, I and Q, 20 bit
C1                        sum over t = 0..30 of q(t+1) conj(q(t)), 44-bit
                          accumulators
========================= ==================================================

The reference is at most 19,080 in magnitude (12-bit full scale times 4K),
so r fits 12 bits, p stays below 2^24.3 and q below 2^18.3. Rounding the
reference instead of truncating matters, because a floor bias correlates with
the channel and tilts the slope estimate.

Normalization and vectoring:

* C0 and C1 are each shifted left by the number of redundant sign bits common
  to their real and imaginary parts, and the top 18 bits are taken.
* The CORDIC vectors each result. A vector with negative x is negated first
  and starts at half a turn. The 16 micro-rotations use d = +1 when y < 0,
  otherwise -1, and subtract d times the arctangent entry from the angle.
* The phase is the angle of C0 and the slope the angle of C1, both signed
  22-bit binary angles. No gain correction is applied, because only the
  angles are used (the argument of section V.A of the paper on CORDIC-based
  time and frequency offset estimation for OFDM).

Rotation of hop k+1 tone t by

  A(t) = (2 phase + slope (2t - 31)) >> 1, taken modulo 2^22,

which is phase + slope (t - 15.5) to half a step. Hop 0 uses A = 0. The
datapath then computes:

* x = I << 6 and y = Q << 6 (the factor 4 and four guard bits), 20-bit paths.
* A quarter-turn pre-rotation by q = ((A + 2^19) >> 20) mod 4, done exactly
  by swapping and negating x and y, leaving z = ((A + 2^19) mod 2^20) - 2^19,
  at most an eighth of a turn.
* 16 micro-rotations i = 0 to 15 with d = +1 when z >= 0, otherwise -1:
  x' = x - d (y >> i), y' = y + d (x >> i), z' = z - d a_i, with
  a_i = round(2^22 atan(2^-i) / 2 pi).
* The output is (x + 8) >> 4 and (y + 8) >> 4.

CORDIC iterations
^^^^^^^^^^^^^^^^^

The paper on CORDIC-based time and frequency offset estimation for OFDM
(section IV.B) models the angle error of an N-iteration CORDIC as uniform
noise bounded by the last micro-rotation, 2^-(N-1) rad, and its section V
accepts a CORDIC when it degrades the estimate by at most 0.25 dB against an
exact angle. We apply that criterion to the aperture after all seven
alignments, because the alignment is a recursion. The slope error of hop k
enters hop k+1 through the reference, so slope errors add up from hop to hop
and the phase error grows with 224 tones times the summed slope errors. The
CORDIC's angle error and the noise-driven error of the estimate pass through
the same recursion, so the criterion can be checked on the whole aperture.

The measure is the phase of the aligned set against the true channel, summed
over antennas, after removing the best common phase and delay (both are free,
since hop 0 keeps its own carrier phase and timing offset). The test channels
come from ``make_set`` in the model: paths exp(-j 2 pi f tau) with random
antenna phases, a random carrier phase and a timing offset of up to 2 ns per
hop, complex noise at the stated SNR and a peak of 1,600 on the 12-bit scale.
Tone t of hop k is at (224 k + t) times 625 kHz. The run is
``tests/unit/aligner/accuracy.py``, 20 sets a case, and the table gives the
rms over all hops, then over hop 7 alone, in mrad, and the change against
floating point in dB.

========== ======= ========== ================ ================ ================ ================
channel    SNR     float      N = 12           N = 14           N = 16           N = 18
========== ======= ========== ================ ================ ================ ================
one path   40 dB   49.1/72.9  85.9/110.9 +4.86 51.0/74.7 +0.33  49.8/73.1 +0.11  49.6/74.3 +0.09
one path   60 dB   5.3/7.8    68.2/92.9 +22.3  18.2/25.2 +10.8  5.5/7.8 +0.44    5.8/8.2 +0.86
one path   none    1.5/2.3    73.6/105.6 +33.5 16.4/23.9 +20.5  5.5/8.1 +11.0   2.8/3.8 +5.21
two paths  40 dB   60.7/73.2  102.0/133.2 +4.50 65.4/77.9 +0.64 62.1/76.8 +0.20  61.6/73.9 +0.12
two paths  60 dB   9.1/10.1   72.8/97.7 +18.0  23.8/31.7 +8.33  11.9/14.9 +2.33  9.9/10.9 +0.67
two paths  none    5.7/5.8    66.5/92.0 +21.4  16.6/23.7 +9.28  7.2/9.6 +2.07   8.0/9.8 +2.98
========== ======= ========== ================ ================ ================ ================

One path is 20 ns. Two paths are 20 ns and 32 ns at gains 1 and 0.7.

At 40 dB, which we take as the design SNR of the channel estimates, 14 iterations
cost 0.33 and 0.64 dB and 16 iterations cost 0.11 and 0.20 dB, so N = 16 is the
smallest count that meets 0.25 dB. The same answer follows from the error
model. With 16 iterations the rms angle error of one vectoring is
2^-15 / sqrt(3) = 17.6 urad, and the measured slope error of the first
alignment is 25 urad rms (the rest comes from the 12-bit reference). Summed
over seven alignments and carried 224 tones a hop, the slope errors give
224 sqrt(91) x 25 urad = 53 mrad at hop 7 before the common delay is taken
out, which is why any iteration count well below 16 shows at 40 dB.

At 60 dB and without noise the datapath itself shows. The 12-bit reference in
the correlator, the 20-bit q and the 16-bit aligned format then leave 5.5 to
12 mrad, against 1.5 to 9 mrad for floating point, and more iterations do not
remove it (18 iterations are no better on two paths). Two micro-rotations are
done per pipeline stage, so the CORDIC has eight stages.

The first alignment, where both models see the same inputs, measures the
datapath alone. Over 400 sets at 40 dB (one and two paths) the phase differs
from floating point by 63 urad rms (236 urad at most) and the slope by
25 urad rms (69 urad at most).

Note that the phase comes from C0, whose angle is the power-weighted mean of
the overlap phase. When the channel power varies across the 32 tones (two
paths), that mean is not at tone 15.5, and the phase is off by the slope times
the distance. This is a property of the estimator, and it is why the two-path
floating-point figure without noise is 5.7 mrad and not near zero.
