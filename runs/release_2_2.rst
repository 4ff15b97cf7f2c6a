===========
release_2_2
===========

Release 2.2 closes the compact part at 1.2 GHz in release 2.1's outline,
memory places and pins, and signs that one layout off at both grades:
``signoff/correlator_compact_1200.toml`` (the 1.2 GHz limits with the die
area goal at 22,400 um2) and ``signoff/correlator_compact.toml`` (the
1.0 GHz ones). The RTL, memories, function, modes, bench and cases are those
of release 2.1. Release 2.0's part is unchanged and builds to its recorded
digests; release 2.1's compact layout is superseded and rebuilds from its
own commit, 5749e81.

Two builds of the release commit 8a27e44 from empty build folders on clean
clones:

* ``make signoff`` with no settings (8 threads), which built both parts:
  SIGNOFF PASS of ``signoff/correlator_1200.toml``, ``signoff/correlator.toml``,
  ``signoff/correlator_compact_1200.toml`` and
  ``signoff/correlator_compact.toml``, 30 passed each with ``record``; every
  project check of each part passed (floorplan, clocks, scan, reset, routed
  equivalence EQUIVALENT, SRAM arrivals, the hand-off check at each grade,
  spares, outline, SLVT, and for the compact part the maps and their bad
  case); ``make check-digests`` then matched ``runs/release_2_0_digests.txt``
  for release 2.0's part and ``runs/release_2_2_digests.txt`` for the compact
  part. 49 minutes 21 seconds in all.
* the compact part alone at 6 threads (``make signoff-part PART=compact
  SIGNOFF_FLAGS=--release THREADS=6``, then ``make check-digests
  PART=compact THREADS=6``): the release sign-off of both compact
  configurations gave SIGNOFF PASS, 30 passed each, every project check of
  the part passed, and the digests matched. 2 minutes 4 seconds for the flow
  and 26 minutes 55 seconds in all.

The figures, digests and views come from an earlier build in the working
folder whose layout inputs equal those of dbc097c and of the release commit,
followed by ``make signoff-part PART=compact SIGNOFF_FLAGS=--record``:
SIGNOFF PASS of both compact configurations, 29 passed each, and every
project check of the part passed. All three builds gave the compact DEF and
GDS digests 48c47e36... and 33ecec2a..., at 8 and at 6 threads. Release
2.0's digests were matched by a build with dbc097c's flow changes before
that commit, and by build 1. CI (``.ci/run`` on a clean clone with an empty
HOME) passed at 8a27e44 and at 90aa004, which adds this record and the
documents: 21 steps passed, 0 failed, in 9 minutes 49 seconds and 8 minutes
19 seconds.

.. image:: release_2_2.png
   :width: 360

Start table
===========

Release 2.1's routed compact layout (``12_eco`` of a build of 5749e81, equal
in its DEF and GDS digests to ``runs/release_2_1_digests.txt``, with the
flow's parasitics) was timed against ``constraints/func_1200.sdc`` and
``constraints/shift.sdc`` at SS in one timing session, before any new layout
(``make start-table PART=compact TIMING_SDC=constraints/func_1200.sdc`` on
that build):

.. code-block:: text

    mode   constraints                failing  WNS (ps)  TNS (ps)  worst slack (ps)
    func   constraints/func_1200.sdc      273    -107.9   -8044.2            -107.9
    shift  constraints/shift.sdc            0      none       0.0            +641.3

