Covariance engine
~~~~~~~~~~~~~~~~~

The covariance engine builds the 36 upper-triangle entries of the 8x8
smoothed covariance of one aperture set. An eight-word window of aperture
words slides over the set one word per offset, and ``LANES`` complex
multiply-accumulate lanes take their operands from it, one complex product per
lane per cycle. Every lane owns 36 / ``LANES`` entries of the engine's own
accumulator bank. A finished covariance stays in the bank, and the solver reads
it there, until the solver has copied it. The next set can then start while
the solver works on the copy.

``LANES`` may be 1, 2, 3 or 4. The lane count only changes the number of
cycles per offset and the entries per lane.

Operation
^^^^^^^^^

The engine takes a set when ``cov_ready`` is high and no result is waiting
for the solver. It pulses ``cov_start`` in that cycle (cycle 0), captures
``cov_desc`` and starts with the set's first read in cycle 1. With P = 144 /
``LANES`` cycles per offset, a set runs as follows:

===================== ======================================================
cycle                 work
===================== ======================================================
0                     ``cov_start``, descriptor captured
1 to 8                reads of aperture words 0 to 7 (``cr_en``, ``cr_addr``)
3 to 10               the window takes each word as it arrives
11 to 10 + 221 P      products, offset m = 0 to 220 in cycles 11 + m P to
                      10 + (m + 1) P
14 + 221 P            last accumulator write
15 + 221 P            ``cv_valid`` rises
===================== ======================================================

Within offset m the window holds words m to m + 7. Word m + 8 is read in the
offset's cycle P - 3, arrives two cycles later in its last cycle, and enters
the window at the end of that cycle, so the window moves to offset m + 1
without a stall. Each set makes exactly 228 reads, at addresses 0 to 227 in
order, and each offset after the fill costs one read.

The products of one offset are issued antenna by antenna. For antenna a and
slot k (k = 0 to 36 / ``LANES`` - 1), lane l computes the product for entry
e = k ``LANES`` + l, that is X_a(m+i) times conj(X_a(m+j)) with (i, j) the
pair of entry e, and adds it to its slot k. An offset therefore takes
4 x 36 / ``LANES`` = P cycles, and a set 221 P = 31,824 / ``LANES`` cycles of
products plus 15 cycles of fill and pipeline.

Result hand-off
^^^^^^^^^^^^^^^

