Hand-off views of run flow_09
=============================

``make views`` writes the hand-off views of the routed block and reads them
back. We ran it on the routed database of run flow_09 with the scripts of
commit ac4f1e9, with the final database, netlist, GDS and the sign-off
parasitics of that run given through ``VIEWS_ODB``, ``VIEWS_NETLIST``,
``VIEWS_GDS`` and ``VIEWS_SPEF_DIR``, and ``VIEWS_DIR`` in a build folder.
The views took about 32 minutes on 4 threads, and the read-back well under
a minute.

The read-back fails on two output ports at every corner, ``scan_out[15]``
and ``scan_out[2]``, so ``make views`` exits non-zero on this database (see
Misses). Every other compared figure agrees within 1%.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file under ``VIEWS_DIR``
     - written by
   * - layout
     - ``fulmar_dae.gds``
     - copy of the final GDS
   * - netlist
     - ``fulmar_dae.v``
     - copy of the final netlist (fill, decap and tap cells left out by the
       final stage)
   * - abstract
     - ``fulmar_dae.lef``
     - ``write_abstract_lef``, then supply pins on M8 and the obstructions
       rewritten (flow/views_lef.tcl)
   * - timing
     - ``lib/fulmar_dae_{SS,TT,FF}.lib``
     - ``write_timing_model``, one openroad session per corner
       (flow/views.tcl)
   * - parasitics
     - ``spef/fulmar_dae_{SS,TT,FF}.spef``
     - one extraction, copied for each corner
   * - constraints
     - ``sdc/{func,shift,bist}.sdc``
     - ``write_sdc`` after the mode's own SDC is read on the routed block at
       the slow and fast corners (flow/views_sdc.tcl)

None of them is committed.

Corners
-------

The kit's Liberty files give each corner of the standard cells. The SS
files are a true 0.63 V, 100 C view (operating condition
``PVT_0P63V_100C``), so the SS view of the block is that corner for every
standard cell. The ``fakeram_256x128`` SRAM has one Liberty file only, at
0.7 V and 25 C, and it is used unchanged at all three corners. No port
figure rests on it: the worst pin behind every port figure in the three
reports is a flop or clock gate pin, never an SRAM pin.

.. list-table::
   :header-rows: 1

   * - view
     - standard cells (LVT, RVT, SLVT)
     - voltage, temperature
     - SRAM
   * - SS
     - ``asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_*_SS_nldm``
     - 0.63 V, 100 C
     - typical, 0.7 V, 25 C
   * - TT
     - the same files with the TT tag
     - 0.70 V, 25 C
     - typical
   * - FF
     - the same files with the FF tag
     - 0.77 V, 0 C
     - typical

