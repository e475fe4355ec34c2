Periphery units
~~~~~~~~~~~~~~~

The periphery is the register port with its two clock-domain halves
(``reg_block`` on ``clk_reg`` and ``reg_core_port`` on ``clk_core``), the
result stream buffer ``result_tx``, the memory test engine ``mbist`` and the
bypass pipeline ``bypass_pipe`` on ``clk_byp``. The ports of ``result_tx``,
``mbist`` and ``bypass_pipe`` are the ones in the unit interfaces above.

Register port
^^^^^^^^^^^^^

The host owns the request and ``reg_block`` owns the acknowledge. All signals
are sampled on the rising edge of ``clk_reg``.

* A request is ``reg_req`` high. The host holds ``reg_req``, ``reg_write``,
  ``reg_addr`` and ``reg_wdata`` stable until it samples ``reg_ack`` high.
* ``reg_block`` takes a request in the first cycle in which ``reg_req`` is
  high, ``reg_ack`` is low and the register side is out of reset. A write
  takes effect at the end of that cycle.
* ``reg_ack`` is high for exactly the next cycle. It comes from a flop and is
  gated only by the registered reset. ``reg_rdata`` is valid in the
  ``reg_ack`` cycle and holds its value otherwise. A write returns zero.
* The next request may start in the cycle after ``reg_ack``, with
  ``reg_req`` still high and new fields. An access therefore takes two
  cycles.

An example, a read of STATUS followed directly by a write of CTRL:

===== ======= ============= ======= ===================================
cycle reg_req fields        reg_ack note
===== ======= ============= ======= ===================================
0     1       read 0x0C     0       request taken
1     1       read 0x0C     1       ``reg_rdata`` holds STATUS
2     1       write 0x04    0       request taken, CTRL written at the end
3     1       write 0x04    1       ``reg_rdata`` is zero
4     0                     0
===== ======= ============= ======= ===================================

``reg_ack`` is low in every cycle in which the register side is in reset. A
request that is waiting when the reset ends is taken in the first cycle
after it and acknowledged in the second. When a reset starts in the cycle
after a request was taken, its acknowledge is suppressed, the host keeps the
request up, and the access is carried out again after the reset. That is
harmless because every writable field simply takes the written value.

Addresses are decoded on all eight bits, so an address that is not a
multiple of four is unmapped. Fields that the register map does not list
read as zero and ignore writes. ERRORS.index_error is set when a status word
from the core side shows a new index error (below), and a write with bit 0
set clears it. When both happen in one cycle the new error wins.

What a read returns while one side is in reset:

================= ============================== ==============================
register          core in reset                  register side just out of reset
================= ============================== ==============================
ID                0x46444145                     0x46444145
CTRL, THRESHOLD   the programmed copy            reset values (0x533, 0x400)
STATUS            core_in_reset 1, other bits 0  config_loaded and core_in_reset
                                                 valid at once, the other bits
                                                 zero until the first status word
SET_COUNT         0                              0 until the first status word
ERRORS            keeps its value                0
================= ============================== ==============================

STATUS.core_in_reset is the core reset synchronized into ``clk_reg``. It
reads 1 from two or three ``clk_reg`` cycles after the core reset starts
until two or three cycles after it ends, so a core reset shorter than one
``clk_reg`` period may never be seen in it.

Handshake signals
^^^^^^^^^^^^^^^^^

The two halves are joined only by these signals. Every single-bit signal
enters the other domain through a two-stage ``sync_bit``. The two words are
not synchronized. They are held stable from the toggle that announces them
until the echo of that toggle returns.

============== ===================== ===== ===============================================
signal         driven by             width content
============== ===================== ===== ===============================================
cfg_toggle     reg_block             1     inverted for each configuration word sent
cfg_word       reg_block             23    threshold, sweeps - 1, max_paths - 1,
                                           solve_enable, cov_enable, from bit 22 down,
                                           equal to ``cfg_desc[38:16]``
cfg_echo       reg_core_port         1     the synchronized ``cfg_toggle``, one cycle later
cfg_loaded     reg_core_port         1     a word was loaded since the core reset
status_toggle  reg_core_port         1     inverted for each status word sent
status_word    reg_core_port         24    [15:0] sets sent, [19:16] index error count,
                                           [20] busy, [21] mbist_done, [22] mbist_fail,
                                           [23] fresh
status_echo    reg_block             1     the synchronized ``status_toggle``, one cycle later
============== ===================== ===== ===============================================

