Run flow_09: static IR drop on the busiest windows
==================================================

The first run of ``make check-ir-windows`` (commit a21212c) on the routed
database, final netlist and extracted SPEF of run flow_09, with the
full-load activity that ``power-workloads`` had simulated on that netlist.
The check fails. VDD drops 7.45% and 10.16% of the supply in the two
windows, against the specification's 3%, and VSS stays at 2.39%. The
sign-off command's own ir check had passed the same database at 0.964%
(6.75 mV), but at the average power of the whole workload run and, since
its configuration names no sources, with each rail fed over its M9 block
pins. The check took 14 min 21 s with at most four threads.

Windows and corner
------------------

The workload VCD covers one set period, 15,978 cycles. Of the 15,722
window starts, 2,715 fall in the alignment class and 8,812 in the solver
class. The report lists the candidates (power before the 1.25 scale, mW;
everything with the SRAMs in it is an estimate):

::

   window             cycles pin toggles  TT cells  FF cells  SS cells   FF dyn.  SRAMs in use  FF total
   alignment_1     986-1242     20122926    37.671    48.883    37.731    48.207   21.0      5    69.883
   alignment_2     630-886      19941509    37.691    48.895    37.780    48.217   21.0      5    69.895
   alignment_3    1291-1547     19923766    37.431    48.566    37.550    47.888   24.8      6    73.366  chosen
   solver_1       3831-4087     21879831    36.816    48.393    37.109    47.716    5.8      1    54.193  chosen
   solver_2       4777-5033     21679459    36.491    47.943    36.815    47.267    5.8      1    53.743
   solver_3       4428-4684     21088409    35.914    47.176    36.401    46.501    5.8      1    52.976
   solver_4       2765-3021     16109080    29.155    37.989    30.655    37.310   13.4      3    51.389

The alignment window (cycles 1,291 to 1,547 of the period) has the aperture
pair and hop SRAMs 3 to 6 in use, and the solver window (3,831 to 4,087)
only aperture SRAM 0. The cell power of the busiest windows is about 1.4
times the 26.6 mW averaged over the period at TT.

FF has the highest power in every candidate. Dynamic power is 97% of the
cell power at TT, and at 0.77 V it rises from 36.35 to 47.89 mW in the
alignment window. The FF library is characterized at 0 C, so its leakage
is lower than at TT (0.68 against 1.08 mW). At SS, 0.63 V and 100 C,
leakage is 6.7 times that at TT (7.17 mW), but dynamic power falls to
30.38 mW, so SS ends level with TT (37.55 against 37.43 mW).

Drop
----

From the report, at FF with every instance at 1.25 times its window power.
Every drop figure here and below rests on the SRAM figures and is an
estimate.

::

   window        net   power mW  drop mV  drop % limit %  result worst terminal (x, y um)
   alignment_3   VDD     91.708    57.37   7.450     3.0  FAIL   clkbuf_4_2__f_u_cov_engine/gated_clk (349.2720, 72.6300)
   alignment_3   VSS     91.708    18.43   2.394     3.0  PASS   clkbuf_leaf_18_u_cov_engine/gated_clk (328.0500, 84.7800)
   solver_1      VDD     67.741    78.25  10.163     3.0  FAIL   u_pencil_solver/u_jacobi/g_rotator[0].u_rotator/_39719_ (20.0070, 21.3300)
   solver_1      VSS     67.741    18.17   2.360     3.0  PASS   clkbuf_2_2__f_u_pencil_solver/u_jacobi/g_rotator[0].u_rotator/_19746_ (37.6380, 35.1000)
   RESULT FAIL

Cause
-----

The VDD drop never falls below 15.3 mV in the alignment window (11.9 mV in
the solver window), and its lowest values lie at the VDD M8/M9 crossings,
while VSS falls to 0.1 mV at its bumps. The bump list of the power grid
stage puts a bump on every M9 strap 12.5 um above the strap's lower end and
then every 50 um.
The VSS M8 straps lie at y = 14.66 um plus multiples of 50 um, so every VSS
bump sits on a VSS M8/M9 crossing. The VDD M8 straps lie half a pitch
higher, at y = 39.66 um plus multiples of 50 um, so every VDD bump is 25 um
of 1.6 um wide M9 from the nearest crossing. That is about 5.6 ohm in
series with each of the 35 VDD bumps, which carry about 3.4 mA each in the
alignment window.

The solver window's worst point lies at (20.0, 21.3) um, where the rotator
cells sit. VSS has M9 and M8 straps at x = 14.66 um and y = 14.66 um right
there, but the nearest VDD straps are at x = 39.66 um and y = 39.66 um.

We ran the rail analysis once more on a copy of the bump list with every
VDD bump moved 25 um north onto the VDD crossings. The seven bumps past
the top of the straps were dropped, which leaves 28:

.. list-table::
   :header-rows: 1

   * - VDD drop at FF
     - bumps of the list (35)
     - VDD bumps on the VDD crossings (28)
   * - alignment window
     - 57.37 mV, 7.450%
     - 23.71 mV, 3.079%
   * - solver window
     - 78.25 mV, 10.163%
     - 26.82 mV, 3.483%

Moving the bumps alone leaves both windows above the limit, the solver
window most, so the grid also needs VDD straps near the west and south
edges. Both changes belong to the power grid stage and were not made here.
With the extraction
rules' M1 and M2 resistances in place of the platform's RC script (31.3 and
29.7 ohm/um against 70.4 and 46.2), the moved bumps gave 3.409% in the
solver window, so the rail resistance is not the main cause.

Other corners
-------------

The check analyses FF only. A trial of the rail script at SS (0.63 V) on
the same two windows gave a larger share of the supply on both rails,
although the power is lower, because the current is the power over
0.63 V and the limit is a share of 0.63 V:

.. list-table::
   :header-rows: 1

   * - window
     - power at SS times 1.25 (mW, estimate)
     - VDD drop
     - VSS drop
   * - alignment
     - 77.938
     - 56.90 mV, 9.031%
     - 16.22 mV, 2.574%
   * - solver
     - 53.638
     - 65.58 mV, 10.410%
     - 15.60 mV, 2.476%

At SS the alignment window's worst VDD point moves to the hop SRAM 6
corner at (209.0, 209.8) um. The SRAM figures stay the same at every
corner, so their share of the current grows at SS. The highest-power corner is therefore not the corner of the
largest share, and the check should judge SS as well. This is open.

Bad input
---------

``make check-ir-windows-bad`` removed the 15 VDD and 20 VSS bumps east of
x = 189.66 um, which left 20 of each. The script exited with status 1, and
VSS failed in both windows (195.35 mV or 25.370% in the alignment window,
133.74 mV or 17.369% in the solver window). VDD rose to 31.283% and 22.067%. The bad run took
15 min 0 s.

Not checked
-----------

Dynamic drop, electromigration, the bumps' and the package's resistance
and the current spread inside the macros are not judged. The 4 mW and
0.2 mW SRAM figures rest on no characterized SRAM. The activity comes from
a zero-delay simulation without glitches, and the bypass bus carries no
traffic. Only the two chosen windows got a drop analysis, all windows are
256 cycles long, and the grid resistances are the platform's, not the
sign-off command's.