Each failing endpoint takes the first cause that applies, in the order port,
crossing, ``scan_en``, clock gate enable, SRAM access, wire (wires over 40%
of the data path or one net over 30 ps), logic depth. Beside it, release
2.0's start (release 1.4's layout at 1.2 GHz, record release_2_0) had 7,351
failing ends, -135.9 ps at the worst, 7,100 of them on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 6 9 30 27

   * - Unit
     - Cause
     - Ends
     - Worst (ps)
     - Typical path (levels, cell / wire ps)
     - Release 2.0's start, same unit and cause
   * - u_detector
     - logic depth
     - 66
     - -107.9
     - ``u_bin_accumulator.sum_word[7]`` to ``write_data[8]``, 25,
       819.3 / 13.7
     - 49 ends, -101.0
   * - u_doppler_fft
     - logic depth
     - 63
     - -97.6
     - lane 2 ``line1_im[2]`` to ``line2_partial_im[18]``, 24, 796.9 / 2.5
     - 90 ends, -129.8
   * - u_tracker
     - logic depth
     - 51
     - -96.1
     - ``coast_count[8]`` to ``early_i[2]``, 17, 761.9 / 20.3
     - 33 ends, -135.9
   * - u_capture
     - logic depth
     - 20
     - -83.7
     - ``u_write.in_beam[1]`` to ``window_state[6]``, 20, 770.9 / 16.7
     - 19 ends, -78.8
   * - u_capture
     - clock gate enable
     - 4
     - -69.2
     - ``u_write.in_beam[1]`` to entry 2's gate ENA, 18, 691.2 / 20.3
     - 4 ends, -29.6
   * - u_result_stream
     - port
     - 8
     - -65.5
     - ``m_axis_tready`` to ``read_pointer[5]``, 9, 254.3 / 1.6
     - none
   * - u_scheduler
     - logic depth
     - 12
     - -57.2
     - ``u_register_file.cell_beam[2]`` to ``offset_borrow_a[1]``, 17,
       758.3 / 5.7
     - 8 ends, -62.9
   * - u_register_file
     - logic depth
     - 2
     - -34.1
     - ``access_address[2]`` to ``ring_read_data[4]``, 11, 773.3 / 24.9
     - none
   * - u_lag_array
     - logic depth
     - 44
     - -28.0
     - ``u_capture.u_read.chips_low[10]`` to lag 4 ``real_partial[2][5]``,
       15, 722.8 / 28.4
     - 47 ends, -35.9
   * - u_register_file
     - clock gate enable
     - 2
     - -9.2
     - ``access_address[0]`` to the configuration gate's ENA, 15,
       651.9 / 11.8
     - 1 end, -13.1
   * - (port)
     - port
     - 1
     - -5.8
     - ``u_core_reset.reset_stage2`` to ``s_axis_tready``, 4, 252.0 / 19.5
     - none

No ``scan_en`` end failed: on release 2.1's LVT tree ``make
scan-gate-report`` at 1.2 GHz reads +23.0 ps into the ``clk`` registers,
+22.0 ps into the clock gates and +22.2 ps into the memory gates, where
release 2.0's start had 7,100 failing. No end fell under crossing, SRAM
access or wire, and none failed in shift. The layout had 1.6% SLVT
(842 of 53,669 cells).

Fixes by group, as release 2.0 found them for each cause, and no RTL change:

* logic depth: the flow closed at 1.2 GHz, whose repair takes SLVT where a
  path needs it (``flow/config.mk`` gives it both thresholds); SLVT rose to
  3.3% of cells (1,785 of 54,255), within 35%;
* clock gate enables: every register gate stays at the bottom of the tree
  beside its registers, as the clock-tree stage already places them; the
  four entry gates' enables went from -69.2 to +39.7 ps and the register
  file's from -9.2 to +77.4 ps without a clone or an earlier enable;
* ports: repair against the 1.2 GHz budgets (``m_axis_tready`` to the result
  stream +34.7 ps, ``s_axis_tready`` +94.3 ps);
* ``scan_en``: none needed; the tree keeps its LVT held sizes (B4);
* wire: no group; placement stays release 2.1's floorplan.

The start table's ends timed on the release layout with the same session
(``make group-compare PART=compact``, flow parasitics, SS, 1.2 GHz): every
group passes.

