Fulmar-DAE interface specification
==================================

``fulmar_dae`` has four functional interfaces in three asynchronous clock
domains. Hops arrive on the north edge as a 112-bit valid/ready stream on
``clk_core``, and results leave on the south edge as a 64-bit valid/ready
stream on the same clock. The host configures the block and reads its status
through a 32-bit request/acknowledge register port on ``clk_reg``. The 576-bit
bypass bus only passes through the block, in two pipeline stages on
``clk_byp``. Each domain has its own active-low reset pin, and a handful of
static pins select scan, the reset bypass and memory BIST. Word formats,
clock periods and the set schedule are in the block specification (sections
Word formats, Clocks and resets, Schedule).

Ports
-----

"In reset" is the value while the logic behind the port is in reset. Budgets
are at the slow corner with OCV. The first figure is the external delay in
the constraints, the second what is left inside the block after the clock's
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 15 5 5 9 14 32 20

   * - port
     - dir
     - width
     - clock
     - in reset
     - meaning
     - budget
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 960 MHz
     -
   * - ``clk_byp``
     - in
     - 1
     -
     -
     - bypass clock, 800 MHz, from the neighbour
     -
   * - ``clk_reg``
     - in
     - 1
     -
     -
     - register port clock, 100 MHz
     -
   * - ``rst_core_n``, ``rst_byp_n``, ``rst_reg_n``
     - in
     - 1 each
     - none
     -
     - reset of the ``clk_core``, ``clk_byp`` and ``clk_reg`` domain,
       active low
     - one period of its own clock to the synchronizer, no hold check
   * - ``hop_valid``
     - in
     - 1
     - clk_core
     - ignored
     - a tone is offered on ``hop_data``
     - 380 ps, 630 ps to the first flop
   * - ``hop_data``
     - in
     - 112
     - clk_core
     - ignored
     - one tone, the hop stream word
     - 380 ps, 630 ps to the first flop
   * - ``hop_ready``
     - out
     - 1
     - clk_core
     - 0
     - a tone offered in this cycle is taken
     - 380 ps, 630 ps from the clock
   * - ``res_valid``
     - out
     - 1
     - clk_core
     - 0
     - ``res_data`` holds a result word
     - 470 ps, 540 ps from the clock
   * - ``res_data``
     - out
     - 64
     - clk_core
     - last word, not valid
     - result word
     - 470 ps, 540 ps from the clock
   * - ``res_ready``
     - in
     - 1
     - clk_core
     - ignored
     - the receiver takes the word shown
     - 470 ps, 540 ps to the skid buffer
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - ignored
     - register access requested
     - 4.0 ns, 5.7 ns to the first flop
   * - ``reg_write``
     - in
     - 1
     - clk_reg
     - ignored
     - 1 for a write, 0 for a read
     - 4.0 ns, 5.7 ns
   * - ``reg_addr``
     - in
     - 8
     - clk_reg
     - ignored
     - byte address, decoded on all eight bits
     - 4.0 ns, 5.7 ns
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - ignored
     - write data
     - 4.0 ns, 5.7 ns
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - 0
     - the access taken at the last edge is complete
     - 4.0 ns, 5.7 ns from the clock
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - holds, unknown before the first access
     - read data, valid with ``reg_ack``
     - 4.0 ns, 5.7 ns from the clock
   * - ``byp_in_valid``
     - in
     - 1
     - clk_byp
     - words dropped
     - ``byp_in_data`` holds a word
     - 560 ps, 652 ps to stage 1
   * - ``byp_in_data``
     - in
     - 576
     - clk_byp
     - words dropped
     - bus word
     - 560 ps, 652 ps to stage 1
   * - ``byp_out_valid``
     - out
     - 1
     - clk_byp
     - 0
     - ``byp_out_data`` holds a word
     - 620 ps, 592 ps from stage 2
   * - ``byp_out_data``
     - out
     - 576
     - clk_byp
     - not valid, can show a word sampled up to E3
     - bus word
     - 620 ps, 592 ps from stage 2
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - bypass the reset synchronizers for scan
     - held by case analysis
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - scan shift, opens every clock gate
     - held by case analysis
   * - ``scan_in``
     - in
     - 16
     - own chain
     -
     - scan chain inputs
     - one ``clk_core`` period outside shift, 5 ns in shift
   * - ``scan_out``
     - out
     - 16
     - own chain
     - 0 in RTL
     - scan chain outputs
     - one ``clk_core`` period outside shift, 5 ns in shift
   * - ``mbist_en``
     - in
     - 1
     - static
     -
     - run the memory test, selects the BIST port of every SRAM
     - held by case analysis
   * - ``mbist_done``
     - out
     - 1
     - clk_core
     - 0
     - the memory test has finished
     - one ``clk_core`` period, no hold check
   * - ``mbist_fail``
     - out
     - 1
     - clk_core
     - 0
     - the memory test found a mismatch
     - one ``clk_core`` period, no hold check

