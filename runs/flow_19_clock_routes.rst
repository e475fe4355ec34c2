Run flow_19: where the register file's clock wires go
=====================================================

A study of the clock nets of run flow_19 that the routed clock-structure
check found slow (153 clock pins over 60 ps at TT, worst 135.3 ps, in the
path estimator's register file; record of run flow_19's routed checks).
Nothing here changed the flow; it decides what the next run changes.

Routed wires against pin extent
-------------------------------

A Python probe on build/flow/6_3_route.odb (the routed database, before the
ECO) compared each clock net's routed wire length with the half perimeter
of its pins. Of 3,909 clock nets, 44 carry more than 100 um of wire beyond
that half perimeter, and all of the longest are the register file's
(``u_pencil_solver/u_paths/u_registers``):

============================================= ===== ======== =========
net                                           pins  HPWL um  wire um
============================================= ===== ======== =========
clknet_0 of gate ``_08334_`` (root)           5     61.9     229.0
clknet_0 of gate ``_08332_`` (root)           5     61.1     216.7
clknet_0 of gate ``_08342_`` (root)           5     60.2     214.7
clknet_2_2__leaf of gate ``_08314_`` (leaf)   12    54.8     188.8
============================================= ===== ======== =========

None of them has a non-default rule. Each of the register file's 40 or so
gates drives one root buffer (BUFx12f) and four leaf buffers, and every
gate's registers are spread over the whole file, so all root buffers sit
within a few um of the file's centre, near (240, 50) um. The wire of the
root net of ``_08334_`` runs up to y = 98.1 um while its pins lie between
y = 49.7 and 59.1 um: a loop of about 40 um to the north and back, on M4
to M7. A leaf net of ``_08314_`` loops 27 um to the south in the same way.

The loops come from the global route: the same nets' guides on the global
route database (6_2_1_groute.odb) already reach y = 98.6 um. On that
database 70 clock nets have guides that extend more than 20 um beyond their
pins, 55 of them the register file's, and 38 more than 40 um.

Clock nets on more layers
-------------------------

The clock nets are routed on M4 to M7 (settings.tcl, routing(clock)). To
see whether the loops come from a shortage of clock layers, the global
route of 6_2_1_groute.odb was run again, 6 threads, with the clock nets
allowed on M2 to M7 and everything else unchanged (the congestion
iterations and layer adjustments of the global-route stage). It converged
with no overflow after 12 extra iterations, 2.230 m of wire against 2.240,
and left 73 clock nets with guides more than 20 um beyond their pins (51 of
them the register file's) and 38 beyond 40 um: no gain. The shortage is
not of layers but of room at the file's centre, where some 40 root nets
and their 160 branches start from the same few gcells.

What follows
------------

The fix has to spread the roots or the room around them: root buffers
placed towards their own leaf buffers rather than all at the file's
centre, or less cell density at the file's centre so that its gcells keep
tracks on M4 to M7. Either needs the tree stage again and a new route, so
it is left to the next run; the ECO's larger clock drivers (runs/flow_19_eco.rst)
shorten the slew on these loops but not the loops.
