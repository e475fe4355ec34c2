Run time of make signoff
========================

``make signoff`` from an empty build folder runs every flow stage to the
GDS, the command's whole run, and the project's own checks on the final
database. It has not yet been run in one piece; this record adds up the
times measured on run flow_19 and its ECO, stage by stage, to see what
dominates. Flow stages ran on 8 threads (14 for the routers), from the
write times of each stage's database and the tools' own elapsed times.

Flow stages
-----------

The figures come from the runs' records and logs; where a stage shared
the machine with another run (run flow_19's tree stage overlapped run
flow_18's), the record's own figure is used and not the write times.

================================== ======== =====================================
stage                              minutes  source
================================== ======== =====================================
synthesis                          8 to 15  runs flow_15 and flow_06
floorplan, grid, scan swap         0.5      runs flow_15 and flow_17
global placement                   23 to 24 runs flow_15 and flow_17
detailed placement                 2.5 to 3 runs flow_15 and flow_17
scan stitching                     3        runs flow_15 and flow_17
tree, taps and repair              28       run flow_19
pin access and global route        25       run flow_19
repair and swap on global routes   52 to 62 runs flow_19 and flow_20
detailed route                     50.5     run flow_19
ECO: extraction                    1.5      run flow_19's ECO
ECO: repair and full global route  30       run flow_19's ECO, fourth attempt
ECO: detailed route                44       run flow_19's ECO, fourth attempt
ECO: extraction                    1.5      run flow_19's ECO
ECO: leakage swap                  21       run flow_19's ECO
ECO: router markers                18       run flow_19's ECO
final database and extraction      6.5      run flow_19's ECO
GDS                                0.5      run flow_19's ECO
================================== ======== =====================================

Checks
------

================================== ======== =====================================
part                               minutes  source
================================== ======== =====================================
the command, whole run             198      run flow_09 (8 jobs; clocks 174 min,
                                            constrained 139 min, routing 198 on
                                            an unfinished route)
the command, whole run             188.5    run flow_19 after its ECO (10 jobs;
                                            clocks, sdc, constrained and
                                            exceptions ended at 168 min,
                                            routing at 188)
the command, routing, drc, lvs     46       run flow_19 before its ECO (5 jobs)
the command, the other layout and  61       run flow_19 before its ECO (8 jobs)
timing groups
views                              34.6     run flow_19 after its ECO (3 threads)
power of the three workloads       28.8     run flow_19 after its ECO (3 threads)
static IR on the busiest windows   16.5     run flow_19 after its ECO (3 threads)
clock structure                    5.6      run flow_19 after its ECO (3 threads)
bypass segments                    5.6      run flow_19 after its ECO (3 threads)
clock gates, SLVT share, four-     2        run flow_19 after its ECO
state checks, SRAM enables
================================== ======== =====================================

Sum and what dominates
----------------------

The flow alone comes to about 5.6 hours (334 minutes with synthesis at 15
and the repair on global routes at 62). The command's whole run adds about
three more (188.5 minutes on this run), most of it the clock and constraint audits of each mode
and corner, which run one after another; the own checks add about 1.6
hours when they run after the command, as make signoff ran them until
this record. That is about 10.5 hours against the seven allowed for a rebuild
from an empty build folder, so the release cannot yet be rebuilt in
time. The largest parts are the command's audits, the
repair and swap on global routes (52 to 62 minutes), the two detailed
routes (50.5 and 44 minutes), the ECO's repair and full global route (30
minutes) and the tree (28 minutes). Without weakening a check, the
closing run can save most by needing one detailed route instead of two
(a route that meets timing needs no ECO reroute). make signoff now runs
the own checks beside the command, 3 threads each, since the command's
audits leave most cores idle (on this run the own checks ran so, beside
the command, and took about 1.7 hours); that takes about 1.6 hours off,
to about nine, which is not yet timed in one piece.

Run flow_21
-----------

Run flow_21 rebuilt the flow from an empty build folder on a new machine,
8 threads (14 for the router), with nothing else running but its own
probes and one CI run beside the repair stage. From the write times of
each stage's database and log: synthesis 11 minutes (19:39 to 19:50
UTC), floorplan, grid and scan swap under a minute each, global
placement 23, detailed
placement and stitching 8, the tree with its repair 24, pin access and
global route 21, repair on global routes 56, detailed route 54. That is
about 3.4 hours to the routed database; run flow_19's stages add up to
about 3.6. In a later session its ECO ran (``make eco NUM_CORES=8``,
runs/flow_21_eco.rst) in 111 minutes: extraction 2, repair and full
global route 21, detailed route 56 (48 min 57 s in the router),
extraction 3, leakage swap 28, router markers under a minute (there were
none); the final stage took 8 minutes (04:45 to 04:54 UTC with its
reports). The command's whole run, started by ``make signoff`` at about
04:56 UTC with 10 jobs beside the own checks (3 threads each), took
14,121 s (3 h 55 min; ir and macros ended at 13,041 s, routing last);
the own checks took from 04:56 to about 07:20 (the IR windows check alone
20 minutes), and the target as a whole 4 h 05 min 30 s from the ECO's
database. The command's run alone is now the largest part of make
signoff: with the flow's 3.4 hours to the route and the ECO's 1.9, the
whole comes to about 9.5 hours.

Run flow_22
-----------

The second ECO on run flow_21's routed database (runs/flow_22_eco.rst),
8 threads and 14 for the routers, ran its sessions by hand from 10:59 to
13:06 UTC, 127 minutes: repair and full global route 46 (21 in the first
ECO; the hold repair to a 25 ps margin inserted 17,639 buffers), detailed
route 57 (49 min 47 s in the router), extraction 2, leakage swap 21.5,
router markers under a minute; the final stage 7.5 minutes and the GDS
under a minute. With the flow's 3.4 hours to the route that is about 5.7
hours before any check.

Runs flow_23 and flow_24
------------------------

The fix stage (``make fix``) adds to the flow after the ECO. On run
flow_22's ECO database (runs/flow_23_fix.rst), 8 threads and 14 for the
router, from 17:11 to 18:52 UTC: extraction 2 minutes, repair and
legalization 10, a pin access call that the committed stage no longer
makes 7, the detailed route 58 (its own pin access of every cell
included), the marker stage under a minute; then extraction 2.5 and the
flavour swap 7 minutes (run flow_24, 20:43 to 20:54), and the final stage
8. The stage therefore comes to about 80 minutes as committed, and the
flow before any check to about 7 hours (3.4 to the route, 2.1 for the
ECO, 1.3 for the fix stage, the final stage and the GDS). With the
command's whole run of about four hours beside the own checks, ``make
signoff`` from an empty build folder now adds up to about 11 hours
against the seven allowed. A route that needs no full ECO reroute would
take out the ECO's two hours; the fix stage on its own, run directly on
the route, is the next thing to try.
