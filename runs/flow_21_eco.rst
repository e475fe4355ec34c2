Run flow_21: the ECO stage on the routed database
================================================

The ECO stage (``make eco NUM_CORES=8``, 14 threads for the routers) ran on
run flow_21's routed database (build/flow/6_3_route.odb; RTL of commit
740a8f7, the flow of commit 5281120 to the route, record
runs/flow_21_gate_clones.rst) with the ECO scripts of commit 8a6605b. It
ran from 02:54 to 04:45 UTC, 111 minutes, and its database went on to the
final stage and the whole sign-off run (``make signoff``, recorded in
runs/flow_21_signoff.rst).

What the stage adds in this run
-------------------------------

Output-port buffer chains (flow/port_buffers.tcl, new). On the routed
database, 10 of the 16 ``scan_out`` ports missed the 320 ps transition
limit that the constraints give output ports (worst ``scan_out[12]``,
1,384.9 ps at SS, extracted): each chain ends where its last group of
registers lies, and its port wire runs to the pin near the south-west
corner of the die. The slew repair sizes such a port's driver but does
not split the wire. The ECO now gives every output port over
eco(port_slew) = 250 ps a chain of BUFx4f cells, one each 80 um from the
pin back towards the driver, first along the south edge just inside the
core and then straight in to the driver, each buffer put before one load
only. The settings are in flow/settings_eco.tcl, which no earlier stage
reads.

A first start of the stage, at 02:34, used an earlier form of the script
that put each buffer before every load of the port net. The port net of
``scan_out[12]`` also feeds a slew buffer of the covariance window beside
its driver, and that version moved it behind the chain, so that the
window's functional load would have been driven from the south-west
corner (on run flow_21's global-route database the net after the chain
read 86.2 fF). The start was stopped at 02:51 before its global route; the
committed script buffers before the one load of each step, and on the
global-route database with placement estimates the 14 ports over 320 ps
there (421.6 to 1,673.9 ps) read 23.8 to 24.0 ps after it, with the slew
buffer left on the driver's net.

The ECO's sessions
------------------

Figures from build/flow/reports/6_4_eco.rpt, 6_4_eco_leakage.rpt and the
logs; timing at SS for setup, both corners read with the same SPEF.

================================ ========================================
step                             result
================================ ========================================
extraction of the route          2 minutes
before the ECO                   setup WNS -48.8 ps, TNS -633.2 ps; worst
                                 hold slack over both corners -63.6 ps,
                                 TNS -2,817.1 ps
clock drivers sized              25 (slew over 60 ps at SS)
repair_design                    82 slew violations, 13 cells resized, 48
                                 buffers
setup (vt_swap, sizeup)          89 of 179 endpoints repaired, 81 cells
                                 resized (18 up, 63 to a faster flavour),
                                 3 pin swaps; WNS -48.822 to +0.011 ps on
                                 the routed wires' parasitics
hold                             251 endpoints, 294 buffers, WNS +10.0 ps
                                 (the hold margin)
port buffer chains               12 ports over 250 ps (``scan_out[2]`` to
                                 ``[12]`` and ``[14]``), 52 buffers
legalized, taken out, rerouted   506 new or resized cells, 1,037 nets on
                                 them; every signal wire taken out (233,697
                                 nets) and routed globally again: no
                                 overflow after 13 extra iterations,
                                 2.205 m (21 minutes for the session)
detailed route                   48 min 57 s, peak 32.0 GB; violations
                                 80,758, 17,465, 13,769, 950, 133, 12, 7,
                                 7, 0 (the route stage: 81,755 to 0 in ten
                                 iterations); no antenna violation
extraction                       2.7 minutes
leakage swap                     28 minutes; before it leakage 4.6800 mW
                                 at SS, setup WNS -101.2 ps, TNS -4,191.3
                                 ps
router markers                   0
================================ ========================================

Leakage swap rounds (a round is undone if setup WNS is worse by more than
1 ps where it is already missed, or TNS by more than 1 ps):

=================== ======= ========= ========= ========== =======
round               cells   WNS (ps)  TNS (ps)  leakage mW kept
=================== ======= ========= ========= ========== =======
SL to L above 100   7,411   -101.2    -4,498.4  4.3404     no
L to R above 250    24,512  -101.9    -2,293.8  4.3138     yes
L to R above 180    8,964   -101.9    -2,320.2  4.2296     no
L to R above 130    18,854  -94.6     -12,326.7 4.1403     no
L to R above 100    24,179  -139.0    -55,568.4 4.0886     no
=================== ======= ========= ========= ========== =======

The kept round took leakage at SS from 4.6800 to 4.3138 mW and setup TNS
from -4,191.3 to -2,293.8 ps for 0.7 ps of WNS.

Final stage
-----------

flow/final.tcl extracted the ECO's database (build/flow/reports/6_final.rpt):

================================== ============ ============
figure                             before ECO   after ECO
================================== ============ ============
setup WNS clk_core, ps             -48.8        -101.9
setup WNS clk_byp, ps              +185.9       +148.1
setup TNS, ps                      -633.2       -2,293.8
hold WNS clk_core at FF, ps        -48.0        -21.3
hold WNS clk_byp at FF, ps         +9.5         +6.3
hold TNS, ps                       -2,813.2     -651.8
pins over 320 ps at SS             .. (1)       262
``scan_out`` ports over 320 ps     10           0
================================== ============ ============

(1) the route's own report lists its worst pins only; 10 ``scan_out``
ports, the register file's clone enable nets up to 405.6 ps and the hop
store up to 420.6 ps.

The buffer chains took every ``scan_out`` port within the limit on the
routed, extracted database. Hold improved by a factor of four in TNS.
Setup got worse: the repair reached +0.011 ps on the old wires, and the
full route that follows changed them. The worst path after the ECO is
``u_bist_mode_sync/sync_out`` to the write data of hop SRAM 6
(``wd_in[23]``), -101.9 ps: the BIST select's inverter feeds a BUFx16f
with 37 loads, whose wire reaches the hop SRAM wrapper with 134.6 ps of
slew, and inside the wrapper an OR2x2 drives 24 loads at 212.1 ps and a
BUFx2 18 loads at 129.0 ps before the write-data mux and its BUFx5 to
the macro pin (280.9 ps at the pin). The slew misses of the final report
are led by the same wrappers (hop SRAM 6's select nets at 547.1 ps, hop
SRAM 3's at 424.8 ps), then the path estimator's projector, constant
tables and register file.

So the stage as built cannot close the last violations: its repair is
right for the wires it reads, and its full route makes other wires. A
stage that closes has to route only what it changed, or repair again on
the new route's parasitics with moves that keep the route. This run's
stage was not changed before the whole sign-off run, which
ran on this database as it stands.

A weakness found on the way
---------------------------

Every session that reads the SPEF (the ECO, the leakage swap) warns that
the SPEF names ``clone_1_u_hop_ingest/u_gate/u_icg`` and its net
``clonenet_1_u_hop_ingest/gated_clk`` (2 sinks) cannot be found (44
warnings STA-1648 and STA-1650). The placement stage's setup repair
cloned the hop ingest's unit gate and gave the copy a top-level name that
contains the hierarchy's separator, and the SPEF reader resolves that
name through the hierarchy. Those sessions time the clone's net without
its wire. The final stage extracts in its own session and is not
affected. Such a clone should be renamed without the separator when it is
made.
