Run flow_10: register names kept, repair on the global routes
=============================================================

The RTL of commit c9d1f73, with the flow of this run's commit: synthesis
that keeps register names, and a repair stage on global-route parasitics.
Run in its own build folder from synthesis to global route on 6 threads,
beside the whole sign-off run of run flow_09. Timing is at the slow corner.

Why
---

Run flow_09 lost 343 ps between placement parasitics (-40 ps) and
extraction (-383 ps), and the sign-off run found 1,116 pins over the slew
limit: nothing was repaired after the tree with parasitics near the routed
ones. Its worst path starts at a scan flop whose output drives 36.7 fF
where placement parasitics had estimated 10.7 fF. Reading that net in the
routed DEF shows why: the route, stopped after two iterations, climbs from
y = 65 um to 118 um and back for pins that span 6 um in y. Repair therefore
has to see routes, not placement. The rtl check of the sign-off run also
needs flops that keep their register's name.

Changes
-------

* Synthesis runs ``splitnets`` and ``rename -wire t:*DFF*`` ahead of flop
  mapping. Flops are named after their register (``aln_data[0]$_DFF_P_``).
* Global routing is split. ``make groute`` (flow/grt.tcl) does pin access
  and the global route and writes 6_2_1_groute.odb. ``make grt``
  (flow/grt_repair.tcl) buffers the scan ports that stitching joined
  straight to a flop, routes globally again, repairs slew and capacitance,
  then setup, with global-route parasitics and incremental routing,
  repairs hold on placement parasitics, legalizes and routes globally once
  more.
* The crossing entries name the reset synchronizers' and the register
  block's flops by their new instance names.

Results
-------

Synthesis: 219,017 cells (run flow_09: 218,355). Detailed placement:
clk_core -23.0 ps, clk_byp +271.8 ps, TNS -198.8 ps with ideal clocks;
cells 29,378 um2, 50.81% of the core with the macros. Stitching: 16
chains, clk_core 1,092 to 2,108 flops, clk_byp 581 and 576, clk_reg 103.

Clock tree (slow corner, placement parasitics, before repair): clk_core
flops arrive at 211.8 to 792.8 ps, the SRAMs at 607.5 to 912.6 ps (one SRAM
gate far from its macro; run flow_09 had 590.7 to 699.0 ps). Hold repair
after the tree inserted 1,006 buffers and stopped at -172.4 ps on a scan
input (RSZ-0064), where run flow_09 had reached +7.8 ps with 4,957.

Global route: no overflow after 18 extra iterations, 2.32 m of wire, 20
minutes (run flow_09: none needed, 2.19 m).

Repair stage (flow/grt_repair.tcl, 79 minutes): 7 scan ports buffered;
repair_design found 348 slew violations and inserted 635 buffers in 348
nets; setup repair with global-route parasitics took clk_core from -535.7
ps (1,072 endpoints) to -155.8 ps, removing 169 buffers, resizing 1,481
cells (1,297 of them Vt swaps) and inserting 66; hold repair on placement
parasitics inserted 1,640 buffers and ended at +10.0 ps.

.. list-table::
   :header-rows: 1

   * - after
     - parasitics
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - global route, before repair, run flow_09
     - global route
     - -299.9
     - -72,507
     - -62.4
     - not reported
   * - setup repair, run flow_10
     - global route
     - -157.8
     - -2,750.6
     - -246.7
     - not reported
   * - hold repair and a second global route, run flow_10
     - global route
     - -157.1
     - -13,304.2
     - -90.0
     - -17,713.2
   * - the same database
     - placement
     - -194.1
     - -2,191.5
     - not reported
     - not reported

Cell area 31,138 um2, 52.87% of the core with the macros; 20.7% LVT,
53.5% RVT, 25.9% SLVT cells.

With global-route parasitics the setup miss is halved and its total cut
from 72.5 to 13.3 ns; the worst path now runs inside the path estimator's
multiply-accumulate (``s2_real_rows[0][54]`` to ``s3_pr[44]``). Two things
did not hold. The hold repair on placement parasitics leaves -90.0 ps once
the block is routed again, worse than run flow_09. And the global route
after hold repair, made from scratch, brought back slews of up to 729 ps
at the hop SRAM wrappers' input gates, which repair_design had mended on
the earlier route, and the ``test_mode`` net reaches the reset
synchronizers' muxes at 430 ps, unbuffered. The next run repairs slew and
hold again on the final global route, incrementally, before detailed
routing.

Trial sign-off checks on 6_2_grt_setup.odb (``--only crossings,rtl``,
scratch configuration pointing at this database):

* crossings first failed: the registers now bear their RTL names, so the
  entries that named top-level nets (``cfg_toggle``, ``status_word``,
  ``cfg_word``) and ``_NNN_`` flops matched nothing, and 56 crossings were
  unlisted. With the entries rewritten from the command's drafts, to the
  registers inside ``u_reg_block``, ``u_reg_core_port`` and the reset
  synchronizers, crossings passes 11 of 11.
* rtl still fails: 20,682 registers are now paired by name (12,812 in
  run flow_09), but 3,934 RTL registers and 2,683 netlist registers have no
  partner (among them ``u_pencil_solver.u_paths.u_registers.entry[39][*]``
  and the aligner's last CORDIC stage), and through them 13,784 next states
  cannot be matched; 205 registers are shown to differ and 565 are
  undecided, as are 6 outputs and 10 SRAM chip enables. Reading the
  unpaired names: the path estimator's register file is
  ``entry[39][48]`` in the RTL and ``entry[0][100]``-style in the netlist
  (1,750 on each side, the two array indices flattened differently); the
  Jacobi matrix's ``re[34][20]`` became ``next_re[100]`` (352); the
  rotators' ``x`` and ``y`` and the multiply-accumulate's ``s2_*_rows``
  likewise; and the SRAM wrappers' ``expect_q`` registers (1,260) are
  missing from the netlist.

Notes
-----

* The first attempt of the repair stage ran every step inside one session
  and crashed (SIGSEGV in the global router's net callback) while
  legalizing the hold buffers inside an incremental route, after the
  parasitics had been switched to placement. Before the crash it had
  reached -94.9 ps setup (TNS -899.7 ps) with global-route parasitics, and
  +10.0 ps hold on placement parasitics with 1,657 buffers. The stage now
  writes 6_2_grt_setup.odb after setup repair and routes globally again
  after hold repair instead.
* The first version of the global-route stage stopped with EST-0104 when
  it called repair_design after ``global_route -start_incremental``; its
  global route had been written, so the stage was split and the route
  kept as 6_2_1_groute.odb. Its stamp was written by hand, as the commands
  up to that database did not change.
* This run's constraints did not yet give the scan ports a delay in func
  and bist; those paths carry no traffic there.
