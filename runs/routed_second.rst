=============
routed_second
=============

The second routed run, with the fixes of routed_first: the M8 straps midway
between two rails, the bin memories clear of the M5 tracks, a gap of two M4
tracks between stacked macros, and a buffer on every port. It started from
commit ddc8361, with the layout stages from the clock tree on not yet
committed, on the same synthesized netlist as routed_first (51,740 cells).

Both the router and sign-off found no violation, and timing was met in both
modes at every corner. The verdict failed only on power and IR drop, which
need a workload with ``ring_clk`` at 10 ns, and on the record of figures,
which no run had yet written.

Macro places
------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - capture bank 0
     - MY
     - 1.080, 103.776
   * - capture bank 1
     - MY
     - 1.080, 1.104
   * - capture bank 2
     - R0
     - 72.846, 103.776
   * - capture bank 3
     - R0
     - 72.846, 61.680
   * - replica store
     - R0
     - 72.846, 19.584
   * - corner turn, lower
     - MY
     - 89.566, 103.776
   * - corner turn, upper
     - MY
     - 89.566, 75.648
   * - bins 0
     - R0
     - 136.674, 103.776
   * - bins 1
     - R0
     - 136.674, 70.080

Clock tree
----------

The trees were built with M5 wire estimates, a ``BUFx16f`` root and
``BUFx4``, ``BUFx8`` and ``BUFx12f`` buffers, all LVT like the flops. The
``clk`` tree has 410 buffers in up to six levels. The memories' clock pins
were taken off before the tree was built, and each memory then hangs on the
nearest leaf net of its own clock through a ``BUFx4`` placed beside that
leaf's driver. In a first trial of the stage the memories were joined to a
leaf directly, and the 50 um wire to bins 0 made that leaf's registers 93 ps
later than the mean. ``-max_skew`` is 30 ps, which keeps every register within 50 ps
of the mean (5% of the period) at each corner with room for routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage (estimate)
     - Routed (extracted)
     - Sign-off
   * - ``clk`` latency, SS
     - 243.0 to 252.6 ps
     - 209.7 to 224.0 ps (mean 218.6)
     - mean 220.9 ps
   * - ``clk`` latency, FF
     -
     - 126.4 to 141.0 ps (mean 134.7)
     - mean 136.7 ps
   * - skew
     - 9.5 ps
     - 14.3 ps
     - 14.3 ps
   * - worst register from the mean
     -
     - 8.9 ps
     - 7.9 ps
   * - clock slew
     - 59.5 ps (SS)
     -
     - 41.2 ps (TT)

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - clock tree (estimate)
     - +18.8 ps
     - 0
     - +15 ps margin kept
     - 8,297 hold buffers
   * - global route
     - 0
     - 0
     - 0
     - 20.5% of tracks; 8 gcell edges over the adjusted capacity, all with free tracks
   * - detailed route (extracted)
     - 0
     - 0
     - -28.8 ps, TNS -437.3 ps
     - no router violation
   * - ECO (extracted)
     - 0
     - 0
     - 0
     - 4,332 cells new or changed, 7,382 nets routed again, no violation

Sign-off's slack, in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (func)
     - Hold (func)
     - Setup (shift)
   * - SS
     - +73.7 ps
     - +26.8 ps
     - +688.1 ps
   * - TT
     - +179.3 ps
     - +19.3 ps
     -
   * - FF
     - +237.9 ps
     - +11.7 ps
     -

.. list-table::
   :header-rows: 1

   * - Figure
     - routed_first
     - routed_second
   * - router violations (sign-off)
     - 676
     - 0
   * - deck violations (60 of 300 windows)
     - 260
     - 0
   * - LVS shorts
     - 2
     - 0
   * - ports without a buffer
     - 53
     - 0
   * - cell area
     - 9,982.9 um2
     - 10,014.8 um2
   * - utilization
     - 52.5%
     - 52.6%
   * - wire length
     - 408,804 um
     - 405,479 um

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    8 of 8 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  power        3 of 4 items passed
            fail period/ring_clk: the workload case=workload16 runs ring_clk at 2 ns, and the mode func signs it off at 10 ns ...
    ERROR ir           0 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for correlator: run once with --record, and commit it
    SIGNOFF FAIL correlator (not signed off): 26 passed; failed: power, ir, record

The project's own checks passed on this layout: the floorplan check, the
clock report, the scan shift of all eight chains and the four-state reset
check.

A second sign-off of the same layout, with ``--record``, wrote the 17 main
figures to ``runs/signoff.csv``. With power and IR drop listed as pending, its
verdict was SIGNOFF OPEN (26 passed, record not compared).

Open
----

Power and IR drop are unchecked. Every bench case takes the ring clock's
period from its case file, 2 ns in the workload, and sign-off holds the
workload to the 10 ns of mode ``func``. The drop that the specification
budgets (18.9 mV a rail) is therefore not measured yet.

The fakeram views are typical only, so every path through a memory is an
estimate, and DRC ran on 60 of the die's 300 windows.

.. image:: routed_second.png
   :width: 600