Transfers on the streams and the register port happen at a rising edge of
the interface clock. Each output comes from a flop, or from a flop ANDed
with the registered reset of its domain.

Hop stream
----------

A tone is taken at a rising ``clk_core`` edge at which ``hop_valid`` and
``hop_ready`` are both high. ``hop_ready`` does not depend on ``hop_valid``,
so the source may wait for it. The source may also raise and drop
``hop_valid`` freely, because only the word present at the transfer edge is
used. At most one tone is taken per cycle, and a whole set can be taken at
one tone per cycle.

The block expects the tones of a set in order: hop 0 tone 0 to hop 7 tone
255, 2,048 words. It counts the position itself from hop 0 tone 0 after a
core reset and never follows the indices in the words. Each word is checked
against that position (tone field, hop field, and set start high on hop 0
tone 0 only). A word that fails is still stored at the expected place and
flagged, its set's result header carries the index-error bit, and
ERRORS.index_error is set. Because there is no resynchronization, a source
that drops or repeats a word leaves all later words flagged until the core
is reset. Bits 111:108 are ignored.

``hop_ready`` is low in these cases:

* while the core is in reset, and after it until the core has loaded the
  configuration from the register side (see Resets),
* while ``mbist_en`` is high, from the third ``clk_core`` edge that samples
  it high until the third edge that samples it low,
* at the first tone of a set, until the set is admitted by the rule in the
  specification's Schedule section (configuration loaded, the set's aperture
  buffer released, all earlier sets in covariance and the covariance engine
  nearly done).

Admission is decided before the first tone is taken, so a set once started
is taken at full rate. Inside a set ``hop_ready`` could only fall if the
aligner still held the hop SRAM of the same hop number from the previous
set, and admission waits until the previous set has been stitched, by which
time the aligner has released all eight. After a set's last tone,
``hop_ready`` stays high for the next set's first tone only if that set is
already admitted.

A set uses the configuration that the core has loaded by the ``clk_core``
edge after the one that takes its first tone, and keeps it until its result
words have been pushed to the result buffer.

Result stream
-------------

A word is transferred at a rising ``clk_core`` edge at which ``res_valid``
and ``res_ready`` are both high. ``res_valid`` and ``res_data`` come from
flops. Once ``res_valid`` is high, it and ``res_data`` stay unchanged until
the transfer, or until a core reset drops the word. ``res_ready`` may change
in any cycle and is ignored while ``res_valid`` is low. While ``res_ready``
stays high, one word leaves per cycle.

Each set gives one header word and then zero to four path words, in set
order, with the formats of the specification. A set whose covariance or
solver is switched off in its configuration still gives its header, with the
skipped bit set.

The result buffer in front of the port holds eight words: a six-word FIFO,
a skid register and the output register. ``res_ready`` reaches only the D
inputs of the output and skid registers. When ``res_ready`` is low while a
word is shown, the next word moves into the skid register and the FIFO
stops. The solver pushes a set only when the buffer has room for all its
words.

