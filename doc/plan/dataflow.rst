Datapath and set schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

Four units move a set from the hop stream into an aperture buffer.
``hop_ingest`` takes the stream one tone per cycle and writes hop k into hop
SRAM k. ``hop_store`` holds the eight hop SRAMs and gives the aligner one
read port. The aligner's output goes to ``stitcher``, which keeps every
eighth tone and writes the 228 grid points into one of the two SRAMs of
``aperture_store``. The aperture store keeps the state of both buffers and
serves the covariance engine and the solver's angle step. Ingest also decides
when a new set may start, which is what fixes the set period.

Hop ingest
^^^^^^^^^^

Ingest counts the position of the tone it expects next: tone 0 to 255 of hop
0 to 7. The position starts at hop 0 tone 0 after reset and advances by one
with every accepted tone, wrapping from hop 7 tone 255 to the next set. It
never follows the indices in the stream.

An accepted tone is captured in the stream front at the end of its cycle c
and written in cycle c+2 (``hw_en``) into hop SRAM ``hw_sel`` = hop at
``hw_addr`` = tone, both from the expected position. The word is the hop SRAM
word of the specification: stream bits 107:0, bit 108 set when the index check
failed, bits 127:109 zero. Stream bits 111:108 are dropped.

Index check
  The tone field (103:96), the hop field (106:104) and the set-start flag
  (107) must equal the expected tone, the expected hop and "expected position
  is hop 0 tone 0". Any difference sets bit 108 of that word and pulses
  ``set_index_error`` in the cycle of its write, with ``ingest_buf`` naming the
  set's aperture buffer. The aperture store then sets bit 39 of that set's
  descriptor, and the result header reports it. The word is still written at
  the expected place.

No resynchronization
  Ingest does not search for the next set start or jump to the indices it
  receives. If the source drops tone 100 of hop 2, its tone 101 is written at
  address 100 and flagged, and so is every later word: the position stays one
  tone ahead of the stream until a core reset. The same holds for an extra
  tone. A source that breaks the sequence must therefore be followed by a core
  reset, and the ERRORS register tells software that this happened.

hop_ready is a flop output ANDed with the unit's registered reset, so it falls
in the first cycle of a reset and never depends on ``hop_valid`` in the same
cycle. It is computed one tone ahead: the flop takes the rule below for the
position after this cycle's transfer, if there is one. With k the hop of the
expected position in cycle c, hop_ready is high in cycle c exactly when all of
these hold:

* ``rst`` is low in cycles c and c-1, and ``cfg_loaded`` is high in cycle c-1,
* ``hop_full[k]`` is low in cycle c-1,
* the expected position is not hop 0 tone 0, or the admission terms held in
  cycle c-2.

The admission terms are: ``buf_free[b]`` for the buffer b of the next set,
``cov_pending`` low, and ``cov_remaining`` at most ``ADMIT_LEAD`` (2,860).
They are registered once before use, which is safe because none of them can
turn from "admit" to "wait" except through an admission by this unit. Sets use
buffer 0, 1, 0, ... from reset, so b is the low bit of the set sequence number.

``hop_full[k]`` is set from the cycle after the write of hop k tone 255 and
cleared the cycle after ``hop_release`` with ``hop_release_sel`` = k. A tone
of hop k is therefore never accepted while SRAM k holds a hop that the aligner
has not released, and the aligner may read hop k in any cycle in which
``hop_full[k]`` is high without meeting an ingest write.

Set admission
  The first tone of a set is its admission. In the cycle of that tone's write,
  ``set_admit`` pulses with ``set_buf`` = b and ``set_desc`` = ``cfg_desc``
  with the sequence number in bits 15:0 and bit 39 zero. The sequence number
  counts admitted sets from core reset, starting at 0, and wraps at 16 bits.

===================== ==================================================
output                behaviour
===================== ==================================================
hop_ready             rule above, low in reset and until ``cfg_loaded``
hw_en, hw_sel,        one write two cycles after each accepted tone
hw_addr, hw_data
hop_full[7:0]         hop SRAM k holds a complete, unreleased hop
set_admit             pulse with the write of a set's first tone
set_buf, set_desc     valid with ``set_admit``
set_index_error       pulse with the write of a flagged word
ingest_buf            buffer of the set being ingested, valid with
                      ``set_index_error``
