Run flow_04: detailed stage again, with capped repair and a congestion pass
===========================================================================

After the placement script was split, ``flow/place_detail.tcl`` ran once
more from the global database of run flow_03, to try the split stage and
its new congestion pass. The only other change is the cap on setup repair:
``-repair_tns 20 -max_passes 10`` (``place(repair_tns)`` and
``place(repair_passes)`` in ``flow/settings.tcl``). The stage took 7.6
minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - flow_03 (repair uncapped)
     - flow_04 (repair capped)
   * - WNS clk_core (ps)
     - -122.8
     - -131.4
   * - WNS clk_byp (ps)
     - +259.0
     - +259.0
   * - TNS (ps)
     - -14,526.7
     - -11,749.2
   * - cells resized (by Vt)
     - 2,898 (2,679)
     - 2,710 (2,380)
   * - SLVT by cell count
     - 24.4%
     - 24.3%
   * - cell area (um2)
     - 33,094
     - 33,098

Repair worked on the worst 91 of the 458 failing endpoints (20%) instead
of all of them, which lowered TNS and left the worst path 9 ps worse. The
worst clk_core path is again inside ``u_pencil_solver/u_paths/u_mac``
(``_40862_`` to ``_40570_``). Neither run comes near the 52 ps that the
5% target allows, so the cap stays, to keep the stage short while the RTL
is being repipelined.

One global route pass on the saved placement, without its repair
iterations, left 4,010 gcells overflowing, mostly horizontal and around the
hop SRAM read buses (``u_hop_store/macro_data``) where they drop into the
hop select::

   violation type: Horizontal congestion
     srcs: net:u_hop_store/macro_data\[110\] net:u_hop_store/macro_data\[238\] ...
     comment: capacity:6 usage:7 overflow:1

The trial route with 20 repair iterations in run flow_03 removed all of it,
so this is a warning for routing, not a block.

check_flow passed in shift on this database once it found cells whose
timer names carry bus brackets and set apart the registers fed only from
gates whose SE is held high (45,024 endpoints that OpenSTA leaves untimed in
shift and sign-off times).
