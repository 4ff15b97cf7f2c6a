===========
release_1_3
===========

Two builds of commit 25a216e, each from an empty build folder on a clean
clone: ``make signoff SIGNOFF_FLAGS=--record THREADS=6``, then ``make
digests THREADS=6``. The second started eight minutes after the first, on
the same machine. The first build's clone then ran ``signoff run
signoff/correlator.toml --release --out build/signoff_release``, holding the
``runs/signoff.csv`` that it had written. Each build synthesized, placed
(with the spare cells), routed and finished the block, wrote the hand-off
views, ran the whole sign-off, recorded its figures and ran the project's own
checks, ``make spares`` among them: the first in 23 minutes 47 seconds, the
second in 24 minutes 14 seconds, on 6 threads each beside each other. This is
release 1.3 of the block: spare cells in the base layers of release 1.2's
layout, with the RTL, bench, outline, clocks and budgets unchanged.

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  lock         3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, antenna, levels, faults, record
    floorplan check: passed (0 failures)
    clock report: passed (0 failures)
    SCAN PASS: 8 chains
    RESET PASS: 6 control outputs
    memory arrivals: passed, no SRAM clock pin later at FF than the reference
    handoff check: passed
    abstract check: passed
    spares: 68 groups, 1496 cells, flops 133 on clk, 3 on ring_clk
    spares: passed
    EXIT 0

The second build ended the same way (SIGNOFF PASS, 29 passed, every project
check passing). In both, the routed netlist's equivalence with the RTL
(``make equivalence-routed``) ended with exit 0, a proof of equivalence with
the spare flops in the netlist.

The release sign-off compared the lock and the figures with the file just
written, in 15 minutes 29 seconds:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  lock         3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, faults

