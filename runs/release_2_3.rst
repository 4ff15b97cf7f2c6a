===========
release_2_3
===========

Release 2.3 makes the ring reset rule of Correlator interface hold at every
``clk`` period from the grade's period to 100 ns, with ``ring_clk`` at 10 ns,
as a change in metal only on the released base layers of both parts: release
2.0's part and the compact part of release 2.2. An access whose frame was
complete when the synchronized ring reset arrives is handed on to the core
and applied exactly once, and its response is dropped. The RTL change and
the bench changes that test it are one patch, ``eco/ring_reset.patch``,
applied to a copy of the frozen design; the frozen RTL, bench and cases are
those of release 2.2, and ``make`` still rebuilds both bases bit for bit.
The change has four sign-off configurations of its own:
``signoff/correlator_eco_1200.toml`` and ``signoff/correlator_eco.toml`` for
release 2.0's part, ``signoff/correlator_compact_eco_1200.toml`` and
``signoff/correlator_compact_eco.toml`` for the compact part.

Two builds of the release commit a4dbc58 from empty build folders on clean
clones:

* ``make signoff`` with no settings (8 threads), which built both parts:
  each base was held to its release's digests before the change (release
  2.0's and release 2.2's tables passed), and the change's four sign-offs
  gave SIGNOFF PASS, ``signoff/correlator_eco_1200.toml``,
  ``signoff/correlator_eco.toml``, ``signoff/correlator_compact_eco_1200.toml``
  and ``signoff/correlator_compact_eco.toml``, 31 passed each, ``record``
  among them. Every project check of each part passed on the changed
  layout: floorplan, clocks, scan (8 chains), the reset check on the copy's
  RTL, the routed netlist EQUIVALENT to the copy's RTL, SRAM arrivals, the
  hand-off check at both grades with the abstract check, spares, outline,
  SLVT, the compact part's maps and their bad case, masks, spares-bad,
  eco-cones, and the four-state run with its bad case. ``make
  check-digests`` then matched ``runs/release_2_3_digests.txt`` and
  ``runs/release_2_3_compact_digests.txt``. 71 minutes 34 seconds, half of
  it beside the second build.
* the flow alone at 6 threads (``make check-digests THREADS=6``, then the
  same with ``PART=compact``): the bases matched their releases' tables and
  the changed layouts matched release 2.3's, in 9 minutes 16 seconds. The
  release sign-off followed on that build (``make signoff
  SIGNOFF_FLAGS=--release THREADS=6``): SIGNOFF PASS of the four
  configurations with the release bars, 31 passed each, every project check
  of both changed layouts passed again, and ``make check-digests`` matched
  both tables again. 78 minutes 2 seconds, beside the first build.

The figures come from a build in the working folder whose layout inputs equal
the release commit's, run by ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF
PASS of the four configurations, 30 passed each, and every project check but
the routed equivalence of release 2.0's part, which ended undecided before
its hints were changed and passed when run again. All three builds gave the
same digests of the changed layouts, DEF and GDS: 92fe779a... and 35a0d517...
for release 2.0's part, b9f74747... and 082c643d... for the compact part.
CI (``.ci/run`` on a clean clone of a4dbc58 with an empty HOME) passed: 25
steps passed, 0 failed, in 12 minutes 3 seconds, beside the second build.

The failing test
================

With ``clk`` at 30 ns or 40 ns the frozen RTL loses a complete REPLICA_DATA
write when a ring reset follows at once, because the synchronized ring reset
lowers the request before the core has sampled it (Correlator verification,
section Ring reset rule at any core clock). The change's bench holds the new
rule in the run ``+test=ring_reset,core_reset`` at the run's own period and
at 30, 40 and 100 ns. On the frozen RTL it fails at both grades' periods
(``make bench-ring-reset-frozen``, which runs the simulator on the frozen
RTL's files with the copy's bench, ``+test=ring_reset,core_reset`` and
``+period_ns=1.0``, then ``+period_ns=0.833``):

