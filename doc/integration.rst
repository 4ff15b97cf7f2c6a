=================
Integration notes
=================

``correlator`` is delivered as a flat hard macro with its own supply straps,
in two grades of one layout: 1.2 GHz and 1.0 GHz. The chip picks the grade by
the clock it supplies and the constraints it times the block with; the
layout, the abstract and the timing views are the same for both. Every
figure below comes from run release_2_0 (``make signoff`` from an empty
build folder, then the release sign-off of both grades), whose record is in
``runs/``, unless a section names another run. A second part of the block,
the compact part of release 2.2, is a layout of its own in a smaller die,
also in both grades; the chip takes one part or the other, and section
Compact part gives what differs. Release 2.3 changes both parts in metal only
(run release_2_3): the abstracts are byte-equal to the bases', the clock
tree, pins and supplies are the bases', and the timing views are those of the
changed layouts, so the figures below still hold; what the change adds is in
section Resets.

Grades
======

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Constraints
     - Sign-off configuration
   * - 1.2 GHz
     - 0.833 ns
     - ``constraints/func_1200.sdc``; hand-off ``correlator.sdc``
     - ``signoff/correlator_1200.toml``
   * - 1.0 GHz
     - 1.0 ns
     - ``constraints/func.sdc``; hand-off ``correlator_1000.sdc``
     - ``signoff/correlator.toml``

Both grades share ``constraints/shift.sdc`` for scan shift at 100 MHz, the
ring at 100 MHz, the port budgets of the samples, results and ring in
nanoseconds, and the 1 ns bound on the crossings and resets. Only the scan
ports' budget in mode ``func`` follows the period (half of it, 417 ps or
500 ps). The pass schedule is the same in cycles, so a pass takes 26.7 ns at
1.2 GHz and 32 ns at 1.0 GHz, and the handover search plus four tracking
passes 8.1 us or 9.8 us. The memories' power grows with the clock, so the
chip grid must carry more current at 1.2 GHz (section Supplies).

Views
=====

``make handoff`` (also part of ``make signoff``) writes the views into
``build/flow/handoff/`` from the signed-off layout. The abstract and the two
timing views are also committed in ``views/`` by ``make views``, and sign-off
holds them to the ones just built (check ``rebuilt``), so the committed files
are those of the signed-off layout. The rest is rebuilt and not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``views/correlator.lef``
     - abstract: outline, pins, supply pins and obstructions
   * - ``views/correlator_slow.lib``, ``views/correlator_fast.lib``
     - timing views at SS (0.63 V, 100 C) and FF, for mode ``func`` and mode
       ``shift``, each written in a session with only its own corner loaded
   * - ``build/flow/handoff/correlator.gds``
     - layout, with the kit cells as instances; the memories have no layout
       in the kit and stay empty cells (black boxes) of their own names
   * - ``build/flow/handoff/correlator.v``
     - scan netlist of the final layout
   * - ``build/flow/handoff/correlator.spef``
     - parasitics of the final layout
   * - ``build/flow/handoff/correlator.sdc``
     - constraints of mode ``func`` at 1.2 GHz, as used for the views
   * - ``build/flow/handoff/correlator_1000.sdc``
     - constraints of mode ``func`` at 1.0 GHz

The timing views are written from constraints without ``set_driving_cell``,
because the model would otherwise count the clock port's driver into every
arc. The model writer folds the capture clock's insertion into every setup
arc, which a bound with ``-ignore_clock_latency`` at the chip cannot take back
out. The setup arcs of ``rst_n``, ``ring_rst_n`` and of ``scan_en`` against
``ring_clk``, which only such bounds constrain, are therefore taken from a
second model of the same session with ideal clocks (``flow/bound_arcs.py``),
and carry a comment saying so.

The setup and hold arcs of the inputs already carry the block's derates, late
on the clock tree and early on the data for hold, and the reverse for setup.
The clock-to-output arcs are written at nominal delay and take the derate of
the chip's constraints, so the chip must derate the block's cell delays by
0.95 early and 1.05 late, as ``constraints/func.sdc`` derates the block's
cells. Left at 1.0, the outputs read up to 5% of their clock-to-output time
optimistic. The chip adds its own clock uncertainty, which the arcs do not
hold.

