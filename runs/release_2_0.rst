===========
release_2_0
===========

Three builds from empty build folders on clean clones, each followed by
``make digests`` or ``make check-digests``:

* the first, of db482e3, whose layout inputs equal those of the release
  commit 83e38ce: ``make signoff SIGNOFF_FLAGS=--record THREADS=6``. SIGNOFF
  PASS at 1.2 GHz (``signoff/correlator_1200.toml``) and at 1.0 GHz
  (``signoff/correlator.toml``), 29 checks passed each, and every project
  check passed but the hand-off check, whose notes still gave release 1.4's
  insertion delays. The release commit corrects the notes and records the
  figures and digests of this build; both hand-off checks then passed on
  it. 35 minutes 27 seconds.
* the second, of 83e38ce, with ``make signoff`` and no settings (8
  threads): SIGNOFF PASS at both grades, 30 passed each with ``record`` 21 of
  21, every project check passed, and ``make check-digests`` matched
  ``runs/release_2_0_digests.txt``. 41 minutes 10 seconds.
* the third, of 83e38ce, with ``make signoff SIGNOFF_FLAGS=--release
  THREADS=6``: the release sign-off of both grades, SIGNOFF PASS, 30 passed
  each, every project check passed, and the digests matched. 44 minutes 33
  seconds.

The three builds gave the same routed DEF and GDS
(d929709a... and 27debcc9..., ``runs/release_2_0_digests.txt``) at 6 and at
8 threads. The figures below are those of these builds; those of the flow's
own parasitics say so.

This is release 2.0 of the block: one layout in release 1.4's outline, pins
and memories, closed at 1.2 GHz and signed off at 1.2 GHz
(``signoff/correlator_1200.toml``) and at 1.0 GHz
(``signoff/correlator.toml``). Release 1.4's search setup check is part of
the RTL, the model, the bench and the cases; the bench and its cases are
locked as they are.

.. image:: release_2_0.png
   :width: 360

Start table
===========

Release 1.4's routed layout (``13_metal_eco`` of a build of 37c0ec5, with the
flow's parasitics) was timed against ``constraints/func_1200.sdc`` and
``constraints/shift.sdc`` at SS with the constraints' derates, in one timing
session, before any new layout. The session and the grouping are the scripts
of ``make start-table`` (``flow/timing_groups.tcl`` and
``flow/timing_groups.py``), run on that build with its environment and
``TIMING_STAGE=13_metal_eco``. The same session with ``constraints/func.sdc`` gave +18.8 ps, against
sign-off's +17.5 ps on the same path, and +17.4 ps with sign-off's own
parasitics.

.. code-block:: text

    mode   constraints                failing  WNS (ps)   TNS (ps)  worst slack (ps)
    func   constraints/func_1200.sdc     7351    -135.9  -141666.0            -135.9
    shift  constraints/shift.sdc            0      none        0.0            +641.6

Each failing endpoint takes the first cause that applies, in the order port,
crossing, ``scan_en``, clock gate enable, SRAM access, wire (wires over 40%
of the data path or one net over 30 ps), logic depth. No endpoint fell under
port, crossing, SRAM access or wire, and none failed in shift.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cause
     - Ends
     - Worst (ps)
     - Typical path (levels, cell / wire ps)
   * - u_tracker
     - logic depth
     - 33
     - -135.9
     - ``multiply_b[11]`` to ``part_high[14]``, 20, 790.5 / 3.3
   * - u_doppler_fft
     - logic depth
     - 90
     - -129.8
     - lane 2 ``line1_im[0]`` to ``line2_partial_im[15]``, 20, 794.3 / 2.1
   * - u_detector
     - logic depth
     - 49
     - -101.0
     - lane 1 magnitude ``larger[0]`` to ``magnitude[14]``, 29, 808.8 / 2.5
   * - u_capture
     - logic depth
     - 19
     - -78.8
     - ``u_write.in_beam[0]`` to beam 3 ``offset[17]``, 19, 762.5 / 10.2
   * - u_scheduler
     - logic depth
     - 8
     - -62.9
     - ``u_tracker.epl_full[3]`` to ``credit[4]``, 22, 793.2 / 4.6
   * - u_lag_array
     - logic depth
     - 47
     - -35.9
     - ``u_capture.u_read.chips_low[12]`` to lag 4 ``real_partial[3][5]``,
       16, 737.6 / 20.1
   * - every unit (16 groups)
     - ``scan_en``
     - 7,100
     - -65.2 (u_scheduler), -59.1 (u_register_file), -51.0 (u_detector,
       1,670 ends), -9.4 at best (u_gate_lag_array)
     - ``scan_en`` to ``u_detector.u_bin_accumulator.write_data[17]`` SE, 12,
       256.0 / 45.4
   * - u_capture
     - clock gate enable
     - 4
     - -29.6
     - ``u_write.window_state[3]`` to entry 0's gate ENA, 15, 654.2 / 15.8
   * - u_register_file
     - clock gate enable
     - 1
     - -13.1
     - ``access_address[1]`` to the configuration gate's ENA, 15, 664.3 /
       12.4

