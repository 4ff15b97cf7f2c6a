====
Runs
====

Each row is one run of the layout flow. Figures are at the slow corner (SS,
0.63 V, 100 C) with 5% derate, 10% on the memories and 30 ps setup
uncertainty. Before the clock tree the clocks are ideal and parasitics are
estimated from placement. The memory views are typical only, so every figure
that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - placed_first
     - 58ac984
     - detailed placement
     - 0 (worst slack +57.4)
     - 0
     - not run
     - 6 (trial global route)
     - not run
     - 9,150
     - placed_first.rst