``make check-handoff`` reads the views in a fresh session with only the kit,
places the block in a test outline and checks its pins and metal against
these notes. It times the ports of a top that holds the block against the
budgets below, once with the views and once with the routed netlist and its
parasitics, and refuses any port whose slack from the views exceeds the
block's by more than 2 ps. It then compares the abstract with the GDS shape
by shape: the outline, every pin's name, layer and rectangle against the
GDS's pin shapes and labels, the M9 supply pins against the drawn straps, and
every drawn shape on M1 to M9 against the abstract's pins and obstructions.
Its records are ``runs/handoff_check.rst`` and ``runs/abstract_check.rst``.

Outline and pins
================

The die is 190.296 x 146.880 um (27,950.7 um2), with a core of
188.136 x 144.720 um inside a 1.08 um margin. Signals are routed on M2 to M7.
The abstract blocks M1 to M7 over the whole outline.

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

Every signal port has its own ``BUFx4_ASAP7_75t_L`` buffer inside the block.

Supplies
========

``VDD`` and ``VSS`` are the block's M9 straps, 0.4 um wide, running north to
south over the full core height. Each net's straps repeat every 3.78 um, and
the two nets alternate every 1.89 um. They are the supply pins of the abstract, and the
chip grid must contact them from above, with vias on every strap it crosses.
M8 carries the block's horizontal supply straps, 0.08 um wide, with centre
lines 10.8 um apart from 6.615 um above the die's south edge, alternating
``VDD`` and ``VSS`` and broken around the memories. Under each M9 strap, via
stacks from the rails leave small M8 pads. The abstract shows this M8 metal as
obstructions, and the rest of M8 and M9 is free for the chip.

Fed over all its straps, the block's own static drop at the power workload is
1.20% on ``VDD`` and 1.17% on ``VSS`` at 1.2 GHz (71.5 mW), and 1.02% and
1.00% at 1.0 GHz (60.6 mW), all at the lower corner-turn memory. The 3% limit
per rail covers the block and the chip grid together, so the chip grid's
drop up to the straps must stay within 1.80% for the 1.2 GHz grade and
1.98% for the 1.0 GHz grade. Of the 71.5 mW at 1.2 GHz, 50.4 mW is counted in
the memories: the memories' own typical views at the workload's activity,
with each memory port clocked only in the cycles that access it, and 36.0 mW
added by the specification's fixed figures for each memory at 1.2 GHz (42.5
and 30.0 mW of 60.6 mW at 1.0 GHz).

Clocks
======

``clk`` (1.2 GHz or 1.0 GHz) enters on the south edge and ``ring_clk``
(100 MHz) on the north edge. They are asynchronous to each other. The
insertion delay of ``clk`` to its registers is 262.7 ps at SS and 159.8 ps at FF, and that of
``ring_clk`` 59.5 ps at SS and 36.0 ps at FF. These are mean arrivals at the
registers, and the timing views include them. The skew of ``clk`` is 34.6 ps,
and every register on a port path lies within 22.4 ps of the mean. About 86%
of the registers and every SRAM clock pin sit behind clock gates inside the
block, which take ``scan_en`` as their test enable. The SRAMs are clocked
through spines of their own from the clock port, 75 to 111 ps after the port
at FF and ahead of the registers, which the views also include.

Port budgets are counted from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (ns)
     - Output delay (ns)
   * - ``s_axis_*``
     - func
     - 0.4
     - 0.5
   * - ``m_axis_*``
     - func
     - 0.5
     - 0.5
   * - ``ring_*``
     - func
     - 4.5
     - 4.5
   * - ``scan_*``
     - func, 1.2 GHz
     - 0.417
     - 0.417
   * - ``scan_*``
     - func, 1.0 GHz
     - 0.5
     - 0.5
   * - every port
     - shift
     - 4.5
     - 4.5

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs drive 5 fF. Clock
uncertainty is 30 ps for setup on ``clk``, 300 ps on ``ring_clk`` and 8 ps
for hold on both. The paths between the two clocks are held to 1 ns by
``set_max_delay`` with their hold checks cut.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and may change
at any time. Each reaches only the first of two flops of its own clock, within
1 ns of its pin, and the registers of the domain take the synchronized reset
as a synchronous reset, because the scan flops have no reset pin. A domain
therefore enters reset two of its clock cycles after its pin falls and leaves
it two cycles after the pin rises, and its clock must run in between. Each pin
must stay low for at least two cycles of its clock (2 ns for ``rst_n``, 20 ns
for ``ring_rst_n``). The ring node sees the core leave reset up to four
``ring_clk`` cycles late and answers ERROR until then.

