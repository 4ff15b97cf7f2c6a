=======================
Abstract against layout
=======================

The chip is routed against the block's LEF abstract but takes the block's GDS
to DRC and LVS, so the two views must describe the same metal.
``make check-abstract`` compares the delivered LEF (``HANDOFF_LEF``) with the
delivered GDS shape by shape, with ``flow/check_abstract.py`` on KLayout's
Python module. Every LEF value is first checked on the LEF's own grid
(1/1000 um) and then taken to the GDS unit (0.25 nm, 4000 to the micron), so
every comparison is between integers. Layer numbers come from the LEF/DEF
layer map of the platform's ``asap7.lyt``, the map the layout was streamed
with: metal on datatype 0, pin shapes on 251, pin labels on 2 and the die area
on 235/0.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Outline
     - The LEF ``SIZE``, with ``ORIGIN`` and the ``FOREIGN`` offset at 0 0,
       equals the one die area box of the GDS top cell, and the top cell's
       extent lies inside it.
   * - Pins
     - Every LEF pin rectangle equals a pin shape of the top cell on the same
       layer, of the same net where the shape carries a net name, and is
       covered by drawn metal. Every pin has a label of its own name on one of
       its rectangles. Every pin shape and label of the top cell lies on a LEF
       pin of the same name.
   * - M9 straps
     - The drawn M9 shapes of the top cell are exactly the ``VDD`` and ``VSS``
       pin rectangles, each drawn on its pin's net.
   * - M8 and M9
     - The GDS, flattened through every cell (the via stacks' pads included)
       and on every datatype, lies inside the LEF's pins and obstructions on
       the layer.
   * - M1 to M7
     - The LEF obstructions alone cover the outline, and the flattened GDS lies
       inside them.

The LEF reader takes only the statements that the abstract is written with
(units, one macro with its class, origin, size, pins, ports and obstructions
of ``LAYER`` and ``RECT``). Any other statement, a missing file, a GDS that
cannot be read, a LEF without ``END LIBRARY`` and a metal layer that is empty
in either view end in a ``FAIL`` line and a non-zero exit. The last line is
``abstract check: passed`` or ``abstract check: failed``.

Result
======

``make check-abstract`` on the hand-off views of run release_rebuild
(``build/flow/handoff``) passed in 77 s on one thread, with 1.4 GB at most.
The delivered LEF is byte for byte ``views/correlator.lef``, and the same
check on that file passed too.

.. code-block:: text

   outline: LEF 190.296 x 146.88 um, GDS die area (0 0 190.296 146.88), GDS extent (0 0 190.296 146.88)
   pins: 177 LEF pins with 275 shapes, GDS 275 pin shapes and 177 labels, 0 LEF pin areas without drawn metal
   supply: 2 pins (VDD, VSS) with 100 M9 shapes, GDS 100 drawn straps of which 100 carry a net name
   obstructions on LVTN, LVTP, SLVTN, SLVTP are not routing layers and are not compared
   M1: GDS 1832109 shapes, LEF 1 obstruction shapes, 0 um2 outside the abstract
   M2: GDS 829021 shapes, LEF 1 obstruction shapes, 0 um2 outside the abstract
   M3: GDS 583280 shapes, LEF 1 obstruction shapes, 0 um2 outside the abstract
   M4: GDS 244799 shapes, LEF 1 obstruction shapes, 0 um2 outside the abstract
   M5: GDS 175103 shapes, LEF 1 obstruction shapes, 0 um2 outside the abstract
   M6: GDS 122817 shapes, LEF 1 obstruction shapes, 0 um2 outside the abstract
   M7: GDS 70498 shapes, LEF 1 obstruction shapes, 0 um2 outside the abstract
   M8: GDS 74135 shapes, LEF 24604 obstruction shapes, 0 um2 outside the abstract
   M9: GDS 25268 shapes, LEF 0 obstruction shapes, 0 um2 outside the abstract
   abstract check: passed

The 175 signal pins are 136 on M4 and 39 on M5, each one rectangle with one
label. The GDS has one label for each supply net, ``VDD`` at (3.715, 73.44)
and ``VSS`` at (1.825, 73.44), each on a strap of its own net. Every drawn
strap also carries its net's name as a property, which agrees with the LEF
pin it equals. M9 has no obstruction because every M9 shape of the GDS, the
via pads too, lies inside the supply pins.

Bad input
=========

``make check-abstract-bad`` writes a copy of the LEF with ``s_axis_tvalid``
one M4 track (0.048 um) higher and passes only if the comparison refuses it
with a ``FAIL`` line naming that pin and exit status 1. It passed:

.. code-block:: text

   move-pin: s_axis_tvalid moved 0.0 0.048 um on M4
   FAIL pin s_axis_tvalid: LEF M4 (0 96.144 0.084 96.168) has no equal GDS pin shape
   FAIL pin s_axis_tvalid: no GDS label of its name lies on any of its LEF shapes
   FAIL pin s_axis_tvalid: GDS pin shape M4 (0 96.096 0.084 96.12) is not in the LEF
   FAIL pin s_axis_tvalid: GDS label at M4 (0.042 96.108) is not on a LEF shape of pin s_axis_tvalid
   FAIL pin s_axis_tvalid: LEF M4 (0 96.144 0.084 96.168) is not drawn in GDS metal at (0 96.144 0.084 96.168)
   abstract check: failed
   check-abstract-bad: the moved pin was found, as it must be

Edited copies of the views were also given to the script directly, outside
the make targets, and each was refused with exit status 1. The table gives
the first ``FAIL`` line of each.

.. list-table::
   :header-rows: 1

   * - Copy
     - First line
   * - one M8 strap obstruction removed
     - ``FAIL M8: 1 GDS areas (5.4752 um2) lie outside the LEF's pins and
       obstructions: (1.625 49.775 70.065 49.855)``
   * - M3 obstruction 0.48 um short
     - ``FAIL M3: the LEF leaves 91.34208 um2 of the outline open, first at
       (0 146.4 190.296 146.88)``
   * - ``SIZE`` one M4 track taller
     - ``FAIL outline: LEF SIZE (0 0 190.296 146.928) but the GDS die area is
       (0 0 190.296 146.88)``
   * - one ``VDD`` rectangle removed
     - ``FAIL pin VDD: GDS pin shape M9 (188.735 1.071 189.135 145.809) is not
       in the LEF``
   * - pin ``clk`` renamed ``clock``
     - ``FAIL pin clock: the GDS pin shape at M5 (48.192 0 48.216 0.084) is of
       net clk``
   * - ``clk`` rectangle off the LEF grid (48.1925)
     - ``FAIL pin clk: line 19 is off the LEF's 1/1000 um grid``
   * - a ``PROPERTY`` statement in the macro
     - ``FAIL input: unparsed_property.lef:13: unparsed statement 'PROPERTY
       LEF58_CLASS "BLOCK"'``
   * - a ``POLYGON`` among the obstructions
     - ``FAIL input: polygon_obs.lef:1552: unparsed statement 'POLYGON 0 0 1 0
       1 1 0 1'``
   * - LEF cut in half, LEF without ``END LIBRARY``
     - ``FAIL input: truncated.lef: ends inside a statement``, ``FAIL input:
       no_end_library.lef: no END LIBRARY``
   * - GDS missing, GDS cut after 5,000 bytes
     - ``FAIL input: ... does not exist``, ``FAIL input: ... is unreadable``
   * - GDS without the ``VSS`` label and with a 0.1 um M8 square at (100, 100)
     - ``FAIL pin VSS: no GDS label of its name lies on any of its LEF
       shapes``, then ``FAIL M8: 1 GDS areas (0.01 um2) lie outside the LEF's
       pins and obstructions``

Not compared
============

The cut layers (V1 to V9) are not compared, because the abstract has no cut
geometry. The obstructions on LVTN, LVTP, SLVTN and SLVTP are listed and
skipped. Pin shapes and labels inside the cells' own layouts are not block pins
and are not compared; only the top cell's are. An obstruction over an area
that the GDS leaves empty is allowed and not measured, so a LEF that blocks
more than is drawn still passes. Pin direction and use are read but compared
only to find the supply pins. A nonzero ``ORIGIN`` or ``FOREIGN`` offset is
refused rather than handled.