The 16 ``scan_en`` groups, by the unit of their ends: u_scheduler 191
(-65.2), u_register_file 168 (-59.1), u_detector 1,670 (-51.0), u_capture 817
(-50.8), u_gate_tracker 1 (-50.2), u_tracker 1,225 (-47.7), u_result_stream
1,258 (-46.3), u_lag_array 635 (-45.6), u_corner_turn 216 (-42.5),
u_doppler_fft 845 (-39.9), u_gate_result_fifo 1 (-36.7), the spare flops 69
(-36.4), u_gate_doppler_fft 1 (-30.5), u_gate_detector 1 (-29.7),
u_core_reset 1 (-23.8), u_gate_lag_array 1 (-9.4). Every one of them runs
through the repair-built tree, 12 or 13 cells and about 260 to 280 ps from
the port. The deep logic paths are those that synthesis had built for
1.0 GHz, with 4.8% SLVT cells. The table decided the work: the ``scan_en``
tree (G1), synthesis and repair at 1.2 GHz for logic depth, and the clock
gate enables watched (G3).

Fixes
=====

Logic depth. Synthesis and every repair now read
``constraints/func_1200.sdc``, so the netlist is built for 833 ps with LVT
and SLVT cells and repair swaps to SLVT only where a path needs it. The first
layout so built (the plain flow, with the repair-built ``scan_en`` tree)
closed with +13.0 ps at SS on the flow's parasitics, and sign-off's slack and
electrical checks passed on it. No RTL change was needed, so no stage's
content moved and the bench's schedule is untouched (G2). SLVT stayed at
6.1% of the cells.

``scan_en``. ``flow/scan_enable_tree.tcl`` builds the distribution at
detailed placement, before repair. It takes the repeaters that global
placement put on the net off, and drives the 12,764 SE pins from the south
pin through a port buffer, a root, a branch for each of 6 columns, a driver
for each of 30 regions and 730 leaves of at most 20 pins within 14 um. Each
level is sized by measured arrival, SLVT among the sizes. The tree's nets
are ``dont_touch``, so repair may size its buffers but adds none. Clock gates
and ``ring_clk`` registers hang on a shallow branch, because a gate is
clocked ahead of its registers and the ring's bound ignores the capture
latency. With that tree alone the replica store's SRAM gate missed by 3.8 ps:
the SRAM gates take their clock straight from the port, about 200 ps before
the registers. They now hang on drivers of their own off the port buffer,
which is sized for them.

Clock gate enables. The register gates stay at the bottom of the tree beside
their registers as before; none was cloned or moved, and none needed an
enable computed earlier: the new netlist met every enable (table below).

The 1.0 GHz grade. Its constraints are looser everywhere but on one group:
``scan_en`` arrives 500 ps after the mean ``clk`` arrival at 1.0 GHz, 83 ps
later than at 1.2 GHz, and the ``ring_clk`` registers take it under the same
1 ns bound. Closed at 1.2 GHz alone, the layout failed the 1.0 GHz sign-off
there by up to 16.9 ps (79 ends), because repair had sized the shallow
branch down to BUFx2 on the 1.2 GHz slack:

.. code-block:: text

    fail setup/func/SS: -0.016903 ns (at least 0), scan_en to u_ring_node.in_data[5]$_DFF_P_/SE;
    79 of 38722 endpoints miss, by 0.5398 ns in all

``constraints/grades.sdc`` bounds these paths at 917 ps, the 1.0 GHz launch,
and the stages that repair after the clock tree read it after
``constraints/func_1200.sdc``. Read from global placement on, it moved the
placement and the clock tree came out 80 ps later, which cost more than it
gained, so placement and the tree builder see the 1.2 GHz constraints alone.
Sign-off times each grade with its own constraints only.

