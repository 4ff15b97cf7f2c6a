===========
release_2_1
===========

Release 2.1 adds the compact part of the block: the RTL, memories, function,
modes and bench of release 2.0, closed at 1.0 GHz in a die of 22,387.8 um2
(``signoff/correlator_compact.toml``, the 1.0 GHz limits with the die area
goal at 22,400 um2). Release 2.0's part is unchanged and builds to its
recorded digests. The flow builds both parts from one set of scripts, with
the settings of each in ``flow/part_standard.mk`` and
``flow/part_compact.mk``, in ``build/`` and ``build/compact/``.

Two builds of the release commit 5749e81 from empty build folders on clean
clones, each followed by ``make check-digests``:

* ``make signoff`` with no settings (8 threads), which built both parts:
  SIGNOFF PASS of ``signoff/correlator_1200.toml``, ``signoff/correlator.toml``
  and ``signoff/correlator_compact.toml``, 30 passed each with ``record``,
  every project check of each part passed, and ``make check-digests`` matched
  ``runs/release_2_0_digests.txt`` for release 2.0's part and
  ``runs/release_2_1_digests.txt`` for the compact part. 40 minutes 31
  seconds.
* the compact part alone at 6 threads (``make eco handoff PART=compact``,
  ``make check-digests PART=compact``, then ``make signoff-part PART=compact
  SIGNOFF_FLAGS=--release``): the digests matched, and the release sign-off
  gave SIGNOFF PASS, 30 passed, with every project check passed. 2 minutes
  30 seconds for the flow and 12 minutes 28 seconds for the sign-off.

The compact part's figures, digests and views come from an earlier build of
40889b9, whose layout inputs equal the release commit's, with ``make
signoff-part PART=compact SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 29 passed,
every project check passed but the hand-off check, whose notes still gave
the previous attempt's insertion delays; the release commit corrects them,
and the hand-off check then passed on that build. All three builds gave the
compact DEF and GDS digests 1ed637f9... and a33d783b..., at 8 and at 6
threads. Before the release commit, builds of 60112e2, fe422c6 and 40889b9
gave release 2.0's digests. CI (``.ci/run`` on a clean clone with an empty
HOME) passed at 5749e81 and at 9847485: 21 steps passed, 0 failed, in 9 min
54 s and 7 min 26 s.

.. image:: release_2_1.png
   :width: 360

Outline
=======

The die bound sets the outline (``flow/outline.py --die-max``, in the
outline report of each build): the most rows whose core, at 1.3:1 on whole
sites, keeps the die within 22,400 um2 with the 1.08 um margin.

.. code-block:: text

    outline          largest on whole sites and rows with the die within 22400 um2
    cell area        8557.5 um2 (flops as scan flops)
    macro area       4190.0 um2
    core             168.102 x 129.330 um (1.300:1)
    die              170.262 x 131.490 um, 22387.8 um2
    utilization      58.6 %
      3113 sites by 479 rows: core 168.102 x 129.330 um, die 22387.8 um2, 58.6 %
      3120 sites by 480 rows: core 168.480 x 129.600 um, die 22483.5 um2, 58.4 %

The part's own netlist, synthesized against the 1.0 GHz constraints, has
8,557.5 um2 of cells with flops counted as scan flops, against the 8,874.9
um2 of the netlist at RTL freeze that the plan's 60.1% counts, so the
starting utilization is 58.6%.

Floorplan
=========

The memories are arranged from the data flow (``flow/macros_compact.tcl``,
places in ``flow/macros_compact.tsv``): banks 0 and 1 in the west corners,
pins east; the replica store at the north edge 9.4 um east of bank 0, pins
east; banks 2 and 3 in the corners of the second column, pins west across
the 48.89 um array channel, with the corner-turn memories back to back with
them, pins east; the bin memories in the corners of the third column, pins
west. Every macro is R0 or MY and flush with the core edges it faces or at
least 5 um from them (``make check-floorplan``).

Densities at global placement (``make maps``, ``flow/density_map.py``), cells
over the rows beside the macros and their halos, at ``PLACE_DENSITY`` 0.62:

.. code-block:: text

    region           cells um2    free um2   density
    channel             2878.0      5217.5     55.2%
    west_gap             312.8       720.7     43.4%
    second_gap           517.5      1081.1     47.9%
    middle              1922.5      3516.5     54.7%
    third_gap            276.0       500.8     55.1%
    east                2402.0      4575.6     52.5%
    core                8757.0     16384.7     53.4%
    bins over 100%: 1 of 884, densest 131.2%

