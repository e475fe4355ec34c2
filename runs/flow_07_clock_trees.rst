Run flow_07: scan stitching and trial clock trees
=================================================

These runs started from the placed database of run flow_06 (the RTL of
commit c9d1f73) and decided how the chains are stitched and how the tree
is built. Each trial tree was written to its own database before repair,
so the trees could be compared on the same placement. Timing is at the slow
corner with propagated clocks and placement parasitics, hold at the slow
corner before repair.

Stitching
---------

``flow/scan_stitch.tcl`` puts the 21,752 scan flops on 16 chains, one
clock domain each, none ending on a synchronizer stage. The first version
cut each domain into equal vertical strips and walked each strip in a
serpentine, which gave 13 ``clk_core`` chains of 1,576 or 1,577 flops and
2.1 to 3.5 mm of chain wire each.

On the first trial tree, the worst hold path was such a chain link, from a
flop clocked at the root to its neighbour behind three clock gates:

::

   u_pencil_solver/_1472_/CLK          219.5 (root level)
   ... /u_registers/_16372_/SI         754.8 clock at the capture flop
   slack                              -450.2 (VIOLATED)

The stitcher now groups a domain's flops by the gate that drives them,
cuts the groups into strips of about equal count, and walks each chain by
gating depth, then by location. The chains became 1,097 to 2,041 flops
long, with 3.8 to 29.3 mm of chain wire, and the worst hold slack on the
same kind of tree went from -450.2 to -274.2 ps.

Trees
-----

Three settings were tried on one database, all with LVT buffers, clock wires
estimated on M5, and the SRAM gates moved one tree level up:

.. list-table::
   :header-rows: 1

   * - trial
     - builder options
     - clk_core arrival (ps)
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - A
     - insertion-delay balancing, ``-balance_levels``
     - 743 to 1,001
     - -507.0
     - -78,183
     - -249.7
   * - B
     - insertion-delay balancing
     - 743 to 1,001
     - -507.0
     - -78,183
     - -249.7
   * - C
     - ``-no_insertion_delay``
     - 213 to 785
     - -130.6
     - -23,555
     - -450.2

``-balance_levels`` changed nothing. With insertion-delay balancing, the
builder put 41 delay buffers (700 ps) ahead of the root's own flops to match
the gated branches, which then arrived at about 900 ps while the unit-level
gates sat at 230 to 520 ps. The worst path was the enable of a unit-level
gate, launched by the core reset register at 972 ps and checked against the
gate's early clock. Without that balancing, the gated branches are late by
their gate and subtree (about 200 ps a gating level), but the unit gates'
enable paths close. The flow uses trial C.

The gated clock nets each get their own H-tree, so a path through three
gating levels (unit, ``u_paths`` and register level) passes 13 buffers and
three ICGx1, each of which takes 88 to 101 ps at the slow corner.

Clock tree stage
----------------

``make cts`` on the regrouped chains, with setup repair and hold repair at
a 10 ps margin:

.. list-table::
   :header-rows: 1

   * - figure
     - tree, before repair
     - after repair
   * - setup WNS clk_core (ps)
     - -133.5
     - -40.0
   * - setup TNS (ps)
     - -27,528
     - -42.9
   * - hold WNS (ps)
     - -274.2
     - +7.8
   * - hold buffers
     -
     - 4,957
   * - utilization
     - 50.6% (placed)
     - 52.3%

The clk_core flops arrive at 212.9 to 784.1 ps (mean 598.4), the SRAM clock
pins at 590.7 to 699.0 ps and the 188 port registers of clk_core at 226.1
to 480.9 ps (``build/flow/reports/6_1_cts_clocks_pre_repair.rpt``).
clk_byp flops arrive at 164.8 to 342.6 ps and clk_reg flops at 93.4 to
181.4 ps.

The repair left the SRAM clock gates' outputs at 630 ps of slew, since the
tree builder skips a net with one sink and the macro clock pin lies at the
far corner of its pin edge. The global-route stage now upsizes those ten
gates to ICGx5 first.