.. code-block:: text

   clk 1.0 ns: BENCH FAIL (38 errors)
   clk 0.833 ns: BENCH FAIL (38 errors)
   ERROR clk 1.000 ns, 7-byte REPLICA_DATA frame, ring_rst_n low from byte 6 for 1 cycles:
       replica address went from 0xe0 to 0xe0, expected 0xe1
   ERROR clk 30.000 ns, 7-byte REPLICA_DATA frame, ring_rst_n low from byte 6 for 1 cycles:
       6 bytes came out after the synchronized ring reset
   ERROR clk 30.000 ns, 7-byte REPLICA_DATA frame, ring_rst_n low from byte 6 for 1 cycles,
       request while held: register 0x05 reads 0x00000bad, expected 0x00001357
   ERROR clk 30.000 ns, 7-byte REPLICA_DATA frame, ring_rst_n low from byte 6 for 60 cycles:
       replica address went from 0xfd to 0xfd, expected 0xfe
   ERROR clk 40.000 ns, 7-byte REPLICA_DATA frame, ring_rst_n low from byte 6 for 1 cycles:
       frame 00000bad058100 came out before the access at the bound

The patch
=========

The patch is ``eco/ring_reset_gates.v``: 16 gates of the spare kinds and one
spare flop, the same in both parts, because the ring node's nets have the
same names in both and every net it reads is routed on M4 and below in both.
It reads the state and request registers, the synchronized ring reset, the
synchronized core reset and acknowledge, and the three registers' old D nets,
and takes over the D pins of ``state[0]``, ``state[1]`` and ``request``. The
flop holds ``response_dropped``, the one register that the RTL adds.
``make eco-cones`` traced the three D pins in the base, patched and changed
netlists: each cone of the patched and changed netlists reads the same
registers, with ``response_dropped`` in the one and the taken spare flop in
the other.

.. list-table::
   :header-rows: 1

   * - Kind
     - Gates
     - Release 2.0's part (group: gates)
     - Compact part (group: gates)
   * - NAND2x1
     - 4
     - 62: 2, 63: 2
     - 54: 2, 55: 2
   * - NOR2x1
     - 3
     - 62: 2, 63: 1
     - 54: 1, 55: 2
   * - AO22x1
     - 3
     - 52, 62, 63
     - 54, 55, 56
   * - AO32x1
     - 2
     - 62, 63
     - 54, 55
   * - INVx1
     - 2
     - 62: 2
     - 54, 55
   * - AOI21x1
     - 1
     - 62
     - 55
   * - XOR2x1
     - 1
     - 62
     - 54
   * - SDFHx1 on ``ring_clk``
     - 1
     - ``spare_62_1``, 9.5 um from the registers it drives
     - ``spare_55_1``, 1.8 um from them

