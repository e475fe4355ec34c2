Accuracy study of delays and angles
===================================

We took the four accuracy items that the verification plan listed (a common
delay offset of about 250 ps rms, the unresolved 2.5 ns pair of set 7, the
fixed Durand-Kerner count, and the 1 ns error of set 2 at one sweep and one
path) and traced each to its stage in the model, against the channel truth of
``model/channel.py`` and floating-point references. The requirements give no
delay or angle accuracy bar and no resolution figure. They fix the
delayed-correlation estimate, the CORDIC and the 8 x 8 smoothed covariance.
Only the first item was a defect. It was fixed in the model and the RTL
together, and the other three are limits now stated in the specification.

Unless a script is named, the experiments below were made with short scratch
scripts on the model of this revision, which are not kept. Channels are from
``channel.random_channel`` (four paths 5 to 160 ns, at least 8 ns apart) and
``channel.make_channel``, quantized with noise as in the testbench.

Common delay offset
-------------------

The aligner's per-hop slope errors were compared with the true hop timing
offsets. In set 0 every hop from 1 on was 350 to 750 ps off, and the phase at
each overlap drifted by about 20 degrees a hop, which is a delay of the whole
aperture against hop 0. The floating-point aligner gave the same errors as the
fixed point (set 0: -405.4 against -403.4 ps), so the datapath was not the
cause. With the same noise drawn at 50 dB the offset of set 0 fell to -41 ps,
and without noise to +7 ps, so it is noise, linear in its amplitude.

The cause is the slope estimate. C1 summed q(t+1) conj(q(t)) over adjacent
tones. Those products have nearly equal magnitudes, so their sum points at
the phase difference of tones 31 and 0 over 31 steps, and two tones set the
slope. In floating point on the same aperture fit (400 channels, 30 and
40 dB), the common offset was:

=========================================== ========== ==========
slope estimate                              30 dB      40 dB
=========================================== ========== ==========
adjacent tones (design before)              395.3 ps   124.1 ps
lag 16                                      148.3 ps   47.2 ps
lag 20, 21, 24                              146 to 147 46 to 47
weighted line fit of the overlap phase      127.5 ps   40.4 ps
exact slope, estimated phase (200 channels) 2.4 ps
=========================================== ========== ==========

We took lag 16: every q enters one product, the division is a shift, and
longer lags gain less than 2%. The RTL change is a 16-deep shift register of
q in ``aligner_correlator`` (512 flops), C1 over t = 16 to 31, and the slope
stored as (angle + 8) >> 4 in ``aligner``. The lag limits a hop's timing
offset against the previous hop to 50 ns, which covers the unit test's 20 ns
set.

Two vector sets of the aligner unit test were moved, because C1 now pairs
tones 16 apart: the small first set (tones 12 and 28, chosen by search so that
a normalization one step short changes the result) and the tiny sums (tones 0
to 3 and 16 to 19, 27th draw). Three mutants were added for the new lines.
The phase error of sets 0 to 5 rose from 0.31 to 0.39 degree, within the
spread of six sets; over 184 channels it fell from 0.61 to 0.35 degree.

======================================== ================ ================
figure                                   before           after
======================================== ================ ================
testbench sets 0 to 5, rms common offset 250.3 ps         142.2 ps
  offsets                                -398.2 to +376.1 -183.1 to +264.4
  rms about the common offset            4.4 ps           4.8 ps
  rms phase error                        0.31 degree      0.39 degree
whole model, 200 channels at 30 dB       407.6 ps         143.3 ps
(184 with four matched paths)
  worst common offset                    1,522.3 ps       467.4 ps
  rms about the common offset            19.2 ps          5.3 ps
  rms phase error                        0.61 degree      0.35 degree
first alignment, slope vs float (rms)    22 urad          3.9 urad
floating-point aperture error, 40 dB,    59.1 mrad        29.6 mrad
one path (``accuracy.py``)
aligner unit, yosys generic cells        45,541 (3,006    45,972 (3,511
                                         flops)           flops)
======================================== ================ ================

``accuracy.py delay`` now gives::

  common delay offset of the aperture, 200 four-path channels a row, ps rms (worst)
    30 dB: fixed point 159.0 (489.1), floating point 159.3 (492.9), line-fit bound 137.4 (387.4)
    40 dB: fixed point 49.9 (156.3), floating point 50.1 (157.7), line-fit bound 43.3 (123.5)

What is left is the limit of aligning overlap by overlap: the line fit is
about 14% lower. The CORDIC error now enters the slope divided by 16, so the
iteration table was measured again. Twelve iterations now meet the 0.25 dB
criterion at 40 dB, while the pipeline keeps its 16. That is listed in the
aligner section and not changed here.

Set 7 and the resolution
------------------------