Pins. With the new netlist the pin placer and the scan stitching moved 173
of the 175 signal pins. The pins are now placed from ``flow/pins.tsv``,
written from release 1.4's abstract, and stitching no longer moves the scan
ports; ``make check-outline`` holds the hand-off LEF to release 1.4's.

Before and after, the start table's endpoints timed on the release layout at
SS with ``constraints/func_1200.sdc`` (``make group-compare``; 7 spare flops
of release 1.4 have other names in the new layout):

.. code-block:: text

    ==================  ===========  ====  =================  ================  =============  =========
    unit                cause        ends  worst before (ps)  worst after (ps)  failing after  not found
    ==================  ===========  ====  =================  ================  =============  =========
    u_tracker           logic depth    33             -135.9             +25.5              0          0
    u_doppler_fft       logic depth    90             -129.8             +44.7              0          0
    u_detector          logic depth    49             -101.0             +71.7              0          0
    u_capture           logic depth    19              -78.8             +42.1              0          0
    u_scheduler         scan_en       191              -65.2             +46.4              0          0
    u_scheduler         logic depth     8              -62.9             +52.8              0          0
    u_register_file     scan_en       168              -59.1             +53.2              0          0
    u_detector          scan_en      1670              -51.0             +49.6              0          0
    u_capture           scan_en       817              -50.8             +45.5              0          0
    u_gate_tracker      scan_en         1              -50.2             +49.5              0          0
    u_tracker           scan_en      1225              -47.7             +51.7              0          0
    u_result_stream     scan_en      1258              -46.3             +37.9              0          0
    u_lag_array         scan_en       635              -45.6             +57.0              0          0
    u_corner_turn       scan_en       216              -42.5             +39.3              0          0
    u_doppler_fft       scan_en       845              -39.9             +47.0              0          0
    u_gate_result_fifo  scan_en         1              -36.7             +38.4              0          0
    (top)               scan_en        69              -36.4             +32.7              0          0
    u_lag_array         logic depth    47              -35.9             +58.1              0          0
    u_gate_doppler_fft  scan_en         1              -30.5             +37.4              0          0
    u_gate_detector     scan_en         1              -29.7             +34.6              0          0
    u_capture           clock gate      4              -29.6             +51.0              0          0
    u_core_reset        scan_en         1              -23.8             +64.1              0          0
    u_register_file     clock gate      1              -13.1            +118.4              0          0
    u_gate_lag_array    scan_en         1               -9.4             +39.6              0          0
    ==================  ===========  ====  =================  ================  =============  =========

