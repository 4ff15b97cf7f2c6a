============
routed_first
============

The first run of the whole design from detailed placement to a filled,
streamed layout and a whole sign-off, with the clock tree, routing, fill and
ECO stages. It started from commit 0310452, with the layout stages from the
clock tree on not yet committed. The synthesized netlist has 51,740 cells
(12,570 registers).

Timing was met in both modes at every corner, and the clock tree passed. The
layout itself failed on three faults of the floorplan and supply grid, and
the ports had no buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock tree (estimate)
     - 276.8 to 285.9 ps at the slow corner, skew 9.1 ps, 499 buffers
   * - hold buffers from the tree stage
     - 8,186
   * - global route
     - 20.6% of the tracks, no overflow after three extra rounds
   * - router violations after the ECO
     - 1,457
   * - setup slack, sign-off (func, SS / TT / FF)
     - +50.9 / +166.8 / +231.0 ps
   * - hold slack, sign-off (func, SS / TT / FF)
     - +29.9 / +21.1 / +12.5 ps
   * - clock latency, skew, worst port register
     - 253.6 ps, 14.6 ps, 10.1 ps from the mean (SS)
   * - clock slew at typical
     - 36.9 ps
   * - cell area, utilization
     - 9,982.9 um2, 52.5%
   * - wire length
     - 408,804 um

Failures
--------

The router left 1,450 violations, and the ECO's route 1,457. Sign-off found
the same faults:

.. code-block:: text

    FAIL  drc          3 of 5 items passed
            fail rule/M8.S.1: 130 of 'Min. spacing between two M8' edges ... at (101.05, 17.30) ...
            fail rule/V8.S.1-2: 130 of 'Min. spacing between V8 : 57.nm' at (154.03, 71.33) ...
    FAIL  routing      4 of 11 items passed
            fail rules/Metal_Spacing/M4: 371 ... VDD and memory_clock_73804 at 136.624 135.636 um ...
            fail rules/Short/M4: 156 ... VDD and net12330 at 136.624 115.692 um ...
            fail rules/Lef58EolKeepOut/M4: 135 ...
    FAIL  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to net12330 to net13718 to net3645, VSS to net12313 ...
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 53 ports meet logic with no buffer or pad between: s_axis_tdata[10] ...

Supply grid (V8 and M8)
  Every V8 fault lay between the stack of a rail and the M8-to-M9 via of an
  M8 strap, 0.015 um apart where 0.057 um is needed. The strap was meant to
  lie midway between two rails, but pdngen takes ``-offset`` as the strap's
  centre line, while the offset was computed for its lower edge, so each
  strap sat half its width too low. The offset is now the centre line, which
  leaves 0.095 um between the cuts.

Pins of the bin memories (M4)
  All the M4 faults lay on the west edge of the two bin memories, at
  x = 136.6 um. An M5 track ran over that column of pins, and the router
  dropped vias onto them whose M4 pads came too near the macro's M4
  obstruction. No other macro had a track over its pins. The floorplan script
  now moves a macro east by whole sites until no M5 track crosses its pins,
  which put the bin memories at x = 136.674 um. The two LVS shorts were the
  same faults.

Stacked macros (M4)
  With the two faults above mended, three remained where macros abut in a
  column: the wire to the lowest pin of banks 2 and 3 came too near the
  supply stripe at the top of the macro below, and the obstructions of the
  two corner-turn memories stood 0.032 um apart, under the 0.072 um that wide
  metal needs. Stacked macros now stand ``MACRO_STACK_GAP`` (0.096 um, two M4
  tracks) apart.

Port buffers
  Sign-off wants a buffer between each port and the logic. The clock tree
  stage now puts a ``BUFx4_ASAP7_75t_L`` on each port (89 inputs and 84
  outputs) and keeps them with ``set_dont_touch``.

With the three layout fixes, a trial route of the same netlist ended with no
violations, against 1,450 here.

Also failing, outside the layout
  The bench runs ``test=ring_reset`` and ``test=core_reset`` fail on the RTL
  as well as on both netlists, so bench, coverage, mutants and gatesim fail.
  Power and IR drop could not be judged, because every bench case runs
  ``ring_clk`` at 2 ns (5 ns in ``replica_load``), faster than the 10 ns that
  sign-off holds it to. The 81 clock and reset crossings had no entry in the
  sign-off configuration. ``runs/signoff.csv`` has no recorded run yet.