The chip's reset sequence at power-up, for both parts from release 2.3 on:
both clocks run, ``rst_n`` and ``ring_rst_n`` go low together, and both stay
low for at least 3 ``clk`` cycles plus 4 ``ring_clk`` cycles (0.34 us with
``clk`` at 100 ns, 43 ns at the signed-off clocks). The pins may then rise in
either order. The ring node clears a handshake that it powered up holding only
while it sees the core in reset during its own reset, and the figure is the
longest that the core reset takes to reach the ring node through both
synchronizers (Correlator interface, section Reset sequence). A shorter
overlap, such as the reset check's 60 ns and 120 ns with ``clk`` at 100 ns,
can leave the node holding an access that nobody sent.

A ring reset alone no longer takes back an access whose frame was complete:
from release 2.3 on, both parts hand it on to the core, which applies it
exactly once at any ``clk`` period from the grade's period to 100 ns, and
drop its response. Releases up to 2.2 keep that rule only with ``clk`` at its
signed-off period. The memories keep their contents through either reset. What each reset
does alone, and to an access in flight, is described in Correlator interface,
section Resets.

Register ring
=============

Bytes move on ``ring_in_data`` and ``ring_out_data`` with their strobes, one
per ``ring_clk`` cycle, launched and captured on its rising edge. A frame is
seven strobed bytes in consecutive cycles, and frames are separated by at
least one idle cycle. Inputs must arrive within 4.5 ns of the mean clock
arrival and outputs are valid 4.5 ns after it, which leaves 1.0 ns of the
10 ns cycle for the wires between ring nodes. A frame passing through is
delayed by two cycles, and an access for this node takes 21 cycles, counting
the first byte of the request and the last byte of the response, with
``clk`` at either grade's period. A slower ``clk`` lengthens the core's part
of the handshake. The
master keeps one transaction outstanding. The frame format, statuses and
handshake are in Correlator interface, section Register ring.

Result stream and tracking
==========================

The receiver of ``m_axis`` may stall it, and passes wait for result credit
without losing a record. A tracked beam whose tracking pass waits for credit
stays locked, so each of its burst starts is skipped and owes a coast step.
The tracker holds at most 15 owed coasts per beam, so the receiver must not
hold ``m_axis_tready`` low across more than 15 burst starts of such a beam
(Correlator specification, section Tracker). Every skip is reported in the
beam's next header (bit 53), but not how many there were.

A beam that may have passed the limit has lost one burst's step of window
prediction and carrier phase for every skip beyond the fifteenth, and no
register shows it. The host counts the beam's burst starts over the stall
from its own burst timing. When the count can exceed 15, it clears the
beam's TRACK_ENABLE bit, lets the queued tracking pass, its update record
and the owed coasts drain (15 coast steps take under 300 cycles), writes BEAM_DELAY, BEAM_RATE, BEAM_FREQ and BEAM_PHASE from its own
prediction, and sets the bit again. A search over the beam's next window
confirms the new prediction where it is uncertain.

Test
====

In mode ``shift`` both clocks run at 100 MHz and ``scan_en`` is held at 1.
Every port is then held to 4.5 ns of the 10 ns period. Mode ``func`` holds
``scan_en`` at 0. The timing views are of mode ``func`` with ``scan_en``
free, so they also carry the arcs of the scan ports, and they serve mode
``shift`` as well. There are eight chains, from ``scan_in[n]`` to
``scan_out[n]``:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0, 1, 4, 6
     - ``clk``
     - 1,794
     - true
   * - 2
     - ``clk``
     - 1,795
     - inverted
   * - 3, 5
     - ``clk``
     - 1,793
     - inverted
   * - 7
     - ``ring_clk``
     - 149
     - inverted

The scan flops have only an inverted output, so a chain with an odd number of
flops returns its input inverted. The clock gates take ``scan_en`` as their
test enable, so every register shifts. ``make check-scan`` shifts a pattern
through every chain of the routed netlist.

Estimates and omissions
=======================

* The memories have typical views only. Their timing carries twice the
  derate of the cells, and their power is an estimate, so every figure that
  rests on them (memory paths, memory power, the drop) is an estimate.
* The GDS holds no layout for the memories. Sign-off checks their pins
  against their LEF.
* Sign-off runs the DRC deck on 60 of the die's 300 windows, as it samples an
  ASAP7 die.