The covariance of set 7 was diagonalized with numpy: the eigenvalues are
0.796, 0.129, 0.068 and 0.0059 of the trace, then noise at about 0.00015.
Floating-point LS-ESPRIT with four vectors finds 40.24, 42.76, 95.25 and
130.24 ns, and the model with four paths comes within 11 ps of those, but
the fourth eigenvalue is below the reset threshold of 1/64. The estimator
resolves the pair, and the threshold drops it. The aperture (about 1.14 GHz)
gives 1/B = 0.88 ns, and 2.5 ns is about 2.85 times that. The requirements
do not ask for it.

The threshold is a register, and its reset value keeps noise out down to
15 dB. We measured the trade-off on the whole model (20 channels a row,
paths of amplitude 1 and 0.8 at 40 ns and 40 ns plus the gap, 30 dB, and
single paths at 10 to 25 dB for noise):

=========== ==================================== ============================
THRESHOLD   pair resolved within 0.5 ns          extra paths on one path
=========== ==================================== ============================
0x0400      none up to 3 ns, 19 at 4 ns, all     10 of 20 at 10 dB, none
            from 5 ns                            from 15 dB
0x0100      none at 1.5 ns, all from 2 ns        all at 10 and 15 dB, none
                                                 from 20 dB
0x0080      19 at 1.5 ns, all from 2 ns          7 of 20 at 20 dB, none at
                                                 25 dB
=========== ==================================== ============================

This is a limit of the trace-relative detector, not a defect. The reset value
stays, and ``tests/cases/accuracy.txt`` now also gives set 7 at 0x0100
(model only): four paths with delay errors of +246 to +273 ps and phase
errors within 1.2 degrees.

Durand-Kerner count
-------------------

The figure of one channel in 600 left 4 steps off after 20 iterations was
written at a revision whose model had 22-bit mantissas, and its channel draw
is not recorded. It did not come back on the 600 channels of the accuracy run's
generator, with the current model or with that earlier one (worst 1.64 steps
at 20 iterations in both). We then traced the delays after every iteration
on 2,100 channels (those 600 and 1,500 with seed 11), up to 40 iterations.
All but five settle within 2 steps by iteration 18. One settles at 23, and
four keep wandering by more than 2 steps up to iteration 40. The ten
channels more than 2 steps from floating point at 20 iterations (6.8 at
most) are about as far at 40 and 80 iterations (5.3 and 7.1 at most), all
have two paths closer than 3.6 ns, and the exact roots of their own
fixed-point polynomial are 0.9 to 4.6 steps from floating point already.
That is the precision of the polynomial, not the count. Only two more
iterations fit the budget, so the count stays at 20.

One sweep and one path
----------------------

Set 2 has four paths. With max_paths 1 the model gives 57.849 ns after one
sweep and 61.154 ns after six, and numpy's eigenvector gives 61.153 ns. The
near miss at one sweep was luck of an eigenvector not yet converged (overlap
0.857 with numpy's). One eigenvector of a four-path covariance mixes the
paths, so L below the path count gives delays of no path. On the one-path set
9 one sweep and six give the same delay. With four paths, one sweep left the
delays up to 2.5 ns from six sweeps, two sweeps 1.0 ns and three 25 ps. This
is a limit of the configuration and is stated in the solver section.

Timing of the correlator
------------------------

``tests/unit/aligner/timing.sh aligner_correlator`` (ASAP7 LVT, slow corner,
no placement) first gave::

  aligner_correlator       LVT  22372 cells before repair, register-to-register slack   -50.9 ps, with 300 ps ports   -50.9 ps

against +50.5 ps for the design before. The one failing endpoint was
``cross_term[31]`` (the C1 term, a sum or a difference of the two products),
reached from ``cross_product`` through a chain of ten OR gates. The lag did
not change that stage, so the mapping of the same logic changed with the
larger netlist. Written as one adder with an inverted operand and a carry-in,
the stage gives::

  aligner_correlator       LVT  22951 cells before repair, register-to-register slack    45.7 ps, with 300 ps ports     0.2 ps

The result is the same bit for bit (unit test and testbench below). With
the ports at 300 ps the correlator keeps 0.2 ps, against 0.8 ps before, on
the path from ``q_shift``.

Runs
----

====================================== =====================================
run                                    result
====================================== =====================================
``make cases``                         vectors and accuracy.txt rewritten
``tests/unit/aligner/run.sh``          4 passed, 0 failed
``tests/unit/aligner/run.sh mutants``  13 passed, 0 failed
``make test-units``                    every unit passes (datapath 17,
                                       aligner 4, cov, solver 2,392, paths,
                                       periphery 16, no failure)
``make test-lanes``                    three and four lanes pass
``make test-bench SIGNOFF_JOBS=2``     lock, design, bench 17 of 17,
                                       coverage 3 of 3, mutants 2 of 2 with
                                       the same seven survivors as before
                                       the change
====================================== =====================================

The testbench prints::

  PASS  bench        17 of 17 items passed, 83 s
  PASS  mutants      2 of 2 items passed, 1048 s
  figures: bench_fix_latency_cycles=25813 bench_set_period_cycles=15978 ...

Not run: synthesis and layout of the block with the new aligner, so its
size, timing and power on the layout are not known yet. The figures of the
path estimator and the solver are unchanged, because their RTL is.