===================== ==================================================

Set schedule
^^^^^^^^^^^^

At two lanes the covariance engine takes about 15,900 cycles a set, against
2,048 cycles of stream, so it sets the period. Admitting a set whenever a
buffer is free would let sets queue for the covariance engine. Ingest
therefore admits a set only when the covariance engine will be free by the
time that set's stitch ends. ``ADMIT_LEAD`` is that stitch time: the cycles
from an admitted first tone to ``stitch_done`` when the stream runs at one tone
per cycle. We derive it from the aligner's schedule (its own section), with
the first tone accepted in cycle 0:

============================================================ ==============
event                                                        cycle
============================================================ ==============
hop k tone t accepted                                        256k + t
hop k complete, ``hop_full[k]`` high                         256k + 258
hop 0 tones 0 to 223 read                                    258 to 481
overlap reads of hops 0 and 1, after ``hop_full[1]``         514 to 577
vectoring                                                    578 to 617
hop 1 tones 0 to 223 read                                    618 to 841
each later hop (64 overlap reads, 40 vectoring, 224 reads)   328 more
hop 7 read from tone 0 (618 + 6 x 328)                       2,586
hop 7 tone 248, the last grid point, read                    2,834
its aligned tone leaves the CORDIC (2 read, 20 rotation)     2,856
aperture write, then ``stitch_done``                         2,857, 2,858
============================================================ ==============

Hop 1 is the only hop whose overlap waits for ingest. From hop 2 on, the
aligner's 328 cycles a hop are longer than ingest's 256, so the aligner sets
the pace. We add two cycles for the aligner to see ``hop_full`` and start a
read, which gives 2,860. The rotation latency is an assumption here and the
aligner's implementation fixes it.

A lead that is d cycles too long lets a stitched set wait d cycles for the
covariance engine, which adds d to the fix latency. A lead that is d cycles
too short leaves the covariance engine idle for d cycles a set. Neither
breaks anything, so the value only needs to be right to a few tens of cycles.

Note that ``cov_remaining`` reads all ones while a finished covariance waits
for the solver to copy it. That time is not in the lead, so a stitched set
waits for the copy (about 40 cycles).

Hop store
^^^^^^^^^

SRAM k takes the ingest write when ``hw_en`` and ``hw_sel`` = k, and the
aligner read when ``hr_en`` and ``hr_sel`` = k. The two never meet on one
SRAM, because the aligner reads only full hops and ingest never writes one; a
simulation assertion checks it in every cycle outside BIST. The write data
bus is shared by all eight SRAMs.

The read follows the SRAM port timing of the unit interfaces. In cycle c the
request goes to the macro and the hop select is registered as a one-hot
vector. In cycle c+1 the eight macro outputs pass an AND-OR select under that
vector and are captured. ``hr_data`` is valid in cycle c+2 and holds until the
next capture. Only the capture, the select flops and the macro, behind its own
wrapper gate, are clocked.

The BIST port goes unchanged to the eight wrappers, with ``bist_sel`` =
``mbist_en``.

Stitcher
^^^^^^^^

The stitcher keeps aligned tone t of hop k when t is a multiple of 8 and
g = t / 8 is at most 27, or any g for hop 7. It writes the word unchanged at
aperture address 28k + g, one cycle after the tone (``aw_en``). The addresses
of hop k are 28k to 28k + 27, and hop 7 also fills 224 to 227.

=================== ================== ===================================
hop                 tones kept         aperture addresses
=================== ================== ===================================
0                   0, 8, ..., 216     0 to 27
k = 1 to 6          0, 8, ..., 216     28k to 28k + 27
7                   0, 8, ..., 248     196 to 227
=================== ================== ===================================