.. code-block:: text

    unit             cause        ends  worst before (ps)  worst after (ps)  failing after
    u_detector       logic depth    66             -107.9             +22.2              0
    u_doppler_fft    logic depth    63              -97.6             +18.1              0
    u_tracker        logic depth    51              -96.1             +24.5              0
    u_capture        logic depth    20              -83.7             +22.5              0
    u_capture        clock gate      4              -69.2             +39.7              0
    u_result_stream  port            8              -65.5             +34.7              0
    u_scheduler      logic depth    12              -57.2             +38.5              0
    u_register_file  logic depth     2              -34.1            +107.3              0
    u_lag_array      logic depth    44              -28.0             +73.8              0
    u_register_file  clock gate      2               -9.2             +77.4              0
    (port)           port            1               -5.8             +94.3              0

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Attempt
     - Change
     - Outcome
   * - 1 (dbc097c)
     - the compact part synthesized, placed and repaired against the 1.2 GHz
       constraints, with the grade file from the clock tree on; channel
       width and middle share fixed at release 2.1's (B1); release 2.1's
       LVT ``scan_en`` tree with its held sizes, its SRAM reference and
       its other settings
     - the release layout, below: flow setup +7.7 ps on its 10 ps margin
       after repair at global route, no overflow after repair; both
       sign-offs passed but for the committed views and the record, which
       the next commits supply

1.2 GHz was met at the first attempt, so no other was needed, and main's
compact settings build the released layout (B2).

Outline, pins and macros
========================

The outline report of the build:

.. code-block:: text

    outline          largest on whole sites and rows with the die within 22400 um2
    cell area        8653.0 um2 (flops as scan flops)
    macro area       4190.0 um2
    core             168.102 x 129.330 um (1.300:1)
    die              170.262 x 131.490 um, 22387.8 um2
    utilization      59.1 %
    array channel    48.816 um (fixed; the netlist gives 49.086)
    middle share     0.453 (fixed; the netlist gives 0.457)

Every memory stands at its place in ``flow/macros_compact.tsv``, release
2.1's (``make check-floorplan``), so the macro table and the map regions are
release 2.1's. The hand-off LEF is byte-equal to release 2.1's committed
compact view (``make check-outline PART=compact``: header and 177 pins
byte-equal, 1,517 lines outside the obstructions); its obstructions came out
the same as well.

Density and congestion
======================

Densities at global placement (``make maps PART=compact``), cells over the
rows beside the macros and their halos, at ``PLACE_DENSITY`` 0.62, beside
release 2.1's:

.. code-block:: text

    region           cells um2    free um2   density   release 2.1
    channel             2867.8      5217.5     55.0%         55.2%
    west_gap             342.9       720.7     47.6%         43.4%
    second_gap           555.7      1081.1     51.4%         47.9%
    middle              1962.9      3516.5     55.8%         54.7%
    third_gap            286.0       500.8     57.1%         55.1%
    east                2400.5      4575.6     52.5%         52.5%
    core                8861.2     16384.7     54.1%         53.4%
    bins over 100%: 1 of 884, densest 146.1%

The one bin over 100% covers only a sliver of free rows beside a memory's
halo at the south end of the third column's rows, as at release 2.1.

.. image:: release_2_2_density.png
   :width: 400

