Run flow_09: workload power at the slow corner
==============================================

The workload power check had judged every standard cell at TT. The
specification's targets are at SS (0.63 V, 100 C) and count only the cells
of the ``clk_core`` domain, so we extended the check (commit 2f6f29d) to
time both corners in one session, to split the cells by clock domain, and
to hold each window's traffic to the definition of its workload. We ran it
on the routed block of run flow_09::

   make power-workloads POWER_BUILD=<build folder> \
     POWER_ODB=<flow_09>/6_final.odb POWER_NETLIST=<flow_09>/6_final.v \
     POWER_PARASITICS=<flow_09>/parasitics POWER_ACTIVITY=<build folder>/activity

The activity is the earlier gate-level simulation of this netlist (its hash
``da880559`` matches), copied into the build folder. The parasitics are the
sign-off's SS and TT extraction, which are identical files. The check took
9.5 minutes on three single-thread OpenROAD sessions. Run once more without
``POWER_PARASITICS``, so that the script extracted the database itself for
both corners (11.4 minutes), it printed the same figures to the last digit.

What it reported
----------------

Every window meets its definition: full load takes the 2,048 tones of set
2 while covariance runs in every cycle and the solver sends set 1's result,
ingest takes the same tones with no aperture read and a skipped header, and
idle takes nothing. Every pin is annotated, and the three bench runs pass
to their end. The lines of the report that decide::

   Ratios to full load of clk_core cell power at SS
   ingest and alignment     36.69%  target at most 45%  PASS
   idle                     26.96%  target at most 15%  MISS
   For reference, not judged:
     SS, all cells: ingest and alignment 37.15%, idle 27.50%
     TT, clk_core cells: ingest and alignment 18.03%, idle 4.83%
     TT, all cells: ingest and alignment 18.23%, idle 5.06%
   RESULT MISS

.. list-table::
   :header-rows: 1

   * - figure
     - before (TT, all cells)
     - after (SS, ``clk_core`` cells)
   * - full load
     - 26.565 mW
     - 26.913 mW
   * - ingest and alignment
     - 4.825 mW, 18.16%
     - 9.876 mW, 36.69%, pass
   * - idle
     - 1.329 mW, 5.00%
     - 7.257 mW, 26.96%, **miss**

Cause
-----

At 100 C the cells leak about 6.6 times as much as at 25 C. In the idle
window the ``clk_core`` cells leak 7.089 mW at SS, of which 5.749 mW is in
SLVT cells, against 0.168 mW of internal and switching power, since the
unit gates are closed. The full-load figure barely moves between corners,
because its dynamic power falls with the voltage about as much as its
leakage rises. The ratio therefore grows from 4.83% to 26.96%. The TT
figures had hidden this. Meeting 15% needs idle leakage at 100 C of at most
3.87 mW. Fewer SLVT cells would be the first thing to try, and we have not
tried it.

The first session of this run was killed by the kernel for lack of memory
while other jobs shared the machine, after the full-load and ingest
sessions had finished. The second run, with the same inputs, is the one
reported.

Not checked
-----------

The SRAM figures (2.210 mW at full load by the Liberty view, 3.353 mW by
the specification's 4 mW and 0.2 mW) rest on the typical-only SRAM model
and are estimates, at SS too. Glitch power is not in a zero-delay
simulation. The netlist misses setup at SS by 382.7 ps, so it would not run
at 960 MHz there, and the power is taken at the nominal clock anyway. The
bypass bus carries no traffic in these runs. The idle miss is not yet a row
of the pending list. The figures with their split are in the workload power
document.