From the cycle after the last accumulator write, ``cv_valid`` is high and
``cv_desc`` holds the set's descriptor. The solver reads entry e by driving
``cv_index`` = e in cycle c and takes ``cv_data`` in cycle c + 1 (real part at
43:0, imaginary part at 87:44, both two's complement). Reads may come in any
order and may repeat. The result stays unchanged until ``cv_load_done``.
``cv_valid`` is low in the cycle after ``cv_load_done``, and the next
``cov_start`` can come in that cycle at the earliest.

A set whose descriptor has cov_enable (bit 16) clear is taken in the same way
but makes no reads and no products. ``cv_valid`` rises in the cycle after its
``cov_start`` with the set's descriptor, so the solver sends the skipped
header in set order, and it is held until ``cv_load_done`` like any other
result. ``cv_data`` is undefined for such a set.

``cov_remaining`` tells ``hop_ingest`` how much covariance work is left:

====================================== ======================================
engine state                           ``cov_remaining``
====================================== ======================================
idle, no result waiting                0
running, cycle c after ``cov_start``   (15 + 221 P) - c, the cycles until
                                       ``cv_valid`` rises
result waiting for ``cv_load_done``    16'hFFFF
====================================== ======================================

The count is loaded at ``cov_start`` and is therefore valid from cycle 1,
inside the two cycles that ``cov_pending`` covers after ``cov_start``.

======================= ===== ===============================================
signal                  dir   behaviour
======================= ===== ===============================================
cov_ready, cov_desc     in    a stitched set waits, and its descriptor
cov_start               out   set taken, high only with ``cov_ready``, never
                              while ``cv_valid`` is high
cr_en, cr_addr          out   aperture read, first in the cycle after
                              ``cov_start``
cr_data                 in    used only two cycles after ``cr_en``
cov_remaining           out   see the table above
cv_valid, cv_desc       out   finished result and its descriptor
cv_index                in    entry number 0 to 35, from a register in the
                              solver (timing below)
cv_data                 out   entry ``cv_index`` of the previous cycle, from a
                              register
cv_load_done            in    one-cycle pulse, only while ``cv_valid`` is high
======================= ===== ===============================================

Lane pipeline
^^^^^^^^^^^^^

Each product passes five stages. Stage S0 is the issue cycle t.

===== =========================================================== ===================
stage work                                                        registered result
===== =========================================================== ===================
S0    antenna select of the window, then positions i and j;       X(m+i), Booth
      radix-4 Booth digits of the real and imaginary part of      digits
      X(m+j), and the digits of minus its imaginary part
S1    partial products of xr yr + xi yi and of xi yr - xr yi,     three rows of 33
      each 18 rows, five carry-save levels                        bits, each part
S2    slot read (or the start value), two carry-save levels       sum and carry,
                                                                  44 bits
S3    low 22 bits of the sum                                      low half, carry
S4    high 22 bits with the carry; the slot is written at the     accumulator slot
      end of the cycle
===== =========================================================== ===================

A slot is read in S2 at cycle t + 2 and written at the end of t + 4. The
issue order is strictly periodic and never stalls, so the same slot of a lane
is issued again exactly 36 / ``LANES`` cycles later, at the next antenna or
the next offset. Its next read comes at t + 2 + 36 / ``LANES``, at least nine
cycles later for ``LANES`` up to 4, and the pipeline needs only three. No
read-modify-write hazard can occur, and an assertion in ``cov_control``
checks in every simulation that no slot is read while its update is in S3 or
S4.

The accumulator adder is split into two 22-bit halves because a single
44-bit add behind a carry-save level did not close at the slow corner (see
Timing). The result read port reuses the lanes' slot read multiplexers: while
a result is held, ``cv_index`` selects the slot in every lane and the lane,
and ``cv_data`` is registered from there.

Arithmetic
^^^^^^^^^^

The engine is exact. With every sample in -32768 to 32767, the real part of
one product, xr yr + xi yi, and its imaginary part, xi yr - xr yi, are both at
most 2^31 in magnitude. The real part reaches 2^31 when both samples are
(-32768, -32768). An entry sums 221 offsets x 4 antennas = 884 products, so
the real and imaginary parts of R(i,j) are at most

884 x 2^31 = 1,898,375,544,832 < 2^41

in magnitude. 42 bits would hold every entry, and the 44-bit parts leave a
factor of 4. The full-scale test set (every sample -32768) reaches the bound
on each diagonal entry (0x1BA00000000). Diagonal entries are real, so their imaginary part is
not stored and reads as zero.

To avoid sign extension in the product trees, each Booth partial product is
kept as 17 bits with its sign bit inverted, which adds 2^16 to its value. The
+1 of a negative digit goes into a separate sparse row. The rows of one part
then sum to the true value plus

B = 2 x 2^16 x (1 + 4 + ... + 4^7) = 2^17 x 21,845 = 2,863,267,840,

always between 0 and 2^33. Instead of removing B from each product, the first
product of every entry (offset 0, antenna 0) is added to
-884 B mod 2^44 = 0xDB2ACF80000 in place of the slot's content. After the
884th product the bias is gone. The same substitution starts every set from
an empty bank, so the bank is never cleared. Intermediate values may wrap
modulo 2^44; the final value is exact because it lies within the range.

The model ``model/cov.py`` is plain integer arithmetic: ``covariance(aperture)``
takes an integer array of shape (228, 4, 2) and returns the 36 entries as
(re, im) pairs. ``covariance_scheduled`` sums the same products in the
engine's order, and the case generator checks that it gives the same result
on one set for every lane count.

Cycle count
^^^^^^^^^^^

Measured in ``tests/unit/cov/run.sh`` from ``cov_start`` to ``cv_valid``,
identical for every set of the run:

====== ================= ================
LANES  cycles per set    formula
====== ================= ================
1      31,839            31,824 + 15
2      15,927            15,912 + 15
3      10,623            10,608 + 15
4      7,971             7,956 + 15
====== ================= ================

In a sustained run the engine also waits for the solver's copy (48 cycles of
reads and ``cv_load_done``) and one idle cycle before the next ``cov_start``,
so at two lanes the set period is about 15,980 cycles.

Timing
^^^^^^

``tests/unit/cov/timing.sh`` maps the engine onto ASAP7 RVT cells at the slow
corner with the synthesis steps of the flow (register-level clock gates, the
ORFS speed script of ABC) and runs STA at 960 MHz with 31.3 ps uncertainty,
ideal clocks and no wires. Inputs arrive 300 ps after the edge and outputs
are required 300 ps before it. These figures are estimates until placed
timing is available.