The stage's first route, before repair, ended with 7 tracks over on 7 gcell
edges (5 on M6, 1 on M3, 1 on M7; release 2.1's had none). The fresh route
of the repaired placement (``flow/route_congestion.tcl``) ends without
overflow, and the channel's use of each layer against 75% of its tracks:

.. code-block:: text

    channel (19.96 1.08 64.53 130.41): 17706 gcells
      layer    demand   capacity     use   over   release 2.1
      M2        23794     184278   12.9%      0         13.2%
      M3        56588     197438   28.7%      0         28.4%
      M4        46843     148091   31.6%      0         33.1%
      M5        34820     157652   22.1%      0         22.7%
      M6        22871     118287   19.3%      0         19.8%
      M7        20943     118324   17.7%      0         18.2%
    route map: budget of channel met

The tightest spot of the die is again at the west edge of the third column
below the upper bin memory, at 81% of what detailed routing can fill.
Detailed routing ended with 0 violations.

.. image:: release_2_2_congestion.png
   :width: 400

Scan enable tree
================

The start table showed no ``scan_en`` group failing, so the tree keeps
release 2.1's method: built from the south pin by
``flow/scan_enable_tree.tcl`` with LVT buffers, the buffers to the registers'
regions keeping their sizes through repair. It has 757 buffers, 732 LVT and
25 SLVT: 22 on the shallow branch (its root and 21 of its buffers) and 3
of the memory gates' drivers, which repair may still swap. ``make scan-gate-report PART=compact`` at SS on the extracted
layout, least setup by kind of pin at each grade:

.. code-block:: text

    kind             pins  depth     latest   earliest   setup 1.2 GHz   setup 1.0 GHz
    clk_register    12541      5      239.8      150.5           +38.0          +122.0
    ring_register     149      3      135.5       96.5          +130.6           +47.6
    clock_gate         45      3      142.7       93.2           +38.3          +122.3
    sram_gate          13      2      100.5       58.8           +39.9          +123.9

Sign-off reads ``scan_en`` into the ``ring_clk`` registers at +42.9 ps at
1.0 GHz (``u_ring_node.forward_frame``), the least setup of that grade, and
+125.9 ps at 1.2 GHz; into the ``clk`` registers and gates at +120.1 ps at
1.0 GHz. The flow reads the ring registers 4.7 ps above sign-off at 1.0 GHz
and the ``clk`` registers 1.9 ps above. Release 2.1's tree: 763 buffers
(741 LVT), 5 deep, 250.3 ps; release 2.0's: 801 SLVT, 5 deep, 240.4 ps.

SRAM clocks
===========

The part keeps release 2.1's reference (``runs/memory_arrivals_compact.tsv``,
from ee2b377's layout). The rule for a new one (the first layout whose SRAM
inputs need no SRAM-class hold buffer) would take this layout, but the old
one still holds it: no SRAM-class hold buffer was needed against it, and
every lead is larger than there, so the bar stays where release 2.1 set it.
``make memory-arrivals PART=compact`` at FF:

.. code-block:: text

    pin                                           to mean  reference   change
    u_capture.g_bank[0].u_bank.u_ram/clk            -75.0      -67.6     -7.4
    u_capture.g_bank[1].u_bank.u_ram/clk            -64.3      -58.3     -6.0
    u_capture.g_bank[2].u_bank.u_ram/clk            -76.8      -68.8     -8.0
    u_capture.g_bank[3].u_bank.u_ram/clk            -64.5      -60.6     -3.9
    u_capture.u_read.u_replica_store.u_ram/clk      -75.3      -68.5     -6.8
    u_corner_turn.u_lower.u_ram/rclk                -64.5      -59.4     -5.1
    u_corner_turn.u_upper.u_ram/rclk                -82.0      -68.6    -13.4
    ...g_memory[0].u_memory.u_macro/rclk            -59.3      -51.5     -7.8
    ...g_memory[1].u_memory.u_macro/rclk            -77.5      -70.2     -7.3
    register_mean                                   166.1      167.5     -1.4
    memory arrivals: passed, no SRAM clock pin later on the register mean at FF
    than the reference by more than 6 ps

The leads are 3.9 to 13.5 ps larger than the reference's, against 10 to
22 ps at release 2.1, whose registers' mean came 12.4 ps later; the memories'
read data therefore took fewer hold buffers. Hold buffers by the class of the
end they serve (``make hold-report PART=compact``), none at an SRAM input:

.. code-block:: text

                                            slack before repair at FF, ps
    class                      ends buffers  <0  0-5 5-10 10-15 >=15    min median
    scan input of a chain hop    56      66  17   21   15     2    1  -45.7    3.7
    register to register        401     465  86   58  225    32    0  -36.0    6.2
    total                       457     531

Clock tree, hold, scan and spares
=================================

``make check-clocks PART=compact``: ``clk`` mean arrival 252.5 ps at SS and
152.4 ps at FF on the flow's parasitics (sign-off: 254.1 and 153.9 ps),
skew 35.4 ps, every port register within 18.9 ps of the mean (sign-off:
34.5 ps and 17.4 ps); ``ring_clk`` 63.3 and 38.2 ps. The root stands beside
the clock pin. Hold at FF is +6.1 ps at both grades on the flow's 5 ps
margin.