``stitch_done`` pulses in the cycle after the write of address 227. The
stitcher keeps no set state: which buffer is written is the aperture store's
business. Because hop 7's tones 249 to 255 follow its last grid point, the
next set's first write comes at least seven cycles after ``stitch_done``.
The aperture store asserts that no write falls in the ``stitch_done`` cycle.

``model/stitcher.py`` is the bit-accurate model: ``stitch(aligned)`` takes
the aligned tones as an integer array (8, 256, 4, 2) and returns the aperture
as (228, 4, 2), and ``stitch_writes`` lists the writes in stream order.

Aperture store
^^^^^^^^^^^^^^

Each aperture buffer goes through five states. Three pointers, one per user,
each start at buffer 0 after reset and move to the other buffer when their
user finishes a set: the stitch pointer on ``stitch_done``, the covariance
pointer on ``cov_start`` and the solver pointer on ``sol_release``.

=========== ============================== ============================== ===================
state       entered on                     left on                        access allowed
=========== ============================== ============================== ===================
FREE        reset, ``sol_release``         ``set_admit`` for this buffer  none
FILL        ``set_admit``                  ``stitch_done``                stitcher writes
STITCHED    ``stitch_done``                ``cov_start``                  none
COVARIANCE  ``cov_start``                  ``cov_start`` for the other    covariance and
                                           buffer, or the first solver    solver reads
                                           read, or ``sol_release``
SOLVE       see COVARIANCE                 ``sol_release``                solver reads
=========== ============================== ============================== ===================

The end of a covariance is not visible at this unit, so a buffer stays in
COVARIANCE until the covariance engine takes the other buffer or the solver
starts reading. From then on only the solver may read it.

======================== =========================================================
output                   behaviour
======================== =========================================================
buf_free[b]              buffer b is FREE
cov_pending              a buffer is in FILL or STITCHED, or ``cov_start`` was high
                         in the previous cycle
cov_ready                the buffer under the covariance pointer is STITCHED
cov_desc                 descriptor of that buffer
cr_data, sr_data         read data two cycles after ``cr_en`` or ``sr_en``
======================== =========================================================

The covariance engine reads the buffer it took at its last ``cov_start``, and
the solver reads the buffer under the solver pointer. Write data always goes
to the buffer under the stitch pointer.

The descriptor register of buffer b is loaded at ``set_admit`` with
``set_buf`` = b. A ``set_index_error`` with ``ingest_buf`` = b sets its bit 39,
also in the cycle of the admission itself (an error on the first tone).

cov_pending stays high through the cycle after ``cov_start``. Ingest samples it
with ``cov_remaining`` in the same cycle, so the covariance engine has until
the second cycle after ``cov_start`` to show the new set's work.

The neighbours must keep these rules, and the aperture store checks each one
with a simulation assertion:

* ``set_admit`` only into a FREE buffer,
* writes and ``stitch_done`` only into the FILL buffer under the stitch
  pointer, and no write in the ``stitch_done`` cycle,
* ``cov_start`` only with ``cov_ready``; every set is taken, also one whose
  covariance is switched off, and the first read comes in the cycle after
  ``cov_start`` at the earliest,
* covariance reads only of a COVARIANCE buffer, solver reads and
  ``sol_release`` only of a COVARIANCE or SOLVE buffer, one ``sol_release`` per
  set in set order,
* never a covariance read and a solver read of the same buffer in one cycle.

The stitcher therefore never writes a buffer that the angle step may still
read: a buffer becomes FILL only from FREE, and only ``sol_release`` makes it
FREE.

Clock gating
^^^^^^^^^^^^

Every unit has one unit-level clock gate, enabled in reset and while the unit
has work. Flops that decide the enable, and the stream front, stay on the root
clock. Data registers under either clock are written with enables.

=============== ==================================== =====================================
unit            unit gate enabled by                 flops on the root clock
=============== ==================================== =====================================
hop_ingest      ``rst``, captured tone, write,       ready, admission, position, tone and
                ``hop_release``                      write flags, front (word written on
                                                     ``hop_valid``)
hop_store       ``rst``, ``bist_sel``, write, read,  read pending
                read pending
