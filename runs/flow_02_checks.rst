Run flow_02: the flow's checks on good and broken inputs
========================================================

These runs tried the constraints and the two checks of the flow on the
scan database of run flow_01 (``build/flow/4_scan.odb``, unplaced cells with
placed macros, pins, taps and grid), before the first placement finished.

Early sign-off
--------------

``signoff run signoff/fulmar_dae.toml --early build/flow/4_scan.odb`` took
16 minutes and passed lock, placement (taps), sdc (31 items) and constrained
(26 items) in all three modes. It failed one check::

   FAIL  exceptions   2 of 3 items passed, 936 s
         fail paths: 4 of 27 exceptions match no path in any mode:
         set_max_delay at constraints/budgets.tcl:36, ... budgets.tcl:39

Those four lines bounded scan_in and scan_out in the functional modes. The
chains are not stitched yet, so scan_in drives nothing and scan_out is tied
low, and no path can match. The bounds were removed (commit 854ba73); the
stitching stage must add them back with the chains, or scan_in will show as
an input without a delay in func and bist.

check_floorplan on a broken floorplan
-------------------------------------

A copy of the scan database had hop SRAM 1 turned to MY and hop_valid moved
to the south edge (``build/flow/bad/mutate_floorplan.tcl``). The check
exited with status 1::

   FAIL sram_orientation   left macro of each pair with pins east, right one with pins west
   FAIL sram_spacing       gaps from west -1.72, 16.72, 15.00, 20.00, 15.00, 0.00, ...
   FAIL halo               638 cells within 2.0 um of an SRAM: PHY_EDGE_ROW_569_2_Right_2552 ...
   FAIL pin_sides          1 pins off their edge: {hop_valid (south, not north)}
   FAIL supply_layers      grid on M1 M2 M3 M5 M6 M7 M8 M9

The last line was a fault of the check: pdngen leaves small DRCFILL patches
on M3 and M4 in its via stacks. The check now skips fill shapes. On the
database of an earlier trial the same check also failed the aspect
ratio (1.572, from rounding the height up to the row grid), which led to
rounding both sides to the nearest grid step.

check_flow on broken constraints
--------------------------------

``build/flow/bad/func_bad.sdc`` reads func.sdc and adds a false path from a
misspelt port (``hop_valdi``) and a bound between clk_byp and clk_core, which
share no path. In func mode the check exited with status 1::

   FAIL func  unmatched   1 queries match nothing: {get_ports hop_valdi}
   FAIL func  exceptions  12 exceptions, 1 cover no path: {set_max_delay -ignore_clock_latency 500 -from clk_byp -to clk_core}

The same run also listed scan_in[0] to scan_in[15] as inputs without a delay.
They drive nothing until stitching, as sign-off's early run also allows, so
they are now printed as a note.

In shift mode the check first failed the shared bounds of common.tcl (the
clk_core to clk_reg crossing and mbist_done): OpenSTA passes no clock through
an ICG whose SE is held high, so those registers have no paths in shift. An
exception from a shared file now has to cover a path in func, the main mode,
as sign-off asks of every exception in some mode; in the other modes it is
noted.

Not yet tried on a broken input: an overlapping macro and an unconnected
supply pin in check_flow, which need the placed database.