Attempts
========

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup at SS, 1.2 GHz (flow's parasitics)
     - Outcome
   * - release 1.4 (start table)
     - none
     - -135.9 ps, 7,351 ends
     - 7,100 ``scan_en``, 246 logic depth, 5 clock gate enables
   * - first
     - synthesis and repair at 1.2 GHz
     - +13.0 ps
     - sign-off's slack and electrical checks passed; ``scan_en`` still
       built by repair
   * - second
     - ``scan_en`` tree by script
     - -3.8 ps, one end
     - the replica store's SRAM gate SE, on the shallow branch
   * - third
     - SRAM gates on drivers of their own
     - +20.3 ps
     - whole sign-off at 1.2 GHz passed but for views and record; the pins
       had moved from release 1.4's
   * - fourth
     - pins from release 1.4's abstract
     - +18.9 ps
     - SIGNOFF PASS at 1.2 GHz (+21.5 ps); at 1.0 GHz 79 ends of
       ``scan_en`` into the ``ring_clk`` registers missed by up to 16.9 ps
   * - fifth
     - the 1.0 GHz bound on those paths (``constraints/grades.sdc``) read by
       every stage from global placement on
     - -19.2 ps at 1.2 GHz, -40.4 ps at 1.0 GHz
     - the placement moved and the tree builder balanced ``clk`` 80 ps
       later (319 to 339 ps), so the SRAM gates' enables and the ring
       registers lost what the bound gained
   * - release
     - the same bound read only by the repair stages from the clock tree on
     - +25.5 ps at 1.2 GHz, +41.2 ps at 1.0 GHz
     - both sign-offs, this record

Scan enable tree
================

``make scan-gate-report`` on the release layout, with the flow's parasitics.
Depth counts the buffers from the port to the pin, the port buffer
included; delays run from the port to the SE pin.

.. code-block:: text

    grade    corner  kind            pins  depth  latest  earliest  setup   hold
    1.2 GHz  SS      clk_register   12557      5   240.4     150.9  +32.7
    1.2 GHz  SS      ring_register    149      3   130.0      96.0 +124.2
    1.2 GHz  SS      clock_gate        45      3   131.6      87.9  +34.6
    1.2 GHz  SS      sram_gate         13      2    96.0      51.2  +42.7
    1.0 GHz  SS      ring_register    149      3   130.0      96.0  +41.2
    1.2 GHz  FF      clk_register   12557      5   161.2      94.9          +59.2
    1.2 GHz  FF      clock_gate        45      3    90.9      58.4          +66.5
    1.2 GHz  FF      sram_gate         13      2    64.3      34.5         +117.8

The tree holds 801 buffers, all SLVT as the script sized them: the port
buffer (BUFx12f), the root (BUFx12f), 6 branches (BUFx6f), 30 region drivers
(BUFx10) and 730 leaves (BUFx5, at most 20 pins each) to the registers, a
shallow branch of a root and 25 drivers (BUFx5) for the 45 register gates and
149 ``ring_clk`` registers, and 7 drivers (BUFx6f) for the 13 SRAM gates.
The script removed 945 buffers and inverters that global placement had put
on the net. Repair may resize the tree's buffers afterwards. The latest register pin is
240.4 ps from the port at SS, on the aim of about 240 ps, where release 1.4's
repair-built tree took 335 ps through 13 cells. Into the ``ring_clk``
registers it leaves +41.2 ps at 1.0 GHz, the grade that bounds them, after
the first build without ``constraints/grades.sdc`` had missed by 16.9 ps
there at sign-off.

Clock gate enables at 1.2 GHz
=============================

Each of the 58 clock gates, at SS with ``constraints/func_1200.sdc`` and
the flow's parasitics (``make scan-gate-report``). The gates' clocks arrive
from 74.5 to 234.6 ps at SS, the SRAM gates' from 74.5 to 137.8 ps. The
enable slack is +32.4 ps at the least (sign-off: +35.2 ps, from
``m_axis_tready``), and hold on the enables at FF +62.8 ps at the least.

.. code-block:: text

    gate                                              clock  enable   test enable
    u_result_stream.u_gate_data                       194.4   +32.4   +86.4
    u_capture.u_write.g_entry[3].u_gate_entry         201.8   +51.0   +86.1
    u_capture.u_write.g_entry[1].u_gate_entry         201.9   +52.1   +86.2
    u_capture.u_write.g_entry[2].u_gate_entry         201.9   +54.0   +86.2
    u_capture.u_write.g_entry[0].u_gate_entry         201.5   +54.1   +85.9
    u_capture.u_write.u_gate_input                    188.6   +76.8   +63.4
    u_capture.g_side[0].u_gate_side                   201.8   +79.9   +86.1
    u_register_file.u_gate_replica                    181.1  +100.2   +72.1
    u_register_file.u_gate_config                     189.8  +118.4   +91.1
    (49 more, enables from +118 to +603 ps)

The configuration gate, which the review put at about -13 ps at 0.833 ns on
release 1.4's layout, has +118.4 ps, and the capture entry gates, at -29.6 ps
there, have +51.0 ps. The five gates of the start table were met by the new
netlist and placement with their gates at the bottom of the tree; none was
cloned, moved or given an earlier enable.

SLVT by unit
============

From the routed DEF (``make check-slvt``), without taps, fillers and
memories: 3,334 of 54,524 cells, 6.1%, against 2,645 of 55,422 (4.8%) at
release 1.4.

.. code-block:: text

    unit                       cells    SLVT   share
    u_lag_array                13044     165    1.3%
    u_result_stream             7595      17    0.2%
    u_detector                  6347     403    6.3%
    u_tracker                   6213     248    4.0%
    u_doppler_fft               6032     717   11.9%
    (top)                       5547    1238   22.3%
    u_capture                   5143     274    5.3%
    u_corner_turn               1670      14    0.8%
    u_scheduler                 1342      81    6.0%
    u_register_file             1024      38    3.7%
    u_ring_node                  533     136   25.5%
    (clock gates and resets)      34       3
    all                        54524    3334    6.1%

The top level holds the clock tree, the hold buffers, the ``scan_en`` tree
and the port buffers; most of its SLVT cells are the scan enable tree's.

Power
=====

Sign-off's power at the power workload (TT, the workload's activity, the
memories' typical views plus the specification's fixed figures of each
grade), split by ``make power-windows`` into the busy part (292 passes back
to back) and the idle part after it:

