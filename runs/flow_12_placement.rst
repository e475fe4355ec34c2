Run flow_12: current RTL to placement
=====================================

Run flow_12 took the RTL of commit 253c8f3 (every change since the freeze)
with the flow of run flow_11 and the 25 um M8/M9 grid through placement.
It decided two things:

* Synthesis counts 219,168 cells; the README's size table is by unit from
  this run, and run flow_13 gave the same count.
* The grid stage's bump report (40 VDD and 40 VSS bumps, each on a crossing
  of its own supply's straps) fed ``make bump-sources``, which wrote the
  sign-off configuration's power sources.

After detailed placement, setup at the slow corner read +1.8 ps for
clk_core with ideal clocks, and ``make early`` on the placed database
passed its groups (lock, placement, exceptions, sdc, constrained) in 830 s.
The tree stage was running when the machine that ran it was replaced; its
databases were lost and the run has no figures after placement. Run
flow_13 repeats it from an empty build folder.