The stage takes the flop only among free spare flops clocked from a leaf
buffer of ``ring_clk``'s tree through no clock gate and tied at D; each part
has three, at 9.5, 21.1 and 26.8 um (release 2.0's part) and 1.8, 18.3 and
37.2 um (compact part) from the ring node's registers. Only the flop's D pin
and its output net move; its clock (``clknet_leaf_0_ring_clk`` in release
2.0's part), scan enable and scan input stay, and ``make spares`` holds it
to them. ``make spares-bad`` refuses the list with the flop written as a
gate and with a gate written as a flop, and a copy whose patch flop was moved
to the nearest free ``clk`` spare flop (``spare_62_2``, ``spare_55_2``) with
``FAIL used spare spare_62_2 is clocked from clk, not from ring_clk as
listed``.

Routing and masks
=================

33 nets gained or lost a pin in each part: the 16 gate outputs, the flop's D
and output nets, the inputs read, the three registers' old D nets, and the
tie nets of the groups that gave a cell. They were routed on M2 to M4 in a
session from the DEF in which every other net is special, and their wiring
was copied back into the patched layout. Their wire grew from 55.2 to
416.9 um in release 2.0's part and from 52.3 to 177.7 um in the compact part.
``make masks`` compared each base's GDS with the changed one layer by layer:
M2, V1, V2, M3, V3 and M4 differ, and no front-end layer and no layer above
M4 (release 2.0's part in 329 s).

Frozen check
============

Sign-off's ``frozen`` check compared each changed layout with its base's
routed DEF, the file held to the release digest. All 18 items passed in all
four configurations with 0 changes: base layers (the same cells in the same
places, fill included), pins, pin order, outline, ports, clock tree, and the
wires and vias of V4 to M9 and the pad layer. The figures were 0 cells added,
removed, resized or moved and 33 nets rerouted in each part.

Paths through the patch
=======================

The stage times the changed layout on its extracted wires and stops if setup
at SS is negative or hold at FF is under the flow's 5 ps margin on a path
through a patch gate. Neither happened, so no spare buffer or hold cell was
taken. The worst paths through the patch (flow's timing, ``ring_clk`` at
10 ns):

.. list-table::
   :header-rows: 1

   * - Part
     - Check
     - Path
     - Slack (ps)
   * - release 2.0's part
     - setup, SS
     - ``state[0]`` to ``state[1]``
     - +9,122.0
   * - release 2.0's part
     - hold, FF
     - ``state[1]`` to ``spare_62_1``
     - +25.3
   * - release 2.0's part
     - hold, FF
     - synchronized core reset to ``state[1]``
     - +63.3
   * - compact part
     - setup, SS
     - ``state[0]`` to ``state[0]``
     - +9,241.3
   * - compact part
     - hold, FF
     - ``state[1]`` to ``spare_55_1``
     - +28.7
   * - compact part
     - hold, FF
     - ``spare_55_1`` to ``state[1]``
     - +54.7

Four-state run
==============

``make check-power-on`` runs each changed routed netlist from unknown
registers with ``clk`` at 100 ns and ``ring_clk`` at 10 ns, both resets low
from the start and released at 340 ns (3 ``clk`` plus 4 ``ring_clk``
cycles). It passed on both parts: every checked flip-flop known, the ring
node's request never raised, the register file's handshake idle. With the
reset check's lengths (``rst_n`` to 60 ns, ``ring_rst_n`` to 120 ns)
``make check-power-on-bad`` was refused, as it must be:

.. code-block:: text

   power-on: request FAIL, unknown in 334 of 334 samples, first at 662.5 ns
   power-on: handshake FAIL, state x1, ring_ack x in 365 of 375 samples, first at 352.5 ns

The same runs showed that ``rst_n`` must be held as long: with
``ring_rst_n`` at 340 ns and ``rst_n`` released at 60, 100 or 140 ns the
handshake fails, and from 160 ns it passes. The stated sequence therefore
holds both resets low together for 3 ``clk`` plus 4 ``ring_clk`` cycles.

Before and after
================

Each base's figures are those of its release (runs release_2_0 and
release_2_2, the same layouts held to their digests); the changed layouts'
come from the change's configurations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0's part, base
     - changed
     - Compact part, base
     - changed
   * - setup at SS, 1.2 GHz
     - +33.4 ps
     - +33.4 ps
     - +22.2 ps
     - +22.2 ps
   * - setup at SS, 1.0 GHz
     - +38.0 ps
     - +38.0 ps
     - +42.9 ps
     - +42.4 ps
   * - hold at FF (both grades)
     - +5.1 ps
     - +5.1 ps
     - +6.1 ps
     - +6.1 ps
   * - power, 1.2 GHz
     - 71.544 mW
     - 71.544 mW
     - 71.338 mW
     - 71.339 mW
   * - power, 1.0 GHz
     - 60.559 mW
     - 60.559 mW
     - 60.379 mW
     - 60.380 mW
   * - IR drop VDD / VSS, 1.2 GHz
     - 1.20% / 1.17%
     - 1.20% / 1.17%
     - 1.19% / 1.18%
     - 1.19% / 1.18%
   * - IR drop VDD / VSS, 1.0 GHz
     - 1.02% / 1.00%
     - 1.02% / 1.00%
     - 1.01% / 1.00%
     - 1.01% / 1.00%
   * - port register skew (all registers)
     - 22.4 ps (34.6 ps)
     - 22.4 ps (34.6 ps)
     - 17.4 ps (34.5 ps)
     - 17.4 ps (34.5 ps)
   * - hold buffers, register to register / in all
     - 494 / 581
     - 494 / 581, none added
     - 465 / 531
     - 465 / 531, none added
   * - wire length
     - 370,887 um
     - 371,249 um
     - 340,788 um
     - 340,913 um
   * - spares used
     - none
     - 16 gates, 1 flop
     - none
     - 16 gates, 1 flop
   * - spare flops free on ``clk`` / ``ring_clk``
     - 133 / 3
     - 133 / 2
     - 117 / 3
     - 117 / 2
   * - reach as placed, ``clk`` / ``ring_clk``
     - 18.1 / 17.4 um
     - 18.1 / 17.4 um
     - 17.6 / 14.9 um
     - 17.6 / 14.9 um
   * - reach to free spares, ``clk`` / ``ring_clk``
     - 18.1 / 17.4 um
     - 28.2 / 38.7 um (38 and 136 registers beyond 20 um)
     - 17.6 / 14.9 um
     - 32.4 / 26.6 um (52 and 32 beyond)

The compact part's worst setup path at 1.0 GHz is, at the base and after the
change, ``scan_en`` into the ring node's ``forward_frame`` register; it lost
0.5 ps, and it ends among the cells whose wires the change added. The other
figures moved by less than their last digit. The reach as placed
is the limit's figure and is unchanged, since the change moves no spare;
the reach to the spares that are still free is given beside it and is not
judged. The groups that gave a cell (52, 62 and 63, and 54, 55 and 56) no
longer hold every kind and leave the group figure.



Pictures
========

The changed layouts with the taken spares ringed in blue: release 2.0's part
(``release_2_3.png``) and the compact part (``release_2_3_compact.png``). In
both the patch lies at the north edge, beside the ring node and the ring
pins.

.. image:: release_2_3.png
   :width: 360

.. image:: release_2_3_compact.png
   :width: 320

What failed, and what went unchecked
====================================

* The first routed equivalence proof of release 2.0's changed layout ended
  INCONCLUSIVE (exit 2, "no relation between the registers was found") with
  the stages of the copy's synthesis as hints. So did proofs against the
  copy's synthesized netlist, against the frozen RTL (where a difference
  exists and was not found either), with the changed flop renamed, and with
  both resets named (budget used up after 1,355 s). The copy's RTL against
  the copy's synthesized netlist was EQUIVALENT. With the stages of both
  syntheses as hints, the base's leading on to the layout, the proof of
  each changed layout was EQUIVALENT in about three minutes, and ``make
  equivalence-routed`` now lists both.
* The first four-state runs failed on ``scan_out`` on every routed netlist,
  the bases included: with ``scan_en`` low each bit follows the last flop of
  its chain, a data register without reset on most chains. ``scan_out`` is
  no longer an item of the run.
* Not checked by the four-state run: the 10,746 flip-flops of registers that
  have no reset in the RTL, 236 flip-flops of five struct registers reset in
  some members only, any clock phase but one (both clocks start low), and
  traffic after the resets.
* The copy's bench sees the core's applying nothing under a core reset only
  through the registers' reset values, not in the replica store, and checks
  the bound of the next frame at the bound only. Its older reset-offset loop,
  run by hand at ``clk`` 100 ns, reads inside the bound and fails; sign-off
  does not run that loop there.
* The stage's hold repair with spare buffers and hold cells was not
  exercised: the paths through the patch met the 5 ps margin as routed (by
  20.3 and 23.7 ps), so the stage took no spare for repair.
* Two free spare flops remain on ``ring_clk`` in each part, and the reach to
  a free one is 38.7 um and 26.6 um.
* ``make spares-bad`` covers the used flop's clock, its chain and its
  listing as flop or gate; the other new rules (clock gate, leaf buffer, scan
  enable, scan successor, patch loads) were each seen failing once on an
  edited table, by hand, and are not in the target. The broken copy that
  takes a ``clk`` flop keeps the old wiring of the moved pins.
* Releases 1.0 to 1.4 and 2.1 were not rebuilt at this release.

