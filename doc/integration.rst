=================
Integration notes
=================

``correlator`` is delivered as a flat hard macro with its own supply straps.
The chip integrator receives the views below, built by ``make handoff`` (also
part of ``make signoff``) from the signed-off layout. They are not kept in the
repository and are rebuilt from it.

Views
=====

.. list-table::
   :header-rows: 1

   * - File in ``build/flow/handoff/``
     - Contents
   * - ``correlator.gds``
     - layout, with the kit cells as instances; the memories have no layout
       in the kit and stay empty cells (black boxes) of their own names
   * - ``correlator.lef``
     - abstract: outline, pins and obstructions
   * - ``correlator_slow.lib``, ``correlator_fast.lib``
     - timing views at SS 0.63 V 100 C and FF, each written in a session with
       only its own corner loaded
   * - ``correlator.v``
     - scan netlist of the final layout
   * - ``correlator.spef``
     - parasitics of the final layout
   * - ``correlator.sdc``
     - constraints of mode ``func`` as used for the views

The memories have typical views only, so every figure that rests on them
(memory paths, memory power) is an estimate.

Outline and pins
================

The die is 190.296 x 146.880 um (27,950.7 um2), with a core of
188.136 x 144.720 um inside a 1.08 um margin. Signals are routed on M1 to M7
and the supply grid uses M8 and M9, so the whole outline is an obstruction up
to M9.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata``, ``s_axis_tuser``
   * - east
     - M4
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``, ``m_axis_tlast``
   * - north
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data``, ``ring_in_strobe``,
       ``ring_out_data``, ``ring_out_strobe``
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

Every signal port has its own buffer inside the block.

Supplies
========

``VDD`` and ``VSS`` are the block's M9 straps, 0.4 um wide, running north to
south over the full core height and alternating at a 3.78 um pitch (7.56 um
between straps of one net). The chip grid must contact these straps. Fed over
all its straps, the block's own static drop at the power workload is 1.39% on
``VDD`` and 1.36% on ``VSS`` (83.8 mW, of which 61.7 mW in the memories). The
3% limit per rail covers the block and the chip grid together, so the chip
grid's drop up to the straps must stay within 1.6%.

Clocks, resets and timing
=========================

``clk`` (1.0 GHz) enters on the south edge and ``ring_clk`` (100 MHz) on the
north edge. They are asynchronous to each other. The insertion delay of
``clk`` to its registers is 220 ps at SS and 136 ps at FF, with 13.5 ps of
skew, and that of ``ring_clk`` 61 ps at SS and 37 ps at FF. The timing views
include these delays.

Port budgets are counted from the mean clock arrival at the registers:
400 ps of input delay on ``s_axis_*``, 500 ps on ``m_axis_*`` in both
directions, and 4.5 ns on ``ring_*``, with ``BUFx4_ASAP7_75t_L`` drivers and
5 fF loads. The paths between the two clocks and from the reset ports are held
to 1 ns by ``set_max_delay`` with their hold checks cut. ``rst_n`` and
``ring_rst_n`` may be asserted at any time; each is synchronized in its own
domain, so the domain leaves reset two of its clock cycles after the pin rises.
What each reset does alone is described in Correlator interface.

Test
====

In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` is held at 1. All
ports are then held to 4.5 ns of the 10 ns period. There are eight chains, from
``scan_in[n]`` to ``scan_out[n]``:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0, 1, 4, 6
     - ``clk``
     - 1,775
     - inverted
   * - 2
     - ``clk``
     - 1,776
     - true
   * - 3, 5
     - ``clk``
     - 1,774
     - true
   * - 7
     - ``ring_clk``
     - 146
     - true

The scan flops have only an inverted output, so a chain with an odd number of
flops returns its input inverted. The clock gates take ``scan_en`` as their
test enable, so every register shifts. In mode ``func`` ``scan_en`` must be
held at 0.
