RTL against netlist: every register paired
==========================================

The sign-off command's ``rtl`` check pairs each register of the RTL with a
flop of the final netlist and proves their next states equal. A register
without a partner leaves every next state that reads it unmatched, so the
check fails long before it gets to the arithmetic. This record covers the
changes that let it pair every register, and what the check reported
before and after.

How it was run
--------------

Each trial synthesized the RTL with ``make synth NUM_CORES=4`` and built the
floorplan database with ``make floorplan``, both in the same build folder.
The check writes its final netlist from a database and needs nothing placed,
so a scratch configuration under build/ (a copy of signoff/fulmar_dae.toml
with ``odb`` set to build/flow/2_floorplan.odb) was run with ``signoff run
build/trial.toml --only rtl -j 4``. The floorplan database holds the
synthesized netlist without scan flops, repair buffers or resized cells.

.. list-table::
   :header-rows: 1

   * - trial
     - sources
     - cells after synthesis
     - standard cell area (um2)
   * - before
     - commit f6d2fc4, unchanged
     - 219,017
     - 27,245
   * - after
     - commits a6f87db (RTL) and 14c7055 (synthesis)
     - 219,091
     - 27,226

What had no partner
-------------------

In the trial before the changes 3,933 RTL registers and 2,622 netlist
flops had no partner. Grouped by cause:

.. list-table::
   :header-rows: 1

   * - registers
     - RTL
     - netlist
     - cause
   * - ``u_registers.entry`` (path register file)
     - 1,750
     - 1,750
     - memory widened to one 2,000-bit word
   * - ``u_matrix.re`` (Jacobi matrix)
     - 352
     - 352 (``next_re``)
     - memory
   * - stage registers of both Jacobi rotators
     - 281
     - 260
     - memories
   * - ``u_mac.s2_real_rows``, ``s2_imag_rows``
     - 140
     - 140
     - memories
   * - ``u_jacobi.slot_index``, ``u_projector.quarter_stage``
     - 27
     - 21
     - memories
   * - ``expect_q`` of the ten SRAM wrappers
     - 1,260
     - none
     - copies merged
   * - unit resets ``rst_ingest`` to ``rst_port``
     - 9
     - none
     - copies merged
   * - ``bist_ce``
     - 10
     - 3
     - copies merged
   * - ``reg_rdata`` bits 22, 25, 26 and 30
     - 4
     - none
     - copies merged
   * - ``u_mac.s3_pr``, ``s3_pi``, ``s4_pr``, ``s4_pi`` bits 46:45
     - 8
     - none
     - copies merged
   * - ``u_pencil_solver.state``, ``u_load.state``, ``u_select.state``
     - 9
     - 19
     - state machines recoded
   * - counters and flags next to the above
     - 83
     - 77
     - none found, paired after the fixes

Causes and fixes
----------------

Memories. An unpacked array of registers (``logic [49:0] entry [40]``) is
read by the synthesis front end as a memory. The memory passes then change
its shape before mapping it to flops. The register file's 40 words of 50
bits became one word of 2,000, so RTL ``entry[39][48]`` sat beside netlist
``entry[0][100]``. Words 1 to 4 of the RTL were paired with bits of the
wide word and differed, which gave 200 of the 205 differing next states.
The other arrays lost their names to wires next to them (``next_re``,
``g_stage[1].x_i0``). We declared these arrays
packed (``logic [39:0][49:0] entry``), which synthesis keeps as plain
registers. Indexing is the same, so only the declarations changed.
Arrays that the check paired already (``u_vectors.re``, the result FIFO
and the others) were left as they were.

Merged copies. Synthesis merges flops with the same input, and the check
finds no partner for the copies that disappear. Each such register was
written once in the RTL:

* Every BIST background repeats with a period of two bits, so the wrappers
  kept 2 of the 128 ``expect_q`` bits. ``expect_q`` now holds those two
  bits and the compare repeats them over the word. The compare stays in the
  wrapper, because it is the memory BIST's function (``mbist_fail``), and it
  checks every data bit as before.
* The ten unit resets of the core domain were made one register,
  ``rst_unit``, in the trial. On merging, the RTL kept its ten registers
  instead, and synthesis keeps them apart (commit da162e2), because the one
  merged register's tree across the die set the worst unit-gate enable
  slack (run flow_11). The ten then pair by name, which the trial's
  ``after`` figures do not show.
