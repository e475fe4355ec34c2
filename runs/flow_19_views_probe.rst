Run flow_19: why byp_out_data's timing view reads late
======================================================

``make views`` on run flow_19 before its ECO (record of run flow_19's
routed checks) left one miss: the Liberty view's clock-to-output figure of
``byp_out_data`` at ``clk_byp`` lies above the block's own figure by more
than 1% at 53 ports at SS (worst ``byp_out_data[10]``, 559.38 against
550.36 ps, 1.64%), 40 at TT and 38 at FF. This record finds the cause and
the reason the obvious fix is wrong. The probes ran on build/views of that
run (SS view and SPEF) with OpenROAD sessions of their own.

The output pin's capacitance
----------------------------

write_timing_model gives each output pin a ``capacitance``, and each
clock-to-output arc a table over the load outside the block (1.44 to
92.16 fF). For ``byp_out_data[10]`` the pin's capacitance is 3.1638 fF, the
wire from its output buffer (BUFx2) to the pin. Read at the 5 fF of the
views' load SDC, the rising arc gives 551.18 ps, 0.15% from the block's
550.36 ps, which was timed with that wire in the SPEF and the same 5 fF.
Read at 5 fF plus the pin's 3.16 fF, as the wrapper's timing does, it gives
559.38 ps, the figure of the miss. For this port, then, the table already
includes the pin's own wire, and its capacitance counts it a second time.

Without it
----------

flow/views.tcl was changed, in a probe only, to write 0 for the
capacitance of every output pin and output bus, and the SS view was
written and read back again (2 threads, about 8 minutes each session). The
``byp_out_data`` misses went, but ``scan_out`` failed instead: the view
read ``scan_out[14]`` 12.0% early (794.5 against 903.2 ps), ``scan_out[6]``
2.1% and ``scan_out[15]`` 1.9%, 13 port figures outside 1% in all. The
capacitance of ``scan_out[14]`` is 100.32 fF: its port net runs from the
last register of a scan chain in the east bypass column (``scan_port_buf_1``,
a BUFx5) to its pin on the south edge, and the model reaches the block's
figure only with that load added. The model treats a port's own wire
differently for a short net and for a long one, so no single rule for the
output capacitance brings both within 1%. The change was not kept; the
views stay as before, and the miss stays open in signoff/pending.

A weakness found on the way
---------------------------

With the 5 fF load, ``scan_out[14]``'s port net reaches a transition of
1,216 ps at the pin at SS, against the 320 ps limit that holds inside the
block: the constraints set no transition limit on output ports, so no
repair saw it, and the command's electrical check on the same database
(worst pin 427.2 ps) did not count it.
A chip top that takes scan_out[14] from the pin gets that slew. The next
run should end each scan chain near its pin, or give the output ports a
transition limit so that the repair buffers their nets.

The early arrival
-----------------

The view has one arc for each output edge. Within one corner the block's
earliest arrival at ``byp_out_data[0]`` is 528.3 ps against 554.1 ps for
the latest, since OpenSTA times the early path with the pins' smaller
capacitances on every net of the clock tree and the data path (for example
3.86 against 4.64 fF at the ``clk_byp`` port). The arcs carry the late
figures, so the view's early arrival is later than the block's by about 5%
at SS. The integration notes already tell the top to keep that margin for
hold or to time the block's netlist.