Backpressure loses and repeats nothing, and ``res_ready`` may stay low for
any time. While it is low, the solver waits with a finished set, the
covariance engine then waits for the solver, and the aperture buffers stay
taken. The block keeps taking the tones of a set it has already admitted,
and holds ``hop_ready`` low at the first tone of the next set that cannot
be admitted. No word is lost at any ``res_ready`` pattern, and a receiver
must not rely on words of one set arriving in consecutive cycles.

Register port
-------------

Access cycle
~~~~~~~~~~~~

A request is accepted at a rising ``clk_reg`` edge A at which ``reg_req`` is
high, ``reg_ack`` is low and the register domain is out of reset. The
address, ``reg_write`` and ``reg_wdata`` are sampled at edge A, and a write
takes effect at edge A. ``reg_ack`` is high for the one cycle after edge A,
and ``reg_rdata`` holds the read value (zero for a write) in that cycle and
keeps it until the next accepted request. No request is accepted at edge
A + 1. If ``reg_req`` is still high at edge A + 2, that is a new access with
the fields present then. The host therefore keeps ``reg_req`` and the fields
through edges A and A + 1, and drops ``reg_req`` before A + 2 unless it has a
next access. One access takes two cycles, and back-to-back accesses are
accepted at alternate edges.

The read value is taken at edge A from the registers as they stand before
that edge. A read accepted at A + 2 after a write accepted at A therefore
returns the written value, with unused fields as zero. Writes to ID, STATUS,
SET_COUNT and unmapped addresses change nothing.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 12 60

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x46444145
     - block identifier
   * - 0x04
     - CTRL
     - RW
     - 0x00000533
     - [0] cov_enable, [1] solve_enable, [5:4] max_paths - 1, [10:8]
       sweeps - 1. Other bits read 0.
   * - 0x08
     - THRESHOLD
     - RW
     - 0x00000400
     - [15:0] signal eigenvalue threshold, a fraction of the trace in
       2^-16 steps. Bits 31:16 read 0.
   * - 0x0C
     - STATUS
     - RO
     - live
     - [0] config_loaded, [1] core_in_reset, [2] mbist_done,
       [3] mbist_fail, [4] busy. Other bits read 0.
   * - 0x10
     - ERRORS
     - W1C
     - 0
     - [0] index_error, set when the core reports a new index error,
       cleared by a write with bit 0 set
   * - 0x14
     - SET_COUNT
     - RO
     - 0
     - [15:0] result headers transferred on the result stream since the
       last core reset, wraps

Other addresses read 0. STATUS has no reset value of its own. Bits 1:0
are the core's ``cfg_loaded`` and reset synchronized into ``clk_reg``, two to
three ``clk_reg`` edges behind the core. ``config_loaded`` says that the core
has loaded a configuration word since its last reset, not that it holds the
latest write. ``busy`` is high from a set's admission until the solver
releases its aperture buffer, that is after its last result word has entered
the result buffer. Words still in the result buffer do not count.

ERRORS, ``mbist_done``, ``mbist_fail``, ``busy`` and SET_COUNT come from the
core as a status word through a toggle handshake. The core sends a word
whenever its status changes and the previous word has been answered, so the
register copy is at most one round trip behind. A read accepted seven or
more ``clk_reg`` cycles after the core event (a header transfer, an index
error, a BIST result, a change of ``busy``) returns it. When a status word
with a new index error arrives in the cycle of a write that clears ERRORS,
the error wins and ERRORS reads 1.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

CTRL and THRESHOLD are always written into the ``clk_reg`` copy, also while
the core is in reset, and reads return that copy. The register side
sends the whole copy (both registers as one word) to the core after each
write, after either domain leaves reset, and whenever it sees that the core
has not loaded a word. A word is sent only when the previous one has been
answered, and writes made meanwhile go out together in the next word.