====== =============== ===================== ==============================
LANES  ASAP7 cells     register to register  worst, including the ports
====== =============== ===================== ==============================
2      23,141          +211.0 ps             +90.2 ps
3      29,529          +220.9 ps             +2.7 ps
4      33,977          +152.1 ps             +104.4 ps
====== =============== ===================== ==============================

The longest register-to-register paths are the 22-bit adder halves. The
longest port path runs from ``cv_index`` through the slot decode and the slot
read multiplexer into the S2 carry-save levels, so ``cv_index`` must come from
a register and reach the engine within about 300 ps of the edge. The
division by 3 in the slot decode makes three lanes the tightest case. In an
earlier arrangement the carry-save level with the slot read sat in front of
the low-half adder. The ABC mapping then failed by 97.6 ps at four lanes,
which is why the slot read now joins the product rows in S2.

Clock gating
^^^^^^^^^^^^

The unit clock gate is open while a set runs, while a result is held, in the
cycle of ``cov_start`` and in reset. Only the two flops that decide it (set
running, result held) are on the root clock. The accumulator slots, the
window and the descriptor and result registers are written with enables, so
synthesis gives them register-level clock gates: with the flow's settings 22
gates at two lanes, one per slot number and one for each other group.

Size
^^^^

Generic yosys synthesis (``tests/unit/cov/synth.sh``, cells without clock
gates or buffers):

====== ============ ========
LANES  cells        flops
====== ============ ========
1      18,892       4,575
2      24,772       5,096
3      31,063       5,585
4      39,918       6,143
====== ============ ========

At two lanes, each lane's arithmetic (two Booth product trees, two
accumulator adders, operand selection) is about 7,800 cells, and the parts
that do not scale with the lanes take about 9,000: the accumulator bank
(2,816 flops and the slot read multiplexers, about 6,800 cells), the window
(1,024 flops and the antenna select, 1,800 cells) and control. The planned
4,500 cells a lane did not count the bank. Mapped onto ASAP7 (Timing above)
the engine is 23,141 cells at two lanes, about 14,000 over the plan.

Verification
^^^^^^^^^^^^

``tests/unit/cov/run.sh`` builds the testbench ``cov_tb`` with Verilator for
``LANES`` = 1, 2, 3 and 4, and with Icarus for ``LANES`` = 2, and runs ten
sets on each. The whole script takes about five minutes. A behavioural aperture store offers the sets in order, serves
every read two cycles late and drives random data in every other cycle. A
behavioural solver waits a random time, reads all 36 entries in random order
and 12 more at random, compares each bit-exactly with ``model/cov.py``
(through ``tests/unit/cov/make_cases.py``), and pulses ``cv_load_done``. The
sets are: every sample -32768, full-scale random signs, values from
{-32768, -32767, -1, 0, 1, 32767}, uniform random, small random, one
delay-and-phase tone, and three sets with cov_enable clear, two of them back
to back. The next set is usually offered at once, so it waits on the held
result.

Each set is also checked for: 228 reads at addresses 0 to 227, ``cv_desc``
in order, ``cov_remaining`` counting down to the cycle ``cv_valid`` rises and
reading 16'hFFFF while a result is held and 0 when idle, no ``cov_start``
while ``cv_valid`` is high, ``cv_valid`` low in the cycle after
``cv_load_done``, and ``cv_valid`` one cycle after ``cov_start`` for a skipped
set. In the Icarus run, ``cov_start``, ``cr_en``, ``cov_remaining`` and
``cv_valid`` must be known from the first cycle after reset, and ``cr_addr``
and ``cv_desc`` whenever they are used. That check was seen to fail once, on a
copy of the RTL without the reset of ``cr_en``.

The script then applies eight one-line mutations to a copy of the RTL (read
one cycle late, a repeated slot, a wrong bias, a start while a result is
held, a wrong ``cov_remaining`` start, a wrong Booth digit, a dropped
half-adder carry, no restart of the imaginary parts) and requires each to
fail the Verilator run at two lanes. All eight fail. The repeated slot is
caught by the read-modify-write assertion.

One more Verilator run at two lanes asserts ``rst`` for three cycles in the
middle of the first set (cycle 3,000) and then runs all ten sets again from
the start with the same checks.

Not covered: a reset while a result is held, and ``cv_index`` values above 35.
