Clock gating, threshold and unknown-value checks
================================================

Three targets of the specification are not measured by the sign-off
command: the share of ``clk_core`` flops behind clock gates with the
unit-level gates ahead of the register-level ones, the SLVT share of the
cells, and known control outputs after reset in a four-state simulation.
Each has a short script of its own, run by ``make/checks.mk``.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - input (default)
     - limit
   * - ``check-clock-gates``
     - ``scripts/check_clock_gates.py``
     - synthesized netlist, ``CHECK_NETLIST`` (``build/flow/1_synth.v``)
     - at least 92% of ``clk_core`` flops gated, no register-level gate
       without a unit-level gate above it
   * - ``check-vt-share``
     - ``scripts/check_vt_share.tcl``
     - placed database or netlist, ``CHECK_VT_INPUT``
       (``build/flow/5_place.odb``)
     - SLVT at most 35% of cells
   * - ``check-xprop``
     - ``scripts/check_xprop.sh`` with ``tests/xprop/``
     - design files, ``XPROP_FILES`` (the RTL)
     - no unknown control output once reset has acted
   * - ``check-xprop-netlist``
     - ``scripts/check_xprop.sh --netlist``
     - ``XPROP_NETLIST`` (``CHECK_NETLIST``)
     - as ``check-xprop``
   * - ``own-checks-bad``
     - the three scripts on bad inputs
     - ``CHECK_NETLIST`` and the RTL
     - each script must reject its bad input

``make own-checks`` runs the first four. With their default inputs the
targets first bring synthesis or placement up to date. Each script exits with a non-zero
status when its limit is missed and also when it cannot run, for example on
a missing file, a cell that no library describes or a netlist statement it
cannot read.

Clock gating
------------

