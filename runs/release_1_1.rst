===========
release_1_1
===========

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` from an empty build folder
on a clean clone of commit 0257fcf, then ``signoff run
signoff/correlator.toml --release --out build/signoff_release`` on the same
layout from a second clean clone of that commit, holding the
``runs/signoff.csv`` that the first run wrote. The first synthesized, placed,
routed and finished the block, wrote the hand-off views, ran the whole
sign-off, recorded its figures and ran the project's own checks, in 25 minutes
49 seconds on 6 threads beside other work. Its clone lay outside the project's
usual folder, where sign-off finds no lock to compare, so its ``lock`` check
was not applicable; the release run compared the lock. This is release 1.1 of
the block: the power work on the outline, clock, function and bench of
release 1.0.

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    floorplan check: passed (0 failures)
    clock report: passed (0 failures)
    SCAN PASS: 8 chains
    RESET PASS: 6 control outputs
    memory arrivals: passed, no SRAM clock pin later at FF than the reference
    handoff check: passed
    abstract check: passed
    EXIT 0 after 1549 s

The routed netlist's equivalence with the RTL (``make equivalence-routed``,
among the project's checks) ended with exit 0, a proof of equivalence; the
excerpt leaves out the equivalence tool's own verdict line.

The release sign-off compared the lock and the figures with the file just
written, in 16 minutes 16 seconds:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  lock         3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, faults

The committed views (``views/``, commit 0257fcf) equal the ones this build
wrote, byte for byte (sign-off's ``rebuilt``); they were copied from the
development build of the same flow, whose partial sign-off runs read the same
setup, hold and power figures, so the flow repeats.

Before and after
================

Release 1.0 is run release_1_0 (commit cf407af). Its power by window, clock
gates, hold buffers and SRAM arrivals were measured on a rebuild of cf407af
from an empty build folder, whose sign-off power (83.00 mW) and SRAM arrivals
equal release_1_0's. Power is sign-off's at the power workload: ``whole`` is
the workload's measured span, ``busy`` the longest run of back-to-back passes
(105,729 to 115,073 ns, 292 passes) and ``idle`` the stretch after it
(115,273 to 119,505 ns), each from ``make power-windows``. Classes are those
of ``flow/power_classes.py``; the clock tree class holds the clock buffers,
the clock gates and the memory clock spines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - power at the power workload
     - 83.00 mW
     - 60.06 mW (-27.6%; target at most 70.5 mW)
   * - memories, whole / busy / idle (mW)
     - 31.72 / 36.35 / 25.37
     - 12.47 / 20.50 / 1.16
   * - flip-flops, whole / busy / idle (mW)
     - 11.07 / 15.90 / 4.38
     - 8.30 / 12.59 / 2.16
   * - clock tree, whole / busy / idle (mW)
     - 3.22 / 4.24 / 1.82
     - 2.54 / 3.48 / 1.22
   * - logic, whole / busy / idle (mW)
     - 6.81 / 11.62 / 0.12
     - 6.64 / 11.38 / 0.12
   * - hold buffers, whole / busy / idle (mW)
     - 0.19 / 0.31 / 0.01
     - 0.10 / 0.17 / 0.00
   * - fixed memory figure (mW)
     - 30.00
     - 30.00
   * - busy: power, energy per pass of 32 cycles
     - 98.43 mW, 3.150 nJ
     - 78.12 mW, 2.500 nJ (-20.6%)
   * - idle: power
     - 61.70 mW
     - 34.67 mW (-43.8%)
   * - clock gates (``make clock-gates``)
     - 5: 4 on registers, 1 on the detector that also clocks the bin memories
     - 58: 45 on registers (5 unit gates, 40 group gates), 13 on memory
       clock pins
   * - registers behind a gate
     - 9,051 of 12,570 (72.0%)
     - 10,790 of 12,570 (85.8%)
   * - SRAM clock pins behind a gate of their own port
     - 0 of 13 (4 behind the detector's gate)
     - 13 of 13
   * - synthesized cells, placed cells
     - 51,740, 58,493
     - 48,615, 53,773
   * - hold buffers: chain hops / SRAM inputs / register to register / total
     - 2,370 / 361 / 497 / 3,228
     - 145 / 0 / 1,790 / 1,935
   * - setup WNS at SS, TNS
     - +65.6 ps, 0
     - +41.4 ps, 0
   * - hold WNS at FF, TNS
     - +5.4 ps, 0
     - +7.2 ps, 0
   * - clock skew, worst port register from the mean (limit 50 ps)
     - 18.6 ps, 10.2 ps
     - 26.8 ps, 15.3 ps
   * - insertion delay of ``clk``, SS / FF (mean at the registers)
     - 229.2 / 143.1 ps
     - 255.9 / 155.6 ps
   * - global route, final congestion report
     - 8 edges over the adjusted capacity on M6, usage 22.4%
     - 8 edges over the adjusted capacity on M6, usage 20.1%
   * - IR drop, VDD / VSS
     - 1.39% / 1.36%
     - 1.02% / 1.00%
   * - cell area, utilization, wire length
     - 9,509 um2, 50.7%, 398,437 um
     - 9,092 um2, 49.2%, 357,292 um
   * - router and deck DRC, LVS
     - 0, 0, pass
     - 0, 0, pass

Right after the clock tree (stage ``8_cts``, placement estimates: the clock
report and ``make hold-report HOLD_STAGE=8_cts`` on both layouts):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - skew of ``clk``, SS / FF
     - 22.2 / 23.1 ps
     - 24.9 / 20.9 ps
   * - worst register from the mean, SS / FF (limit 50 ps)
     - 13.4 / 15.5 ps
     - 12.6 / 11.7 ps
   * - hold buffers from the tree stage's repair: chain hops / SRAM inputs /
       register to register / total
     - 1,147 / 329 / 156 / 1,632
     - 42 / 0 / 369 / 411

What each change gained
=======================

Each change was built and measured on its own commit, in the order in which
they were joined, from an empty build folder to sign-off's power, the power
windows and the hold report (4 threads each); the last row is this run's
layout. A row's gain is against the row above.

.. list-table::
   :header-rows: 1

   * - Commit, change
     - Whole (mW)
     - Busy (mW), energy per pass
     - Idle (mW)
     - Hold buffers: hops / SRAM / registers / total
   * - cf407af, release 1.0
     - 83.00
     - 98.43, 3.150 nJ
     - 61.70
     - 2,370 / 361 / 497 / 3,228
   * - a57daa1, scan chains re-stitched after the tree
     - 82.75 (-0.25)
     - 98.01 (-0.42), 3.136 nJ
     - 61.67 (-0.03)
     - 87 / 514 / 1,018 / 1,619
   * - adc0f49, memory clock gates
     - 63.50 (-19.25)
     - 82.20 (-15.81), 2.631 nJ
     - 37.38 (-24.29)
     - 84 / 50 / 1,006 / 1,141
   * - e34427e, register group gates
     - 59.97 (-3.53)
     - 78.08 (-4.12), 2.499 nJ
     - 34.51 (-2.87)
     - 149 / 357 / 1,746 / 2,252
   * - de91b05, memory clock spines (release 1.1 layout)
     - 60.06 (+0.09)
     - 78.12 (+0.04), 2.500 nJ
     - 34.67 (+0.16)
     - 145 / 0 / 1,790 / 1,935

* The re-stitch saves only the power of the hold buffers it removes (about
  0.1 mW) and some wire. It took the chain hops that missed hold before repair
  from 447 to 9, while the SRAM inputs took 514 buffers in its build (361 at
  release 1.0); that rise was not traced.
* The memory gates are most of the gain: a memory port that is not accessed
  is no longer clocked, which takes the memories' own power from 31.7 to
  12.5 mW, and in idle from 25.4 to 1.2 mW.
* The register gates take the flip-flops from 10.9 to 8.3 mW and the clock
  tree's leaves with them. The deeper tree behind the gates raised the
  registers' mean FF arrival by about 14 ps, which left the memory gates
  hung on that tree up to 52 ps later at FF than at release 1.0 (the tree
  stage's estimate), and the register-to-register hold buffers rose by 740.
  The tree builder's coarse balance of gated against free branches would
  explain that rise; it was not traced path by path.
* The memory spines put 15 BUFx12f repeaters in place of the 13 memory
  clock buffers and resize the 13 memory gates to ICGx5, for 0.1 mW, and
  clock every SRAM 4.6 to 62.0 ps earlier at FF than at release 1.0. Every
  SRAM input then meets hold without a buffer.

SRAM clock arrivals
===================

``make memory-arrivals`` on this layout, against the release 1.0 figures in
``runs/memory_arrivals_release_1_0.tsv`` (latest arrival at FF with
sign-off's derates, SPEF of the routed layout). The register mean is that of
every register on ``clk`` read the same way.

.. code-block:: text

    pin                                          ff  reference   change  to mean
    u_capture.g_bank[0].u_bank.u_ram/clk       97.4      113.4    -16.0    -69.4
    u_capture.g_bank[1].u_bank.u_ram/clk       72.8      105.0    -32.2    -94.0
    u_capture.g_bank[2].u_bank.u_ram/clk       95.9      109.9    -14.0    -70.9
    u_capture.g_bank[3].u_bank.u_ram/clk       82.5      105.0    -22.5    -84.3
    u_capture.u_read.u_replica_store.u_ram/clk 74.7       79.3     -4.6    -92.1
    u_corner_turn.u_lower.u_ram/rclk          100.7      124.4    -23.7    -66.1
    u_corner_turn.u_lower.u_ram/wclk          100.7      124.4    -23.7    -66.1
    u_corner_turn.u_upper.u_ram/rclk           99.1      109.7    -10.6    -67.7
    u_corner_turn.u_upper.u_ram/wclk           99.2      109.7    -10.5    -67.6
    bin memory 0 rclk / wclk            111.9 / 111.5      173.5    -61.6 / -62.0
    bin memory 1 rclk / wclk            102.0 / 102.1  160.6 / 160.0  -58.6 / -57.9
    register_mean                             166.8      152.7    +14.1
    memory arrivals: passed, no SRAM clock pin later at FF than the reference

Read in a separate timing session on the routed layout with its SPEF, the
SRAM inputs keep at least 518 ps of setup slack at SS (bank 1's write data),
so the larger lead costs no setup that matters, and the worst hold at an SRAM
input is 22.4 ps at FF.

Timing
======

The worst setup path at SS is ``scan_en`` into the ``ring_clk`` flip-flops of
the ring node under the 1 ns crossing bound (+41.4 ps). Its budget counts from
the mean ``clk`` arrival at the registers, which rose from 229.2 to 255.9 ps
at SS with the gates' subtrees, and the bound does not see the capture
clock's latency. Within ``clk`` the worst setup slack is +64.1 ps (FFT lane
0). The worst hold at FF is +7.2 ps, on a scan hop into the corner turn.

Views against the routed block
==============================

``make check-handoff`` in the same run, with the allowance of 2 ps: every
port's slack from the views lies within 1.26 ps above (``scan_en`` setup at
FF, mode ``func``; 1.20 ps on ``s_axis_tready`` and ``m_axis_tdata`` hold at
FF) and 1.81 ps below (``s_axis_tready`` setup at SS) that of the routed
block, in both modes at SS and FF. The bounds that ignore clock latency are
pessimistic by 1.95 to 9.39 ps (``rst_n`` setup at SS). The abstract against
the GDS: 177 pins with 275 shapes equal to the GDS's pin shapes and labels,
and 100 M9 straps on both sides.

Open
====

* Register gating raised the register-to-register hold buffers from 497 to
  1,790: the tree builder balances gated and free branches only coarsely,
  and hold repair mends what it leaves.
* The mutant draw at this RTL catches 28 of 30 and 18 of 20
  (``doc/verification.rst``); the bench is locked for this work, so the new
  survivor stays listed. The second draw (``--seed 2``), run afterwards on
  commit 0f795ad, catches 30 of 30 but only 13 of 20 control mutants (65%,
  under 70%).

The picture of this layout is ``runs/release_1_1.png``, the build's
``12_eco.png`` scaled to 800 pixels.