The FF file ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` holds the
library ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407`` and is byte for byte the
kit's 250407 file.

The kit has one set of extraction rules (``rcx_patterns.rules``, one
model), so the three corners share one SPEF. The three sign-off SPEF files
of run flow_09 are identical. ``flow/views_spef.tcl``, which extracts when
``VIEWS_SPEF_DIR`` is empty, was also run once on the same database (1.7
minutes, 229,974 nets): its SPEF equals the final stage's
``6_final.spef`` apart from the date, and the sign-off SPEF apart from the
date, the divider character and the escaping it brings to 6,026 names.

Timing views
------------

The Liberty of each corner is written from a views SDC that make derives
from constraints/func.sdc. It drops ``set_driving_cell``, ``set_load`` and
the six ``set_timing_derate`` lines of constraints/common.tcl, and keeps
the clocks, uncertainties, case analysis, port delays and exceptions. The
block's own figures and the read-back then add the ``set_load`` line again.
We found in trial sessions on this database what ``write_timing_model``
does with each of them.

- The output load is counted into the arcs and then added again at the
  top. Written with the 5 fF load in place, the first index of the
  ``res_data[0]`` arc read 559.38 ps rise and 560.26 ps fall; written
  without it, 541.47 ps and 545.02 ps, a difference close to the table's
  slope times 5 fF.
- The derates are left out. The ``hop_data[0]`` setup constraint at SS is
  -173.975 ps with or without the derates in the SDC, which is the figure
  without derates. The block's own derated path gives -160.2 ps (data 35.6
  ps, capture clock 229.4 ps, setup 33.7 ps). The views therefore carry no
  OCV: the 5% derate and the SRAM's 10% must be applied at the top.
- The driving cell was left out from the start, since the model counts the
  clock port's driver into every arc. We did not measure it.

The model gives each clock pin a minimum and maximum clock tree delay
(``clk_core`` 118.7 ps and 809.1 ps at SS). With ideal clocks at the top,
OpenSTA takes these back out of the arcs, and the ``res_data[63]``
clock-to-output then reads -222.1 ps instead of 586.9 ps. The read-back
therefore propagates the clocks, and so must an integration that times the
block against these views. ``write_timing_model`` also wrote the cell area
(44,103 um2) without its semicolon. The script writes the outline area
instead (88,080.929 um2). VDD and VSS are plain input pins in the Liberty,
and are left so.

Abstract
--------

``write_abstract_lef`` did not give a usable abstract of this block by
itself. In a trial on the same database the plain command wrote 11.7 MB of
obstructions drawn from every shape, implant layers included, and 1,447 of
the 1,467 pin shapes lay under an obstruction on their own layer, because
the bloated wire of each pin covers it. With ``-bloat_occupied_layers`` it
covers every layer in full, pins included. Either way the supply appears on
M9 only, because the grid brings its pins out there, and the M8 straps
become obstructions.

flow/views_lef.tcl therefore adds each M8 strap of VDD and VSS as a pin
shape (four and five straps) in its own session, writes the abstract with
``-bloat_occupied_layers``, and replaces the obstructions. M1 to M7 are
covered in full except for an opening over every signal pin, grown by the
layer's spacing (1,154 openings on M4 and 298 on M5). M8 and M9 carry only
the supply pins and get no obstruction. The abstract is 0.29 MB.

Read-back
---------

``scripts/check_views.tcl`` first reads the tech LEF and the abstract. It
checks the class, the outline against the floorplan settings (374.112 x
235.44 um), every signal pin on its planned edge and layer, the supply pins
on M8 and M9, the obstruction on each routing layer and that no obstruction
overlaps a signal pin. Every item passes: 1,452 signal pins are in place,
M1 to M7 are covered to between 99.980% (M4) and 100%, and M8 and M9 carry
no obstruction.

Then, for each corner in its own session, it reads the abstract and that
corner's Liberty, links tests/views/fulmar_dae_wrapper.v, and times the
wrapper with the views SDC and the 5 fF load. The setup and hold
constraint of each input port at each capture clock, and the latest
clock-to-output of each output port, are compared with the block's own
figures. flow/views.tcl writes those into ``reports/ports_<corner>.rpt``
from the routed block, timed with the same SDC, load and parasitics. An
input's figure is the data delay from the port, less the capture clock
delay, plus the setup time (for hold, the clock delay less the data delay,
plus the hold time). An output's figure is the arrival at the port. Every
port must carry the same checks on both sides, and the 34 ports without a
timed path (the three test pins held by case analysis, and four bits of
``hop_data``, 16 of ``reg_wdata`` and 11 of ``reg_rdata``) carry none on
either side.

.. list-table::
   :header-rows: 1

   * - corner
     - figures compared
     - within 1%
     - largest deviation, setup / hold / clock-to-output
     - outside 1%
   * - SS
     - 2,144
     - 2,142
     - 0.31% / 0.06% / 0.96%
     - ``scan_out[15]`` 8.48%, ``scan_out[2]`` 1.71%
   * - TT
     - 2,144
     - 2,142
     - 0.02% / 0.03% / 0.76%
     - ``scan_out[15]`` 7.74%, ``scan_out[2]`` 1.51%
   * - FF
     - 2,144
     - 2,142
     - 0.04% / 0.17% / 0.60%
     - ``scan_out[15]`` 7.02%, ``scan_out[2]`` 1.32%

The larger setup and hold deviations are on constraints below 0.2 ps,
where they come to less than a femtosecond. Some of the worst figures at
SS, as the check prints them (ps)::

   bus            check                 clock       Liberty      block   dev %
   hop_data       setup                 clk_core   -173.975   -173.975   0.000
   hop_data       hold                  clk_core    247.986    247.986   0.000
   hop_ready      clock_to_output       clk_core    738.531    737.435   0.149
   res_data       clock_to_output       clk_core    586.944    586.115   0.142
   res_ready      setup                 clk_core    -11.688    -11.688   0.001
   reg_addr       setup                 clk_reg     276.137    276.137   0.000
   reg_rdata      clock_to_output       clk_reg     309.922    309.339   0.189
   byp_in_data    setup                 clk_byp     175.748    175.748   0.000
   byp_in_data    hold                  clk_byp     108.718    108.718   0.000
   byp_out_data   clock_to_output       clk_byp     447.895    447.242   0.146
   rst_core_n     setup                 clk_core   -101.843   -101.843   0.000
   scan_out       clock_to_output       clk_core   1135.232   1124.450   0.959
   scan_out       clock_to_output       clk_reg     325.156    299.728   8.484

The check was seen to fail on bad inputs (``make check-views-bad``). With
the ``res_valid`` clock-to-output arc of the SS view scaled by 1.03, it
reports ``res_valid clock_to_output clk_core 681.709 660.982 3.136 ...
FAIL`` and exits with status 1. The abstract as ``write_abstract_lef``
wrote it fails on 1,452 signal pins under an obstruction and on the
obstructions of M8 and M9.

Misses
------

At ``scan_out[15]`` and ``scan_out[2]`` the view's clock-to-output is later
than the block's own, by 25.4 ps and 9.5 ps at SS. In run flow_09 both
ports are driven straight by a scan flop (``u_reg_block/_610_`` and
``u_mbist/_363_``), whose net also runs to cells inside the block. The
model carries that net as a pin capacitance (18.98 fF and 25.73 fF, against
0.30 fF on ``res_data[0]``), which the top adds to the 5 fF load: the view
reads its ``scan_out[15]`` table at 23.98 fF, while the block's own 299.73
ps lies where the table gives 19 fF. The error is pessimistic for setup at
the top. The scan ports are buffered from run flow_10 on, which should
shorten these nets, but no later run has been routed to check it. The
misses stay in as listed, and ``make views`` fails until they are gone.

Not compared
------------

- The earliest clock-to-output. The view has one arc for each edge, so a
  hold check at the top sees the late figure. At FF the view's earliest
  arrival is up to 94.4 ps later than the block's own: ``hop_ready`` 407.2
  against 312.8 ps, ``res_valid`` 384.9 against 299.2 ps,
  ``byp_out_valid`` 221.3 against 166.3 ps, ``reg_ack`` 147.8 against
  113.6 ps. The check prints these figures without judging them. Hold at
  the top must keep that margin or be timed on the netlist and SPEF.
- The clock tree delays of the clock pins. The hold of the reset ports and
  of ``mbist_done`` and ``mbist_fail`` is cut by the SDC's exceptions, so
  neither side has it.
- The shift and bist modes. The Liberty views are written in func only.
  The three mode SDCs are only checked to stand alone (no sourced script,
  three clocks each).
- The abstract against the layout beyond the pins and the outline, since
  the check reads the LEF alone. No signal wire on M8 or M9 was looked
  for; the flow routes signals on M2 to M7 only.