Each half also takes the other domain's synchronized reset as a level
(``core_rst`` into ``reg_block``, ``reg_rst`` into ``reg_core_port``) and
synchronizes it. These reset synchronizers and the toggle synchronizers are
not reset themselves, so their outputs are already valid in the first cycle
after a reset of their own domain.

For static timing, a word needs the same bound as the toggle that qualifies
it. The toggle is seen two to three receiving cycles after it changes, so we
constrain ``cfg_word`` into ``reg_core_port`` to a maximum datapath delay of
one ``clk_core`` period (1.04 ns) and ``status_word`` into ``reg_block`` to
one ``clk_reg`` period (10 ns). Every path into the first flop of a
``sync_bit`` is asynchronous.

.. code-block:: systemverilog

   module reg_block (                      // clk_reg domain
     input  logic        clk, rst,
     input  logic        core_rst,         // clk_core reset level, synchronized here
     input  logic        reg_req, reg_write, input logic [7:0] reg_addr,
     input  logic [31:0] reg_wdata,
     output logic        reg_ack, output logic [31:0] reg_rdata,
     output logic        cfg_toggle, output logic [22:0] cfg_word,
     input  logic        cfg_echo, cfg_loaded,
     input  logic        status_toggle, input logic [23:0] status_word,
     output logic        status_echo
   );

   module reg_core_port (                  // clk_core domain
     input  logic        clk, rst, test_se,
     input  logic        reg_rst,          // clk_reg reset level, synchronized here
     input  logic        cfg_toggle, input logic [22:0] cfg_word,
     output logic        cfg_echo,
     output logic        cfg_loaded, output logic [39:0] cfg_desc,
     input  logic        busy, set_sent, set_index_error, mbist_done, mbist_fail,
     output logic        status_toggle, output logic [23:0] status_word,
     input  logic        status_echo
   );

``cfg_desc`` carries the word in bits 38:16 and zeros in bits 15:0 and 39.
``busy`` is the OR of whatever the top level counts as busy, ``set_sent``
comes from ``result_tx`` and ``set_index_error`` from ``hop_ingest``.

Configuration transfer
^^^^^^^^^^^^^^^^^^^^^^

``reg_block`` keeps a send request pending. A write to CTRL or THRESHOLD sets
it, and so does leaving either reset. It is also set when the core side
shows ``cfg_loaded`` low while the link has been idle for two cycles. The two
cycles are there because ``cfg_echo`` and ``cfg_loaded`` change on the same
core edge but cross on separate synchronizers, and may arrive a cycle apart.
The link is idle when the synchronized echo equals ``cfg_toggle``. With a
request pending, an idle link and the core not seen in reset, ``reg_block``
copies CTRL and THRESHOLD into ``cfg_word`` and inverts ``cfg_toggle`` on the
same edge. Writes made while a word is in flight are collected into one more
transfer after the echo returns.

``reg_core_port`` compares the synchronized toggle with ``cfg_echo``. A
difference loads ``cfg_word`` into ``cfg_desc`` and sets ``cfg_loaded``, and
``cfg_echo`` follows the synchronized toggle on every edge. ``hop_ingest``
admits no set while ``cfg_loaded`` is low, and a set keeps the descriptor it
was admitted with.

Measured latencies, worst over the six ``tb_reg_crossing`` runs of
``run.sh`` (20 samples each, idle link):

===================================================================== ========
path                                                                  worst
===================================================================== ========
write, from the edge that ends its ``reg_ack`` cycle, to ``cfg_desc``   4.7 ns
``set_sent`` pulse to the register side's SET_COUNT copy               46.2 ns
end of a 1 us core reset to ``cfg_loaded``                             47.3 ns
===================================================================== ========

Resets of one side alone
^^^^^^^^^^^^^^^^^^^^^^^^

A toggle handshake in which each side resets only its own toggle loses its
parity. Take a host that writes 5 and then 7, so the toggle is back at 0. A
core reset alone clears the core's copy, both toggles read 0, nothing is
resent, and the core runs on the reset value while THRESHOLD reads 7. After
an odd number of writes the same reset happens to reload the value. The
rules below remove the dependence on parity and on the length of the reset.

