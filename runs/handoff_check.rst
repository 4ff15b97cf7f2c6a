===================
Hand-off view check
===================

``make check-handoff`` tries the hand-off views as the chip integrator takes
them and holds them to the routed block, and ``make signoff`` runs it after
sign-off. A generated top (``top.v`` in the check's folder) wires every pin of
the block to a top port of the same name. Each corner and mode is timed twice
in that top, in fresh sessions with one corner loaded. The first reads the
kit, the block's LEF and that corner's block Liberty, places the block in an
outline 20 um larger on each side and writes the pins and obstructions as
placed. The second reads the routed netlist ``build/flow/12_eco.v`` as the
instance ``u_block`` with its parasitics (``read_spef -path u_block``). Both
write the worst setup and hold slack of every port bit against every capture
clock.

Both sessions read the same top constraints. The clock enters at the block's
pin, driven like every input by ``BUFx4_ASAP7_75t_L``, and every output drives
5 fF. Clocks and uncertainties come from the delivered ``correlator.sdc``, the
derates from ``constraints/func.sdc`` or ``constraints/shift.sdc`` (0.95 and
1.05 on cells and wires, 0.90 and 1.10 on the memories), and mode ``shift``
runs both clocks at 10 ns with ``scan_en`` held at 1. Budgets come from the
port timing table of Correlator interface and are counted from the mean clock
arrival of the integration notes (229.2 ps at SS and 143.1 ps at FF for
``clk``, 62.4 ps and 37.5 ps for ``ring_clk``), so an input budget of 400 ps is
an input delay of 629.2 ps at SS. Every slack on either side must meet its
budget, and every check that the block makes must also be made by the views.
The views of mode ``func`` serve both modes.

The check also confirms that the delivered GDS is the layout that sign-off
hashed, and that the insertion delays in the notes are sign-off's within
0.5 ps.

Allowance
=========

A view may give a port at most 2 ps more slack than the routed block gives it
in the same top (``HANDOFF_ALLOWANCE``). The allowance was set from the views'
own tables, before the comparison that judges them was run.

The views' tables are indexed at slews of 0, 5, 10, 20, 40, 80, 160 and
319 ps and at loads of 0.1, 2.88 or 5.76, 11.5 fF and up. At the top, every
input and both clocks are driven by ``BUFx4_ASAP7_75t_L``, whose slew into a
pin of the block lies between 5 and 20 ps, and every output drives 5 fF. The
timer interpolates linearly between two grid points, which errs by at most
f''h²/8 over an interval of width h. The second differences of the views'
tables over the intervals that hold these slews and loads give at most
0.14 ps for a setup or hold check and 0.71 ps for a clock-to-output arc (at
SS, on ``s_axis_tready``).

A port's slack also holds the delay of the driver at the top, which sees the
pin capacitance of the view in place of the port's wire and the input buffer
of the block. The two differ by less than 0.2 fF, and ``BUFx4_ASAP7_75t_L``
takes 1.6 ps per fF at SS, so the driver adds at most 0.3 ps. The sum, 1.0 ps,
is doubled for the curvature that a second difference over the grid does not
see.

Before the allowance was written, one port had been timed both ways in an
exploratory session (``m_axis_tready`` hold at FF, 36.2 ps from the views and
36.4 ps from the block). No other comparison had been run.

Result
======

The run recorded here is release_1_0. It uses the layout of run
release_rebuild (commit b64d15c) and its sign-off (verdict PASS), with the
views that ``make handoff`` rebuilt from that layout, which ``make views``
copied into ``views/``. The whole check took about 15 s. The check was run
again on the layout of release 1.1 in run release_1_1, with the allowance
unchanged, and passed; its figures are in ``runs/release_1_1.rst``.

.. code-block:: text

   handoff prepare: 19 ports, 0 failures
   handoff check: passed

Every pin lies on the edge and layer that the integration notes give, and the
abstract's supply pins and obstructions are as before. All 173 signal bits
are compared at both corners and in both modes, and every one meets its
budget on both sides.

Model against the block
=======================

The table gives, for each group, the range of the views' slack less the
block's over the group's bits and capture clocks, in ps. A positive value is
optimism of the views. Mode ``shift`` gives the same figures on every row but
one, because holding ``scan_en`` at 1 turns off none of these paths in the
timer. ``scan_en`` itself is constant in mode ``shift`` and is compared in mode
``func`` only, so the scan inputs' setup in mode ``shift`` ranges from +0.19
to +0.46 ps at SS and from +0.21 to +0.52 ps at FF. ``report.txt`` in the
check's folder lists every port name on its own.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Bits
     - SS
     - FF
   * - ``s_axis_*`` in
     - setup
     - 68
     - +0.11 to +0.20
     - +0.13 to +0.24
   * - ``s_axis_*`` in
     - hold
     - 68
     - -0.36 to -0.29
     - -0.38 to -0.31
   * - ``s_axis_tready``
     - setup
     - 1
     - -1.17
     - -1.09
   * - ``s_axis_tready``
     - hold
     - 1
     - +0.40
     - +0.48
   * - ``m_axis_tready``
     - setup
     - 1
     - +0.19
     - +0.22
   * - ``m_axis_tready``
     - hold
     - 1
     - -0.34
     - -0.37
   * - ``m_axis_*`` out
     - setup
     - 66
     - -1.12 to -0.73
     - -0.99 to -0.78
   * - ``m_axis_*`` out
     - hold
     - 66
     - +0.46 to +0.53
     - +0.53 to +0.62
   * - ``ring_*`` in
     - setup
     - 9
     - +0.44 to +0.47
     - +0.49 to +0.53
   * - ``ring_*`` in
     - hold
     - 9
     - -0.73 to -0.71
     - -0.78 to -0.75
   * - ``ring_*`` out
     - setup
     - 9
     - -1.20 to -1.14
     - -1.22 to -1.20
   * - ``ring_*`` out
     - hold
     - 9
     - +0.77 to +0.80
     - +0.88 to +0.90
   * - ``scan_en``, ``scan_in``
     - setup
     - 9
     - -5.34 to +0.46
     - -5.66 to +0.52
   * - ``scan_en``, ``scan_in``
     - hold
     - 9
     - -0.73 to -0.34
     - -0.77 to -0.36
   * - ``scan_out``
     - setup
     - 8
     - -1.15 to -1.03
     - -1.23 to -0.82
   * - ``scan_out``
     - hold
     - 8
     - +0.51 to +0.79
     - +0.57 to +0.89
   * - ``rst_n``, ``ring_rst_n``
     - setup (bound)
     - 2
     - -6.27 to -3.09
     - -8.60 to -3.36

The views are at most 0.90 ps optimistic (``ring_out_data[7]`` hold at FF).
Outside the bounds, they are at most 1.23 ps pessimistic (``scan_out[7]``
setup at FF). The bounds on the resets and on ``scan_en`` against ``ring_clk``
are 3.1 to 8.6 ps pessimistic. ``s_axis_tdata`` and ``s_axis_tuser`` are
compared bit by bit for setup as for hold.

Cause and fix
=============

The earlier record compared the views with sign-off's port slacks and found
them up to 27.3 ps more optimistic on every input's hold. Timed in the same
top, the views give every input 0.29 to 0.78 ps less hold slack than the
routed block, so the difference lay in how sign-off counts the budget. A
one-corner session on the routed netlist with ``constraints/func.sdc``, as
sign-off reads it, gives ``m_axis_tready`` 21.9 ps of hold at FF. Sign-off's
own report gives 19.8 ps, and the 2.1 ps between the two was not traced. The
input delay starts at the early arrival of the reference register, 128.8 ps,
which lies behind a clock gate, and no reconvergence credit is given for the
tree that the reference and the capturing register share. The top counts the
budget from the mean arrival, 143.1 ps, as the notes give it.

.. code-block:: text

   sign-off constraints, block alone, FF
   128.78  ^ u_lag_array.g_lag[10].g_high.u_slice.imag_sum[1]$_DFF_P_/CLK
   128.78  ^ input external delay
   144.58  ^ u_result_stream.m_axis_tvalid$_SDFFE_PP0P_/CLK
     0.00    clock reconvergence pessimism
    21.87    slack (MET)

   top, routed block
   143.10  ^ input external delay
   144.31  ^ u_block/u_result_stream.m_axis_tvalid$_SDFFE_PP0P_/CLK
    36.42    slack (MET)

   top, views
    97.04    library hold time
    36.05    slack (MET)

The views fold the clock tree and the derates into their arcs as follows.

* A setup or hold check holds the capture clock's insertion, derated late for
  hold and early for setup, with the data path derated the other way. The
  block gives ``m_axis_tready`` at FF 141.84 ps of late clock, 6.92 ps of hold
  time and 52.08 ps of early data, a constraint of 96.68 ps against the view's
  97.04 ps. Without the derates it would be 87.2 ps. The top does not derate a
  check again.
* A clock-to-output arc holds the launching clock's insertion and the path to
  the pin at nominal delay, and takes the top's derate. ``s_axis_tready`` at
  FF is 309.78 ps in the view, 325.27 ps with the top's 1.05, and 324.18 ps in
  the block.
* No port arc holds a clock path shared by launch and capture, because one of
  the two lies at the top, so no reconvergence credit enters an arc. Both
  sides report 0.00 ps of it at the top.

The one optimism lay in the bounds with ``-ignore_clock_latency`` on ``rst_n``
and ``ring_rst_n``, and on ``scan_en`` against ``ring_clk``. The model writer
folds the capture clock's insertion into these setup arcs too, and at the top
the bound cannot take it back out, as it is no longer a clock latency. The
views of run release_rebuild, as committed before this run, were refused
(``HANDOFF_SLOW_LIB`` and ``HANDOFF_FAST_LIB`` set to them):

.. code-block:: text

   FAIL func SS rst_n setup: the views give 902.57 ps, the block 700.02 ps, 202.55 ps optimistic against 2 ps allowed
   FAIL func FF rst_n setup: the views give 948.12 ps, the block 821.14 ps, 126.98 ps optimistic against 2 ps allowed
   (the same for ring_rst_n and scan_en, and for mode shift)
   handoff check: failed, 10 faults

``flow/views.tcl`` now writes a second model in the same session after taking
the clocks back to ideal, and ``flow/bound_arcs.py`` moves the setup arcs of
the pins and clocks that such bounds alone constrain from that model into the
view, with their table templates under new names. It finds those pairs in the
session's own constraints and stops on any bound it cannot read or that keeps
clock latency.

.. list-table::
   :header-rows: 1

   * - Bound
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``rst_n``
     - +202.55
     - -6.27
     - +126.98
     - -3.36
   * - ``ring_rst_n``
     - +52.83
     - -3.09
     - +32.10
     - -8.60
   * - ``scan_en`` to ``ring_clk``
     - +53.14
     - -5.34
     - +32.11
     - -5.66

What the bounds keep is pessimism from the ideal clock edge. The reset
synchronizer's first flop has a setup time of 20.65 ps against an ideal edge
and 12.14 ps against the propagated clock at FF, and the routed block timed
with ideal clocks gives ``ring_rst_n`` 920.41 ps against the view's 920.32 ps.

A view of mode ``shift``, written once from ``constraints/shift.sdc`` without
its drivers, differed from the view of mode ``func`` only by the arcs of
``scan_en`` and by at most 0.27 ps on the clock tree's latency. With the views
of mode ``func`` the mode ``shift`` comparison passes as above, so no view of
mode ``shift`` is built.

Bad inputs
==========

``make check-handoff-bad-timing`` shortens the hold check of ``m_axis_tready``
in a copy of the FF view by 10 ps and runs the same check on it, which refuses
that port alone:

.. code-block:: text

   FAIL func FF m_axis_tready hold: the views give 46.05 ps, the block 36.42 ps, 9.63 ps optimistic against 2 ps allowed
   FAIL shift FF m_axis_tready hold: the views give 46.05 ps, the block 36.42 ps, 9.63 ps optimistic against 2 ps allowed
   handoff check: failed, 2 faults
   check-handoff-bad-timing: the optimistic hold check was found, as it must be

``make check-handoff-bad`` still mirrors ``s_axis_tvalid`` onto the east edge
in a copy of the LEF, which the pin check refuses:

.. code-block:: text

   FAIL pin s_axis_tvalid: east edge on M4, expected west edge on M4
   handoff check: failed, 1 faults
   check-handoff-bad: the moved pin was found, as it must be

The new parts were also each tried once on a broken input by hand. A copy of
``constraints/shift.sdc`` with ``clk`` at 5 ns was refused by the preparation
(``FAIL clk: period 5000.0 ps in mode shift, 10000 ps in the delivered
constraints and the notes``). Timing files without ``s_axis_tuser`` were
refused (``FAIL shift: s_axis_tuser is compared at no corner``), as was one
without the hold of ``s_axis_tuser[1]``. ``flow/bound_arcs.py`` stopped on a
bound without ``-ignore_clock_latency`` and on a table whose template was
missing.

Not checked
===========

* The block side reads the routed netlist in a hierarchy, and the timer joins
  none of the 175 port nets' resistors to the top's drivers (STA-3192), so
  their wire delay is left out on that side. Each is under 230 ohm and
  0.9 fF, so the product stays under 0.2 ps (``ring_clk``).
* Only the slews and loads of this top are tried. A chip clock or driver with
  slews far from 5 to 20 ps reads other parts of the tables, whose
  interpolation was not compared.
* The clock-to-output arcs are right only under a chip derate of 0.95 and
  1.05 on the block's cell, as the integration notes ask. With none, the
  outputs read up to 5% of their clock-to-output time optimistic, which this
  check does not try.
* ``scan_en`` is timed in mode ``func`` only, since mode ``shift`` holds it
  constant. The resets' hold and the hold between the clocks are cut by the
  constraints on both sides and not compared.
* Sign-off's port slacks still count from its reference register, and the
  notes give the difference for hold.
* The GDS is read only for its hash in the timing part. ``make
  check-abstract``, which check-handoff runs last, compares it with the
  abstract shape by shape (``runs/abstract_check.rst``). The scan netlist is
  not used.