.. code-block:: text

    class                      1.2 GHz                    1.0 GHz
                               whole    busy    idle      whole    busy    idle
    memories (views)           14.39   24.42    1.16      12.51   20.56    1.16
    flip-flops                 10.07   15.48    2.83       8.58   12.92    2.38
    clock tree                  3.19    4.35    1.66       2.70    3.63    1.39
    logic                       7.86   13.84    0.14       6.75   11.55    0.14
    hold buffers                0.03    0.04    0.00       0.02    0.04    0.00
    fixed memory figure        36.00   36.00   36.00      30.00   30.00   30.00
    total (mW)                 71.54   94.14   41.80      60.56   78.70   35.06
    energy per busy pass (nJ)          2.509                      2.518

Both grades meet their goals, 75.0 mW and 62.0 mW. At 1.0 GHz the block
takes 60.56 mW against release 1.4's 60.49 mW; leakage is 1.29 mW at both
grades (1.28 mW at release 1.4), so the SLVT cells that 1.2 GHz needed cost
about 0.01 mW. At 1.2 GHz the power grows with the clock, and the energy of
a pass stays within 0.4% of the 1.0 GHz figure. The static drop is 1.20% on
VDD and 1.17% on VSS at 1.2 GHz, and 1.02% and 1.00% at 1.0 GHz, at the lower
corner-turn memory.

Worst paths at 1.2 GHz
======================

Sign-off's setup at SS in mode ``func`` with ``constraints/func_1200.sdc``,
the least slack by endpoint:

.. code-block:: text

    slack (ps)  endpoint                                     from
       +33.4    u_gate_detector.u_icg/SE                     scan_en
       +33.4    spare_14_2/SE, spare_14_1/SE                 scan_en
       +34.6    u_tracker.part_high[17] D                    u_tracker.multiply_b[12]
       +35.0    spare_38_1/SE, spare_38_2/SE                 scan_en
       +35.2    u_result_stream.u_gate_data.u_icg/ENA        m_axis_tready
       +35.3    u_tracker.part_low[23] D                     u_tracker.multiply_b[2]
       +35.6    u_result_stream.fifo.entries[335] SE         scan_en

The thinnest paths are now spread over the ``scan_en`` tree, the tracker's
multiplier, and the result FIFO's gate enable from ``m_axis_tready``. Hold at
FF is +5.1 ps at the least (a chain hop into the FFT's line 0), with the
flow's 5 ps margin.

New checks and reports, seen failing
====================================

* ``make check-outline-bad`` and ``make check-slvt-bad`` run in CI: a copy
  of the committed LEF with the clock pin one track away, and a copy of the
  stitched DEF with every cell made SLVT, are each refused.
* ``flow/timing_groups.py`` refused a table line with the slack ``-4x.2``,
  a table of no ends where the session had counted 7,351, and missing
  files; ``flow/group_compare.py`` refused a slack of ``4x.2``.
* ``flow/scan_enable_tree.tcl`` stopped on a copy with a D pin on
  ``scan_en`` (``scan_en reaches spare_4_2/D, which is no scan enable``) and
  on one with every SE pin cut (``scan_en reaches no scan enable pin``).
* ``flow/power_classes.py`` refuses an energy per pass without the clock
  period; it had taken 1 ns, which gave 3.012 nJ at 1.2 GHz for 2.509.
* With the grade in the hand-off check, ``make check-handoff-bad`` and
  ``make check-handoff-bad-timing`` still refuse the moved pin and the
  optimistic hold check, on the third build.

Not run or open
===============

* The first build was of db482e3, whose layout inputs are the release
  commit's; the second and third builds are of the release commit.
* Hold at FF is +5.1 ps, on the flow's 5 ps margin; the scan enable tree is
  on its 240 ps aim with nothing below it.
* ``constraints/grades.sdc`` covers the one group on which the 1.0 GHz grade
  is the tighter; it is read by the flow only.
* The start table rests on the flow's parasitics of release 1.4's layout
  (+1.3 ps against sign-off's own at 1.0 GHz), and the before-and-after
  table and the scan and gate report on the flow's parasitics of this
  layout; sign-off's figures are quoted beside them where they differ.
* Not run: a layout without SLVT or with LVT only in the scan enable tree,
  a clock gate cloned per cluster, the metal-only change stage on this base,
  a rebuild of an earlier release.
* As at release 1.4: typical-only memory views, DRC on 60 of 300 windows,
  the mutant survivors (Verification, section Mutants).
