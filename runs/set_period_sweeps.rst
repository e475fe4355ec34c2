Set period at more sweeps
=========================

The set period table of the block specification holds for four-path sets
at six sweeps, the reset CTRL. To state what a further sweep adds at three
and four lanes, we ran the workload run of the top-level testbench on the
RTL of commit 5bec489, with a first form of the next commit's
register-reset handshake mend, which changes no schedule, at two, three and four lanes (built as
``tests/lanes/run.sh`` builds it) and at six, seven and eight sweeps. The
testbench was a copy, outside the repository, that writes CTRL with the
sweep count raised before the first set and compares the results with the
block model run at the same CTRL (the six-sweep expected file came out
identical to the committed one). All 18 runs passed, every result word
equal to the model, with no assertion.

Spacing of the first tones of successive sets, in ``clk_core`` cycles:

============== ======= ======= ======= ======= ============== ==============
lanes, sweeps  0 to 1  1 to 2  2 to 3  3 to 4  mean, 1 to 4   worst latency
============== ======= ======= ======= ======= ============== ==============
4, 6           7,978   11,934  8,972   10,940  10,615         18,858
4, 7           7,978   12,880  9,918   10,940  11,246         20,750
4, 8           7,978   13,826  10,915  10,915  11,885         22,642
3, 6           10,630  11,883  10,674  11,839  11,465         20,509
3, 7           10,630  12,829  10,674  12,785  12,096         21,455
3, 8           10,630  13,826  10,864  13,592  12,760         22,642
2, 6 to 8      15,934  15,978  15,978  15,978  15,978         25,813 to 27,705
============== ======= ======= ======= ======= ============== ==============

At three and four lanes a set holds its aperture buffer to the end of its
angle step, so a set waits for the buffer of the set two before it and the
spacings alternate. A four-path set makes one Jacobi run, and two
consecutive spacings after set 2 add up to 19,912, 20,858 and 21,830 cycles
at four lanes and 22,513, 23,459 and 24,456 at three: 946 cycles for the
seventh sweep, and 972 and 997 for the eighth, where a finished covariance
also waits for the solver. The solver held a buffer from the end of the
covariance copy to its release for 8,972, 9,918 and 10,864 cycles. Runs of
twelve sets at four lanes and eight sweeps stayed at 10,915 cycles from set
2 on. At two lanes the covariance engine sets the period at every sweep
count. The fix latency stays within 26,000 cycles plus 946 a further sweep
in every run.
