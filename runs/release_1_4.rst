===========
release_1_4
===========

Two builds of commit 37c0ec5, each from an empty build folder on a clean
clone: ``make signoff SIGNOFF_FLAGS=--record THREADS=6``, then ``make digests
THREADS=6``; and ``make signoff SIGNOFF_FLAGS=--record`` at make's default of
8 threads, then ``make digests``. The second started 14 minutes after the
first, on the same machine, so that the two sign-off runs did not overlap.
Each build synthesized, placed, routed and finished release 1.3's layout,
held it to release 1.3's digests, applied the patch to a copy and
synthesized it, ran the change stage, wrote the hand-off views of the changed
layout, ran the change's whole sign-off, recorded its figures and ran the
project's own checks on the changed layout, ``make spares`` and ``make
masks`` among them: the first in 31 minutes 15 seconds, the second in 31
minutes 32 seconds. A third build, of the records commit 6c0e5bf (which adds this record, the
change's figures in ``runs/signoff.csv`` and the digest table to 37c0ec5),
ran ``make signoff`` with no settings at all from an empty build folder, then
``make check-digests``: it held the rebuilt base to release 1.3's digests,
gave SIGNOFF PASS (31 passed, ``record`` among them, against the committed
figures), passed every project check, in 33 minutes 8 seconds, and matched
the four digests of ``runs/release_1_4_digests.txt``.

This is release 1.4 of the block: the search setup check of the Correlator
interface (section Registers) made in metal only on release 1.3's base
layers. ``rtl/``, the flow and the test cases are release 1.3's; the RTL,
model, bench and case changes are ``eco/search_setup.patch``, and the change
is the stage ``13_metal_eco`` (``flow/13_metal_eco.tcl``,
``flow/eco_route.tcl``, ``flow/eco_finish.tcl``).

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  lock         1 of 1 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  coverage     7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    8 of 8 items passed
    PASS  frozen       18 of 18 items passed
    PASS  macros       19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS correlator_eco: 30 passed; not applicable: antenna, levels, faults, record
    floorplan check: passed (0 failures)
    clock report: passed (0 failures)
    SCAN PASS: 8 chains
    RESET PASS: 6 control outputs
    memory arrivals: passed, no SRAM clock pin later at FF than the reference
    handoff check: passed
    abstract check: passed
    spares: 68 groups, 1496 cells, flops 133 on clk, 3 on ring_clk, 23 used
    spares: passed
    masks: 6 of 42 layers differ, 0 faults, 363 s
    masks: passed
    EXIT 0

The second build ended the same way (SIGNOFF PASS, 30 passed, every project
check passing). In both, the routed netlist's equivalence with the patched
RTL (``make equivalence-routed``) ended with exit 0, a proof of equivalence.
The two clones wrote the same ``runs/signoff.csv``.

An earlier pair of builds, of commit fa3507a (the same RTL, flow, patch and
views as 37c0ec5), ran with a power run beside them on this machine of
47 GB. The kernel stopped the first build's sign-off for lack of memory. The
second, ``make signoff`` with no settings, failed only sign-off's ``record``
check (30 passed), since ``runs/signoff.csv`` held no figures of the change
yet, and its digests equal the ones below. Two sign-off runs are since kept
from overlapping on this machine.

The release sign-off (``signoff run signoff/correlator_eco.toml --release
--out build/signoff_release``) then ran in the first build's clone, holding
the ``runs/signoff.csv`` that the build had written, in 19 minutes 44
seconds beside a third build's sign-off:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  lock         1 of 1 items passed
    PASS  frozen       18 of 18 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS correlator_eco: 31 passed; not applicable: antenna, levels, faults

The base and its digests
========================

Before the change, the rebuilt release 1.3 layout was held to
``runs/release_1_3_digests.txt`` (taken at 6 threads):

.. code-block:: text

    digests: passed, 2 files against runs/release_1_3_digests.txt

The patch
=========

``make eco-synth`` synthesized the patched copy on its own: 48,624 cells, 9
more than the 48,615 of the frozen RTL (sign-off's ``synth_cells``), and
12,570 registers, as many as the frozen RTL's synthesis gives. ``make eco-cones`` compared
the fan-in cones of the four inputs that the change alters, by register
name, in the base netlist, the patched netlist and the changed layout's
netlist:

.. code-block:: text

    input                                 base        patched     changed layout
    search_start D                        55 g, 17 s  64 g, 30 s  89 g, 30 s
    ring_status[0] D                      50 g, 17 s  59 g, 30 s  81 g, 30 s
    ring_status[1] D                      37 g, 13 s  48 g, 26 s  68 g, 26 s
    u_gate_config.u_icg ENA               51 g, 17 s  61 g, 30 s  84 g, 30 s
    (g gates, s source registers; the 13 new sources of each are
    search_passes[7:0], search_first_slot[2:0] and search_replica_count[1:0])

The changed layout's cones read the same registers as the patched netlist's.
The configuration group's clock gate enable follows ``write_enable`` and is
patched with it: with that enable left on its old net, the routed netlist's
proof against the patched RTL was inconclusive, since the clock gate is
compared as a cell, while the patched RTL with the old enable was proved
equivalent to that netlist.

The patch (``eco/search_setup_gates.v``) has 23 gates of the spare kinds.
The stage took each from the nearest spare group with a free cell of its
kind (``build/flow/13_metal_eco.spares.tsv``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Gates
     - Spares used (group)
   * - NOR2x1
     - 10
     - 24 (2), 33 (2), 34 (2), 23, 42, 43 (2)
   * - NAND2x1
     - 7
     - 24 (2), 33 (2), 23, 43, 52
   * - INVx1
     - 2
     - 23, 33
   * - AO22x1
     - 2
     - 33, 42
   * - AO32x1
     - 2
     - 52, 53
   * - all
     - 23
     - groups 23 (3), 24 (4), 33 (6), 34 (2), 42 (2), 43 (3), 52 (2), 53 (1)

Each spare lies 0.2 to 23.0 um from the pins that it joins (the stage's
log). Only ``slots_range`` (NOR2, group 23, 23.0 um) lies over 20 um; by
its turn, both NOR2s of groups 24, 33 and 34 had gone to earlier patch
gates. No spare buffer or hold cell was taken, since no repair was needed
(below).

Routing
=======

The stage rerouted 59 nets: the 23 patch nets, the 13 tie nets of the eight
groups used, and 23 nets of the base that gain a patch input, four of which
(``search_start``'s, ``ring_status[0]``'s and ``ring_status[1]``'s D and the
clock gate's ENA) also lose their register or gate input. The 59 nets held
144.3 um of wire before the change and 760.9 um after, so the change adds
616.6 um. They were routed on M2 to M4 in a session from the DEF with the
other 59,149 nets special, and their wiring was put back into the patched
layout. The router needed no second routing (no DRT-1231).

Frozen check
============

Sign-off's frozen check, from the base's routed DEF
(``build/flow/12_eco.def``, the file held to the digest):

.. code-block:: text

    base_layers    pass  0 changes
    pins           pass  0 changes
    pin_order      pass  0 changes
    outline        pass  0 changes
    ports          pass  0 changes
    clock_tree     pass  0 changes
    layer/V4       pass  0 changes
    layer/M5       pass  0 changes
    layer/V5       pass  0 changes
    layer/M6       pass  0 changes
    layer/V6       pass  0 changes
    layer/M7       pass  0 changes
    layer/V7       pass  0 changes
    layer/M8       pass  0 changes
    layer/V8       pass  0 changes
    layer/M9       pass  0 changes
    layer/V9       pass  0 changes
    layer/Pad      pass  0 changes
    cells_added    0
    cells_removed  0
    cells_resized  0
    cells_moved    0
    nets_rerouted  59

Masks
=====

``make masks`` (``flow/mask_xor.py``) XORed release 1.3's GDS
(``build/flow/12_eco.gds``) with the changed one, layer by layer:

.. code-block:: text

    masks: build/flow/12_eco.gds against build/flow/13_metal_eco.gds, cell correlator, 6 threads
    layer    name               class          xor um2  polygons  labels  result
    20/0     M2 drawing         metal           1.7683      1364       0  differs
    21/0     V1 drawing         metal           0.0881       272       0  differs
    25/0     V2 drawing         metal           0.1416       437       0  differs
    30/0     M3 drawing         metal           7.7478      1246       0  differs
    35/0     V3 drawing         metal           0.1728       400       0  differs
    40/0     M4 drawing         metal           6.8706       612       0  differs
    differ: 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing, 30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing
    highest metal or via layer that differs: M4; layers above M4 that differ: none
    masks: 6 of 42 layers differ, 0 faults, 363 s
    masks: passed

Six layers differ, M2 to M4 and their vias V1 to V3, with 16.8 um2 of XOR
area in all. No front-end layer and no layer above M4 differs, so the goal
of no mask above M4 is met.

Timing
======

The stage extracted the changed layout and timed the paths through the
patch (``build/flow/reports/13_metal_eco_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Path through the patch
     - Before repair
     - After repair
   * - worst setup at SS: ``u_register_file.access_address[1]`` through
       ``spare_42_11`` (AO22x1) to the configuration clock gate's ENA
     - +153.9 ps
     - +153.9 ps (no repair needed)
   * - worst hold at FF, against the flow's 5 ps margin
     - +48.0 ps
     - +48.0 ps (no repair needed)

The changed layout holds the base's 2,645 SLVT cells of 55,422 (4.8%),
counted from the COMPONENTS of both DEFs. Sign-off's figures over the whole
block: setup +17.5 ps at SS, on the
``scan_en`` budget into the scan enables as at release 1.3 (+17.8 ps there),
and hold +5.3 ps at FF, in both modes at all corners. No hold buffer was
added, so the block keeps release 1.3's 783 (718 register to register).

Power
=====

Sign-off's power at the power workload is 60.4918 mW against release 1.3's
60.4904 mW (+0.0014 mW), within the 0.1 mW target. ``make power-windows
THREADS=4`` in the first build's clone, with the windows placed by the
workload on the patched copy, gave by class:

.. code-block:: text

    class                                  whole    busy    idle
    memories (mW)                          12.48   20.51    1.16
    flip-flops (mW)                         8.48   12.78    2.33
    clock tree (mW)                         2.77    3.71    1.43
    logic (mW)                              6.72   11.50    0.13
    hold buffers (mW)                       0.04    0.07    0.00
    fixed memory figure (mW)               30.00   30.00   30.00
    total (mW)                             60.49   78.58   35.06
    window (ns)                            16856    9344    4232
    energy per pass at 32 cycles (nJ)      2.515

The whole, busy and idle totals and the energy per pass equal release 1.3's
(60.49 / 78.58 / 35.06 mW, 2.515 nJ) to the figures given.

Spares after the change
=======================

``make spares`` on the changed layout holds the 23 used spares to the patch
(kind and group as listed, each pin on the net that the stage's list gives,
no input on a tie, an output with loads, still FIXED and outside the macro
halos) and the other 1,473 to release 1.3's rules:

.. code-block:: text

    spares used by the list build/flow/13_metal_eco.spares.tsv: 23
    spare            group kind             patch gate
    spare_23_3          23 INVx1            slots_range_n
    spare_23_5          23 NAND2x1          slots_0_or
    spare_23_8          23 NOR2x1           slots_range
    spare_24_5          24 NAND2x1          passes_56
    spare_24_6          24 NAND2x1          passes_03_or
    spare_24_7          24 NOR2x1           passes_01
    spare_24_8          24 NOR2x1           passes_23
    spare_33_11         33 AO22x1           search_start_gate
    spare_33_4          33 INVx1            setup_range_n
    spare_33_5          33 NAND2x1          setup_range
    spare_33_6          33 NAND2x1          slots_high
    spare_33_7          33 NOR2x1           slots_12_and
    spare_33_8          33 NOR2x1           passes_range
    spare_34_7          34 NOR2x1           passes_04_or
    spare_34_8          34 NOR2x1           passes_above_96
    spare_42_11         42 AO22x1           config_enable_gate
    spare_42_8          42 NOR2x1           write_range
    spare_43_6          43 NAND2x1          start_refused_n
    spare_43_7          43 NOR2x1           start_apply_and
    spare_43_8          43 NOR2x1           start_high_range
    spare_52_12         52 AO32x1           ring_status_0_bad
    spare_52_5          52 NAND2x1          write_and
    spare_53_12         53 AO32x1           ring_status_1_bad
    groups 24, 33, 34, 42, 43, 52, 53 no longer hold every kind of the mix and are left out of the group figure
    reach by clock, from each control register to every gate of the nearest group and to the nearest spare flop on its clock, spares as placed (um, along x and y), limit 20
    clock     registers  median     95%   worst  beyond
    clk            7414     9.5    15.3    18.2       0
    ring_clk        144     9.8    14.7    17.5       0
    reach that remains, to every free gate of the nearest group that still holds the whole mix and to the nearest free spare flop on its clock (um, along x and y), not judged
    clock     registers  median     95%   worst  beyond
    clk            7414    10.1    22.0    34.7     461
    ring_clk        144     9.8    14.8    17.5       0
    spares: 68 groups, 1496 cells, flops 133 on clk, 3 on ring_clk, 23 used
    spares: passed

``make spares-bad THREADS=4``, at 37c0ec5 in the first build's clone,
refused every broken copy of the release 1.3 database (a spare that drives
logic, a group with a cell missing, a spare flop clocked through a clock
gate, a spare set to PLACED, a spare moved into a macro halo, a used spare
left off the list, a listed pin on the wrong net, a list on the ties, and a
list cut short), and passed the correct change with its list, as
the spare_cells record sets out case by case (section Broken copies).

The reach as placed is release 1.3's. Seven groups (24, 33, 34, 42, 43, 52,
53) no longer hold every kind, so the reach that remains, to a group that
still holds the whole mix, rises to a worst of 34.7 um on ``clk``, with 461
control registers beyond 20 um; the nearest
free NOR2 is up to 25.2 um away and the nearest AO32 21.1 um. The spares
picture (``runs/release_1_4_spares.png``) shows the groups in red over the
memories and the used spares in blue, and ``runs/release_1_4_marked.png``
rings them on the routed layout.

The bench against release 1.3
=============================

The bench differs from release 1.3's in these ways.

In ``tb/`` (the frozen design's bench, also in the copy):

* a window realignment run: each beam captures the same window samples from
  a burst placed for a window start of its own, one for each W mod 8 over
  two rounds, and each beam's search must report what beam 0's reported
  (for the ``capture_write`` survivor, bit 11 of beam 1's previous input
  word);
* the first search pass must start 4 cycles after the accept cycle that its
  peak list carries, with the window COMPLETE and no other work (for the
  second draw's ``scheduler`` search load enable survivor);
* the cases are read from the tree that holds the bench file, so the copy
  runs its own cases;
* ``make bench-lags12-eco`` (``tb/bench.mk``), the LAGS 12 workload on the
  copy.

In ``eco/search_setup.patch`` (the copy's bench only):

* each ring script entry carries an expected status (bits 110 to 108) and a
  4-bit op; writes and reads compare the answer with it, and a read's data
  only when the answer is OK;
* op 7 holds the core reset once the sample file has ended, op 8 releases it
  with the next access in the first ``ring_clk`` cycle after, and op 9 is a
  ring reset of four cycles with the next access in the first cycle after.

The refused accesses are in the ring script of the copy's ``saturate`` run,
and the LAGS 12 workload's ends with P = 129 refused after P = 128 ran
(``make bench-lags12-eco`` at commit 37c0ec5 in the first build's clone:
handover 12,854 cycles, 12 lags per pass, bench passed).

Views
=====

The views were rebuilt from the changed layout and committed in ``views/``.
The LEF is unchanged, byte for byte: the outline, pins and blockages are the
base's, and the abstract obstructs M1 to M7 over the whole die, so wires
changed on M2 to M4 leave it as it is. The Liberty views at SS and FF,
timed with the changed layout's parasitics, differ from release 1.3's in
4,331 and 4,621 lines, each value by at most 0.1 (ps or fF). Sign-off's
``rebuilt`` check holds the committed views to the build, and both builds
wrote views equal, byte for byte, to those committed at 37c0ec5.

Open
====

* The stage stops if the router fails. The second routing on DRT-1231, with
  those nets' wires removed too, is not written; this patch routed without
  it.
* The stage repairs no timing itself: it measures the paths through the
  patch and stops if one misses its margin. A patch that needs a spare
  buffer or hold cell would need that step written.
* The reach that remains after the change is 34.7 um on ``clk`` (above).
* As at release 1.3: setup at SS thinnest on the ``scan_en`` budget; the
  spares' 0.48 mW over release 1.2's own bound; the derates on clock paths
  that part near the port; the replica store's read data hold buffers;
  typical-only memory views; DRC on 60 of 300 windows; bound arcs up to
  9.8 ps pessimistic; the mutant survivors (Verification, section Mutants),
  the ``doppler_fft`` unit enable among them.