Core reset alone
  ``cfg_loaded`` goes low and ``cfg_desc`` returns to the reset values. While
  the core side is in reset, and for three cycles after, it takes the
  synchronized toggle as it stands and loads nothing. So a toggle that moved
  before the reset ended, whatever its parity, never loads, and the first
  word loaded after a core reset is one that ``reg_block`` sent after the
  reset. A long reset is seen by ``reg_block``, which then sends nothing
  and sends the whole configuration once it sees the core out of reset. It
  leaves ``cfg_toggle`` as it stands, because a toggle cleared there can
  reach the core side after its three held cycles and would load the word
  sent before the reset. A short reset (a 5 ns pulse can fall
  between two ``clk_reg`` edges) may not be seen at all. ``cfg_loaded`` is the
  level that covers it, because it stays low until a word is loaded, which
  cannot happen before ``reg_block`` has seen it low and sent again. The set
  and error counts restart from zero, and the first status word after the
  reset is marked fresh.

Register reset alone
  CTRL, THRESHOLD and ``cfg_word`` return to their reset values,
  ``cfg_toggle`` stands, and the whole configuration is sent again once the
  reset ends. The core keeps ``cfg_loaded`` high and keeps processing sets
  with the configuration it has. From four cycles after the core side sees
  the register reset until four cycles after it sees the end, it takes the
  toggle as it stands and loads nothing, so a word sent at E2 still loads,
  and the reset values load when the resend arrives. The core side clears its
  ``status_toggle`` while it sees the register reset, and sends a status
  word 63 core cycles after it sees the end of it, so SET_COUNT and STATUS
  are correct again within about 100 ns. The cleared toggle can reach
  ``reg_block`` up to two cycles after its reset ends, so ``reg_block``
  ignores status arrivals for four cycles after the reset. The first word
  comes at least seven cycles after it. Index errors counted before that
  first word are not reported (see below).

Both resets
  Each side follows its own rule, and ``reg_block`` clears ``cfg_toggle``
  only in a reset of its own while it also sees the core in reset, which
  gives the toggle a known value at power-up. The core side holds off loads
  until both resets have ended, so ``hop_ready`` rises only after it has
  loaded a word that ``reg_block`` sent after its reset. The configuration
  ends as the reset values on both sides.

In every reset case the testbench waits for the link to settle and then
checks that ``cfg_desc`` equals the copy that CTRL and THRESHOLD read back.
After a core reset that the register side sees once, exactly one transfer
reloads the core. When a second core reset is seen while that transfer is in
flight, the request is set again and one or two more transfers follow,
all carrying the same copy.

Status transfer
^^^^^^^^^^^^^^^

``reg_core_port`` counts ``set_sent`` pulses in a 16-bit counter and index
errors in a 4-bit counter, both cleared only by the core reset. It sends a
status word whenever the live status differs from the last word sent, and
once after either reset, when the link is idle. ``reg_block`` takes a word in
every cycle outside its own reset and the four cycles after it in which the
synchronized toggle differs from ``status_echo``.

The status handshake runs from the fast side to the slow side, and this
changes the reset rules. A toggle moved outside the handshake, for example
cleared by a reset one core cycle after a send, can form a pulse shorter
than a ``clk_reg`` period. The register side may never see it, while the core
side takes an old echo as the answer to its next word, and that word is
lost. So ``status_toggle`` and ``status_word`` change only with a send, with
one exception: a register-side reset clears ``status_toggle``, because the
register side takes nothing during its own reset and the four cycles after
it, and takes the first word after that only as a base. A core reset leaves both alone and only marks a
word as due. An echo of the old toggle value can still be on its way back
after a reset, for up to four ``clk_reg`` and three core cycles (about
43 ns), so the core side sends nothing until 63 core cycles (66 ns) after
either reset has ended. ``status_word`` has no reset at all. The first word
after a core reset carries the fresh bit.

The index error counter counts events, except that an event which arrives
while the counter is already ahead of the last word sent (or of zero, before
the first word after a core reset) is merged. The counter is then never more
than one step ahead of the register side's view, so it can never wrap round
to the same value. This matters because ``hop_ingest`` raises
``set_index_error`` for every bad tone, up to one per cycle. ``reg_block``
sets ERRORS.index_error when a word's count differs from the count of the
previous word, or from zero when the word is marked fresh. The first word
after a register reset only sets the base.

Two cases are not reported by design. Index errors counted while the
register side is in reset, or before its first status word after it, are
lost, because ERRORS starts clear. Index errors counted less than 34 ns
before E1 of a core reset can be lost with the core's counter. A word is
sent at E2 at the latest, and a count that waits for the answer to the word
before it is sent up to three ``clk_reg`` edges and four core cycles after
it was counted (30 ns and 4.2 ns).

Core side clock
^^^^^^^^^^^^^^^