A write accepted at ``clk_reg`` edge W is in use by the core within one
``clk_reg`` cycle and three ``clk_core`` cycles after W when no other CTRL or
THRESHOLD write was accepted in the three ``clk_reg`` cycles before and no
reset ended shortly before: W must be edge R7 or later of the last register
domain reset, and the sixth ``clk_reg`` edge or later after ``rst_core_n``
last rose. Either reset makes the register side send its copy again, and a
write made before that word is answered waits for it. The core reset's end
is seen two to three ``clk_reg`` edges late, and that word's answer takes two
more. In any case the write is in use within three ``clk_reg`` cycles and
three ``clk_core`` cycles after W, unless a reset of either domain begins
before then: the core loads nothing while it is in reset, and a register
domain reset returns the copy to the reset values. Configuration takes effect only between
sets. A set uses what the core had loaded when it was admitted (see Hop
stream), so a write made in the middle of a set applies from a later set.
CTRL and THRESHOLD are separate writes and can reach the core in separate
words. A set admitted between the two can use the new CTRL with the old
THRESHOLD. To change both for one set, write both and wait the bound above
before offering its first tone.

After a core reset the core takes no configuration word that was sent
before the reset ended, and ``hop_ready`` stays low until a word sent after
it has been loaded. The first set after a core reset therefore always uses
the complete register copy, including the writes made during the reset.

Reads during resets
~~~~~~~~~~~~~~~~~~~

The register port is closed only by a reset of its own domain. During a core
reset it keeps working. A bypass reset changes nothing in the registers.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - register
     - core in reset, as seen in STATUS.core_in_reset
     - first reads after a register domain reset
   * - ID
     - 0x46444145
     - 0x46444145
   * - CTRL, THRESHOLD
     - the register copy as last written
     - reset values
   * - STATUS
     - 0x2 (core_in_reset 1, the other bits 0)
     - bits 1:0 valid at once, bits 4:2 zero until the core's first status
       word arrives
   * - ERRORS
     - unchanged
     - 0, and index errors counted before the core's first status word
       after the reset are not reported
   * - SET_COUNT
     - 0
     - 0 until the core's first status word arrives, then the core's count
       since its own last reset

After a register domain reset, the core's first status word arrives at
edge R11 or R12 of that reset, so reads accepted from R13 on return the
core's values.

STATUS.core_in_reset rises two to three ``clk_reg`` edges after the core
domain enters reset and falls two to three edges after it leaves, so a core
reset shorter than one ``clk_reg`` period may never be seen in it.
config_loaded falls within one ``clk_reg`` cycle of core_in_reset rising.
Note that STATUS bits 4:2 and SET_COUNT are forced to zero only while
core_in_reset reads 1. The core sends its first status word 63 ``clk_core``
cycles after leaving reset, so between the fall of core_in_reset and the
arrival of that word these fields show the values from before the reset,
also when config_loaded already reads 1. Reads accepted more than 120 ns
after edge R1 of the core reset return the new values.

Bypass bus
----------

``byp_in_valid`` and ``byp_in_data`` are sampled at each rising ``clk_byp``
edge. A word sampled with ``byp_in_valid`` high at edge n is shown on
``byp_out_valid`` and ``byp_out_data`` in the cycle after edge n + 1, so the
receiver samples it at edge n + 2. There is no backpressure, and a word can be
taken in each cycle. Outside a bypass reset, ``byp_out_data`` holds the last
valid word while ``byp_out_valid`` is low. The bypass domain exchanges no
signal with the other two domains.

Shared memories
---------------

The ten SRAMs are single-port. Each sits behind a wrapper that gives the
port to one requester in a cycle. With ``mbist_en`` high (after its
two-stage synchronizer in ``clk_core``) the BIST engine has the port of all
ten SRAMs and functional requests are ignored. Otherwise the wrapper
takes a write first, and in an aperture SRAM a covariance read before a
solver read. In normal operation that order does not matter, because two
owners do not request one SRAM in the same cycle.

