LANES from the first synthesis
==============================

``LANES`` is the covariance lane count from 2 to 4 whose synthesized block
comes nearest the planned 51,000 cells. The first synthesis of the whole
block (run flow_01, LANES = 2) gave 246,647 cells. The covariance engine
was synthesized alone for each lane count with the same ASAP7 mapping
(``tests/unit/cov/synth.sh``), and the block total for 3 and 4 lanes is that
run's total with the engine's difference added.

======= ====================== ================== ==============================
LANES   covariance cycles      cov_engine cells   block cells
======= ====================== ================== ==============================
2       15,927                 23,141             246,647 (flow_01, measured)
3       10,623                 29,529             about 253,000 (derived)
4       7,971                  33,977             about 257,500 (derived)
======= ====================== ================== ==============================

Every count is far over 51,000, and two lanes is the nearest, so ``LANES``
stays 2. The size is then set by the aligner, the Jacobi solver and the path
estimator, not by the lanes. The plan's size is corrected with the function
kept, as it allows when two lanes are still well over. The cell bar of the
limits (1.5 times 102,000 for the synthesized netlist) is still missed, and
the figure stands in signoff/pending.

The covariance cycle counts are 31,824 / LANES + 15, measured in the
covariance unit test.
