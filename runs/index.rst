Flow runs
=========

One row for each run of the flow. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, the 10% SRAM derate and ideal clocks until the tree is
built. Area is the standard cell area from the run's own report.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - cells
     - WNS clk_core (ps)
     - WNS clk_byp (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`flow_01_synthesis`
     - synthesis
     - 246,647
     - not timed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 30,345