* The BIST engine registers one enable per group of macros and expands it
  to the ten ``bist_ce`` bits.
* Above bit 15 the read data register holds one bit, set by a read of the
  ID register, and the port shows the ID's upper half through it.
* The multiply-accumulate's product registers keep their 45 bits and stage
  5 extends the sign.

Recoded state machines. Yosys extracted three state machines and recoded
them (``u_pencil_solver.state`` from 4 to 9 flops). flow/synth.tcl now runs
synthesis with ``-nofsm``, so every state register keeps the RTL's
encoding.

The 83 counters and flags in the last row
(``u_cov_engine.u_control.fill_count``, ``u_result_tx.write_index`` and the
like) mostly carry the same names on both sides. They were not changed, and
the trial after the fixes pairs them.

The first trial after these fixes left one RTL register without a partner,
``u_projector.full_phase[4]``: bits 1 and 0 of ``phase_read`` feed only
residual bits that the angle pipeline drops, so synthesis removed them. The
register now holds bits 16 to 2.

Results
-------

The check's items in the trial before and after. The trial on the
6_2_grt_setup.odb database of run flow_10 had paired 20,682 registers and left
3,934 RTL and 2,683 netlist registers without partner, with 205 next states
differing and 565 undecided.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - ports
     - pass
     - pass
   * - outputs
     - 6 of 678 differ (``hop_ready``, ``res_valid``, four ``reg_rdata`` bits)
     - 678 of 678 proved
   * - registers
     - 13,988 of 20,675 next states differ (205 differ, 13,783 unmatched)
     - 21,916 of 22,007 proved
   * - undecided next states
     - 542
     - 91, 0 differences in 64 random runs of 20,000 cycles
   * - clocks and resets
     - 20,336 of 20,336 proved
     - 21,683 of 21,683 proved
   * - macros
     - 10 of 1,390 differ (the SRAM chip enables)
     - 1,390 of 1,390 proved
   * - RTL registers without partner
     - 3,933
     - 0
   * - netlist flops without partner
     - 2,622
     - 0
   * - verdict
     - FAIL, 645 s
     - PASS, 7 of 7 items, 895 s

The first trial after the fixes (before the ``phase_read`` change) also
passed, with 21,909 of 22,007 next states proved and 98 on random cycles.

The check's own line after the fixes::

   PASS  rtl          7 of 7 items passed, 895 s
           note: not a full proof: 91 of 67441 compare points rest on 20000
           random cycles (u_aligner.u_cordic.g_stage[1].u_stage.out_x[56], ...)

Most of the 91 undecided next states are in arithmetic: 40 carry-save rows of
the multiply-accumulate's Booth products (``u_mac.s2_real_rows``,
``s2_imag_rows``), 28 fused four-term sums of the aligner's CORDIC stages
(``out_x``, ``out_y``), 10 carry bits of the Jacobi core's adders
(``gain_carry_q``, ``radius_carry_q``, ``u_writeback.carry_x``, ``carry_y``),
the upper three bits of ``u_mac.s2_shift_product`` and ``s3_shift_product``,
and three bits of the rotators' first stage. The other four are
``u_aperture_store.descriptor[0][0]``, ``u_load.shift[5]``, one bit of a
projector lane and ``u_reciprocal.inject_real[8]``. Their registers are
paired, and we found no naming or RTL cause for them, so they rest on the
random runs.

Tests of the new RTL
--------------------

``make test-units`` passed every unit. ``signoff run
signoff/fulmar_dae.toml --only lock,design,bench,coverage,mutants -j 4``,
the command behind ``make test-bench``, passed all five checks: the 12
bench runs, 99.3% of lines and 98.0% of branches, and 26 of 30 mutants over
all modules and 17 of 20 in control logic. The seven survivors are the ones
already listed in the verification plan. Two of them now sit on other line
numbers (``fulmar_dae`` line 347, ``path_mac`` line 295).

What was not checked
--------------------

* The trials ran on the floorplan database, not on a routed one. Scan
  insertion, repair and resizing after synthesis are not in them. The
  ``equiv`` check compares those against the synthesized netlist, and it
  was not run for this netlist.
* The flow past the floorplan was not run on the new RTL, so timing and
  area after placement are not known for it, nor the effect of ``-nofsm``
  on the three state machines' timing.
