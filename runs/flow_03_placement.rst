Run flow_03: first placement of the full design
===============================================

The netlist of run flow_01 (246,647 cells, ``LANES`` = 2) went through
floorplan, power grid, scan swap and placement. Placement ran openroad on
``flow/place.tcl`` directly, as one script that still held both placement
steps, because the RTL kept changing and make would have synthesized it
again. The scripts have since been split into ``flow/place.tcl`` (global)
and ``flow/place_detail.tcl`` (detailed) without other changes. Placement
took 56 minutes on 8 threads, most of it in timing-driven global placement.

Timing is at the slow corner with ideal clocks, placement parasitics, 5%
OCV, the 10% SRAM derate and 3% setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - flow_03
   * - core, die (um)
     - 383.6 x 239.8, 387.9 x 244.1
   * - utilization at floorplan, after placement
     - 48.26%, 51.25%
   * - scan flops, inferred gates moved to scan_en
     - 23,213, 416
   * - WNS clk_core (ps)
     - -122.8 (11.8% of the period)
   * - WNS clk_byp (ps)
     - +259.0
   * - WNS clk_reg (ps)
     - +5,309.5
   * - TNS (ps)
     - -14,526.7
   * - Vt by cell count (LVT, RVT, SLVT)
     - 23.1%, 52.4%, 24.4%
   * - global placement overflow
     - 17.7 on 355 tiles (0.12%), top 0.5% congestion 0.98
   * - global route (trial)
     - no overflow after 20 extra passes, 22.9% of tracks, 1.99 m

The target is a placed slack within 5% of the period (-52 ps on clk_core).
Of the 400 worst clk_core endpoints, 373 fail and 120 are worse than -52
ps. By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
   * - pencil_solver path_mac
     - 149
   * - pencil_solver path_projector
     - 10
   * - pencil_solver jacobi_rotator (both)
     - 111
   * - pencil_solver jacobi_writeback (both)
     - 11
   * - pencil_solver jacobi_core, own registers
     - 9
   * - aligner cordic_pipeline stages
     - 63
   * - aligner_correlator
     - 20

The worst path starts at a register in ``u_pencil_solver/u_paths/u_mac``
that selects operands for six loads, and runs through about 30 levels of
XNOR and MAJ cells (the Booth rows, their reduction and a carry chain) to a
register of the same unit::

   Startpoint: u_pencil_solver/u_paths/u_mac/_40746_
   Endpoint: u_pencil_solver/u_paths/u_mac/_40603_
   Path Group: clk_core
   ...
   -122.8   slack (VIOLATED)

The same path already failed by 130.5 ps in a timing run of the scan
netlist without any wire load, so the misses belong to the RTL's pipelining,
not to placement. Setup repair found 458 violating endpoints and resized
2,898 cells (2,679 of them by Vt) before it gave up (RSZ-0062). The bypass
bus meets its budget with 259 ps to spare, its worst path from
byp_in_data[446] into stage 1.

The checks of the flow passed on this database: check_floorplan, and
check_flow in func and bist. In shift, check_flow first failed on 16,704
registers behind clock gates, because the timer's names carry bare bus
brackets and the check could not find their cells, and then on the three
first stages of the status synchronizers in reg_block, whose sources all
sit behind stopped gates. Both were faults of the check; after the fixes
it passed in shift on the database of run flow_04. ``signoff run --early`` on
``build/flow/5_place.odb`` gave SIGNOFF PARTIAL, with lock, placement, sdc,
constrained and exceptions passing in all three modes.

check_flow was also run on a copy of this database with hop SRAM 2 moved
onto hop SRAM 1 and one buffer's VDD pin disconnected
(``build/flow/bad/mutate_place.tcl``). It exited with status 1::

   FAIL func  macros        10 macros: {u_hop_store/g_hop\[2\].u_sram/u_mem overlaps u_hop_store/g_hop\[1\].u_sram/u_mem}
   FAIL func  supply_pins   1 supply pins off their net: u_pencil_solver/u_paths/u_mac/place51699/VDD

On that copy check_placement and check_power_grid both stayed clean, so
the overlap and the open supply pin are caught only by the check's own
tests.

Not done here: the clock tree, hold (ideal clocks), routing and DRC. The
global route was a trial outside the flow, for the congestion figure.