Hop SRAM k is written by ingest (hop k of each set) and read by the aligner.
Ingest writes it only while it holds no complete hop that the aligner has
not released, and the aligner reads it only while it does. That flag is set
in the cycle after the write of tone 255 and cleared in the cycle after the
aligner's release, and a tone takes two cycles from the port to the write,
so the aligner's last read and ingest's next write of one SRAM are at least
three cycles apart. Where ingest would meet a full hop, ``hop_ready`` is low
instead. An assertion in the hop store checks in simulation that no SRAM
sees both in one cycle outside BIST.

The two aperture buffers are used by sets in turn (buffer 0 for sequence
number 0) and go from free to fill (stitcher writes), stitched, covariance
(covariance engine reads) and solve (angle step reads), and are freed only
when the solver releases them after its result words. A buffer is given to
a new set only when free, so the stitcher never writes a buffer that the
covariance engine or the angle step can still read. The covariance engine
and the angle step read different buffers, because the angle step of a set
starts after that set's covariance has been copied, and the covariance
engine then works on the other buffer. The aperture store checks these
rules with simulation assertions, including that no buffer sees a
covariance read and a solver read in one cycle.

BIST and functional traffic are kept apart only by the user. ``mbist_en``
must be raised only while the core is idle (STATUS.busy reads 0 and no tone
of a new set has been offered since) or in reset. If it is raised in
traffic, the tones taken at the first three ``clk_core`` edges that sample
it high and all functional SRAM accesses during the test are lost, and the
sets in flight give wrong results. After a test started from idle, the core
needs no reset, because each SRAM is written again before it is read.

Resets
------

Each reset pin passes a two-stage synchronizer on its own clock, and the
core and bypass domains register the result once more at each unit. We
count the edges of the domain's clock from the first rising edge that
samples the pin at its new level: E1 when the pin falls, R1 when it rises.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - port
     - closes
     - transfers around the reset
     - first transfer after the reset
   * - ``hop_ready``
     - low after E3
     - tones taken up to E3 are discarded with the set in progress
     - the next tone is hop 0 tone 0 of a new set, taken once
       ``hop_ready`` rises, after R8 at the earliest and at most 80
       ``clk_core`` cycles after R1 (the register domain must be out of
       reset)
   * - ``res_valid``
     - low after E3
     - a word transferred up to E3 is delivered, words still in the block
       are discarded
     - the header of the first set admitted after the reset
   * - ``reg_ack``
     - low after E2
     - a request accepted at E1 is acknowledged, one accepted at E2 is not
       and changes nothing but ``reg_rdata``, so the host repeats it
     - a request held at the port is accepted at R3 and acknowledged in the
       cycle after
   * - ``byp_out_valid``
     - low after E3
     - a word sampled at E1 leaves normally, words sampled from E2 to R3 are
       dropped
     - the word sampled at R4 leaves after R5
   * - ``mbist_done``, ``mbist_fail``
     - low after E4
     -
     - with ``mbist_en`` high, the test starts again, ``mbist_done`` rises
       after R15369

In ``test_mode`` the two synchronizer stages are bypassed. The core and
bypass counts above are then two edges shorter, ``reg_ack`` follows the
pin without a clock, and a request held at the port is accepted at R1. The
status-word edges after a register domain reset are not specified in
``test_mode``.

Core reset alone
  ``hop_ready`` and ``res_valid`` fall, and all sets in flight are dropped:
  the set being taken, the admitted sets and the result words not yet
  transferred. Sequence numbers, SET_COUNT and the ingest position restart,
  so the source starts again with hop 0 tone 0. The hop SRAM and aperture
  contents are not cleared but are written again before they are read. The
  register port keeps working and accepts writes into its copy, STATUS shows
  the reset as described above, and the core loads the whole copy again
  when it leaves reset. ``hop_ready`` rises only after that load. The bypass
  bus is not affected.

