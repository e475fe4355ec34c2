Verification
============

The top-level testbench (``tb/fulmar_tb.sv``, module ``fulmar_tb``) drives
``fulmar_dae`` at its ports only and checks every result word against the
block model. One run is selected by ``+test=NAME``. The model
(``model/fulmar.py``) chains the unit models in the order of the RTL: the
aligner, the stitcher, the covariance and the solver with its path estimator.
For a set with covariance or solver switched off it asks the solver model for
the header alone. The hop words and the expected result words of every run
are written by ``tests/cases/gen_cases.py`` and committed with it.

Stimulus
--------

The three clocks run free from the start with their own phases: ``clk_core``
with the period given by ``+period_ns`` (1.0416 ns by default) from 0.37 ns,
``clk_byp`` at 1.25 ns from 0.11 ns and ``clk_reg`` at 10 ns from 2.9 ns. The
bench declares its own time unit (1 ns, precision 1 ps), so it runs the same
under any default timescale.

The hop stream, result stream and bypass drivers are clocked processes that
change the design inputs with nonblocking assignments on the rising edge, as a
flop would. Register port inputs change on the falling edge of ``clk_reg``.
We keep every synchronous input out of tasks that wake on a clock edge,
because in Verilator 5.046 an assignment made by such a task lands before the
design's flops sample that same edge. Reset pins change at a stated offset
after a rising edge of their own clock.

The channel generator (``model/channel.py``) builds each antenna's response
as a sum of paths, amplitude times exp(-j 2 pi f tau) times the path's antenna
phase, with tone t of hop k at (224k + t) x 625 kHz. Antenna a of a path
arriving at angle theta has phase a pi sin(theta) (half-wavelength spacing).
Every hop then gets a random carrier phase and, except hop 0, a timing offset
of up to 1 ns as a phase ramp over its own tones, which the aligner must
remove. Complex white noise is added at 30 dB SNR, and the set is scaled so
that its largest I or Q sample is 1,800 before rounding to signed 12 bits. The
generator keeps the true delays and antenna phases, seen from hop 0's timing.

=== ======================================================================
set content
=== ======================================================================
0-5 four random paths (seeds 1000 to 1005): delays 5 to 160 ns at least
    8 ns apart, amplitudes 0.3 to 1 with one path at 1, angles within
    60 degrees of broadside
6   set 2 with hop 3 tone 57 sent with tone index 58
7   paths at 40, 42.5, 95 and 130 ns (amplitudes 1, 0.8, 0.5, 0.4)
8   paths at 30 and 110 ns (amplitudes 1 and 0.6)
9   one path at 75 ns
10  zero everywhere but hop 7 tone 248 (I = 1000, Q = -500 on every
    antenna), so that R(7,7) is the only non-zero diagonal entry
11  set 9 with tones 0 to 223 of every hop divided by 16, so that R(7,7)
    (bit 31) lies one bit above R(6,6) (bit 30)
=== ======================================================================

Running
-------