Chains (``make check-scan PART=compact`` on the routed netlist): 8, with
1,791 to 1,793 flops on ``clk`` (chains 0 to 6) and 149 on ``ring_clk``,
every chain shifted through. Spares (``make spares PART=compact``): 60
groups, 1,320 cells, flops 117 on ``clk`` and 3 on ``ring_clk``; from every
control register to every gate of its nearest group and to a spare flop at
most 17.6 um on ``clk`` and 14.9 um on ``ring_clk`` (limit 20). The reset
check and routed equivalence (EQUIVALENT) passed.

Before and after
================

Release 2.1's compact part at 1.0 GHz (record release_2_1; at 1.2 GHz its
start table), release 2.0 at 1.2 GHz (record release_2_0) and this layout.
Setup at SS and hold at FF are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 2.1, compact
     - Release 2.0
     - Release 2.2, compact
   * - placed cells, cell area
     - 53,669, 9,212 um2
     - 54,524, 9,238 um2
     - 54,255, 9,210 um2
   * - SLVT
     - 1.6% (842)
     - 6.1% (3,334)
     - 3.3% (1,785)
   * - wire length
     - 338,009 um
     - 370,887 um
     - 340,788 um
   * - setup at SS, 1.2 GHz
     - -107.9 ps (start table, flow parasitics)
     - +33.4 ps
     - +22.2 ps
   * - setup at SS, 1.0 GHz
     - +29.1 ps
     - +38.0 ps
     - +42.9 ps
   * - hold at FF (both grades)
     - +5.8 ps
     - +5.1 ps
     - +6.1 ps
   * - hold buffers, chain hops / SRAM / register to register / total
     - 86 / 0 / 669 / 755
     - 87 / 0 / 494 / 581
     - 66 / 0 / 465 / 531
   * - power at 1.2 GHz, whole: memories (views) / flip-flops / clock
       tree / logic / hold buffers / fixed
     - not run
     - 71.54: 14.39 / 10.07 / 3.19 / 7.86 / 0.03 / 36.00 mW
     - 71.34: 14.37 / 10.01 / 3.15 / 7.79 / 0.02 / 36.00 mW
   * - power at 1.0 GHz, whole, same classes
     - 60.42: 12.46 / 8.52 / 2.70 / 6.70 / 0.04 / 30.00 mW
     - 60.56: 12.51 / 8.58 / 2.70 / 6.75 / 0.02 / 30.00 mW
     - 60.38: 12.49 / 8.53 / 2.67 / 6.68 / 0.02 / 30.00 mW
   * - IR drop VDD / VSS
     - 1.01% / 1.00% (1.0 GHz)
     - 1.20% / 1.17% (1.2 GHz), 1.02% / 1.00% (1.0 GHz)
     - 1.19% / 1.18% (1.2 GHz), 1.01% / 1.00% (1.0 GHz)
   * - ``scan_en`` tree
     - 763 buffers (741 LVT), 5 deep, 250.3 ps
     - 801 SLVT, 5 deep, 240.4 ps
     - 757 buffers (732 LVT), 5 deep, 239.8 ps
   * - ``clk`` insertion at SS / FF, skew, worst port register
     - 262.9 / 167.6 ps, 40.5 ps, 23.6 ps
     - 262.7 / 159.8 ps, 34.6 ps, 22.4 ps
     - 254.1 / 153.9 ps, 34.5 ps, 17.4 ps
   * - spares
     - 61 groups, 1,342 cells
     - 68 groups, 1,496 cells
     - 60 groups, 1,320 cells

Power at the power workload by window (``make power-windows PART=compact``;
busy is the longest run of back-to-back passes, idle the stretch after it):