The script reads the netlist, the ASAP7 LEF files for pin directions and
the sequential and buffer liberty files for flops, latches, clock gates and
their clock pins. It follows ``clk_core`` from the top port through buffers,
inverters, ICG cells and the ports of the kept hierarchy to every flop and
macro clock pin. A flop counts as gated when at least one ICG lies on that
path. A unit-level gate is the ICG cell inside a ``clock_gate`` module,
whatever size and flavour the flow gave it (the tree stage and the ECO
resize these gates, and a rule that named ``ICGx1_ASAP7_75t_R`` alone
failed run flow_19's final netlist), and every other ICG is a
register-level gate, as placed by the ``clockgate`` pass of synthesis. The
SRAM wrappers' gates are ``clock_gate`` instances too and count as
unit-level gates; they clock macros only. The order check fails when a
register-level gate has no unit-level gate above it, or a unit-level gate
sits below a register-level one. ``clk_core`` reaching any pin that is not
a clock, buffer or gate input is a failure too, because the flops behind it
could not be counted.

The always-on flops are listed by unit and kind but counted in the share as
they are. The kind comes from the module (``reset_sync``, ``sync_bit``), from
the fan-in of the unit-level gate enables (unit enables) and from the unit
(``hop_ingest`` for the ingest front). Flops of ``clk_byp`` and ``clk_reg``
are counted as well, so that every flop of the netlist is accounted for.

Run on the synthesis of commit 531ad6f (220,100 cells):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flops in the netlist
     - 21,752 (20,492 ``clk_core``, 1,157 ``clk_byp``, 103 ``clk_reg``)
   * - clock gates on ``clk_core``
     - 21 unit-level, 391 register-level
   * - gated ``clk_core`` flops
     - 20,460 of 20,492, 99.84%
   * - ungated ``clk_core`` flops
     - 2 reset synchronizer, 10 handshake synchronizer, 14 unit enable, 5
       ingest front, 1 other (``aperture_store``)
   * - register-level gates below a unit-level gate
     - 389 of 391
   * - result
     - FAIL, gate order

The two register-level gates off the root are both in ``hop_ingest``. One
gates the 119 flops of the stream front word and position
(``rtl/hop_ingest.sv`` line 115, enabled by ``hop_valid``), the other the
eight flops of the tone counter (line 69). The specification keeps the
ingest front always on, but synthesis still gives these enabled registers
a gate of their own on the root clock. This is a miss against the
specification's gate order and stays open. The netlist of run flow_01 gave
the same result (21,921 of 21,953 flops, 99.85%, the same two gates), and
so did the flat netlist written from its placed database. In a flat
netlist the script takes the module of each instance name from the RTL.

The ten unit reset registers of the top level appear as one flop in both
netlists, because synthesis merged the identical registers.

Threshold flavours
------------------

The script counts the standard cells by the ``_L``, ``_R`` and ``_SL``
suffixes of their masters and leaves out macros, taps, filler and decap
cells. A cell without one of the three suffixes fails the check. It reads a
database with ``read_db`` and a netlist with the ASAP7 LEF files.

.. list-table::
   :header-rows: 1

   * - input
     - LVT
     - RVT
     - SLVT
     - SLVT share
     - result
   * - placed database of run flow_01
     - 57,927
     - 131,201
     - 61,194
     - 24.45%
     - pass
   * - synthesis of commit 531ad6f
     - 34,760
     - 113,174
     - 72,156
     - 32.78%
     - pass

The synthesized netlist of commit 531ad6f is within 2.2 points of the
limit, so repair and sizing in later stages must be watched.

Unknown outputs after reset
---------------------------

``tests/xprop/xprop_tb.sv`` runs ``fulmar_dae`` in Icarus Verilog
(``-g2012``) with ``tb/fakeram_256x128.sv`` and the four-state gate model
in ``tests/xprop/ICGx1_ASAP7_75t_R.sv``. Every register starts unknown. The
three resets are low from time zero and are released one after the other
(core, then bypass, then register port). After 300 idle ``clk_core`` cycles
the testbench reads ID, CTRL and STATUS, then resets each domain alone and
reads CTRL again, about 975 ``clk_core`` cycles in all. The hop stream
stays idle. ``hop_data``, ``byp_in_data``, ``scan_in`` and the register
fields outside a request are driven unknown, and ``res_ready`` is high.

Each control output is checked at the falling edge of its own clock. It
must be known from the eighth rising edge of that clock, counted from time
zero when every reset pin is low, to the end of the run, which covers every
later reset and release. The outputs are ``hop_ready``, ``res_valid``, ``mbist_done``
and ``mbist_fail`` on ``clk_core``, ``byp_out_valid`` on
``clk_byp`` and ``reg_ack`` on ``clk_reg``. ``reg_rdata`` must be known
with ``reg_ack``, and ID and CTRL must read 0x46444145 and 0x00000533.

``scan_out`` was checked too while the RTL tied it low. On the final
netlist of run flow_09 each bit shows the last flop of its chain, often a
data register without reset, and it read unknown 967 times. It is only
defined in shift mode, where the scan shift check covers it, so it is no
longer checked here.

On the RTL of commit a3d4211 the check fails, because Icarus 13 does not
elaborate the whole-array copies ``s2_real_rows <= real_rows`` and
``s2_imag_rows <= imag_rows`` in ``rtl/path_mac.sv``. On a copy in which
those two lines are written element by element, and nothing else changed,
the run made 5,737 checks with no unknown output and both reads returned
their reset values. The RTL itself stays a miss until ``path_mac`` is
written in a form that Icarus accepts.

The file list is a parameter. ``--netlist FILE`` (target
``check-xprop-netlist``, ``XPROP_NETLIST``) runs the same testbench on a
netlist. The kit provides cell models only for RVT, so the script copies
them under the LVT and SLVT names, adds empty tap and filler cells and
replaces the kit's ``ICGx1_ASAP7_75t_R`` with our model. The run has no
delays and no timing checks.

.. list-table::
   :header-rows: 1

   * - design
     - checks
     - unknown
     - result
   * - RTL of commit a3d4211
     - none
     - none
     - FAIL, Icarus does not elaborate ``path_mac``
   * - the same RTL with ``path_mac`` copied element by element
     - 5,737
     - 0
     - pass
   * - synthesized netlist of commit 531ad6f
     - 5,737
     - 0
     - pass
   * - flat netlist written from the placed database of run flow_01
     - 5,737
     - 0
     - pass

The final netlist has not been run yet.

Bad inputs
----------

``make own-checks-bad`` builds one bad input for each failure and requires
exit status 1 together with the expected message. We ran it on the
synthesis of commit 531ad6f and the RTL of commit a3d4211, where it took
two and a half minutes.

.. list-table::
   :header-rows: 1

   * - bad input
     - check
     - outcome
   * - every ICG in ``u_pencil_solver`` replaced by a buffer
     - clock gating
     - FAIL, 9,734 of 20,492 flops gated, 47.50%
   * - the unit-level gate of ``u_aligner`` replaced by a buffer
     - clock gating
     - FAIL, 37 register-level gates off the root (35 in ``u_aligner``)
   * - every ``INVx1_ASAP7_75t_R`` turned into ``INVx1_ASAP7_75t_SL``
     - threshold flavours
     - FAIL, SLVT 40.90%
   * - reset of the ``hop`` counter removed from ``hop_ingest``, on the
       element-by-element copy of ``path_mac``
     - unknown outputs
     - FAIL, ``hop_ready`` unknown from ``clk_core`` edge 163, 782 failed
       checks
   * - D input of the top-level ``clk_core`` unit reset register tied to
       zero in the netlist
     - unknown outputs, netlist
     - FAIL, ``hop_ready``, ``res_valid``, ``mbist_done`` and ``mbist_fail``
       unknown from edge 8, 3,869 failed checks

Two more single-reset removals were tried by hand on the same copy. Without
the reset of ``out_valid`` in ``result_tx`` the run failed with
``res_valid`` unknown from ``clk_core`` edge 114 (845 failed checks).
Without the reset of ``fifo_count`` in ``result_tx`` it passed. In an idle
run the result unit's gate closes after reset with the counter unknown, and
the counter reaches ``res_valid`` only once a set is pushed. The check
therefore covers only registers whose reset matters while the block is
idle.

SRAM enables
------------

The specification asks that no SRAM is enabled in a cycle without an access
during the sustained run. Each wrapper enables its macro with ``mem_ce``,
which also opens the macro's clock gate, so an enable without a write or a
read whose data is used costs a macro clock edge for nothing.
``scripts/check_sram_enable.sh`` (target ``check-sram-enable``) builds the
top-level testbench in Verilator with the RTL of ``design.json``,
``tb/fakeram_256x128.sv``, the kit's ICG cell model and the checker in
``tests/sram_enable/``, runs ``+test=workload`` and hands the log and the
access traces to ``tests/sram_enable/sram_enable_report.py``. Build and run
take about a minute. An optional argument names another RTL folder.

Accesses a set needs
^^^^^^^^^^^^^^^^^^^^

The schedule of the unit sections fixes every access of a set. Ingest
writes each of the 256 tones of hop k once into hop SRAM k. The aligner
reads every tone once for rotation: tones 0 to 223 in the main run and
tones 224 to 255 as the reference side of the overlap, or all 256 in one run
for hop 7. Hops 1 to 7 are read once more at tones 0 to 31, as the current
side of the overlap with the hop before. The stitcher writes 228 points into
the set's aperture buffer, the covariance engine reads addresses 0 to 227
once, and the angle step projects each of the set's L paths over all 228
points.

=================== ======= ============================= =====================
macro               writes  reads                         per set (L = 4)
=================== ======= ============================= =====================
hop SRAM 0          256     256                           512
hop SRAMs 1 to 7    256     256 + 32                      544
aperture buffer     228     228 + 228 L                   1,368
=================== ======= ============================= =====================

The report takes L of every set from the headers in
``tests/cases/expect_workload.hex`` and refuses a skipped set, whose reads
it does not model.

Used reads
^^^^^^^^^^

A read is used when its data is captured twice: by the store one cycle
after the request and by the reader one cycle later. These are the capture
enables.

=================== ============================================ =================================
macro               store capture, cycle c + 1                   reader capture, cycle c + 2
=================== ============================================ =================================
hop SRAM k          ``read_pending`` and ``read_select[k]``      ``arrive_rotate[2]`` or
                    (``hop_store``)                              ``arrive_current[2]``
                                                                 (``aligner``)
aperture buffer b,  ``cov_read_pending`` and                     ``window_shift``
covariance          ``cov_read_buf`` = b                         (``cov_engine``)
aperture buffer b,  ``sol_read_pending`` and                     ``valid_wait``
angle step          ``sol_read_buf`` = b                         (``path_projector``)
=================== ============================================ =================================

In the RTL every issued read is captured by construction. Each pending flag
is the request delayed by one cycle without a condition, the store register
is written on it, and the reader's flag is the request delayed by two
cycles, again without a condition. Only a reset between request and capture
can drop a read. The checker states this with an assertion on every read.

Checker
^^^^^^^

``sram_enable_check`` is bound into every ``sram_256x128`` by
``tests/sram_enable/sram_enable_bind.sv``. The bind reaches the capture
enables above and ``clk_core`` through hierarchical names from
``fulmar_dae``, so a renamed signal stops the build and the check fails.
Each instance finds its macro from its path, samples ``mem_ce``,
``mem_we`` and ``mem_addr`` at every ``clk_core`` edge, and sorts each
enabled cycle as a write, a used read of one of the three ports, or an idle
enable, which also fails the assertion. It counts the rising edges of the
macro clock as well, and writes one trace line per access into the build
folder. Cycles under ``bist_sel`` are counted apart.

The report fails when the bench does not pass, a figure line, a summary or
a trace line is missing or unreadable, the trace and the checker's counts
differ, or the log holds an error line. It also fails for any of these:

* a macro enabled in a cycle without a write or a used read,
* a macro clock edge count that differs from the enabled cycles,
* a read still in flight at the end, or a BIST access,
* a set whose enabled cycles exceed the accesses it needs, or whose writes
  or reads of any port differ from them.

A set starts at the write of address 0. Hop SRAM k serves every set, and
aperture buffer b the sets b, b + 2 and so on. The window is the one the
bench prints, from the first tone of set 1 to that of set 4 (three set
periods).

Results
^^^^^^^

Run on the RTL of commit 24ca0fa (``LANES`` = 2, four paths in every set),
window 16,728.117 to 66,675.345 ns, ``FIGURE set_period_cycles 15978``:

=========== ================================ ================================ ==============
macro       window: enabled, writes, reads   run: enabled, writes, reads      idle enables
=========== ================================ ================================ ==============
hop0        1,536, 768, 768                  2,560, 1,280, 1,280              0
hop1 to 7   1,632, 768, 864 each             2,720, 1,280, 1,440 each         0
aperture0   2,319, 228, 2,091                4,104, 684, 3,420                0
aperture1   1,785, 456, 1,329                2,736, 456, 2,280                0
=========== ================================ ================================ ==============

Every set of every macro has exactly the accesses it needs (512, 544 and
1,368), and every macro saw as many clock edges as enabled cycles. The
aperture sets straddle the window edges, so the two buffers only add up to
three sets together (4,104 = 3 x 1,368). The report prints
``FIGURE sram_idle_enables 0``, ``FIGURE sram_window_enables 17064`` and
``FIGURE sram_excess_enables 0``, and the check passes.

Target ``check-sram-enable-bad`` runs the check on two copies of the RTL in
``build/sram_enable/`` and requires exit status 1 and the expected message.
It takes about two minutes.

.. list-table::
   :header-rows: 1

   * - bad input
     - bench
     - outcome
   * - the enable of hop SRAM 5 held one cycle after every read
       (``read_pending & read_select[k]`` added for k = 5)
     - pass
     - FAIL, 325 idle enables on hop5 (195 in the window), 609 enabled
       cycles a set against 544, 325 assertion failures
   * - the covariance engine reads one word past the aperture in every set
       (the last-offset condition of ``read_next`` removed in
       ``cov_control``)
     - pass
     - FAIL, 1,369 enabled cycles against 1,368 in all five aperture sets

The extra read is captured like any other, because the window shifts it in
after the last product, so only the count per set catches it.

Not covered
^^^^^^^^^^^

Only the workload run is checked, at two lanes and with four paths in every
set. Sets with fewer paths, skipped sets, stalls, backpressure and resets
in mid-traffic are not run. A read counts as used once the reader's first
register takes it, and what the reader does with the value later is not
traced. Enables are sampled on ``clk_core``, not on the unit's gated
clock, so an enable in a cycle in which the unit gate is closed counts too,
and it would show as a missing macro clock edge.

Scan shift
----------

The block has 16 scan chains, each in one clock domain: ``scan_in[0]`` to
``scan_in[12]`` on ``clk_core``, 13 and 14 on ``clk_byp`` and 15 on
``clk_reg``. Stitching writes the order of every chain to
``build/flow/reports/5_2_chains.txt``, one ``BIT CLOCK INSTANCE`` line per
flop from ``scan_in`` to ``scan_out``. The ASAP7 scan flop has only the
inverted output ``QN``, so a chain of odd length returns the stream
inverted.

``scripts/check_scan_shift.sh NETLIST CHAINS`` shifts a pseudo-random
stream through every chain of the whole gate-level netlist and measures
what comes out. Target ``check-scan-shift`` runs it on
``build/flow/6_final.v`` when that exists, otherwise on
``build/flow/5_2_stitch.v``, with the chain file above. ``NETLIST=`` and
``CHAINS=`` name other inputs. The script copies both inputs into its build
folder first, because the flow may rewrite them during the run.

Shift run
^^^^^^^^^

``tests/scan_shift/scan_shift_tb.sv`` drives the pins as the tester does in
shift mode, with a 10 ns shift cycle.

.. list-table::
   :header-rows: 1

   * - pin
     - value
   * - ``clk_core``, ``clk_byp``, ``clk_reg``
     - 10 ns period, in phase, rising 5 ns into each shift cycle
   * - ``test_mode``, ``scan_en``
     - 1
   * - ``mbist_en``
     - 0
   * - ``rst_core_n``, ``rst_byp_n``, ``rst_reg_n``
     - 1 (released) for the whole run
   * - ``scan_in[b]``
     - bit 0 of its own 31-bit LFSR, changed 1 ns into the cycle
   * - ``scan_out[b]``
     - strobed 4 ns into the cycle
   * - ``hop_valid``, ``reg_req``, ``byp_in_valid``
     - 0
   * - ``res_ready``
     - 1
   * - data inputs
     - unknown (``'x``)

The strobe of cycle k sees the chains after k rising edges, so a chain of L
flops returns in cycle k the bit it took in cycle k - L, inverted when L is
odd. The run lasts twice the longest chain plus 64 cycles.
``tests/scan_shift/scan_shift.py report`` takes the smallest lag, up to half
the run, at which ``scan_out[b]`` repeats ``scan_in[b]`` in either polarity
as the measured length. A chain passes when the measured length equals its
flop count in the chain file, the polarity is the parity of that length,
and every bit from cycle L to the end is known and right.

The netlist runs in Verilator (``-O1``, four compile jobs, one thread). The
cell models are written at run time by Yosys ``read_liberty`` from the
typical-corner Liberty files of all three threshold flavours. It skips
``ICGx1_ASAP7_75t_R``, which takes the model in ``tests/unit/common/``
instead, and tap, filler and decap cells become empty modules. The SRAMs run
on ``tb/fakeram_256x128.sv``. The run has no delays.

Verilator has no unknown value. Every variable therefore starts from a
random value, and the model runs three times with seeds 1, 2 and 3. A bit of
``scan_out`` that differs between the runs still depends on the starting
state and counts as unknown. Because the test pins are constant, Verilator
folds the multiplexers of the scan flops and drops the functional logic,
which cannot reach ``scan_out`` in shift mode. The model keeps the state of
the 21,752 flops and a few dozen clock nets, its compile takes about five
minutes, and each run takes a tenth of a second.

Structure
^^^^^^^^^

Before the run, ``scan_shift.py structure`` reads the netlist and follows
each flop's ``SI`` back through buffers, inverters and assigns. It must
reach the ``QN`` of the flop before it in the chain file, or ``scan_in[b]``
for the first, with an even number of inverters. ``scan_out[b]`` must lead
back to the last flop in the same way, every ``SE`` must lead back to
``scan_en``, and every SDFH flop of the netlist must be in exactly one
chain. This takes about five seconds.

The script exits with status 1 when a chain fails either part, and also on
a missing file or tool, a chain file line it cannot read, a chain with no
flop, a failed build, a run that does not finish, or a trace line it cannot
read.

Results
^^^^^^^

Run on ``build/flow/5_2_stitch.v`` of the flow at commit 7458b78 (chains
grouped by clock gate), 4,146 shift cycles, 310 s in all:

===== ========== ======== ========= ========== ======== ========= ======
chain clock      flops    buffers   measured   polarity unknown   result
===== ========== ======== ========= ========== ======== ========= ======
0     clk_core   1,588    1         1,588      direct   0         pass
1     clk_core   1,584    1         1,584      direct   0         pass
2     clk_core   1,563    33        1,563      inverted 0         pass
3     clk_core   1,575    1         1,575      inverted 0         pass
4     clk_core   1,575    15        1,575      inverted 0         pass
5     clk_core   1,606    15        1,606      direct   0         pass
6     clk_core   1,560    3         1,560      direct   0         pass
7     clk_core   1,666    10        1,666      direct   0         pass
8     clk_core   1,480    4         1,480      direct   0         pass
9     clk_core   1,653    11        1,653      inverted 0         pass
10    clk_core   2,041    5         2,041      inverted 0         pass
11    clk_core   1,097    5         1,097      inverted 0         pass
12    clk_core   1,504    5         1,504      direct   0         pass
13    clk_byp    581      3         581        inverted 0         pass
14    clk_byp    576      5         576        direct   0         pass
15    clk_reg    103      0         103        inverted 0         pass
===== ========== ======== ========= ========== ======== ========= ======

The flops column is the chain file's count, the buffers column counts the
cells on the scan links that the structural trace passed. All 21,752 scan
flops are in a chain, and no bit was wrong after the flush. The earlier
stitch by location alone (longest chain 1,577 flops) passed as well.

The clock tree database of the same flow (``build/flow/6_1_cts.odb``,
written out with OpenROAD ``write_verilog``) passed with the same lengths
and polarities in 281 s. It adds 3,026 clock buffers and 2,806 hold
buffers, and the scan links now pass 708 cells (146 in chain 10). A race
between the zero-delay clock tree and the scan links would have made a chain
come out shorter, and none did.

The final netlist of run flow_09 (``build/flow/6_final.v``, routed) passed
all 16 chains at the same lengths and polarities in 254 s.

Target ``check-scan-shift-bad`` cuts four chains in one copy of the netlist
and requires each of them, and no other, to fail for its own reason. On the
same netlist it took five minutes.

.. list-table::
   :header-rows: 1

   * - cut
     - simulation
     - structure
   * - ``SI`` of flop 700 of chain 5 tied low
     - FAIL, scan_out never repeats scan_in, 1,253 wrong bits
     - FAIL, ``SI`` comes from ``1'b0``
   * - ``SI`` nets of flops 300 and 301 of chain 14 swapped, so flop 300
       loops on itself
     - FAIL, length 575 against 576
     - FAIL, two links
   * - ``SI`` of flop 1,000 of chain 9 fed from SRAM read data
     - FAIL, 2,060 unknown and 202 wrong bits
     - FAIL, ``SI`` comes from ``u_aperture_store/macro_data[255]``
   * - ``SE`` of flop 500 of chain 2 tied low
     - FAIL, scan_out never repeats scan_in, 1,255 wrong bits
     - FAIL, ``SE`` comes from ``1'b0``

Not covered
^^^^^^^^^^^

The run has no delays, so hold on the chain links and the clock skew
between them are left to timing in the shift mode. Only the shift is run.
The capture cycle with ``scan_en`` low and the change of ``scan_en`` between
shift and capture are not. The reset pins stay released, and the three
clocks rise together. Unknown values are found only through the three seeds,
so a bit that happens to start the same in all three runs would not show
as unknown, though it would still have to match the stream. The final
netlist has not been run yet.

One four-state run in Icarus Verilog 13 was tried on the earlier stitch. It
took 0.57 s per shift cycle and was stopped by the script's 30-minute limit
after 3,113 of 3,218 cycles. Read by hand, that partial trace had every
chain unknown up to its own length and known and right from there on.

Workload power
--------------

The specification limits the ``clk_core`` standard-cell power of two
partial workloads against full load at its corner (SS, 0.63 V, 100 C):
idle, with the clocks running and no hops, at most 15%, and hop ingest
with alignment at most 45%. ``scripts/power_workloads.sh`` (target
``power-workloads``) measures the three workloads on a netlist and its
database, by default ``build/flow/6_final.v`` and
``build/flow/6_final.odb``, at SS and at TT, and writes
``build/power/power.rpt``. Until the routed database exists, ``make
power-workloads-placed`` writes the netlist of ``build/flow/5_place.odb``
with ``write_verilog`` into ``build/power/`` and runs the check on that
pair. The figures of run flow_09 are in the workload power document.

.. list-table::
   :header-rows: 1

   * - make variable
     - default
     - meaning
   * - ``POWER_ODB``, ``POWER_NETLIST``
     - ``build/flow/6_final.odb``, ``build/flow/6_final.v``
     - database and netlist
   * - ``POWER_BUILD``
     - ``build/power``
     - output folder
   * - ``POWER_ACTIVITY``
     - empty, so the bench is built and run
     - folder of earlier activity of the same netlist (``--activity``)
   * - ``POWER_PARASITICS``
     - empty, so the script extracts the database itself
     - folder with ``SS.spef`` and ``TT.spef`` (``--parasitics``)

Activity
^^^^^^^^

The netlist runs in Verilator at zero delay. The cell models are written by
Yosys at run time from the typical Liberty files of the flow's library list.
``read_liberty`` leaves out the clock gate, so ``ICGx1_ASAP7_75t_R`` comes
from the behavioral model in ``tests/unit/common``, the macros from
``tb/fakeram_256x128.sv``, and tap, filler and decap cells get empty
modules. ``tests/power/power_tb.sv`` instantiates the top-level testbench
unchanged, so every window runs inside one of the bench's own runs with all
its checks. It dumps a VCD of the design over that window only, with the
ports of every cell and macro but not the inner nodes of the cell models
nor the bench's own variables (``tests/power/trace.vlt``). The same bench
build then runs each of the three runs to its end without a dump, and the
netlist must pass them. The activity does not depend on the corner, so one
simulation serves both.

.. list-table::
   :header-rows: 1

   * - workload
     - bench run
     - window
   * - full load
     - ``+test=workload``: five sets back to back with the reset
       configuration
     - first tone of set 2 to first tone of set 3, one set period
   * - ingest and alignment
     - ``+test=ingest``: CTRL = 0x530 (``cov_enable`` and ``solve_enable``
       off), sets offered 15,912 cycles apart
     - first tone of set 2 to first tone of set 3
   * - idle
     - ``+test=idle``: clocks running, no hops
     - from ``clk_core`` cycle 10,000, as many cycles as the full-load window

The run stops at the end of its window, because Verilator 5.046 ignores
``$dumpoff``. A bench error inside the window stops the check.

Cells that the flow adds at the top level, such as the clock buffers of
CTS, keep flat names like ``clkbuf_0_u_aligner/u_cordic/g_stage[0].u_stage/_4751_``.
OpenSTA reads the brackets in such a name as a bus index and leaves the
cell's pins without activity, which on the clock-tree database left 1,352
pins unannotated (99.83%). ``tests/power/vcd_scopes.py`` therefore escapes
every bracket in the VCD's instance names before the VCD is read, and
leaves a dump that it escaped before as it is. The bench's variables are
left out for a similar reason. OpenSTA stops with ``stoll`` on a
real-valued variable whose VCD code starts with ``#``, which it takes for
a time stamp.

Workload definitions
^^^^^^^^^^^^^^^^^^^^

A window counts only if its traffic is the workload's.
``scripts/power_windows.py`` reads each VCD and samples, at every rising
``clk_core`` edge, the values from before the edge: the hop and result
handshakes with their words, the enable of every unit-level clock gate and
the chip enable and write enable of every SRAM. It also counts the edges of
all three clocks. On run flow_09 each window opens two edges after its
set's first tone and closes two edges after the next set's, so the tones
counted are still every tone of one set once. The summary then requires
these rules:

.. list-table::
   :header-rows: 1

   * - workload
     - rules
   * - all three
     - ``clk_core`` has as many edges as the window has cycles,
       ``clk_byp`` and ``clk_reg`` within one edge of the window length
       over their periods, and every handshake and gate enable is known
   * - full load
     - 2,048 tones taken, each hop and tone of one set once with one set
       start, 256 writes into every hop SRAM, the aligner gate open and
       228 writes into one aperture buffer and none into the other, the
       covariance gate open in every cycle from the first tone to hop 7
       tone 255 while the other buffer (the previous set's) is read, and
       exactly one result header, not skipped, with sequence number 1 (the
       set before set 2), with the solver and path estimator gates open
   * - ingest and alignment
     - the same tones, hop SRAM and aperture writes, no aperture read at
       all, the path estimator gate never open, and every result header
       marked skipped without path words
   * - idle
     - no cycle with ``hop_valid`` high, no tone taken, no SRAM access and
       no result word

Power
^^^^^

``scripts/power_report.tcl`` runs in OpenROAD once for each window, with
two corners in one session. It reads the flow's Liberty list with the SS
tag and with the TT tag, and checks from each file's ``nom_voltage`` and
``nom_temperature`` that all files of a corner agree. The SRAM has a
typical view only, which both corners read. It then reads the database,
``constraints/func.sdc`` with propagated clocks once the database has a
clock tree, and one SPEF for each corner. With ``POWER_PARASITICS`` unset,
``tests/power/parasitics.tcl`` extracts a routed database with the kit's
``rcx_patterns.rules`` for both corners, and a placed database gets
``estimate_parasitics -placement``. ``read_vcd -scope power_tb/bench/dut``
annotates the pins, and ``report_power`` prints the groups at each corner.

Every instance is sorted by the clocks that reach its output pins, either
as a clock (the pin's ``clocks`` property) or as data (its
``clock_domains``). A cell reached by one clock belongs to that domain, a
cell reached by two is mixed, and a cell reached by none is unclocked.
Every domain is found before the first power query, because a clock query
after one makes OpenSTA compute the power again. A trial session that
asked for both cell by cell was stopped after 43 minutes, while the two
passes in this order take about three minutes. The power of each domain is the sum of
``sta::instance_power`` over its cells, and the ``clk_core`` leakage is
also summed by threshold flavour.

The judged figure is the ``clk_core`` cell power at SS, and both ratios are
also printed at TT and for all standard cells, without a verdict. SRAM
power rests on the typical-only SRAM model and is printed as an estimate in
two forms: the ``fakeram_256x128`` Liberty with the window's activity, and
the specification's 4 mW for a macro accessed in every cycle and 0.2 mW
disabled, weighted by the share of the window with ``ce_in`` high.

The script exits with status 1 when a ratio is missed or a window does not
meet its definition. It exits with status 2 when it cannot judge, for
example on a missing file or tool, a failed build, simulation or OpenROAD
run, a bench error in a window or a failed whole run, a figure that is
missing or not a number, an unread line of the traffic count, fewer than
95% of the pins annotated in any window, Liberty files of one corner that
disagree, domain and macro counts that do not add up to the instances of
the design, or domain power that differs from the tool's cell total by
more than 0.1%. ``--activity DIR`` reuses the VCD files and run logs of an
earlier run, and it stops when they were simulated on another netlist.

A bench build took about 25 minutes with four compile jobs, each window
about 20 s of simulation, the traffic count up to 55 s a window, and the
three OpenROAD sessions about 9 minutes side by side with about 7 GB
each. The full-load VCD is 1.0 GB. ``make power-clean-activity`` removes
the VCD files and the bench build.

Bad input
^^^^^^^^^

Target ``power-workloads-bad`` links the full-load activity under the idle
name and the idle activity under the full-load name, and requires status
1, a miss, and both windows reported against their definitions. On the
final database of run flow_09 with the scripts of commit 2f6f29d it
passed: the swapped "full load" failed five of its rules (no tone taken,
no hop or aperture write, no covariance, no result), the swapped idle
failed all three of its own, and the ratios came to 136.09% and 370.87% at
SS, status 1 in 9.8 minutes.

We also gave the summary script hand-edited copies of the flow_09 figure
and traffic files:

.. list-table::
   :header-rows: 1

   * - bad input
     - outcome
   * - ingest traffic under the full-load name and the other way round
     - status 1, full load fails its three clock rules (the ingest window
       is 66 cycles shorter) and its covariance and solver rules
   * - covariance gate open in 2,000 of the 2,046 arrival cycles at full
       load
     - status 1, full load fails its covariance rule
   * - an extra field on a line of the idle traffic count
     - status 2, unread line
   * - the mixed domain's cell count removed from the ingest figures
     - status 2, 541,049 cells in the domains and macros against 541,108

Earlier, on the placed database of run flow_06 and at TT only, the swap
gave ingest 361.19% and idle 1,891.24% of "full load", both MISS, and
status 1 (script of commit d2fb8de). Activity of the clock-tree netlist
given with the placed one stopped the script with status 2. We also edited
copies of the figure files by hand: an idle window with 93.64% of the pins
annotated, a figure with a letter in it and a missing total each stopped
the summary with status 2.

Earlier runs
^^^^^^^^^^^^

Before the split by domain and the slow corner, the check judged all
standard cells at TT. On the routed database of run flow_09 it gave full
load 26.565 mW, ingest 18.16% and idle 5.00%, and on two placed databases
(run flow_06 without a clock tree, and a clock-tree database after commit
7458b78, both with placement parasitics):

.. list-table::
   :header-rows: 1

   * - database
     - full load, all cells (mW)
     - ingest and alignment
     - idle
   * - placed, flow_06
     - 20.923
     - 19.10%
     - 5.29%
   * - with clock tree
     - 25.397
     - 17.96%
     - 4.88%

With the clock tree, the clock group of ``report_power`` grew from 0.47 to
3.25 mW at full load but only from 0.005 to 0.131 mW in idle, because
nearly all of the tree sits below the unit clock gates.

Not covered
^^^^^^^^^^^

The simulation has no delays, so glitch power is not counted. Each
workload is one window of one set period, and the bypass carries no
traffic in any of them. The SS figures use the typical SRAM view. The
definitions check what enters and leaves the units and which unit clocks
run, not the work inside them.

Static IR drop on the busiest windows
-------------------------------------

The specification limits static IR drop to 3% of the supply on each rail
at 1.25 times full-load power. The sign-off command's ir check takes the
power averaged over the whole workload run, which hides the bursts: the
aligner works for about 2,600 cycles of a set period and a hop SRAM is
accessed in 256-cycle bursts. ``scripts/ir_windows.sh`` (target
``check-ir-windows``) therefore judges the drop at the power of the busiest
256-cycle windows of the sustained run, the bench's workload run.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - input
   * - ``IR_ODB``
     - ``build/flow/6_final.odb``
     - routed database
   * - ``IR_NETLIST``
     - ``build/flow/6_final.v``
     - its netlist, on which the activity must have been simulated
   * - ``IR_SPEF``, or ``IR_SPEF_TT``, ``IR_SPEF_FF`` and ``IR_SPEF_SS``
     - ``build/flow/6_final.spef``
     - parasitics; the kit's extraction rules have one corner, so one SPEF
       serves all three
   * - ``IR_ACTIVITY``
     - ``build/power/activity``
     - ``workload.vcd`` and ``netlist.sha1`` of ``power-workloads``
   * - ``IR_BUMPS``
     - ``build/flow/reports/3_bumps.rpt``
     - the bump list of the power grid stage
   * - ``IR_BUILD``
     - ``build/ir_windows``
     - work folder; the report is ``run/ir_windows.rpt``

Windows
^^^^^^^

The full-load VCD covers one set period of the workload run. The scanner
``scripts/ir_windows_scan.cpp`` is compiled at run time (``g++ -O2``) and
reads the VCD once. For every ``clk_core`` cycle it writes the toggles of
standard-cell pins by unit, where a net toggle counts once for each cell pin
on the net, so that the count roughly follows the load. For every macro it
writes whether ``ce_in`` was high in the cycle and how many rising edges of
the macro clock came with ``ce_in`` high.

``scripts/ir_windows.py select`` sums the rows over the 256-cycle window
that starts at each cycle. A window belongs to the alignment class (hop
ingest and alignment with covariance) or to the solver class (covariance
with the solver) by which of ``u_aligner`` and ``u_pencil_solver`` toggles
more pins in it, as long as that unit reaches a tenth of its own busiest
window. Windows in which neither unit is busy, covariance alone, are left
out. Each class keeps four candidates at most: its three busiest windows by
pin toggles, at least 256 cycles apart, and the busiest of the windows with
the most macros in use. The scanner then cuts each candidate out of the
VCD. A cut holds the header, every value just before the window's first
edge, the changes up to its last cycle and a final time stamp.

Power and corners
^^^^^^^^^^^^^^^^^

``scripts/ir_windows_power.tcl`` runs for TT, FF and SS side by side, one
thread each. It reads that corner's version of the flow's Liberty list, the
database, ``constraints/func.sdc`` and the SPEF, reads each candidate's VCD
(every pin must get its activity from it) and takes ``design_power``. The
cell figure is the total less the macro and pad groups. A macro counts
4 mW when it has an access or an enabled cycle in the window and 0.2 mW
otherwise. Those two figures stand for every corner, because the SRAM model
is typical-only, and every figure that contains them is an estimate.

Every corner is judged. At each of TT, FF and SS, each class keeps its
candidate with the highest total power at that corner, so the corners may
judge different windows. The highest-power corner alone is not enough,
because the drop in percent of the supply grows with the power over the
square of the supply. SS at 0.63 V draws less than FF at 0.77 V but can
give the larger share.

Drop
^^^^

``scripts/ir_windows_grid.tcl`` runs once for each corner and rail, with
one thread. The six sessions run at once, so the check never takes more
than six threads. Each sets every instance to 1.25 times its window power
at that corner (a macro to 5 mW or 0.25 mW) with ``set_pdnsim_inst_power``,
feeds the rail at its bumps and runs ``analyze_power_grid`` for the two
windows of its corner. The supply is the corner's nominal voltage in its
Liberty files: 0.7 V at TT, 0.77 V at FF and 0.63 V at SS.

Wire and via resistances come from the platform's ``setRC.tcl``, which
stops at M7, and the analysis refuses a layer without resistance. M8 and
M9 therefore take the extraction rules' figures for a 40 nm wire, 8.44656e-3
and 8.89465e-3 kohm/um as ``set_layer_rc`` takes them (0.338 and 0.356 ohm
per square). The analysis scales a layer's figure by the ratio of its
minimum width to the shape's width, which we confirmed on the resistors it
writes for the M5, M8 and M9 straps.

Every bump of the list must lie on an M9 strap of its net, and each feeds
the M9 nodes within a 10 um square around it. ``-allow_reuse`` is not used:
with it, the second window was reported at the first window's power and
drop, so every window is solved afresh.

The figure judged is the worst drop over the instance terminals of the
voltage file, in percent of the corner's supply, against 3%. It must agree
with the tool's own worst drop to its three printed digits. The tool's
total power must match the scaled window power, and that must match 1.25
times the power run's figure for the same window and corner within 0.1%.
Each rail run writes its corner and supply beside its results, and results
of another corner are refused. The verdict keeps the worst share of each
rail and class over the three corners, and the check passes only when
every corner, class and rail is within 3%.

The script exits with status 0 when everything passes and 1 when one
figure fails. It exits with status 2 when it cannot judge: a missing file
or tool, activity of another netlist, a failed build or OpenROAD run, an
unparsed line in the VCD or a table, a pin without activity, a corner
without its power table or its rail results (SS included), a macro of the
VCD that the database lacks, a bump off the straps of its net, or a tool
report that disagrees with the window.

Report
^^^^^^

The report ``run/ir_windows.rpt`` opens with the supplies, the scale, the
SRAM figures and the limit, and then holds three tables:

.. list-table::
   :header-rows: 1

   * - table
     - one line for
     - contents
   * - candidate windows
     - each candidate
     - cycles, pin toggles, cell power at each corner, SRAM power, macros in
       use, total power at each corner with ``*`` on the window that each
       corner keeps
   * - worst static drop
     - each corner, class and rail
     - window, power times 1.25, worst drop in mV and in percent, limit,
       ``PASS`` or ``FAIL``, worst terminal
   * - worst of the three corners
     - each rail and class
     - corner and window of the largest share, drop in mV and in percent,
       ``PASS`` or ``FAIL``

A last line, ``RESULT PASS`` or ``RESULT FAIL``, gives the verdict.

Tests and bad input
^^^^^^^^^^^^^^^^^^^

``make check-ir-windows-bad`` removes every bump east of the middle of the
bump field and requires status 1 with a failing VSS line at some corner.
VSS passes with all its bumps, so the bad input turns a passing rail into a
failing one. On run flow_25's global-routed database it gave status 1 and
RESULT FAIL, VSS at 27.187% at SS in the alignment window.

``make test-ir-windows`` runs two scripts on made-up inputs. The first runs
the scanner, the cut and the window choice on a small VCD with known
toggles, accesses and busy stretches (16 checks). The second runs the
choice by corner and the report on made-up power, rail and tool tables (58
checks). In it FF keeps another alignment window than TT and SS, and SS
alone exceeds 3% (VDD in one class, VSS in the other). That must give
status 1 with every FF line passing and SS as the worst corner, and the
same tables within 3% must pass. A missing SS rail or power table, an FF
rail result filed as SS and a rail power 2% off the power run must each
give status 2.

Results
^^^^^^^

On run flow_25's database after the setup repair on global routes
(build/flow/6_2_grt_setup.odb, with the SPEF that the global-route
estimate writes, since the run has no detailed route), the check judged
all three corners in 17.5 minutes and passed. SS gives the worst share in
the alignment window on both rails, FF in the solver window:

========= ========= ============== ================ ============== ==============
corner    class     window         power x 1.25 mW  VDD drop       VSS drop
========= ========= ============== ================ ============== ==============
TT        alignment 1,317 to 1,573 85.015           2.101%         1.922%
FF        alignment 1,317 to 1,573 101.090          2.092%         1.901%
SS        alignment 1,317 to 1,573 84.366           2.284%         2.148%
TT        solver    2,765 to 3,021 58.388           1.488%         1.438%
FF        solver    3,831 to 4,087 72.538           1.928%         1.793%
SS        solver    2,765 to 3,021 59.997           1.615%         1.607%
========= ========= ============== ================ ============== ==============

The power figures include the SRAM estimates, and the database has neither
the hold buffers nor the leakage swap of the finished repair stage.

On run flow_25's final database from the route (routed, with the final
stage's extracted SPEF at every corner), run by ``make signoff`` beside
the command, the check passed again with SS the worst corner in the
alignment window:

========= ========= ============== ================ ============== ==============
corner    class     window         power x 1.25 mW  VDD drop       VSS drop
========= ========= ============== ================ ============== ==============
TT        alignment 1,317 to 1,573 83.588           2.043%         2.016%
FF        alignment 1,317 to 1,573 99.616           2.033%         1.965%
SS        alignment 1,317 to 1,573 79.862           2.195%         2.209%
TT        solver    2,765 to 3,021 56.651           1.490%         1.402%
FF        solver    3,831 to 4,087 69.651           1.933%         1.752%
SS        solver    2,765 to 3,021 55.354           1.560%         1.487%
========= ========= ============== ================ ============== ==============

The worst VDD terminal is the hop ingest's clock tap ``clock_tap_89137_0``
at (215.8, 208.2), the worst VSS terminal at SS a hold buffer at (220.1,
231.7), both under the hop SRAM row. On
run flow_09 the drop was taken at FF by the check and at SS by a trial of
the rail script on the same two windows, and SS gave the larger share on
every rail. The run record "Run flow_09: static IR drop on the busiest
windows" gives the windows and the cause.

.. list-table::
   :header-rows: 1

   * - window (cycles of the set period)
     - power times 1.25 at FF and SS (mW, estimate)
     - VDD drop at FF and SS (estimate)
     - VSS drop at FF and SS (estimate)
   * - alignment, 1,291 to 1,547
     - 91.708, 77.938
     - 7.450%, 9.031%, FAIL
     - 2.394%, 2.574%, pass
   * - solver, 3,831 to 4,087
     - 67.741, 53.638
     - 10.163%, 10.410%, FAIL
     - 2.360%, 2.476%, pass

The databases of runs flow_19 to flow_23 were judged at FF alone, between
1.72% and 2.28% on both rails, and have no SS figure. On run flow_09 the
scan took 55 s, the cut of seven windows 24 s, the power at three corners
6 min 17 s and both rails at FF 6 min 45 s. On run flow_25 the six rail
sessions took 7 min 13 s together (614 s to 1,047 s of the run).

Not covered
^^^^^^^^^^^

The check is static. Dynamic drop, electromigration and the resistance of
the bumps and the package are not judged. Each macro's power is spread
over its supply pins by the analysis, and the 4 mW and 0.2 mW figures rest
on no characterized SRAM and are the same at every corner. The simulation
has no delays, so glitch power is missing. The bypass bus carries no
traffic in the workload run. Each corner analyses one window of each
class, the one with the highest total power there, which need not be the
window with the largest drop, and no window longer or shorter than 256
cycles is tried.
