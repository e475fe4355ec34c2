Run flow_08: global route and the first sign-off trials
=======================================================

This run continued from the clock tree of run flow_07 (the RTL of commit
c9d1f73) with ``make grt`` and ``make route``. It decided that repair does
not belong at global route at this size, and it was the first time the
sign-off command saw a stitched netlist.

Global route
------------

Before routing, the ten SRAM clock gates were upsized to ICGx5 and
``repair_design`` fixed four slew and one capacitance miss with ten
buffers. Pin access took 11.5 minutes on 8 threads and the global route 15
minutes. With the track adjustments of ``flow/settings_late.tcl`` (M2 0.5,
M3 0.35, M4 0.25, M5 to M7 0.2) it converged after 12 extra iterations:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1274049        642764           50.45%             0 /  0 /  0
   M3             2002433        747136           37.31%             0 /  0 /  0
   M4             1897663        735293           38.75%             0 /  0 /  0
   M5             1883315        307610           16.33%             0 /  0 /  0
   M6             1570245        519419           33.08%             0 /  0 /  0
   M7             1659697         73995            4.46%             0 /  0 /  0
   Total         10287402       3026217           29.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2186244 um

So the 3,547 overflowing gcells of run flow_06 came from its single trial
pass, not from a lack of tracks.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - placement parasitics
     - global-route parasitics
   * - setup WNS clk_core (ps)
     - -40.0
     - -299.9
   * - setup TNS (ps)
     - -44.9
     - -72,507.2
   * - hold WNS (ps)
     - +5.7
     - -62.4

The first version of the stage repaired setup and then hold with
global-route parasitics. Hold repair reroutes the changed nets after every
buffer (``updateDirtyRoutes`` under ``makeHoldDelay``) and had not finished
after 20 minutes, so it was stopped. The stage now only routes and reports,
and extracted timing after detailed routing is to decide where repair is
needed. Why global-route parasitics read 260 ps worse than placement ones
was not found in this run.

Detailed route
--------------

Fill went in first, since each threshold flavour's rows need their own
fillers (``DPL-0050`` for LVTN without them): 303,209 filler and decap
cells. ``detailed_route`` on 14 threads took 29 GB. Its pin access ran 9
minutes; the first routing iteration was still running when the session
ended, so no routed database exists.

Sign-off trials
---------------

The command ran with ``--only`` on copies of the configuration that point
at the stitched database (``5_2_stitch.odb``) or at this run's database
(``6_2_grt.odb``), whose netlists equal the final one but for fill:

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - structure
     - both
     - pass, 7 of 7, once the unused port bits were listed
   * - crossings
     - both
     - pass, 11 of 11 in func and bist, once the 61 crossings were listed
   * - equiv
     - stitched
     - pass, 6 of 6, with scan held off
   * - gatesim
     - stitched
     - pass, 24 of 24, 28 minutes
   * - rtl
     - stitched
     - fail: 15,109 RTL registers have no partner
   * - size
     - global-routed
     - fail: 201,050 cells without buffers and ties, at most 153,000

The rtl check matches registers by name, and synthesis gives flops names
such as ``u_aligner/_2951_``. A trial synthesis with ``yosys rename -wire
t:*DFF*`` ahead of ``dfflibmap`` kept names such as ``aln_data[0]$_DFF_P_``
and gave 219,017 cells against 218,355. It is not in the flow yet, because
every database of this run comes from the earlier netlist.

Not run
-------

Detailed route to the end, antenna check, the final database, extraction,
GDS, and the whole sign-off run in every mode and corner.
