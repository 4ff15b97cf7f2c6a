===========
release_1_2
===========

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` from an empty build folder
on a clean clone of commit 19e73e5, then ``signoff run
signoff/correlator.toml --release --out build/signoff_release`` on the same
layout and clone, holding the ``runs/signoff.csv`` that the first run wrote.
The first synthesized, placed, routed and finished the block, wrote the
hand-off views, ran the whole sign-off, recorded its figures and ran the
project's own checks, in 20 minutes 40 seconds on 6 threads beside other
work. This is release 1.2 of the block: the clock-tree and hold work on the
RTL, outline, clock, bench and port budgets of release 1.1.

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  lock         3 of 3 items passed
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
    EXIT 0

The routed netlist's equivalence with the RTL (``make equivalence-routed``,
among the project's checks) ended with exit 0, a proof of equivalence.

The release sign-off compared the lock and the figures with the file just
written, in 16 minutes 25 seconds:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  lock         3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, faults

The committed views (``views/``, commit 19e73e5) equal the ones this build
wrote, byte for byte (sign-off's ``rebuilt``). They were copied from the
development build of the same flow, whose full sign-off read the same setup,
hold, power and clock figures, so the flow repeats.

Before and after
================

Release 1.1 is run release_1_1 (commit 0257fcf); its clock report, hold
report and hold trace were run again on that run's layout. Power is sign-off's
at the power workload, with the busy (back-to-back passes) and idle windows of
``make power-windows``. Clock figures come from the project's clock report
(``make check-clocks``, every register on ``clk``) and, where marked, from
sign-off's ``clocks`` check (the registers on port paths).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - clock gates, registers behind them (``make clock-gates``)
     - 58 (45 on registers, 13 on SRAM clock pins), 10,790 of 12,570
       registers (85.8%)
     - the same
   * - hold buffers right after the tree: chain hops / SRAM inputs /
       register to register / total
     - 42 / 0 / 369 / 411
     - 42 / 0 / 318 / 359
   * - hold buffers routed: chain hops / SRAM inputs / register to register /
       total
     - 145 / 0 / 1,790 / 1,935
     - 94 / 0 / 670 / 763 (target at most 1,100 register to register)
   * - ``clk`` right after the tree, SS: skew, worst register from the mean,
       mean insertion
     - 24.9, 12.6, 273.2 ps
     - 24.7, 12.7, 272.6 ps
   * - the same at FF
     - 20.9, 11.7, 167.4 ps
     - 21.9, 11.7, 167.1 ps
   * - ``clk`` routed, SS: skew, worst register from the mean, mean insertion
     - 28.0, 17.2, 252.6 ps
     - 29.1, 17.5, 252.7 ps
   * - the same at FF
     - 18.2, 9.9, 153.0 ps
     - 18.2, 10.0, 153.3 ps
   * - sign-off: ``clk`` skew, worst port register from the mean, insertion
       SS / FF
     - 26.8, 15.3, 255.9 / 155.6 ps
     - 28.7, 16.3, 254.1 / 154.6 ps
   * - setup WNS at SS, TNS
     - +41.4 ps, 0
     - +46.3 ps, 0
   * - hold WNS at FF, TNS
     - +7.2 ps, 0
     - +6.2 ps, 0
   * - power whole / busy / idle, energy per busy pass
     - 60.06 / 78.12 / 34.67 mW, 2.500 nJ
     - 60.01 / 78.01 / 34.71 mW, 2.496 nJ
   * - placed cells, cell area, utilization
     - 53,773, 9,092 um2, 49.2%
     - 52,738, 9,036 um2, 49.0%
   * - global route, final congestion report
     - 8 edges over the adjusted capacity on M6, usage 20.1%
     - 6 edges over the adjusted capacity on M6, usage 19.9%
   * - IR drop, VDD / VSS
     - 1.02% / 1.00%
     - 1.02% / 1.00%
   * - SLVT cells
     - 1,381 (2.6%)
     - 1,652 (3.1%)
   * - router and deck DRC, LVS
     - 0, 0, pass
     - 0, 0, pass

The tree stage builds the same register tree as at release 1.1, so skew and
insertion hardly move. The hold work changed what repair does with the tree's
derates, not the tree.

Trace of the hold repairs
=========================

``make hold-report`` classes every hold buffer by the end that its tree
serves. ``make hold-trace`` then takes each register-to-register end of that
table, finds its worst hold path at FF, and walks the clock paths of its
launch and capture registers from their clock pins to the port. It gives the
gate of each branch (or ``free``), its leaf buffer, the point where the two
paths part and the wire below it, and the early and late arrivals at FF.
``flow/hold_trace.py`` groups the ends by the branches of their launch and
capture registers. In its tables, ``tree`` and ``routed`` are the capture
clock's nominal arrival less the launch clock's (midway between early and
late) right after the tree and on the routed layout; ``checked`` is the
difference as the hold check counts it, the capture's late arrival less the
launch's early one, both from the point where the paths part; ``derates`` is
``checked`` less ``routed``; ``unshared`` is the clock wire below that point
on both paths, in um; ``parted`` is the number of clock cells the two paths
share from the port, and ``depth`` the clock cells on a path. All times are
in ps at FF, with sign-off's derates of 0.95 and 1.05 on cells and wires.

The traces were run on the builds that release 1.1's table of gains was made
from (each from an empty build folder): release 1.0 (a rebuild of cf407af),
the re-stitch alone (a57daa1), the memory gates (adc0f49), the register gates
(e34427e) and release 1.1 (0257fcf).

The re-stitch
-------------

The re-stitch left the clock tree as it was, since the chains are stitched
again after the tree is built. Its register-to-register class rose from 497
to 1,018 buffers. Hold buffer trees that served a chain hop and a functional
end at once held only 112 buffers at release 1.0, 55 of them counted to the
register class, so a change of class explains at most 57 buffers of the
521. The rest are new functional repairs: trees that serve registers alone
rose from 371 with 442 buffers to 649 with 1,010. Of the 704 register ends
with buffers in the re-stitch build, 321 had none at release 1.0.

.. code-block:: text

    release 1.0 (cf407af)
    launch to capture       ends  buffers  routed  checked  derates  unshared  parted  depth
    port to register          91      143
    free to free              14       14     9.2     25.2     16.1       125     2.0    5.0
    free to gated             70       68     1.4     17.6     16.3       137     2.0    5.5
    gated to free            258      244     1.0     18.3     17.3       117     2.0    5.5
    gated to another gate     37       30     2.4     19.8     17.4       114     2.0    6.0
    total                    470      497

    re-stitch alone (a57daa1)
    port to register         103      194
    free to free              37       51     6.9     20.7     13.7       105     2.4    5.0
    free to gated            114      165     1.3     17.5     16.3       141     2.0    5.5
    gated to free            349      531     0.5     17.8     17.3       117     2.0    5.5
    gated to another gate    100       76     1.1     18.3     17.2       111     2.0    6.0
    within one gate            1        1     3.2     11.3      8.0        66     4.0    6.0
    total                    704     1018

The added repairs lie on the same pairs as before, across the four unit gates
of release 1.0 (gated to free, free to gated), with the same clock
differences. Half of the rise came at the tree stage: its register class
rose from 156 buffers on 185 ends to 332 on 335 ends. The ends that miss
before repair hardly changed (85 and 84 below 0 ps, 77 and 96 from 0 to 5 ps,
on the stage's final placement with the hold buffers taken out), but the
re-stitch build's repair also padded 153 ends that had 5 to 10 ps (23 at
release 1.0), and ended at a worst slack of +5.4 ps where release 1.0's ended
at +2.6 ps, with no margin asked at that stage. The other half came at global
route (341 buffers at release 1.0, 686 after the re-stitch). The re-stitch
thus changed which functional ends the repairs padded, not which ones failed.
Why the repair at the tree stage padded more after the re-stitch was not
isolated further.

The register gates
------------------

Release 1.1 against the build before register gating (memory gates alone),
by the units of the launch and capture registers (buffers):

.. code-block:: text

    launch unit -> capture unit                    adc0f49  0257fcf  change
    u_capture SRAMs -> u_capture                         0      516    +516
    u_corner_turn -> u_corner_turn                      21      220    +199
    port -> u_capture                                  181      288    +107
    u_register_file -> u_scheduler                       0       57     +57
    u_scheduler -> u_scheduler                           0       40     +40
    u_detector -> u_detector                             0       33     +33
    u_doppler_fft -> u_detector                         71      101     +30
    u_lag_array -> u_corner_turn                       399      405      +6
    u_corner_turn -> u_doppler_fft                     186       36    -150
    total                                             1006     1790    +784

Release 1.1 by clock branch, right after the tree and routed:

.. code-block:: text

    launch to capture       ends  buffers    tree  routed  checked  derates  unshared  parted  depth
    port to register          81      301
    SRAM to free             176      519    88.6    79.2     98.2     18.9       355     0.0    3.5
    free to free              15       20     3.3     3.9     16.4     12.5        90     2.5    5.0
    free to gated             37       61     3.2     5.6     21.3     15.7       144     2.0    5.5
    gated to free             94      156    -4.1    -4.5     11.2     15.7       123     2.1    5.5
    gated to another gate    511      732     3.4     2.4     18.5     16.1       115     2.1    6.0
    within one gate            1        1     3.4     4.6     12.7      8.1        34     4.0    6.0
    total                    915     1790

Three findings come out of these tables.

* The tree is balanced through its gates. Gated and free registers arrive
  within 2 to 6 ps of each other on average, at the tree stage and routed
  alike, so neither the gates' own delay, nor their place, nor the depth and
  load of the gated subtrees is what costs hold buffers. The tree builder
  hangs every gate near the top (five of them straight on the central
  BUFx16f, ``clkbuf_leaf_0_clk``) and builds its subtree below, so registers
  in different branches part two cells below the port, about 56 ps into a
  168 ps path. The derates on the 110 ps or so below that point on each side
  add 16 ps to every such hold check. That is the same at release 1.0, where
  the unit gates cost the same 16 to 17 ps, and it sets what each pair across
  a gate boundary needs. Register gating added such pairs inside the corner
  turn, scheduler and detector, and behind the input register gate of the
  capture unit.
* The largest single rise is not the register gates but the memory spines:
  176 capture registers that take the read data of the capture SRAMs took
  516 buffers at release 1.1 (none before). The spines clocked each SRAM as
  early as they could, 80 to 90 ps ahead of these registers, and the SRAMs'
  single typical view keeps its 196 ps clock-to-output at SS, where the
  registers' tree is 60% slower, so these paths failed hold at SS. The
  release 1.1 table of gains showed only the net change of +44, as the
  SRAM inputs' 357 buffers went at the same time.
* Most buffers came at global route: 1,524 of release 1.1's 1,935, against
  411 at the tree stage. The global route's estimate priced the clock wires
  by the layers they would take, and put the registers' clock later than both
  the tree stage's estimate and the extracted layout, most where a free
  register captures:

.. code-block:: text

    checked difference, ps     placement estimate  global route  extracted
    SRAM to free                            108.8         124.6       98.2
    gated to another gate                    20.1          18.6       18.5
    free to gated                            19.7          22.2       21.3
    free to free                             16.5          19.9       16.4
    gated to free                            11.8          21.1       11.2

  With the 5 ps margin, the repair at global route padded every end that
  these 7 to 16 ps pushed under it.

The causes, in the terms of the clock-tree work: the point where the two
clock paths part (near the port for every pair across a gate boundary,
worth about 16 ps of derates each); the clock wires' estimate at global route
against their routed parasitics (up to 9 ps for free registers); and, for
the SRAMs, the spine's length against the read data's hold at SS.

The candidate fixes, judged against this trace:

* Each gate at the centre of its sinks, gated and free subtrees of like depth
  and load, and the tree balanced through the gates: the tree already
  balances gated and free registers to within 2 to 6 ps nominal, so these
  would move the nominal difference, which is not what costs the buffers.
  None was built.
* The clock nets routed with the rules that the tree stage assumed: built as
  clock wires on M6 and M7 with the tree estimated on M6, and dropped (below).
  The estimate's error was then taken out where it did harm instead: hold is
  repaired at global route on the tree stage's own estimate.
* Registers that exchange data across a gate boundary parting lower in the
  tree, and gate groups redrawn so that they share a gate: the largest such
  pair (lag array to the corner turn's hold register, 405 buffers at release
  1.1) crosses from the lag array's unit gate, whose subtree is deep enough
  that the gate hangs straight on the central buffer, so no shared branch
  below it exists for the other side. Neither was built; with repair on the
  tree stage's estimate, this pair took 276 buffers at release 1.2.
* The spine length against the SRAMs' read data, which the trace named for
  the largest rise, was built first.

What each change gained
=======================

Each change was built on its own commit, in this order, from the layout of the
commit before it, and measured with sign-off's power, ``make power-windows``
and ``make hold-report``. A row's gain is against the row above. Commit
e2a7627's whole power was also read on a build of its views commit a3ae4bb
from an empty folder, and was the same; the last row is this run.

.. list-table::
   :header-rows: 1

   * - Commit, change
     - Whole (mW)
     - Busy (mW), energy per pass
     - Idle (mW)
     - Hold buffers: hops / SRAM / registers / total
   * - 0257fcf, release 1.1
     - 60.06
     - 78.12, 2.500 nJ
     - 34.67
     - 145 / 0 / 1,790 / 1,935
   * - 3f93a15, each SRAM spine balanced between data in and read data
     - 60.05 (-0.01)
     - 78.08 (-0.04), 2.499 nJ
     - 34.69 (+0.02)
     - 161 / 0 / 1,494 / 1,655
   * - e2a7627, hold repaired at global route on the tree stage's estimate
     - 60.01 (-0.04)
     - 78.01 (-0.07), 2.496 nJ
     - 34.69 (0.00)
     - 91 / 0 / 627 / 718
   * - 6f463ab, port buffers fixed beside their pins (this run)
     - 60.01 (0.00)
     - 78.01 (0.00), 2.496 nJ
     - 34.71 (+0.02)
     - 94 / 0 / 670 / 763

* The balanced spines clock capture banks 0, 1 and 3 8 to 29 ps later than
  at release 1.1, and still 3.3 to 13.0 ps ahead of release 1.0 (this run's
  arrivals, below), which takes the read data of the banks clear of the
  registers at SS: the SRAM to register repairs fell from 516 buffers to 175
  at 3f93a15, most of the rest behind the replica store, whose bound leaves
  it one repeater. At the tree stage every SRAM kept at least 30 ps of hold
  on its inputs, which took no buffer.
* Repair on the tree stage's estimate took the global route stage from
  1,298 hold buffers to 235. The ECO then put in 126 where the extracted
  layout showed less than 5 ps, and sign-off read +6.2 ps of hold at FF.
  Gated registers still cost about 16 ps of derates where their clock paths
  part near the port, but only the ends that miss on the extracted layout
  pay for it.
* The port buffers were not part of the hold work. Fixed beside their pins,
  they end a modelling error in the hand-off views that the second change
  exposed (below).

Tried and taken back
--------------------

Two further changes were built and measured on the layout of 3f93a15, and
dropped:

* Setup repair at global route only where setup misses its 10 ps margin.
  The trace had shown that repair resizing 616 to 840 cells on paths that met,
  which speeds short paths. Skipped, the hold buffers stayed at 1,495
  register-to-register (1,494 with it), so the resizing was not what cost
  them.
* Clock wires on M6 and M7, with the tree built for M6's resistance, so that
  the global route would price the clock as the tree stage did. The tree's
  insertion rose by 9 ps at FF (the via stacks down to the leaves were not in
  the tree's estimate), setup at global route missed by 4 ps, and the
  register-to-register buffers rose to 1,607.

SRAM clock arrivals
===================

``make memory-arrivals`` on this layout, against the release 1.0 figures
(latest arrival at FF with sign-off's derates, SPEF of the routed layout).
The tree stage chose 3, 4, 2 and 3 repeaters for capture banks 0 to 3, one
for the replica store and two for each corner-turn and bin memory. At the
tree stage the chosen spines left at least 30.7 ps of hold into every SRAM
and at least 25.1 ps out of every SRAM's read data but the replica store's
(-6.2 ps with its one repeater, which its release 1.0 arrival allows).

.. code-block:: text

    pin                                          ff  reference   change  to mean
    u_capture.g_bank[0].u_bank.u_ram/clk      105.4      113.4     -8.0    -61.7
    u_capture.g_bank[1].u_bank.u_ram/clk      101.7      105.0     -3.3    -65.4
    u_capture.g_bank[2].u_bank.u_ram/clk       96.9      109.9    -13.0    -70.2
    u_capture.g_bank[3].u_bank.u_ram/clk       97.7      105.0     -7.3    -69.4
    u_capture.u_read.u_replica_store.u_ram/clk 74.9       79.3     -4.4    -92.2
    u_corner_turn.u_lower.u_ram/rclk          101.5      124.4    -22.9    -65.6
    u_corner_turn.u_lower.u_ram/wclk          101.2      124.4    -23.2    -65.9
    u_corner_turn.u_upper.u_ram/rclk           97.4      109.7    -12.3    -69.7
    u_corner_turn.u_upper.u_ram/wclk           97.5      109.7    -12.2    -69.6
    bin memory 0 rclk / wclk            110.4 / 110.5      173.5    -63.1 / -63.0
    bin memory 1 rclk / wclk            101.4 / 101.4  160.6 / 160.0  -59.2 / -58.6
    register_mean                             167.1      152.7    +14.4
    memory arrivals: passed, no SRAM clock pin later at FF than the reference

Release 1.2 by clock branch
===========================

.. code-block:: text

    launch to capture       ends  buffers    tree  routed  checked  derates  unshared  parted  depth
    port to register          81      210
    SRAM to free              32       32    97.1    84.0    102.5     18.4       356     0.0    3.5
    free to free               4        4     3.9     4.3     19.3     14.9       137     2.0    5.0
    free to gated             25       25     6.8     6.7     22.4     15.8       146     2.0    5.5
    gated to free             12       12     1.3    -0.7     16.2     16.9       155     2.0    5.5
    gated to another gate    387      386     3.7     2.5     19.5     16.9       127     2.0    6.0
    total                    541      670

By units, against release 1.1 (buffers): capture SRAMs to capture registers
516 to 32 (all behind the replica store), corner turn within itself 220 to
61, lag array to corner turn 405 to 276, sample ports to capture 288 to 198,
FFT to detector 101 to 45, register file to scheduler 57 to 12.

Views against the routed block
==============================

``make check-handoff`` in the same run, with the allowance of 2 ps: every
port's slack from the views lies within 1.43 ps above (``m_axis_tdata[17]``
hold at FF) and 2.07 ps below (``s_axis_tready`` setup at SS) that of the
routed block, in both modes at SS and FF. The bounds that ignore clock
latency are pessimistic by up to 9.69 ps (``rst_n`` and ``scan_en`` setup at
SS). A first build of the release 1.2 flow without the fixed port buffers
(commit a3ae4bb) failed this check: its views were 2.23 ps optimistic on
``s_axis_tready`` hold at FF, as that port's buffer had been pushed 20 um from
its pin, and the integration notes still held release 1.1's insertion delays.

Open
====

* Pairs of registers across a gate boundary still part two cells below the
  port, and the derates on the rest of their clock paths cost about 16 ps of
  hold each. Hold repair now pays that only where the extracted layout
  misses, but a tree that parts such pairs lower was not built.
* The replica store's read data takes 32 hold buffers, as its release 1.0
  arrival bounds its spine to one repeater.
* Why the tree stage's repair padded more ends after the scan re-stitch of
  release 1.1 was not isolated; the trace shows which ends and at which
  stage.
* As at release 1.1: typical-only memory views; the DRC deck on 60 of 300
  windows; the bound arcs up to 9.7 ps pessimistic; starting utilization
  46.8% at the outline fixed at freeze; the mutant survivors.

The picture of this layout is ``runs/release_1_2.png``, the build's
``12_eco.png`` scaled to 800 pixels.
