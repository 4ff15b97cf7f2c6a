=====
masks
=====

Release 1.4 changes the block in metal only, so the masks of release 1.3
below the first metal must be reused as they are. ``make masks`` compares
the release 1.3 stream (``MASKS_BASE``, by default ``build/flow/12_eco.gds``)
with the changed one (``MASKS_CHANGED``, by default
``build/flow/13_metal_eco.gds``) layer by layer and writes its report to
``MASKS_REPORT`` (by default ``build/flow/reports/masks.txt``).

``flow/mask_xor.py`` reads both streams with KLayout's Python module and
XORs each GDS layer and datatype as a hierarchical (deep) region, which
keeps the hierarchy of the cells and takes about three minutes on the full
layout. For each
layer the report gives the XOR area in um2, the number of XOR polygons and
the number of labels (text and position) found in one stream only. A layer
differs when any of the three is not zero. The report lists every layer of
either stream, the ones that differ and the ones that don't, and the highest
metal or via layer that differs.

Layer classes
=============

Each layer number takes its class from the kit's files: the layer properties
and the LEF/DEF layer map of the ASAP7 KLayout technology, and the order of
the layers in the tech LEF. Every datatype of a number (drawing, pin, label)
has the number's class.

.. list-table::
   :header-rows: 1

   * - Class
     - GDS layers
     - Reason
   * - front end
     - 1 well, 2 fin, 3 P_SUB, 7 Gate, 8 Dummy, 10 GCut, 11 Active, 12
       Nselect, 13 Pselect, 16 LIG, 17 LISD, 18 V0, 29 V0 label, 88 SDT, 97
       SLVT, 98 LVT, 99 SRAMDRC, 110 SRAMVT
     - named in the layer properties and not part of the metal stack, that
       is below M1, the first routing layer of the tech LEF
   * - metal stack
     - 19 M1, 21 V1, 20 M2, 25 V2, 30 M3, 35 V3, 40 M4, 45 V4, 50 M5, 55 V5,
       60 M6, 65 V6, 70 M7, 75 V7, 80 M8, 85 V8, 90 M9, 95 V9
     - routing and cut layers of the tech LEF from M1 up, numbered by the
       layer map
   * - marker
     - 100 BOUNDARY, 101 TEXT, 235 DIEAREA
     - in the layer map with no layer of the tech LEF behind them; no mask
       is made from them

The check fails when a front-end layer differs, when a stream holds a layer
number that the kit's files don't name, and when a stream can't be read or
lacks the cell ``correlator``. The highest metal or via layer that differs
is reported against the goal that nothing above M4 changes (``--goal M4``);
that goal is judged with the release and does not fail the check.

Runs
====

``make masks-bad THREADS=4`` on commit 39567c8 ran the check three times on
the release 1.3 stream, whose SHA-256 is the ``79e8eb78...`` of the release
1.3 digests, given by its absolute path. Each copy was written by ``mask_xor.py --add`` from that stream
with one rectangle of 0.2 x 0.1 um at (0.2, 0.2) um, in the die's corner
outside the core, where neither layer has shapes.

.. list-table::
   :header-rows: 1

   * - Streams
     - Layers that differ
     - Result
     - Run time
   * - release 1.3 against itself
     - none of 42
     - ``masks: passed``
     - 165 s
   * - against the copy with an M2 rectangle
     - 20/0 M2 drawing, 0.0200 um2, 1 polygon; highest M2
     - ``masks: passed``
     - 197 s
   * - against the copy with a gate rectangle
     - 7/0 Gate drawing, 0.0200 um2, 1 polygon
     - ``FAIL front-end layer 7/0 (Gate drawing) differs``, ``masks: failed``
     - 199 s

.. code-block:: text

    20/0     M2 drawing         metal           0.0200         1       0  differs
    differ: 20/0 M2 drawing
    highest metal or via layer that differs: M2; layers above M4 that differ: none
    masks: 1 of 42 layers differ, 0 faults, 197 s

The whole target took 9 minutes 30 seconds, with the two copies. The
hierarchical operations ran on about one core, although four threads were
given, and the same comparison took 165 to 205 seconds over the runs made.
``make masks THREADS=4`` on commit c8f1f7f, on the same stream and the M2
copy with its report in a folder of its own, gave the same table in 194
seconds.

The default streams are targets of the flow's stream rule, so make streams
``12_eco.gds`` again from the routed DEF when the stream script is newer than
the stream. A first ``masks-bad`` run, with the default base, did so; the new
stream had the release's digest. Absolute paths in ``MASKS_BASE`` and
``MASKS_CHANGED`` take the files as they are.

Not run: the check on the changed stream of release 1.4, which the change
stage has not yet written. The memories have no layout in the stream and
stay black boxes, so a change inside them is not seen. Labels are compared
by text and position only.