Register domain reset alone
  ``reg_ack`` falls, and CTRL, THRESHOLD, ERRORS and the status copy return
  to their reset values. The core keeps ``cfg_loaded`` and carries on with
  its sets. It switches to the reset configuration when the register side
  sends it again after the reset, at the latest three ``clk_core`` cycles
  after edge R3, and each set admitted after the switch uses it, while sets
  admitted before keep their own. After a reset of one ``clk_reg`` edge in
  which a word went out at E2 (which is R1, for a write accepted at E1), the
  resend waits for that word's answer, and the switch comes at the latest
  three ``clk_core`` cycles after R4. The hop and result streams and the bypass
  bus are not affected.

Bypass reset alone
  ``byp_out_valid`` falls and the words in the two stages are dropped.
  Nothing else changes, because the bypass domain crosses nothing.

With all three in reset, the core's ``hop_ready`` rises only after the
register domain has left reset too, because the configuration comes from
there.

Test and BIST pins
------------------

``test_mode``, ``scan_en`` and ``mbist_en`` are static. The constraints hold
them at 0 in functional mode, ``test_mode`` and ``scan_en`` at 1 for shift,
with all three clocks at 10 ns, and ``mbist_en`` at 1 for the BIST mode at
the functional clocks.

Scan
  ``test_mode`` makes each domain reset follow its pin directly, so the
  tester controls the resets. ``scan_en`` opens every clock gate and, after
  scan insertion, selects the scan input of every flop. The chains are
  stitched after placement, one domain per chain, as in the table below.
  ASAP7 scan flops have only an inverted output, so a chain of an odd
  length returns its input inverted. In the RTL ``scan_in`` is unconnected
  and ``scan_out`` is tied to zero. The flop order of each chain is written
  at stitching to ``build/flow/reports/5_2_chains.txt``.

  ========== ============ ======================================
  bits       clock        flops per chain at stitching (flow_09)
  ========== ============ ======================================
  0 to 12    ``clk_core`` 1,097 to 2,041
  13, 14     ``clk_byp``  581, 576
  15         ``clk_reg``  103
  ========== ============ ======================================

Memory BIST
  With ``mbist_en`` high and the core out of reset, the engine runs March C-
  with a solid and a checkerboard background on hop SRAMs 0 to 3, then 4 to
  7, then the two aperture SRAMs. Counting the first ``clk_core`` edge that
  samples ``mbist_en`` high as 1, ``mbist_done`` is high after edge 15,366.
  ``mbist_fail`` rises at the first mismatch, possibly before
  ``mbist_done``. Both hold until ``mbist_en`` falls (low after the third
  edge that samples it low) or a core reset, so they must be read while
  ``mbist_en`` is still high. STATUS shows them too, with the status delay
  above.

Basis of the figures
--------------------

The cycle counts follow from the RTL at commit 518ce09. We also measured
most of them there, outside the repository, with a Verilator bench of the
whole block and one of ``reg_block`` and ``reg_core_port`` at the nominal
clock periods. The closing edges of ``hop_ready``, ``reg_ack`` and
``byp_out_valid``, the first transfers on the register port and the bypass
bus, the ``mbist_en`` edges and the BIST counts (15,366, and 15,369 through a
core reset) came out as stated. The closing edges of ``res_valid`` and
``mbist_done`` are read from the RTL and were not run. For the first
configuration load after a core reset we give only the bounds in the Resets
table. The 80-cycle bound there is our worst case by analysis (a reset that
the register domain does not see, with a configuration word in flight). A
configuration write took 12.1 to 33.1 ns to reach the core, and a status
change at most 60 ns to reach the register copy. The stale status after a
core reset was seen in reads up to 109 ns after R1, and the first status
word after a register reset arrived at R11. The top-level testbench checks the closed
ports, the bypass latency, the register ordering and the resets of one
domain alone in its own runs, listed in the verification document.