* The timing views carry one arc for each port and edge. In a top with the
  block's constraints, every port's slack from the views lay within 1.3 ps
  above and 1.9 ps below that of the routed block, at both corners, in both
  modes and with the constraints of either grade (the hand-off checks of run
  release_2_0). The arcs from ideal clocks (``rst_n``, ``ring_rst_n``, and
  ``scan_en`` against ``ring_clk``) are up to 8.8 ps pessimistic, because
  their setup times are those of an ideal clock edge.
* Sign-off counts each budget from the early arrival of a reference register,
  while these notes and the views count from the mean arrival. Sign-off's port
  hold slacks are therefore lower than those of a top that counts from the
  mean, by about 19 ps at FF on ``m_axis_tready`` at release 1.3 (11.4 ps at
  sign-off, 30.1 ps with the routed block in the test top).
* No view of mode ``shift`` is delivered. Holding ``scan_en`` at 1 does not
  switch off the data checks of the scan flops in the timer, and the clock
  passes the clock gates in both modes, so the views of mode ``func`` give
  mode ``shift`` within the same limits.

Compact part
============

The compact part is the same RTL, function, modes and port budgets as
release 2.0's part in a die of 170.262 x 131.490 um (22,387.8 um2), with a
core of 168.102 x 129.330 um 1.08 um inside it. Like release 2.0's part it
is one layout in two grades, closed at 1.2 GHz and signed off at 1.2 GHz and
at 1.0 GHz; the table of section Grades holds for it, with the sign-off
configurations ``signoff/correlator_compact_1200.toml`` and
``signoff/correlator_compact.toml``. Its cell name is ``correlator``, so the
chip's netlist is the same for either part, and its views are files of
their own. Its figures come from run release_2_2.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``views/compact/correlator.lef``
     - abstract
   * - ``views/compact/correlator_slow.lib``,
       ``views/compact/correlator_fast.lib``
     - timing views at SS and FF, written as for release 2.0
   * - ``build/compact/flow/handoff/correlator.gds``, ``correlator.v``,
       ``correlator.spef``
     - layout, scan netlist and parasitics
   * - ``build/compact/flow/handoff/correlator.sdc``,
       ``correlator_1000.sdc``
     - constraints of mode ``func`` at 1.2 GHz, as used for the views, and
       at 1.0 GHz

The abstract's header and pins are byte for byte those of release 2.1's
compact abstract, so a chip floorplan made for release 2.1's compact part
takes this one unchanged. Every signal pin keeps release 2.0's edge, layer
and order along the edge, but not its place: the ``s_axis`` group lies on
the west edge between 62.1 and 69.4 um above the die's south edge, the
``m_axis`` group between 66.3 and 102.3 um on the east edge, the ring group
between 95.3 and 100.4 um on the north edge, and the south pins from 18.2 to
162.0 um. The abstract gives every place; the chip's floorplan must take it
for this part.

``VDD`` and ``VSS`` are the block's M9 straps, 0.4 um wide, running north to
south over the full core height, 89 in all. Each net's straps repeat every
3.788 um, and the two nets alternate every 1.894 um. M8 carries the block's horizontal
supply straps, 0.08 um wide, with centre lines 10.8 um apart from 6.615 um
above the die's south edge, as in release 2.0's part. Fed over all its straps,
the block's own static drop at the power workload is 1.19% on ``VDD`` and
1.18% on ``VSS`` at 1.2 GHz (71.3 mW), so the chip grid's drop up to the
straps must stay within 1.81%, and 1.01% and 1.00% at 1.0 GHz (60.4 mW),
which leaves 1.99%.

The insertion delay of ``clk`` to its registers is 254.1 ps at SS and
153.9 ps at FF, and that of ``ring_clk`` 63.1 ps at SS and 38.1 ps at FF.
These are mean arrivals at the registers, the same at both grades, and the
timing views include them. The skew of ``clk`` is 34.5 ps, and every
register on a port path lies within 17.4 ps of the mean. The memories are
clocked through spines of their own from the clock port, 59 to 82 ps ahead
of the registers' mean at FF.

What the chip supplies differs between the grades only as for release 2.0's
part: ``clk`` at 0.833 ns or 1.0 ns with the port budgets of section Clocks
for that grade (the scan ports' budget in mode ``func`` half the period), the 1 ns bound on the crossings and resets at both, and the
current of the power workload at the chosen grade within the drop budget
above.

The scan chains hold 1,791 to 1,793 flops on ``clk`` (chains 0 to 6) and 149
on ``ring_clk`` (chain 7), so the patterns differ from release 2.0's and
release 2.1's; the chain order and polarity come from the part's netlist.

