Run flow_18: bypass stages fixed at their pins
==============================================

Run flow_18 took commit d1c425d from run flow_17's synthesis (the same RTL
and netlist) through global route and into the repair on its routes, 8
threads. Global route converged with no overflow. The repair stage stopped
with an error after its hold repair, so the run has no repaired
global-route database and was not routed in detail.

Cause and fix
-------------

Run flow_17's global route overflowed between 200 and 240 um across, below
the bypass pins. Its tree database held 2,894 BUFx16f cells, 2,321 of them
in bands at 20 to 40, 120 to 160 and 220 to 260 um across, and the bypass
wires ran through them: ``byp_in_data[489]`` went from its west pin to a buffer at
99 um, another at 252 um, and back west to its stage 1 register at 2 um.
The stage registers were moved into their columns only after global
placement, while the placer's timing-driven repair, which keeps its buffers
(``GPL-0100 ... virtual: false``), had already buffered each wire towards
where the placer had put the register, in the middle of the die.

Each stage register is now put into its column at its own pin's height
before global placement and held fixed through it (577 of 577 stage 1
cells and 576 of 577 stage 2 cells found their pin; the gate without a pin
goes to the column's middle). The columns become placement regions after
global placement, as before.

Results
-------

Slow corner for setup, fast corner for hold, 5% OCV and the 10% SRAM
derate, from build/flow/reports/5_place.rpt, 6_1_cts.rpt and
6_2_1_groute.rpt:

================================== ============ ============ ============
figure                             run flow_17  run flow_18  run flow_18
                                   tree         placement    tree
================================== ============ ============ ============
setup WNS clk_core, ps             -60.3        +1.7         -24.1
setup WNS clk_byp, ps              +8.5         +249.1       +162.4
setup TNS, ps                      -2,275.0     0.0          -56.5
hold WNS, ps                       +9.7         ideal clocks +8.2
utilization, cells and macros      52.95%       50.97%       52.45%
standard cells without taps        225,753      217,865      226,783
standard cell area, um2            31,209       29,520       30,778
================================== ============ ============ ============

Global route of the tree database (``make groute``):

================================== ====================== ==============
figure                             run flow_17            run flow_18
================================== ====================== ==============
overflow                           8,207 after two passes 0
extra iterations                   27, not converged      16, converged
wire length, m                     2.518 (two passes)     2.265
stage time, minutes                over 82                24
================================== ====================== ==============

With global-route parasitics before repair the design read WNS -178.6 ps,
TNS -31,190 ps and hold -77.8 ps.

Repair on the global routes
---------------------------

The stage's setup repair started at WNS -324.6 ps. Its worst path ran from
the stage 2 register ``byp_out_data[574]`` to its port through
``scan_port_buf_150237`` at the south edge: that register is the last flop
of a scan chain, and the scan port step had put one buffer on its whole
output net, at the scan port, so the functional output ran from the east
column to the south edge and back (-125.9 ps after the repair). The step
now takes only the scan port off the flop's net, with its buffer beside
the flop (commit 0bc1bf6). The repair ended at WNS -125.4 ps, and hold
repair inserted 1,287 buffers for a worst hold slack of +10.0 ps.

The threshold-voltage swap then ran, and the setup repair after it stopped
with ``[ERROR EST-0104] inconsistent parasitics state``. A swap of 50 cells
by ``replace_cell`` or by ``swapMaster`` on the run's databases, followed
by ``repair_timing``, stops the same way with placement parasitics and with
global-route parasitics, and the same repair without the swap runs. The
swap now comes last in the stage, and the ECO stage on the routed database
repairs the setup it costs (commit 8b0e82e).

Clock structure after the tree
------------------------------

``make clock-structure`` on the tree database before its repair (placement
parasitics), with the early ungated registers delayed (four buffers on each
of the two valid-register leaf nets, from 100 ps early to 10 ps):

============================================= ============ ============
figure                                        run flow_17  run flow_18
============================================= ============ ============
clk_core insertion, min to max, ps            552.0-753.5  521.9-794.7
clk_core port registers, from register mean   90.6         84.0
clk_byp port registers, from register mean    103.1        75.3
clk_byp ungated registers, ps                 310.3-310.8  421.7-424.8
clock-pin slew at TT, worst, ps               41.5         41.5
============================================= ============ ============

The port registers left outside the limit were single registers behind the
buffers that the clock-wire repair put on long leaf wires: ``set_sent``
(``res_ready``) at 711.0 ps and the register behind ``hop_ready`` at
683.4 ps against the mean of 627.0 ps, and 22 bypass stage registers up to
494.4 ps against 419.0 ps. Run flow_19 hangs them higher up their own
chains.

Not run
-------

The repaired global-route database, detailed route, extraction and the
sign-off command. ``make check-floorplan``, ``check-floorplan-bad`` and
``check-flow`` ran on the placed database shared with run flow_19 (that
run's record).