.. code-block:: text

    1.2 GHz (0.833 ns)            whole     busy     idle
    memories (views)              14.37    24.38     1.16
    flip-flops                    10.01    15.41     2.78
    clock tree                     3.15     4.33     1.61
    logic                          7.79    13.74     0.11
    hold buffers                   0.02     0.03     0.00
    fixed memory figure           36.00    36.00    36.00
    total (mW)                    71.34    93.88    41.67
    window (ns)                   14455     7793     3877
    energy per busy pass (nJ)      2.502

    1.0 GHz (1 ns)                whole     busy     idle
    memories (views)              12.49    20.52     1.16
    flip-flops                     8.53    12.86     2.33
    clock tree                     2.67     3.61     1.35
    logic                          6.68    11.46     0.10
    hold buffers                   0.02     0.02     0.00
    fixed memory figure           30.00    30.00    30.00
    total (mW)                    60.38    78.48    34.94
    window (ns)                   16856     9344     4232
    energy per busy pass (nJ)      2.511

The goals of 72.0 mW at 1.2 GHz and 61.0 mW at 1.0 GHz hold with 0.66 and
0.62 mW to spare. Leakage is 1.25 mW at both grades (release 2.1: 1.24 mW).

Worst paths
===========

Sign-off's least slack by endpoint in mode ``func``:

.. code-block:: text

    1.2 GHz, setup at SS (ps)   endpoint                                   from
      +22.2    u_doppler_fft lane 0 line2_partial_im[18]         line1_im[2]
      +22.9    u_doppler_fft lane 1 line2_partial_im[18]         line1_im[0]
      +22.9    u_doppler_fft lane 2 line2_partial_re[17]         line1_re[0]
      +125.9   u_ring_node.forward_frame SE (1 ns bound)         scan_en
    1.0 GHz, setup at SS (ps)
      +42.9    u_ring_node.forward_frame SE                      scan_en
      +43.0    u_ring_node.in_data[1] SE                         scan_en
      +120.1   spare_59_2 SE (clk)                               scan_en
    hold at FF (ps), both grades
      +6.1     u_corner_turn.ft_desc[4]                          write_desc[13]
      +6.2     u_capture.u_write beam 3 offset[17]               beam 0 offset[17]
      +6.3     u_doppler_fft lane 2 delay2_1_im[12]              delay2_0_im[12]

Checks seen failing
===================

* ``make check-outline-bad PART=compact``: a copy of the compact view with
  the clock pin one track east was refused (``FAIL line 18 differs``), and a
  copy with one obstruction changed passed, as only the obstructions may
  differ. In CI for both parts.
* ``make maps-bad PART=compact``: a quarter of the capacity broke the
  channel's budget.
* ``make check-digests-bad PART=compact``: a changed digest of
  ``runs/release_2_2_digests.txt`` was refused.
* The first compact sign-off of the new layout, before its views were
  committed, failed ``rebuilt`` on both timing views and ``record``.
* The other checks' bad cases as in CI (floorplan, SRAM arrivals, SLVT) for
  both parts.

Not run or open
===============

* Hold at FF is +6.1 ps at both grades, on the flow's 5 ps margin. Setup at
  1.2 GHz is thinnest in the FFT's first butterfly lines (+22.2 ps), and at
  1.0 GHz on ``scan_en`` into the ring node (+42.9 ps).
* The flow reads the ring node's ``scan_en`` ends 4.7 ps above sign-off at
  1.0 GHz (C4), from its own parasitics.
* The SRAM arrival check keeps release 2.1's reference and its 6 ps
  allowance.
* No clock gate was cloned or given an earlier enable, and no placement was
  changed for wire, as no group needed it.
* The first route before repair had 7 tracks over (release 2.1: none);
  after repair the route has none.
* The metal-only change stage was not run on the compact part, and releases
  1.0 to 1.4 and 2.1 were not rebuilt at this release.
* As before: typical-only memory views, so memory timing, power and the drop
  are estimates; DRC on 51 of the die's 252 windows; bound arcs modelled
  pessimistic in the views; the mutant survivors of both draws (configured
  29 of 30 and 18 of 20 at both grades, second draw at 1.2 GHz 30 of 30 and
  14 of 20, the same survivors as release 2.1).