One 5 um bin reads 131%, where it covers only a sliver of free rows beside
a memory's halo (the red bin at the south end of the third column's rows in
the picture). The channel is sized at
55% from the array units' 3,161.7 um2; the release 2.0 channel of 55 um at
45% would have taken 6 um of the middle and east regions.

.. image:: release_2_1_density.png
   :width: 400

Congestion
==========

The global route of the repaired placement (``flow/route_congestion.tcl``,
a fresh route of ``9_global_route.odb``, since the stage's incremental route
after repair keeps the first route's markers) ends without overflow: the
router's final table has 0 on every layer. ``flow/route_map.py`` counts each
net on each gcell edge that its guides cross and compares that with 75% of
the tracks. The channel's use of each layer, with the number of gcells over
capacity:

.. code-block:: text

    channel (19.96 1.08 64.53 130.41): 17706 gcells
      layer    demand   capacity     use   over
      M2        24292     184278   13.2%      0
      M3        56062     197438   28.4%      0
      M4        49041     148091   33.1%      0
      M5        35777     157652   22.7%      0
      M6        23396     118287   19.8%      0
      M7        21576     118324   18.2%      0
    route map: budget of channel met

The tightest spot of the die is at the west edge of the third column, just
below the upper bin memory, at 82% of what detailed routing can fill.
Detailed routing ended with 0 violations.

.. image:: release_2_1_congestion.png
   :width: 400

Attempts
========

Each attempt is a full build of the compact part from its floorplan; the
first-route figures are the stage's own, before repair.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Attempt
     - Change
     - Outcome
   * - 1
     - release 2.0's arrangement where it fits: replica store in the middle
       of the channel at the north edge, bin memories stacked from the north
       edge, M9 pitch 3.776 um
     - 6 gcell edges over capacity on M6 at the first route, 4 over the
       lower bin memory and 2 over the replica store, and 2 left in the
       channel after repair; flow timing met. Its sign-off (without
       committed views) passed every check but ``rebuilt`` and ``record``:
       setup +44.0 ps, hold +3.5 ps, 60.43 mW, 1.03% drop
   * - 2
     - replica store between banks 0 and 1, in line with their pins; bin
       memories in the corners
     - the grid check stopped the floorplan (PSM-0069): the rows west of the
       replica store lost the supply grid
   * - 3
     - replica store back in the middle of the channel; bin memories in the
       corners
     - 2 edges over capacity on M6, over the replica store
   * - 4 (ee2b377)
     - replica store at the north edge 9.4 um east of bank 0, pins east
     - no overflow at the first route or after repair; the first layout
       whose SRAM inputs needed no hold buffer, so its arrivals became the
       part's reference (``runs/memory_arrivals_compact.tsv``)
   * - 5 (4a4feeb)
     - M9 pitch 3.788 um (89 straps within 0.07 um of symmetric), spare
       groups every 16 um, SRAM spines 12 ps ahead of the reference on the
       tree stage's estimate, arrival check within 6 ps
     - signed off (29 passed), but the hand-off check found every ``clk``
       port 8 to 10 ps off between the views and the block: the tree builder
       had put the clock root 86.9 um from the clock pin
   * - 6 (fe422c6)
     - a clock root more than 20 um from its port moves beside it
     - views within 2 ps; signed off (29 passed) with setup +32.4 ps and
       hold +0.7 ps; but repair at the tree had swapped 751 of the 763
       ``scan_en`` buffers to SLVT
   * - 7 (40889b9)
     - the ``scan_en`` buffers to the registers' regions keep their LVT
       sizes
     - the release layout, below

Attempts 1 to 3 were placed by copies of the macro script; their figures are
from those builds' logs. The die area goal was met at the first attempt, so
no larger outline was tried.

SRAM clocks
===========

The reference is the routed layout of attempt 4, the first whose SRAM inputs
needed no hold buffer (release 2.0 needs none either). The tree stage holds
each spine's lead on the registers' mean at FF to it, 12 ps ahead on its
estimate, which put the registers' mean 9.4 to 10.3 ps later than the routed
layout in three builds (``CTS_MEMORY_GUARD``). Moving the clock root to its
port made the registers' tree later, so on the release layout every SRAM
leads the mean by more than in the reference:

.. code-block:: text

    pin                                           to mean  reference   change
    u_capture.g_bank[0].u_bank.u_ram/clk            -86.1      -67.6    -18.5
    u_capture.g_bank[1].u_bank.u_ram/clk            -78.5      -58.3    -20.2
    u_capture.g_bank[2].u_bank.u_ram/clk            -85.9      -68.8    -17.1
    u_capture.g_bank[3].u_bank.u_ram/clk            -78.5      -60.6    -17.9
    u_capture.u_read.u_replica_store.u_ram/clk      -90.2      -68.5    -21.7
    u_corner_turn.u_lower.u_ram/rclk                -74.4      -59.4    -15.0
    u_corner_turn.u_upper.u_ram/rclk                -86.0      -68.6    -17.4
    ...g_memory[0].u_memory.u_macro/rclk            -67.6      -51.5    -16.1
    ...g_memory[1].u_memory.u_macro/rclk            -80.0      -70.2     -9.8
    register_mean                                   179.9      167.5    +12.4
    memory arrivals: passed, no SRAM clock pin later on the register mean at FF
    than the reference by more than 6 ps

``make memory-arrivals`` allows 6 ps (``MEMORY_ALLOWANCE``): the spines of
the corner turn's ``u_lower`` memory and bin memory 0 are at their fastest,
and over four layouts of this floorplan the registers' routed mean moved
between 161.9 and 167.9 ps. ``make memory-arrivals-bad`` refuses a reference
copy with one pin 7 ps later. Hold buffers by the class of the end they
serve (``make hold-report``), none at an SRAM input:

.. code-block:: text

                                            slack before repair at FF, ps
    class                      ends buffers  <0  0-5 5-10 10-15 >=15    min median
    scan input of a chain hop    69      86  25   17   21     4    2  -67.4    4.0
    register to register        596     669 159  200  172    35   30  -55.2    3.4
    total                       665     755

Scan enable tree
================

``flow/scan_enable_tree.tcl`` builds the tree from the south pin with LVT
buffers (``SCAN_ENABLE_BUFFERS``), and the buffers to the registers' regions
keep their sizes through repair. ``make scan-gate-report`` at SS on the
extracted layout:

.. code-block:: text

    kind             pins  depth     latest   earliest      setup       hold
    clk_register    12544      5      250.3      151.2      107.0       73.1
    ring_register     148      3      136.0       98.4       33.7        inf
    clock_gate         45      3      147.0      102.1      106.0      125.4
    sram_gate          13      2      106.4       57.9      106.2      189.5

Depth counts the buffers from the port to the pin. The tree has 763
buffers: 741 LVT, and 22 SLVT on the shallow branch and the SRAM gates'
drivers. Release 2.0's 801 SLVT buffers reach its registers in 240.4 ps for
1.2 GHz. On attempt 6, without the held sizes, repair at the clock tree had
swapped 751 of them to SLVT, for 228.0 ps to the registers.

Grade file
==========

The compact part reads no grade file (``GRADES_SDC`` is empty, and the stages
then read none). On the ``ring_clk`` registers' ``scan_en`` ends, where
release 2.0's grade file would have taken 83 ps more than sign-off, the
compact build reads:

.. code-block:: text

    setup on scan_en into the ring_clk registers, SS   least slack (ps)
    last stage's own report (u_ring_node.in_data[1])     +37.8
    scan and gate report on the routed layout            +33.7
    sign-off (u_ring_node.request_data[15])              +29.1

The flow reads these ends 4.6 to 8.7 ps above sign-off, from its own
parasitics and timing of the last stage, where release 2.0's grade file,
read after the 1.0 GHz constraints, would have held them 83 ps tighter than
sign-off. The difference is larger than the few ps that the review asked
for, and lies on the optimistic side.

Before and after
================

Release 2.0 at 1.0 GHz (run release_2_0, ``signoff/correlator.toml``) against
the compact part (this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 at 1.0 GHz
     - Compact part
   * - die area, core
     - 27,950.7 um2; 188.136 x 144.720 um
     - 22,387.8 um2; 168.102 x 129.330 um
   * - starting utilization (cells and memories over the core)
     - 47.2% (8,653.0 um2 of cells, 1.2 GHz netlist)
     - 58.6% (8,557.5 um2, 1.0 GHz netlist)
   * - placed cells, cell area at sign-off
     - 54,524, 9,238.1 um2
     - 53,669, 9,212.4 um2
   * - wire length
     - 370,887 um
     - 338,009 um
   * - setup at SS, hold at FF (sign-off)
     - +38.0 ps, +5.1 ps
     - +29.1 ps, +5.8 ps
   * - thinnest setup
     - ``scan_en`` into the ``ring_clk`` registers
     - ``scan_en`` into the ``ring_clk`` registers
   * - hold buffers, chain hops / SRAM / register to register / total
     - 87 / 0 / 494 / 581
     - 86 / 0 / 669 / 755
   * - SLVT
     - 6.1% (3,334 of 54,524)
     - 1.6% (842 of 53,669)
   * - power whole / busy / idle, energy per busy pass
     - 60.56 / 78.70 / 35.06 mW, 2.518 nJ
     - 60.42 / 78.48 / 35.02 mW, 2.511 nJ
   * - power by class, whole: memories (views) / flip-flops / clock tree /
       logic / hold buffers / fixed memory figure
     - 12.51 / 8.58 / 2.70 / 6.75 / 0.02 / 30.00 mW
     - 12.46 / 8.52 / 2.70 / 6.70 / 0.04 / 30.00 mW
   * - leakage
     - 1.29 mW
     - 1.24 mW
   * - IR drop VDD / VSS
     - 1.02% / 1.00%
     - 1.01% / 1.00%
   * - ``scan_en`` tree, latest register pin at SS
     - 801 SLVT buffers, 5 deep, 240.4 ps
     - 763 buffers (741 LVT), 5 deep, 250.3 ps
   * - ``clk`` insertion at SS / FF, skew, worst port register from the mean
     - 262.7 / 159.8 ps, 34.6 ps, 22.4 ps
     - 262.9 / 167.6 ps, 40.5 ps, 23.6 ps
   * - spares
     - 68 groups, 1,496 cells (1.9%)
     - 61 groups, 1,342 cells (1.7%)

Worst paths
===========

Sign-off's setup at SS and hold at FF in mode ``func``, the least slack by
endpoint:

.. code-block:: text

    setup at SS (ps)   endpoint                                    from
      +29.1            u_ring_node.request_data[15] SE             scan_en
      +29.3            u_ring_node.frame_address[5], send_index[1],
                       request, send_index[0] SE                   scan_en
      +66.3            u_detector.u_bin_accumulator.write_data[29] sum_word[7]
    hold at FF (ps)
      +5.8             u_result_stream.fifo.entries[682]           entries[1416]
      +5.9             spare_43_2                                  spare_43_1
      +6.1             u_lag_array.sum_desc[27]          u_corner_turn.ft_desc[23]

Checks seen failing
===================

Each was run on the compact part, on the layout of 40889b9 unless said
otherwise, and refused what it must:

* In CI, for both parts: ``make check-floorplan-bad`` (the committed bad
  floorplan, also under the compact settings), ``make memory-arrivals-bad``
  (for the compact part a pin 7 ps beyond its reference and allowance),
  ``make check-outline-bad`` (for the compact part two ``m_axis`` pins
  swapped, and ``s_axis_tdata[0]`` moved to the east edge) and ``make
  check-slvt-bad``.
* ``make maps-bad``: a quarter of the capacity put 1,274 to 6,842 channel
  gcells over it on M2 to M5, and the budget failed.
* The route overflow reader (``PNR_ROUTE_OVERFLOW``) read 6 from attempt 1's
  stage log, which the route check refuses.
* ``make check-handoff-bad`` (``s_axis_tvalid`` on the east edge),
  ``make check-handoff-bad-timing`` (the hold check of ``m_axis_tready``
  10 ps shorter, found 8.48 ps optimistic in both modes), ``make
  check-abstract-bad``, ``make spares-bad`` (every case), ``make
  check-scan-bad`` (swap and cut), ``make check-clocks-bad`` and ``make
  check-digests-bad``.
* The hand-off check refused the compact views while the integration notes
  had no compact section, and again while they gave an earlier layout's
  insertion delays; the floorplan check refused the part before its macro
  table existed.
* With release 2.0's settings, ``flow/check_floorplan.py`` refused a macro
  table with one memory moved by 1 um and a die bound of 27,000 um2.

Not run or open
===============

* The compact part's SRAM arrival check allows 6 ps on a reference from
  attempt 4. After the clock root moved to its port every memory leads the
  registers' mean by 10 to 22 ps more than there, and its read data took
  hold buffers: 669 register to register, against release 2.0's 494 (limit
  1,100).
* Hold at FF is +5.8 ps, on the flow's 5 ps margin; setup is thinnest on
  ``scan_en`` into the ring node's registers (+29.1 ps).
* The flow reads those ``scan_en`` ends 4.6 to 8.7 ps above sign-off (C4),
  so it is optimistic there.
* The compact part's pins keep release 2.0's edges and order but not its
  places, so the chip's floorplan takes the part's own abstract.
* The metal-only change stage was not run on the compact part, and releases
  1.0 to 1.4 were not rebuilt (G5).
* As at release 2.0: typical-only memory views, so memory timing, power and
  the drop are estimates; DRC on 51 of the die's 252 windows; bound arcs
  modelled pessimistic in the views; the mutant survivors (both draws as at
  release 2.0).
* The route map's use by layer is the project's count of guides per gcell
  edge, near the router's totals on every layer; the overflow itself comes
  from the router's final table.
