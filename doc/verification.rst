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
=== ======================================================================

Checks in every run
-------------------

==================== ========================================================
check                rule
==================== ========================================================
result words         every transferred word equals the model's next word; the
                     first difference is printed with the set, the word and
                     the decoded fields of both; words still missing when the
                     run ends fail it
result hold          a word shown with ``res_ready`` low stays, unchanged,
                     until it is taken
closed ports         from the fourth rising edge after a reset pin falls until
                     it rises: ``hop_ready`` and ``res_valid`` low for the core,
                     ``reg_ack`` low for the register block, ``byp_out_valid``
                     low for the bypass (two synchronizer stages and the
                     unit's reset register)
known outputs        from the fourth edge after a reset pin rises, no control
                     output is unknown, nor a data output while it is valid
bypass               ``byp_out_valid`` equals ``byp_in_valid`` of two
                     ``clk_byp`` edges before, with equal data when valid;
                     in the first eight edges after a bypass reset a word that
                     appears must be the right one
register port        ``reg_ack`` only while ``reg_req`` is high, and within 64
                     ``clk_reg`` cycles of a request
end of run           eight ``clk_reg`` cycles after the last result word,
                     SET_COUNT equals the result sets received since the last
                     core reset, STATUS shows ``config_loaded`` with
                     ``core_in_reset`` and ``busy`` low
watchdog             400 us of simulated time, and a time-out on every wait
==================== ========================================================

The unknown-output checks cannot fire under Verilator, which simulates two
states. They are there for a four-state simulator.

Runs
----

Every run passed in the bench build of Verilator 5.046 and in the sign-off
bench check on the same files. The last column gives the figures each run
printed.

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
     - worst fix latency 25,834 cycles (set 0: 25,783); set period 15,977
       cycles; power window 16,719.8 to 66,663.9 ns (sets 1 to 4
       admitted, three periods)
   * - ``+test=idle``
     - Clocks running, no hops, over 3 x 15,912 cycles. No result may
       appear.
     - D7
     - window 2,206.8 to 51,927.6 ns
   * - ``+test=ingest``
     - CTRL = 0x530 (covariance and solver off). Five sets offered 15,912
       cycles apart. Results are skipped headers.
     - D7
     - window 16,969.9 to 66,710.8 ns; header 818 cycles after each
       set's last tone
   * - ``+test=backpressure``
     - Sets 4 and 7 with ``res_ready`` low half the time, and 2% of its
       decisions holding it low for 800 to 3,000 cycles.
     - result stream order, loss and duplication
     - latencies 26,738 and 26,989 cycles
   * - ``+test=stalls``
     - Sets 1 and 6 with a bubble before 25% of the tones and a
       700-cycle stall after tone 99 of hop 1. Set 6 carries a bad tone
       index; its header must set the index-error bit. ERRORS then reads
       1, survives a write of 0 and clears on a write of 1.
     - D6, index check
     - both sets bit-exact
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
     - CTRL written once (skip), a set, then ``rst_core_n`` pulsed at
       word 700 of the next set (falls 0.05 ns, rises 0.52 ns after an
       edge); STATUS must show ``core_in_reset`` meanwhile. The restarted
       set waits at the closed port and enters as the reset ends, and must
       be skipped with sequence number 0. Then THRESHOLD and CTRL written
       (max_paths 1, sweeps 1, threshold 0x300), a core reset at word 1,200
       (falls 1.0 ns after an edge, rises on the edge), and the restarted
       set must give the one-path result of that configuration.
     - D2 (odd and even writes), D3
     - pass; one-path set 18,255 cycles after its last tone
   * - ``+test=reset_reg``
     - THRESHOLD 0x200 and CTRL skip written, ``rst_reg_n`` pulsed at word
       1,000 of a set. A CTRL read is pending at the closed port through
       the reset and must return the reset value in the first access
       after it. The set in flight keeps its configuration (skipped); the
       next set must use the reset configuration (full four-path result).
     - D2, register reset alone
     - pass
   * - ``+test=bypass``
     - Random bypass words (70% valid) with two bypass resets alone (at
       0.3/0.9 ns and 0.0/0.62 ns from the edge), while a skipped set runs
       through the core and a register read is made during the first.
     - bypass order and timing, bypass reset alone
     - 6,776 words checked
   * - ``+test=bist``
     - ``mbist_en`` raised after reset. ``mbist_done`` must rise with
       ``mbist_fail`` low, and STATUS must agree.
     - D8
     - done after 15,366 cycles
   * - ``+test=bist +sram_stuck=u_aperture_store``
     - As above with bit 0 of word 5 stuck at 1 in both aperture SRAMs.
       ``mbist_fail`` must be high.
     - D8
     - fail flagged
   * - ``+test=bist +sram_stuck=u_hop_store``
     - The same fault in the eight hop SRAMs.
     - D8
     - fail flagged

The eleven first runs took 4.0 s of processor time together in the sign-off
bench check.

Accuracy
--------

``tests/cases/accuracy.txt`` compares the model's result words for every
full-result set with the channel truth. Over the six random four-path sets
the delays of one set share a common offset, and the paths sit within a few
picoseconds of it: the offsets are -403, +231, +359, +167, +38 and +82 ps,
and the spread within a set is at most 19 ps. The offset is the alignment
error carried through the seven hops. With the same channel as set 0 it was
-126 ps without hop impairments, and -49 ps at 50 dB SNR with them (run by
hand with ``model/channel.py`` and ``model/fulmar.py``), so it follows the
noise in the overlap correlation. Antenna phase errors stay within 1.2
degrees. Set 7 is not resolved: the paths at 40 and 42.5 ns come out as one
path at 41.15 ns with phase errors of 36 to 62 degrees, next to correct
paths at 95 and 130 ns.

Checks seen to fail
-------------------

A check counts only once it has been seen to fail. We ran the bench against
bad inputs in a scratch copy of the repository:

(filled in below as each experiment is run)

Open points
-----------

* Status crosses to ``clk_reg`` by a handshake. SET_COUNT read within about
  three ``clk_reg`` cycles of the last result word still shows the old count,
  so the bench waits eight. The interface specification should state the
  bound.
* The worst fix latency is 166 cycles under the goal of 26,000.
* Scan (``test_mode``, ``scan_en``) is held at 0 and not exercised here.