stitcher        ``rst``, ``aln_valid``               ``aw_en``, ``stitch_done``
aperture_store  ``rst``, ``bist_sel``, every input   ``cov_start`` delayed, read pending
                event, read pending
=============== ==================================== =====================================

The SRAM wrappers are clocked from their unit's gated clock, so a macro clock
passes the unit gate and then the wrapper gate.

Reset
^^^^^

A core reset clears the position, ``hop_full``, the sequence number (next set
is number 0 in buffer 0), every buffer state and pointer, and the pulses. It
does not clear the SRAMs. A write already in flight when the reset starts may
still land, and hop SRAM contents are rewritten before any read because
``hop_full`` is clear. hop_ready is low from the first reset cycle and rises at
the earliest in the third cycle after the last reset cycle, later if
``cfg_loaded`` is still low. The
first cycle after a reset takes no tone, and a tone offered there is accepted
as soon as hop_ready rises.

Verification
^^^^^^^^^^^^

``tests/unit/datapath/run.sh`` runs four testbenches in Verilator with the
project's SRAM model and a behavioral model of the ICG cell. The chain test
also runs in Icarus, where it checks that no control output of the four units
is unknown after reset. Eleven more runs each inject one protocol violation
and pass only when the assertion for it stops the simulation; together they
show every assertion of the aperture store and the hop store, and the ingest
check on ``hop_release``, failing once.
The ingest assertion against a write into a full hop can only fire on a
faulty ingest, and was seen to fire with the ready look-ahead mutated.

=================== ================================================================
testbench           what it checks
=================== ================================================================
tb_stitcher         every aperture write (address and data) against
                    ``model/stitcher.py``, four sets with input gaps and a reset,
                    ``stitch_done`` timing
tb_hop_ingest       hop_ingest with hop_store: hop_ready cycle by cycle against the
                    rule above, every write's place, word and flag, every hop read
                    back through the aligner port, admission descriptors, index
                    errors per set, a reset in mid-set with a tone offered in the
                    first cycle after it, the BIST port of each hop SRAM
tb_aperture_store   twelve sets through both buffers with random stitcher,
                    covariance and solver timing and a reset in mid-traffic, every
                    read, ``buf_free``, ``cov_pending``, ``cov_ready``,
                    ``cov_desc`` with error bits, the BIST port
tb_datapath         the four units in a chain with models of the aligner,
                    covariance engine and solver, four back-to-back sets, every
                    aperture word against the stitch model
=================== ================================================================

The chain run measures 2,865 cycles from an admitted first tone to
``stitch_done``, with an aligner model that keeps the aligner's read
schedule, spends one cycle to notice a full hop and has a 20-cycle rotation
latency. With a covariance engine model of 15,927 cycles and a 40-cycle
copy, the set period is 15,968 cycles and a stitched set waits 35 cycles for
covariance. The real aligner and covariance engine are not in this run.

As a probe of the tests, 24 single-line mutations of the four units were
each run against the tests of their unit: the admission threshold and terms,
the buffer choice, the ready look-ahead, each field of the index check, the
full-hop flag, reset values, the capture timing of the hop select, stitch
addresses and ``stitch_done``, and the buffer pointers and descriptors of the
aperture store. All 24 fail. One of them (ready ignoring a full hop while the
stream waits) first survived, because ingest only met full hops at set starts,
and the ingest test now also runs sets back to back against a slow aligner.

``tests/unit/datapath/synth.sh`` gives the generic yosys counts and
``tests/unit/datapath/timing.sh`` a slow-corner estimate (ASAP7 RVT SS, ideal
clocks, no wires, inputs and outputs at 300 ps). The SRAM figures rest on the
typical-only macro model and are estimates.

=============== ============== ======= ================ ======================
unit            generic cells  flops   ASAP7 cells      register-to-register
                                       before repair    slack
=============== ============== ======= ================ ======================
hop_ingest      507            280     967              418 ps
hop_store       4,771          155     2,208            514 ps
stitcher        181            138     444              769 ps
aperture_store  1,527          357     2,025            520 ps
=============== ============== ======= ================ ======================