The committed views (``views/``, commit 25a216e) equal the ones both builds
wrote, byte for byte (sign-off's ``rebuilt``).

Exact rebuild
=============

``make digests`` in each build folder (``flow/digests.py``) wrote the thread
counts, the tools' version lines and the SHA-256 of the routed layout's DEF
and of its GDS. The two builds gave the same table. Its thread counts and
digests are committed as ``runs/release_1_3_digests.txt``, and its version
lines equal the versions in ``tools/README.rst``:

.. code-block:: text

    setting THREADS 6
    setting ROUTE_THREADS 8
    sha256 b7e31d025376115d3503561ce60b9802f7c45c81849cf75f677c1b581ddf54d2 build/flow/12_eco.def
    sha256 79e8eb78896a6b4d5d368654f1463fe302177a6a16a6630db3c1d01e4955e7a4 build/flow/12_eco.gds

``diff`` of the two builds' tables showed no difference, and the two builds'
routed databases, netlists, SPEF and timing views were also equal byte for
byte. The two clones wrote the same ``runs/signoff.csv``. ``make check-digests`` holds a rebuild to the
committed table and fails on any other digest; ``make check-digests-bad``
shows it refusing a table with one digest set to zeros. A metal-only change
built on this release starts from a rebuild that passes ``make
check-digests``.

The spare cells
===============

The mix, sizes, placement rule and reach are set out in the specification
(section Spare cells). ``make spares`` on the first build's routed layout:

.. code-block:: text

    spares by kind and region (the unit with most cells within 10 to 20 um)
    kind               capture  detector doppler_f lag_array result_st ring_node scheduler   tracker    all
    AO22x1                   9        10         4        10        14         1         1        19     68
    INVx1                   18        20         8        20        28         2         2        38    136
    NAND2x1                 18        20         8        20        28         2         2        38    136
    SDFHx1 clk              17        20         8        20        28         1         2        37    133
    SDFHx1 ring_clk          1         0         0         0         0         1         0         1      3
    groups                   9        10         4        10        14         1         1        19     68
    (the other kinds as AO22x1, one in every group)
    reach by clock, from each control register to every gate of the nearest group and to the nearest spare flop on its clock (um, along x and y), limit 20
    clock     registers  median     95%   worst  beyond
    clk            7414     9.5    15.3    18.2       0
    ring_clk        144     9.8    14.7    17.5       0
    spare flops on clk: 41 leaf nets, 39 shared with other registers (16 sinks at the median), 2 with spare flops alone
    spare flops on ring_clk: 2 leaf nets, 2 shared with other registers (24 sinks at the median), 0 with spare flops alone
    chains 0: 1794 on clk, 1: 1794 on clk, 2: 1795 on clk, 3: 1793 on clk, 4: 1794 on clk, 5: 1793 on clk, 6: 1794 on clk, 7: 149 on ring_clk
    spares: 68 groups, 1496 cells, flops 133 on clk, 3 on ring_clk
    spares: passed

``make spares-bad`` refused both broken copies of that layout:

.. code-block:: text

    spares-bad: drive, spare_34_5 of group 34 drives u_scheduler._1217_/A
    FAIL spare spare_34_5 output drives u_scheduler._1217_/A
    spares-bad: the drive copy was refused, as it must be
    spares-bad: missing, spare_34_13 of group 34
    FAIL group 34 holds 0 of XOR2x1_ASAP7_75t_L, not 1
    spares-bad: the missing copy was refused, as it must be

Spare groups are in ``runs/release_1_3_spares.png`` (red, over the memories in
green, from ``make spares-picture``), and the layout in
``runs/release_1_3.png``.

The spare flops are ordinary sinks of free-running leaf nets, so the clock
report and sign-off's clock checks count them; they shift in the scan check.
Sign-off's structure check passed with no entry for the spares, as its
configuration has none. At the power workload the 136 spare flops draw
0.17 mW (sign-off's power by instance); the gates and ties 1 uW.

Before and after
================

Release 1.2 is run release_1_2 (commit 19e73e5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - placed cells
     - 52,738
     - 55,422, of which 1,496 spares
   * - spares: inverters, NAND2, NOR2, AOI21, OAI21, AO22, AO32, XOR2, XNOR2
     - none
     - 136, 136, 136, 68, 68, 68, 68, 68, 68
   * - spares: BUFx2, BUFx4, HB1 to HB4, scan flops, tie cells
     - none
     - 68, 68, 68 of each, 136 (133 ``clk``, 3 ``ring_clk``), 136
   * - cell area
     - 9,036 um2
     - 9,295 um2, of which spares 175.5 um2 (1.89%)
   * - starting utilization (synthesized netlist in the fixed outline), and
       with the spares
     - 46.8%
     - 46.8%, 47.5%
   * - routed utilization
     - 49.0%
     - 49.9%
   * - setup WNS at SS, hold WNS at FF (sign-off)
     - +46.3 ps, +6.2 ps
     - +17.8 ps, +5.3 ps
   * - ``clk`` skew, worst port register from the mean (sign-off)
     - 28.7 ps, 16.3 ps
     - 29.6 ps, 16.2 ps
   * - hold buffers: chain hops / SRAM / register to register / total
     - 94 / 0 / 670 / 763
     - 65 / 0 / 718 / 783
   * - global route, final congestion report
     - 7 edges over the adjusted capacity on M6 at the first route, 6
       after repair
     - 7 edges over the adjusted capacity on M6 at the first route, none
       stored after repair
   * - IR drop VDD / VSS
     - 1.02% / 1.00%
     - 1.02% / 1.00%
   * - power whole / busy / idle, energy per busy pass
     - 60.01 / 78.01 / 34.71 mW, 2.496 nJ
     - 60.49 / 78.58 / 35.06 mW, 2.515 nJ

Timing
======

The worst setup path at SS is ``scan_en`` into the SE pin of
``u_scheduler.offset_low_a[4]`` in mode ``func`` (+17.8 ps). The port's
budget (500 ps) counts from the mean ``clk`` arrival, which rose from 254.1
to 259.6 ps at SS with the spare flops on the tree, and the repair-built
``scan_en`` tree, which now also reaches the 136 spare flops, is 13 cells and
335 ps deep on that path. Under the 1 ns crossing bound, ``scan_en`` into the
``ring_clk`` spare flop ``spare_61_1`` has +38.6 ps. The worst hold at FF is
+5.3 ps, with the flow's 5 ps repair margin.

Views against the routed block
==============================

``make check-handoff`` in the same run, with the allowance of 2 ps: every
port's slack from the views lies within 1.22 ps above (``m_axis_tdata[17]``
hold at FF) and 1.80 ps below (``s_axis_tready`` setup at SS) that of the
routed block, in both modes at SS and FF. The bounds that ignore clock
latency are pessimistic by up to 9.80 ps (``rst_n`` setup at SS).

Open
====

* Setup fell from +46.3 to +17.8 ps at SS on the ``scan_en`` budget (above).
* The spares add 0.48 mW at the power workload, which takes the block over
  release 1.2's own bound of 60.06 mW (by class over the whole workload: flip-flops +0.18 mW, of which the spare
  flops 0.17 mW, clock tree +0.21 mW, logic +0.07 mW).
* ``make spares-bad`` shows the check refusing a spare that drives logic and
  a group with a cell missing. Its rules on a flop's clock, on FIXED status
  and on halos have not been seen to fail on a bad input.
* A metal-only fix must lift ``dont_touch`` on the spares that it takes.
* As at release 1.2: the derates on clock paths that part near the port, the
  replica store's read data hold buffers, typical-only memory views, the DRC
  deck on 60 of 300 windows, the bound arcs, and the mutant survivors.

The picture of this layout is ``runs/release_1_3.png``, the build's
``12_eco.png`` scaled to 800 pixels, and that of the spare groups
``runs/release_1_3_spares.png``.