The bench reads ``tests/cases/hops.hex`` and ``tests/cases/expect_NAME.hex``
from the directory it runs in, which must be the repository root. It builds
with Verilator from every file in ``rtl/``, ``tb/fakeram_256x128.sv``, the
kit's ICG cell model and ``tb/fulmar_tb.sv``::

    verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
      --top-module fulmar_tb -o bench \
      rtl/*.sv tb/fakeram_256x128.sv \
      /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      tb/fulmar_tb.sv
    obj_dir/bench +test=workload +period_ns=1.0416

The twelve runs are the plusargs of the table below. A run prints ``BENCH
PASS`` as its last line when it passed and ``BENCH FAIL`` otherwise, after
one ``ERROR`` line for each failed check. The workload prints
``FIGURE fix_latency_cycles``, ``FIGURE set_period_cycles`` and the power
window as ``FIGURE window_start_ns`` and ``FIGURE window_end_ns``. The
``idle`` and ``ingest`` runs print their windows under the same names.

Checks in every run
-------------------

Edge counts follow the interface specification: E1 is the first rising edge
of a domain's clock that samples its reset pin low, R1 the first that samples
it high.

==================== ========================================================
check                rule
==================== ========================================================
result words         every transferred word equals the model's next word; the
                     first difference is printed with the set, the word and
                     the decoded fields of both; words still missing when the
                     run ends fail it
result hold          a word shown with ``res_ready`` low stays, unchanged,
                     until it is taken
closed ports         ``hop_ready`` and ``res_valid`` low after E3 of a core
                     reset, ``reg_ack`` low after E2 of a register reset,
                     ``byp_out_valid`` low after E3 of a bypass reset, until
                     the pin rises
hop stream           inside a set (first tone taken, core out of reset, no
                     BIST) every offered tone is taken; after a core reset
                     the first tone is taken between R9 and R81, unless the
                     register domain was still in reset at R1
register port        a request is taken at the first edge with the port open
                     and acknowledged in the cycle after it; ``reg_ack`` is
                     never high for two cycles nor without ``reg_req``
bypass               ``byp_out_valid`` equals the valid of the word sampled
                     two edges before, where words sampled from E2 to R3 of
                     a bypass reset count as dropped; the data of a valid word
                     is that word; with ``byp_out_valid`` low the output holds
                     the last word shown (not checked across a bypass reset,
                     which may leave a dropped word in the last stage)
known outputs        from E4 after a rise, no control output is unknown, nor a
                     data output while it is valid
end of run           seven ``clk_reg`` cycles after the last result word,
                     SET_COUNT equals the result sets received since the last
                     core reset, STATUS reads 0x1 (``config_loaded`` only)
timing of changes    sets are offered three ``clk_reg`` cycles after a
                     CTRL or THRESHOLD write, the bound of the interface
                     specification, except one set each in ``bypass`` and
                     ``reset_core`` and two in ``reset_reg``, which go in at
                     the tighter bound of a lone write, and four sets in
                     ``reset_reg`` that go in at the bound of the switch
                     after a register reset (see below)
watchdog             about twice the run's simulated length (40 to 700 us),
                     and a time-out on every wait
==================== ========================================================

The unknown-output checks cannot fire under Verilator, which simulates two
states. They are there for a four-state simulator.

Configuration bound
~~~~~~~~~~~~~~~~~~~

The interface specification (Register port, Configuration transfer) puts a
lone CTRL or THRESHOLD write, with no other such write in the three
``clk_reg`` cycles before it, in use by the core one ``clk_reg`` cycle and
three ``clk_core`` cycles after the edge W that accepts it. That is 13.125 ns
at the nominal periods. A set uses the configuration loaded by the
``clk_core`` edge after the one that takes its first tone (Hop stream). In
three runs the bench therefore offers a set so that its first tone is taken
at the first ``clk_core`` edge at or after W + 13.125 ns, and the set's
result words must be those of the new value. The bench fails the run if the
tone is taken before the bound or more than one ``clk_core`` period after it,
because the check would then test something else.

The register side sends the configuration word in a round trip of three
``clk_reg`` cycles, so the write is placed at a different position after
start-up in each run: ``bypass`` writes CTRL at once (W at 137.9 ns),
``reset_core`` one cycle later (147.9 ns), ``reset_reg`` five cycles later
after a THRESHOLD write (187.9 ns). ``reset_core`` makes the check a second
time when it writes the reset CTRL back, four cycles after its THRESHOLD
write, and ``reset_reg`` when it writes CTRL at E1 of a long register reset.

After a register reset alone the core switches to the reset configuration
at the latest three ``clk_core`` cycles after R3 (Resets, Register domain
reset alone). ``reset_reg`` places a set in the same way at R3 + 3.125 ns
after three register resets with the core idle and CTRL = 0x530 (covariance
and solver off) in use before them, so that a set which took the old value
comes back as a skipped header instead of the reset configuration's result.
One reset is long, and two span exactly two ``clk_reg`` edges, one
configuration word apart, so that the handshake's toggle stands at 1 in one
of them and at 0 in the other.

A one-edge register reset with a CTRL write accepted at E1 is the exception.
The written word goes out at E2, which is R1, and is answered only after R3,
so the reset configuration goes out at R4, as the specification states
for this case. The bench offers the set at R4 + 3.125 ns and expects
the reset configuration there, but a skipped header (the written value) is
printed and does not fail the run. In ``reset_reg`` the set used the reset
configuration. A probe of the core's configuration register, in a copy of
the bench outside the repository, saw the written word loaded 2.1 ns after
R1 and the reset word 2.341 ns after R4, the third ``clk_core`` edge after
it, and the same set offered at R3 + 3.125 ns came skipped.

Runs
----

The measured column is from the runs on the RTL of revision f4f247c, in the
bench build of Verilator 5.046, where every run passes. The rows of
``reset_core``, ``reset_reg`` and ``bypass`` were measured again on the RTL of
revision acb70cc with the configuration bound added, where all twelve runs
pass and every result word matches the model. The last parts of
``stalls``, ``reset_core`` and ``reset_reg`` (sets 10 and 11, the short core
resets and the short register resets) came with the mends of the block
exponent and of the two handshake toggles. On the RTL before those mends
each of the three runs fails on its own part (8, 20 and 16 errors), and it
passes after them. The joint resets of ``reset_core`` and the register reset
switch of ``reset_reg`` came with the hold of configuration loads during a
register reset in ``reg_core_port``, and their figures are from the runs on
that RTL, where the two runs took 351 and 189 us of simulated time.

.. list-table::
   :header-rows: 1
   :widths: 14 38 22 26

   * - run (plusargs)
     - what it does
     - covers
     - measured
   * - ``+test=workload``
     - Five sets (0 to 4) offered back to back with the reset
       configuration. STATUS is read 6,000 cycles in and must show
       ``busy``. Fails if any set's latency passes 26,000 cycles.
     - D1, D5, D8 (SRAM reuse over five sets)
     - worst fix latency 25,813 cycles (set 0: 25,769); set period 15,978
       cycles; power window 16,728.1 to 66,675.3 ns (sets 1 to 4
       admitted, three periods)
   * - ``+test=idle``
     - Clocks running, no hops, over 3 x 15,912 cycles. No result may
       appear.
     - D7
     - pass; window 2,206.8 to 51,947.7 ns
   * - ``+test=ingest``
     - CTRL = 0x530 (covariance and solver off). Five sets offered 15,912
       cycles apart. Results are skipped headers.
     - D7
     - pass; window 16,800.0 to 66,540.9 ns; each header 825 cycles after
       its set's last tone
   * - ``+test=backpressure``
     - Sets 8 (two paths), 4 and 7 with ``res_ready`` low half the time,
       and 2% of its decisions holding it low for 800 to 3,000 cycles. It
       is also held low from the first result word until 27,000 cycles
       after the third set's last tone, so the eight-word result buffer
       fills and the solver waits with the third set.
     - result stream order, loss and duplication; a full result buffer;
       selection of fewer paths than max_paths
     - latencies 61,311, 45,382 and 29,408 cycles
   * - ``+test=stalls``
     - Sets 1, 6 and 3 with a bubble before 25% of the tones and a
       700-cycle stall after tone 99 of each hop 1. Set 6 carries a bad
       tone index, and its header must set the index-error bit. THRESHOLD
       is set to 0xFFFF once set 6 is admitted, so set 3 must give a header
       with no path. ERRORS then reads 1, survives a write of 0 and clears
       on a write of 1. With THRESHOLD back at 0x400, sets 10 and 11 follow,
       whose block exponent only R(7,7), the last diagonal entry read, sets
       (11 and 15, one path each).
     - D6, index check, a set without signal paths, the block exponent
     - latencies 25,325, 25,324 and 22,103 cycles
   * - ``+test=regport``
     - Reset values; writes to ID, STATUS and SET_COUNT ignored;
       back-to-back requests with each read right after its write;
       unused CTRL and THRESHOLD bits read 0; unmapped addresses 0x18,
       0x1C, 0x40, 0x80 and 0xFC read 0 and change nothing; a skipped set
       with a bad index, then ERRORS write-one-to-clear (0, 0xFFFFFFFE and
       1 written back to back with reads between).
     - register map, ordering on one address
     - pass
   * - ``+test=reset_core``
     - CTRL written once (skip) and a set offered at the bound of that
       write, then ``rst_core_n`` pulsed at
       word 700 of the next set (falls 0.05 ns, rises 0.52 ns after an
       edge). Meanwhile STATUS must read 0x2, SET_COUNT 0 and CTRL the
       written value. The restarted set waits at the closed port, enters as
       the reset ends, and must be skipped with sequence number 0. Then
       THRESHOLD and CTRL are written (max_paths 1, sweeps 1, threshold
       0x300), the core is reset at word 1,200 (falls 1.0 ns after an edge,
       rises 10 ps after one), and the restarted set must give the one-path
       result of that configuration. Last, with the reset configuration
       written back (set 3 offered at the bound of the CTRL write), the
       core is reset while set 3 is in the Jacobi step
       and set 9 in covariance, and set 9 offered again must give its
       one-path result. Finally set 4 is reset 24,800 cycles after its
       last tone, in the delay and angle step, and must give its
       four-path result when offered again. Then 16 rounds of a short
       core reset (15 to 26 ns low) with the reset CTRL in the core and one
       or two writes before it: a write of CTRL = 0x532 (covariance off) is
       accepted while ``rst_core_n`` is low, at a different point of the low
       time in each round, with set 3 waiting at the port. The first set
       after each reset must be skipped, its first tone taken between R9
       and R81. Last, 12 rounds of all three resets together while set 9 is
       being taken: ``rst_reg_n`` falls 0 to 19.9 ns before ``rst_core_n``
       rises, at six ``clk_reg`` phases, and stays low for 104 to 289 ns,
       each timing once after one configuration word since the last
       register reset and once after two. ``hop_ready`` must be low at
       every ``clk_core`` edge up to the second after R3 of the register
       reset and high within 80 cycles of R3, and set 9 offered after a
       CTRL write must then be skipped. Four more such rounds take a CTRL
       write of 0x530 at E1 of the register reset. In two of them the core
       reset is short (20 and 18.5 ns), so the register side does not yet
       see it at E2 and sends the written word into it, and ``hop_ready`` is
       checked from the close of the core port on. In the first and
       third the toggle stands at 1 at E3, which comes after R7 of the core
       reset, past the core's own hold, while the register side still sees
       the core in reset. Set 9 offered after each of these, with no new
       write, must give its result under the reset configuration, and CTRL
       must read 0x533.
     - D2 (odd and even writes), D3, core reset with every unit busy, a
       write during a short core reset, all three resets together, a write
       at E1 of a register reset that meets a core reset
     - first tones after the four resets taken at R28, R28, R31 and R34;
       first tones 13.459 and 13.553 ns after the CTRL writes; in the joint
       resets E3 of the register reset after R2 to R23 of the core reset
       (R7, R7, R7 and R13 in the rounds with a write at E1), ``hop_ready``
       high 4 ``clk_core`` edges after R3 every time
   * - ``+test=reset_reg``
     - THRESHOLD 0x200 and CTRL skip written, the set offered at the bound
       of the CTRL write, ``rst_reg_n`` pulsed at word 1,000 of it. A CTRL
       read held at the closed port through the reset must be acknowledged
       at R4 with the reset value. The set in flight keeps its
       configuration (skipped), and the next set must use the reset
       configuration (full four-path result). Then sets 0 and 1 are
       answered and set 2 is in the solver, and ``rst_reg_n`` is held low
       across one or two ``clk_reg`` edges six times, two of them three
       edges after the one before. Reads back to back from R3 to R15 must
       show STATUS 0x01 and SET_COUNT 0 up to R11 and the core's values
       (0x11, 4) from R13, and ERRORS 0 at R17. Last, the switch to the
       reset configuration with the core idle (see Configuration bound): a
       long register reset with a CTRL write of 0x530 at E1, set 7 offered
       at the bound of that write and skipped, and set 8 at R3 + 3.125 ns,
       then sets 9 and 4 at R3 + 3.125 ns of two-edge resets, all three with
       the reset configuration's result, and set 1 at R4 + 3.125 ns of a
       one-edge reset with a CTRL write at E1, reported if it comes skipped.
     - D2, register reset alone, short register resets, the switch to the
       reset configuration and a write at E1 of a register reset
     - pass; the four-path set 25,769 cycles after its last tone; first
       tones 14.097 and 13.717 ns after the CTRL writes, 3.349 to 3.887 ns
       after R3 and 3.383 ns after R4; the one-edge set used the reset
       configuration
   * - ``+test=bypass``
     - Random bypass words (70% valid, 100% around each release) with two
       bypass resets alone (at 0.3/0.9 ns and 0.01/0.62 ns from the edge),
       while a skipped set runs through the core and a register read is
       made during the first. The set is offered at the bound of its CTRL
       write.
     - bypass order and timing, bypass reset alone
     - pass; 3,000 words checked; first tone 14.081 ns after the CTRL
       write
   * - ``+test=bist``
     - ``mbist_en`` raised after reset. ``mbist_done`` must rise after
       edge 15,366 with ``mbist_fail`` low, STATUS must agree, and
       ``hop_ready`` must stay low from the fourth edge that samples
       ``mbist_en`` high. Both results must hold through the third edge
       that samples ``mbist_en`` low and be gone after it, with
       ``hop_ready`` back.
     - D8
     - pass; done after 15,366 cycles
   * - ``+test=bist +sram_stuck=u_aperture_store``
     - As above with bit 0 of word 5 stuck at 1 in both aperture SRAMs.
       ``mbist_fail`` must be high.
     - D8
     - pass
   * - ``+test=bist +sram_stuck=g_hop[7]``
     - The same fault in hop SRAM 7 alone, the last one tested.
     - D8
     - pass

The twelve runs took 5.6 s of processor time together at acb70cc.

The vectors follow the unit models bit for bit, so a change to a unit model
must be committed with ``python3 tests/cases/gen_cases.py`` run again and the
vectors it writes.

Accuracy
--------

``tests/cases/accuracy.txt`` compares the model's result words for every
full-result set with the channel truth, and adds two configurations that only
the model runs (lines marked model only). The bench holds the RTL to the
model word for word, so the figures are those of the RTL as well. The
requirements give no accuracy bar, so no check fails on these figures.

================================== ====================== ======================
figure                             sets 0 to 5 (bench)    200 random four-path
                                                          channels, 30 dB
================================== ====================== ======================
rms common delay offset of a set   142.2 ps (-183.1 to    143.3 ps (worst 467.4)
                                   +264.4)
rms delay about the common offset  4.8 ps                 5.3 ps
rms antenna phase error            0.39 degree            0.35 degree
================================== ====================== ======================

The right-hand column is the accuracy study run, over the 184 channels whose
four reported paths match the four true ones (16 of 200 report fewer). The
delays of one set share a common offset, which is the noise of the seven
overlap alignments (aligner section, Delay accuracy). It is 2.8 times smaller
than with the slope taken over adjacent tones (407.6 ps over the same
channels, 250.3 ps on sets 0 to 5), and about 16% above the bound that a
line fit over each overlap would give. At 40 dB it is about a third as large.
Sets 8 and 9 give two paths and one path with offsets of -387.9 and -244.1 ps.

Set 7 comes out with three paths at the reset threshold. The paths at 40 and
42.5 ns are reported as one, 1.2 ns late and with phase errors of tens of
degrees, next to correct paths at 95 and 130 ns. The estimator itself
resolves the pair: the fourth eigenvalue carries 0.59% of the trace, below
the reset threshold of 1/64, and at threshold 0x0100 the model reports all
four paths with delay errors of +246 to +273 ps and phase errors within 1.2
degrees. The requirements fix the 8 x 8 covariance and ask for no
resolution, and 2.5 ns is about 2.85 times 1/B for the 1.14 GHz aperture. The
threshold trades resolution against noise. In the accuracy study (20
channels a row, paths of amplitude 1 and 0.8, 30 dB, and one path for the
noise rows) it gives:

=========== ================================== ==========================
THRESHOLD   pair resolved within 0.5 ns from   no extra path from
=========== ================================== ==========================
0x0400      4 ns (19 of 20), 5 ns (20 of 20)   15 dB (10 of 20 extra at
                                               10 dB)
0x0100      2 ns (20 of 20)                    20 dB (20 of 20 extra at
                                               15 dB)
0x0080      1.5 ns (19 of 20)                  25 dB (7 of 20 extra at
                                               20 dB)
=========== ================================== ==========================

With max_paths 1 and one sweep (set 2 in ``reset_core``) the delay is 57.849
ns, 594 ps from the path at 57.255 ns. Set 2 has four paths, and the one
eigenvector of a four-path covariance mixes them, so its delay is that of no
path. With six sweeps the model gives 61.154 ns (model only), the value of
floating-point LS-ESPRIT on numpy's eigenvector, and the smaller error at
one sweep is that of an eigenvector left unconverged (its overlap with
numpy's is 0.857). On the one-path set 9 one sweep gives the same delay as
six. On set 2 with four paths, one sweep leaves delays up to 2.5 ns from those of
six sweeps and two sweeps up to 1.0 ns, while three come within 25 ps.

Checks seen to fail
-------------------

A check counts only once it has been seen to fail. We applied one change at a
time to scratch copies of the repository taken between revisions 0be83fb and
701b8b9, with the bench of that time, and ran the runs named. Runs marked
with assertions off used ``+verilator+noassert``, so that the bench and not an
RTL assertion had to find the fault. The next two rows were run at acb70cc
with the configuration bound in the bench, the first of them on a changed
copy of ``rtl/``. The last six were run with the bench of the joint resets
and the register reset switch, on copies of ``reg_block`` and
``reg_core_port`` changed from the RTL that holds off configuration loads
during a register reset.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - change
     - runs
     - outcome
   * - bit 0 of the first expected word of ``expect_workload.hex``
     - workload
     - fails: set 0 word 0, both headers decoded
   * - ``reg_block`` clears its handshake on its own reset only and never
       resends when the core has no configuration
     - reset_core, reset_reg
     - reset_core fails (time-out, the restarted set is never admitted);
       reset_reg passes
   * - ``reg_block`` clears its handshake on its own reset only, resend kept
     - reset_core, reset_reg
     - both pass: the resend on a low ``cfg_loaded`` alone restores the
       configuration
   * - ``hop_ready`` not gated by the unit reset
     - reset_core
     - fails: ``hop_ready`` not low while the core is in reset
   * - ``result_tx`` output register loads while ``res_ready`` is low
     - backpressure, workload
     - backpressure fails (``res_data`` changed while waiting); workload
       passes, since it never lowers ``res_ready``
   * - ``bypass_pipe`` stage 2 gate enabled by the input valid
     - bypass
     - fails: output word differs from the word taken two cycles before
   * - ERRORS cleared by any write to it
     - stalls, regport
     - both fail on the ERRORS read after a write of 0
   * - ``aperture_store`` drops the index-error bit of the descriptor
     - stalls, regport
     - both fail on the header's index-error bit
   * - aligner starts the overlap reads before the hop is complete
     - stalls, workload (assertions off)
     - both fail on result words
   * - ``hop_ingest`` ignores ``hop_full``
     - stalls, workload (with and without assertions)
     - all pass (see open points)
   * - ``reg_block`` keeps ``cfg_pending`` set outside ``link_rst``, so the
       configuration word is resent in every round trip
     - bypass, reset_core, reset_reg
     - bypass and reset_core fail (the set offered at the bound takes the
       old configuration and no skipped header arrives); reset_reg passes,
       because its write falls where the resend goes out one cycle later
   * - the bench offers the set once the write's ``reg_ack`` cycle has
       ended, 15 ns after W (unmodified RTL)
     - bypass, reset_core, reset_reg
     - all fail the bench's own placement check (first tone 16.165 to
       16.679 ns after W)
   * - ``reg_core_port`` without the hold of loads during a register reset
     - reset_core, reset_reg
     - reset_core fails with 6 errors, ``hop_ready`` high while
       ``rst_reg_n`` is low in joint rounds 0, 4, 6 and 10 and in the two
       write rounds with the toggle at 1 at E3; reset_reg passes
   * - ``reg_block`` clears the toggle in every register reset, not only
       while it sees the core in reset
     - reset_core, reset_reg
     - reset_reg fails (8 errors): the set at R3 + 3.125 ns of the
       two-edge reset with the toggle at 1 comes skipped, because the
       reset word goes out at R4; reset_core passes
   * - both changes above, which is the RTL before the hold was added
     - reset_core, reset_reg
     - reset_core fails with 7 errors, the first ``hop_ready`` high at R24
       of the core reset with ``rst_reg_n`` low; reset_reg passes, because
       the core takes the cleared toggle as the reset word during the reset
   * - ``reg_core_port`` holds off loads from the first cycle that sees a
       register reset, and ``reg_block`` clears the toggle in every
       register reset
     - reset_core, reset_reg
     - reset_reg fails (18 errors): the CTRL write at E1 of the long reset
       never reaches the core, and set 7 offered at its bound gives a
       four-path result instead of a skipped header; reset_core passes
   * - ``reg_block`` keeps CTRL through a register reset
     - reset_core, reset_reg
     - both fail; reset_core first at the first joint round with a write at
       E1, where set 9 comes skipped instead of with its one-path result
   * - the bench offers the one-edge reset's set at R3 + 3.125 ns instead
       of R4 + 3.125 ns (unmodified RTL)
     - reset_reg
     - the set comes skipped, is reported, and the run passes

The bench also met a real fault. At revision 4b5838c the path words of
``workload``, ``backpressure``, ``stalls``, ``reset_core`` and ``reset_reg``
differed from the model by one to five steps of antenna phase and at most
one of amplitude, with headers and delays in agreement. Every run passed at
8a8044a, the commit before that path estimator change, and passes again at
6464440 after the later path estimator commits.

Open points
-----------

* Mutant check. At revision acb70cc the check (``signoff run
  signoff/fulmar_dae.toml --only mutants``) caught 25 of 30 mutants over all
  modules, one short of the bar of 26, and 17 of 20 in control logic (the bar
  is 14), with two more mutants proved equivalent. The survivors were those
  seen at a3d4211. With the configuration bound in the bench it catches 26 of 30
  (``reg_block`` line 174 is now caught by ``bypass``) and 17 of 20. Coverage
  at a3d4211 was 99.3% of lines and 98.0% of branches. The seven survivors
  follow, with why we found no port test for them (our reading of the RTL,
  not a proof):

  - ``path_sequencer`` line 993, ``op_kind`` not cleared at reset or start:
    the stale kind stays only while ``op_valid`` is low, every use of
    ``op_kind`` is qualified by an issue that needs ``op_valid``, and the
    next start clears it before an operation is presented.
  - ``fulmar_dae`` line 364, ``hop_full[1]`` stuck at 0 in ``core_busy``: hop
    SRAM 1 is full only between tone 255 of hop 1 of an admitted set and the
    aligner's release, while that set holds the aperture buffer it took at
    admission, so the buffer term keeps STATUS.busy high anyway. Raising
    ``mbist_en`` in traffic could break this, but the specification leaves
    that case undefined.
  - ``cordic_pipeline`` line 102, ``busy`` inverted: it feeds only the
    aligner's clock gate enable, which then stays open while the aligner is
    idle. That breaks the power plan's idle gating, but no port shows it. A
    check on the gate enable would have to reach inside the design, which
    the sign-off command does not allow in the bench, and the mutant runs
    simulate a flattened netlist of the RTL where the aligner's signals no
    longer exist under their names. The idle power ratio of the netlist is
    the check that can see it.
  - ``cov_bank`` line 26, ``write_valid`` stuck at 1 for slot 10 of lane 1:
    the write slot is 10 outside a valid write only after a core reset that
    stopped the engine there, and the next covariance writes the slot with
    its first product before reading it.
  - ``path_mac`` line 295, ``s6_valid`` set during reset: it stays set
    behind the closed unit gate until the next start, which writes one stale
    value into the register that ``s6_dest`` names. As far as we read the
    program, it writes every register of a set before reading it.
  - ``jacobi_core`` line 286, ``ascending`` loaded in every cycle: the two
    diagonal entries it is taken from do not change between the pivot's
    start and the diagonal write in cycle 19, after its last use in cycle 18.
  - ``reg_core_port`` line 117, the configuration word loaded in every cycle
    of the unit clock: a new word can then be loaded up to two ``clk_core``
    cycles before its toggle arrives, when the unit gate happens to be open,
    and the reset word during a register reset instead of after the resend.
    The interface specification bounds only the latest time a write is in
    use, and allows the switch during a register reset or after it, so no
    check written from it can tell the two apart.

  Earlier probes drew other mutants: at 6464440 the check caught 24 of 30
  and 16 of 20, and at 8a8044a, with the path estimator left out of the
  draw, 26 of 30 and 17 of 20.

  An earlier base run also showed the path estimator, as Yosys read it,
  giving path words 1 to 3 with delay 0 and amplitude 0. That no longer
  happens at 6464440.
* Under the admission rule a set starts only after the previous set's stitch
  has ended, so ingest never catches up with the aligner and ``hop_full``
  never holds ``hop_ready`` low. No port-level test can see that term.
* RTL assertions fire at 1 ns from random register starts
  (``+verilator+rand+reset+2``), before the first reset reaches them: those
  of ``hop_ingest``, ``cov_control`` and ``aperture_store`` at 701b8b9, and
  still the one at line 236 of ``cov_control`` at 498b233. Gate netlists
  carry no assertions, and every run passed from random starts with
  ``+verilator+noassert`` at 498b233 (two seeds of
  ``+verilator+rand+reset+2`` and all ones, 36 runs).
* The result monitor judges the result port only once the core reset has
  closed it (``CORE_CLOSED`` edges with the reset pin low). Before that
  change the final netlist of run flow_09 failed every gate-level run at
  1.933 ns, the second ``clk_core`` edge, on the power-up word of a random
  start; with it, all 24 gate-level runs pass on the synthesized and the
  final netlist (sign-off rerun of gatesim on run flow_09).
* The worst fix latency is 187 cycles under the goal of 26,000.
* The idle window is 3 x 15,912 cycles, while the workload's three measured
  periods are 3 x 15,978 cycles (0.4% longer).
* The unknown-output checks cannot fire under Verilator. The four-state
  check after reset is the project's Icarus run.
* Scan (``test_mode``, ``scan_en``) is held at 0 and not exercised here.
* A one-edge register reset with a CTRL write at E1 switches the core to the
  reset configuration up to three ``clk_core`` cycles after R4, not R3. The
  interface specification does not state this case yet, so the bench reports
  a skipped set there and does not fail the run.
* In the joint resets the bench takes a CTRL write accepted at E1 of the
  register reset as lost with the register copy, following the Resets
  section, and expects the reset configuration. Configuration transfer gives
  its bound of three ``clk_reg`` and three ``clk_core`` cycles after W with
  no exception for a reset that begins after W.
* Accuracy is not held to a bar. The bench checks the RTL against the model
  bit for bit, and ``tests/cases/accuracy.txt`` only records the model's
  errors against the channel truth.
* Every delay of a set carries the alignment's common offset, 143 ps rms at
  30 dB over four-path channels (accuracy study). The line fit that bounds
  the overlap alignment would still leave about 137 ps (aligner section,
  Delay accuracy).
* At the reset threshold a pair of paths closer than about 4 ns is reported
  as one path (set 7), and at lower thresholds noise eigenvalues count as
  paths below 20 dB SNR. The result words do not flag either case.
* With max_paths below the channel's path count, or fewer than three sweeps
  on a multipath set, the delays are not those of any path, and nothing in
  the result words shows it.
* For paths closer than about 3.3 ns the delay step's polynomial leaves up to
  7 steps against floating-point LS-ESPRIT, whatever the iteration count
  (path estimator section, Accuracy).

Checks planned for the routed block
-----------------------------------

The first item below, static IR on the busiest windows, has not been run
yet. The power of the three workloads, the scan shift simulation and the
four-state run were run on the final netlist of run flow_09;
doc/own_checks.rst gives their figures.

* Static IR drop on the busiest windows of the sustained run. The workload
  run's activity is cut into windows of a few hundred cycles, and the drop
  is computed on the two busiest: ingest and alignment of one set with the
  covariance of the previous one, and covariance with the solver. Each SRAM
  accessed in the window counts at 4 mW and each idle one at 0.2 mW, and
  the limit is 3% at 1.25 times that power. The period-averaged power of
  the workload is used only for the power ratios.
* Power of the three workloads (full load, ingest, idle) on the final
  netlist with parasitics, over the windows that the runs print.
* The scan shift simulation through every chain, and the four-state run
  (``make check-xprop-netlist``) on the final netlist.