``reg_core_port`` sits behind its own unit-level clock gate. The gate is open
while either reset is seen, for the three cycles after a core reset and the
63 cycles after either reset, while the synchronized toggle differs from the
echo, on ``set_sent`` and ``set_index_error``, and in a cycle that sends a
status word. The
synchronizers stay on the root clock. With nothing moving, the gated clock
does not run (checked over 500 ns in every settled state of the testbench).

result_tx
^^^^^^^^^

Words from the solver enter a six-entry FIFO, which drains into a skid
register and the output register. ``res_valid`` and ``res_data`` come straight
from the output register, and ``res_valid`` is gated only by the registered
reset. The FIFO pops when it holds a word and the skid register is empty, and
the popped word goes into the output register when that can load
(``res_ready`` high or nothing shown) or into the skid register otherwise.
So ``res_ready`` reaches only the D inputs of the output and skid registers
and of the free count, and nothing combinational reaches a port from it.

=============== ==================================================================
item            value
=============== ==================================================================
capacity        8 words (FIFO 6, skid 1, output 1)
``tx_free``     free words of the 8, from a counter, 8 after reset
push rule       the solver pushes only when ``tx_free`` is not zero (assertion)
latency         a word pushed into an empty buffer is shown two cycles later
throughput      one word per cycle while ``res_ready`` is high
``set_sent``    one-cycle pulse in the cycle after a header word (bits 63:62 = 2'b10)
                is transferred
reset           ``res_valid`` low, held words dropped, ``tx_free`` back to 8
=============== ==================================================================

The unit clock gate is open in reset, on a push, and while any word is held.
``set_sent`` stays on the root clock, because the last header of a burst can
leave the unit idle in the cycle before its pulse ends.

mbist
^^^^^

``mbist_en`` is a static pin. It selects the BIST port of every SRAM wrapper
directly, and it reaches the engine through a ``sync_bit``. While it is high
and the core is out of reset, the engine runs March C- on three groups of
macros in turn: hop SRAMs 0 to 3, hop SRAMs 4 to 7, and the two aperture
SRAMs. A group of four macros accessed every cycle draws about 16 mW (an
estimate from the 4 mW per macro of the requirements), which keeps BIST power
near full load. Each group gets a solid background and then a checkerboard.

======= ========= =================== ====================================
element direction operations          pattern codes (solid, checkerboard)
======= ========= =================== ====================================
M0      up        w0                  0, 2
M1      up        r0, w1              0 then 1, 2 then 3
M2      up        r1, w0              1 then 0, 3 then 2
M3      down      r0, w1              0 then 1, 2 then 3
M4      down      r1, w0              1 then 0, 3 then 2
M5      up        r0                  0, 2
======= ========= =================== ====================================

Pattern codes are those of the wrapper's ``bist_pattern``: 0 zeros, 1 ones,
2 and 3 the two checkerboards. Every read is checked. One group and
background takes 10 x 256 = 2,560 cycles, and the whole test takes 15,360
cycles plus start and drain, 15,367 cycles in the testbench (16.0 us at
960 MHz).

All BIST port outputs come from flops, one cycle behind the engine state. A
checked read returns its mismatch flag two cycles after the read, so the
engine keeps collecting flags for three cycles after its last operation and
raises ``mbist_done`` on the edge that takes the last one. ``mbist_fail`` is
set by any mismatch flag during the run. Both hold until ``mbist_en`` falls
or the core is reset. A fall of ``mbist_en`` in mid-run stops the engine
within three cycles. A core reset in mid-run stops it too, and it starts
again from the beginning when the reset ends with ``mbist_en`` still high.
After the result is up the engine stays idle and its unit clock gate closes.

bypass_pipe
^^^^^^^^^^^

The 576-bit bus and its valid pass two register stages on ``clk_byp``.
``stage1_valid`` and ``stage1_data`` sit in a column at the west edge, and
``stage2_valid`` and ``stage2_data`` in a column at the east edge. The
floorplan scripts find the stages by these names. Only the valid flops are
reset. Each data stage has its own register-level clock gate, opened by the
valid bit in front of it, so a stage loads only a valid word and otherwise
holds. A word entering in cycle n leaves in cycle n + 2. ``byp_out_valid``
is ``stage2_valid`` gated by the registered reset, so it is low in reset and
in the two cycles after it until a new word arrives. The bypass domain
crosses nothing.

Verification
^^^^^^^^^^^^

``tests/unit/periphery/run.sh`` lints the five units with Verilator
``-Wall`` and runs four Verilator testbenches. ``run.sh mutants`` also runs
each edit in ``mutants.tsv`` against its testbench, which must then fail.
``run.sh synth`` adds the generic cell counts.

``tb_reg_crossing`` runs ``clk_reg`` at 100 MHz and ``clk_core`` at 960 MHz,
with the reset pins going through ``reset_sync`` and a unit register. It can
delay any crossing bit by one receiving cycle (``+late``), the most that a
synchronizer adds, so that bits which change together arrive a cycle apart.
``run.sh`` runs it six times with different seeds, register clock periods
(10.000 to 10.088 ns) and delayed bits. The bench checks in every cycle:

* the register port rules, including an acknowledge in the cycle after
  every request taken;
* that every load on the core side carries a word the host programmed in
  the previous 400 ns, that the first load after a core reset was sent after
  it, that nothing loads in reset or in the cycle after it, and that no load
  takes a toggle moved by a register reset instead of a send;
* that after a register reset alone, with nothing in flight, the core holds
  the reset word three ``clk_core`` cycles after the first ``clk_reg`` edge
  out of reset;
* that no transfer starts while the register side sees the core in reset,
  and that one transfer reloads the core after a core reset seen once;
* that each word is stable for a whole receiving period before the edge
  that takes it.

After each phase it lets the link settle and compares ``cfg_desc``, every
register and the core's counts with its own model, and checks that the core
side's unit clock stays still. Its directed phases are a request that waits
through the register reset, a core reset after an even and after an odd
number of writes, 5 ns core resets at 20 phases of ``clk_reg`` with both
toggle values, an index error in the first cycles after a short core reset,
core resets with no traffic after them, reads in a long core reset with the
status toggle at either value, sixteen index errors inside one status round
trip, ERRORS clears that meet an index error in the same cycle, 96 register
resets timed against a status word, a register reset alone in mid-traffic,
48 register resets whose pin falls 38 to 1 ns before the end of a 40 ns core
reset with both toggle values, and the latency measurements. A random part of 200 to 400 steps then mixes
writes, reads and clears with core resets of 1 to 8 ns and of 20 to 400 ns,
register resets, and both. Over the six runs there were 411 long and 632
short core resets with ``cfg_toggle`` at 0 and 1 in each, and 1,009
register resets. ERRORS is compared only where no clear or reset came within
400 ns of an index error (1,120 reads decided, 394 not).

``tb_result_tx`` checks order and content against a scoreboard, the
valid/ready rules, ``tx_free``, ``set_sent``, a capacity of exactly eight
words, an idle unit clock, and 30 resets in mid-traffic each followed by a
push in the first cycle after it. It also flips ``res_ready`` in the middle
of every cycle and checks that no output moves. ``tb_mbist`` runs the engine
on ten ``sram_256x128`` wrappers with the overwrite SRAM model. It counts
1,280 checked reads and 1,280 writes per macro and background, checks the
groups, all four pattern codes, an abort, a core reset in mid-run and a
mismatch flag on the very last read, and is run again with a stuck bit in
hop SRAM 5 and in aperture SRAM 0, where ``mbist_fail`` must rise.
``tb_bypass_pipe`` checks latency, order, that a data stage loads only on a
valid word, and resets in mid-traffic.

Each of the 28 mutants in ``mutants.tsv`` makes its bench fail. Two edits were left out of the table because they
cannot change behaviour: clearing ``cfg_echo`` in a core reset (the three
hold cycles after the reset overwrite it), and making the register side skip
status words while it sees the core in reset (the core side sends nothing
then, since it waits 63 cycles after its reset, longer than the register
side takes to see the end of it).

Not covered here: gate-level simulation, four-state (X) simulation, and
metastability other than the one-cycle delays of ``+late``.

Size
^^^^

Generic yosys synthesis (``synth -flatten``, clock gate cells as black
boxes) of each unit, from ``run.sh synth``. A generic flop with reset and
enable is one cell here and maps to a flop and one or two gates in ASAP7, so
the mapped counts will be higher.

============= ========== ===== =================================================
unit          estimate   cells flops
============= ========== ===== =================================================
reg_block     1,500      238   101
reg_core_port (in the    235   87
              above)
result_tx     500        987   531, of which 512 hold the eight 64-bit words
mbist         1,500      184   37
bypass_pipe   3,500      1,157 1,154, port buffers and repeaters come in layout
============= ========== ===== =================================================

The register block and ``mbist`` come out well under their estimates,
because the SRAM wrappers make the BIST data and compare it. ``result_tx`` is
twice its estimate, since eight 64-bit words alone are 512 flops.
