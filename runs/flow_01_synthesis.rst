Run flow_01: first synthesis of the full RTL
============================================

This was the first synthesis of every unit together, with ``LANES`` at its
default of 2. It ran ``make synth`` (ORFS synthesis with ``flow/synth.tcl``,
slow corner, LVT, RVT and SLVT, hierarchy kept) on commit 700b456 with the
RTL edits then in the working tree. The unit figures come from
``flow/unit_cells.py`` on Yosys's ``stat -json``.

The netlist holds 246,647 cells, almost five times the planned 51,000 and
well over the 102,000 of the limits, which allow the synthesized netlist 1.5
times that figure. The standard cells cover 30,345 um2, against the 11,000
um2 that the floorplan estimate assumed, so the outline at 48% comes out at
383.6 x 239.8 um instead of about 289 x 181 um.

.. list-table:: Cells by unit, LANES = 2
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - pencil_solver (with path_estimator)
     - 148,458
     - 25,000
   * - aligner
     - 61,554
     - 9,000
   * - cov_engine (two lanes)
     - 24,604
     - 9,000
   * - hop_store
     - 3,811
     - 4,000
   * - bypass_pipe
     - 2,313
     - 3,500
   * - aperture_store
     - 2,109
     - 1,200
   * - result_tx
     - 1,693
     - 500
   * - hop_ingest
     - 796
     - 1,500
   * - reg_block and reg_core_port
     - 716
     - 1,500
   * - stitcher
     - 315
     - 600
   * - mbist
     - 221
     - 1,500
   * - reset synchronizers, top level
     - 57
     -
   * - total
     - 246,647
     - 57,300

Inside the solver, ``path_estimator`` takes 78,299 cells (``path_mac``
20,740, ``path_regfile`` 13,096, four ``path_rotator`` lanes of 6,533) and
``jacobi_core`` 56,748 (two ``jacobi_rotator`` of about 11,500,
``jacobi_vectors`` 13,335, ``jacobi_matrix`` 8,545). In the aligner the
CORDIC pipeline takes 39,571 cells (eight stages of about 4,800) and
``aligner_correlator`` 18,600. One covariance lane is about 10,300 cells, so
each lane that ``LANES`` adds costs that much. The lane rule therefore picks
2, the smallest count, and the design stays far over its planned size; the
solver and the aligner are where it has to come down.

The netlist has 23,213 flops (all DFFHQNx1 in LVT, since DFFHQx4 is barred),
416 clock gates inferred by ``clockgate`` and the RTL's own gates. By cell
count the Vt mix is 15.5% LVT, 53.8% RVT and 30.7% SLVT, inside the 35% SLVT
limit before placement repair.

Synthesis took 16 minutes, 13 of them in ABC on one thread.

Not checked here: timing (the next run places the design), and whether the
inferred gates reach 92% of the core flops.
