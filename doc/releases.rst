==================================================
Sync correlator and beam tracker: releases
==================================================

The RTL of ``correlator`` was frozen at commit 3e214d4 and first signed off as
release 1.0. Every later release keeps release 1.0's outline, a core of
188.136 x 144.720 um in a die of 190.296 x 146.880 um. Release 1.1 changes the
RTL for power only, release 1.2 the clock-tree and hold repair steps of the
flow only, and release 1.3 adds spare cells by the flow. Release 1.4 changes
the function in metal only, on release 1.3's base layers. Release 2.0 is a
new layout in the same outline, pins and memories, closed at 1.2 GHz and
signed off at 1.2 GHz and at 1.0 GHz. Release 2.1 adds the compact part, a
layout of its own in a smaller die at 1.0 GHz, and leaves release 2.0's part
as it was. Release 2.2 closes the compact part at 1.2 GHz in release 2.1's
outline, memory places and pins, and signs that one layout off at both
grades; release 2.1's compact layout rebuilds from its own commit. Release
2.3 changes the ring reset rule in metal only on the base layers of both
parts, and release 2.4 keeps its layouts and adds a check of the RTL's
activity. Releases 2.5 and 2.6 keep them too and change the bench. Release
2.7 changes both parts in metal only again, on release 2.3's layouts, for
the ring framing, the handshake through a core reset and the confirmation
pass's last bin write. Each release was built by ``make
signoff`` from an empty build folder, and the record of its run is in runs/
under the run's name. The abstract and timing views of each release are
committed in ``views/`` at its commit, and sign-off holds them to the ones
that each build writes.

Releases 1.0 to 1.4 rebuild from their release commits (cf407af, and those
named below) and are judged against the locked limits, bench and cases of
their time. Checked out at a later commit, they would fail the lock check,
because release 2.0 locks the 1.2 GHz limits and the bench and cases with
the search setup check.

Release 1.0
===========

Release 1.0 is commit cf407af. Its figures come from run release_1_0 (record
in runs/): ``make signoff`` from an empty build folder gave SIGNOFF PASS with
every project check passing, and ``signoff run signoff/correlator.toml
--release`` on that layout passed with nothing open.
The layout and every recorded figure equal those of run release_rebuild:
setup +65.6 ps at SS and hold +5.4 ps at FF (TNS 0), 83.0 mW at the power
workload with an IR drop of 1.39% (VDD) and 1.36% (VSS), clock skew 18.6 ps
with every port register within 10.2 ps of the mean, 51,740 synthesized and
58,493 placed cells with 3,228 hold buffers, SLVT 3.1%, coverage 100% of
lines and branches, and mutants 29 of 30 and 18 of 20.

Views delivered:

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - abstract, ``correlator.lef``
     - committed in ``views/``, and built in ``build/flow/handoff``
   * - timing at SS and FF, ``correlator_slow.lib`` and ``correlator_fast.lib``
       (mode ``func``, which also serves shift)
     - committed in ``views/``, and built in ``build/flow/handoff``
   * - layout ``correlator.gds``, netlist ``correlator.v``, parasitics
       ``correlator.spef``, constraints ``correlator.sdc``
     - built in ``build/flow/handoff`` by ``make handoff``

Signed off: function, timing in modes ``func`` and ``shift`` at SS, TT and
FF, electrical rules, DRC and LVS, the static IR drop and power, the outline
goal, and the committed views against the build (sign-off's ``rebuilt``).
The project's own checks add the floorplan, the clock report, the scan shift
through all eight chains on the routed netlist, the four-state reset check,
the routed netlist's equivalence with the RTL and the hand-off check. The
hand-off check holds every port's setup, hold and clock-to-output time from
the views to the routed block's in the same top at SS and FF in both modes,
with at most 2 ps of optimism allowed (at most 0.90 ps seen), and compares the
abstract with the GDS shape by shape.

Open at release 1.0:

* The memory views are typical only, so memory timing and power are
  estimates, and the SS and FF timing views carry them at both corners.
* The DRC deck ran on 60 of the die's 300 windows, as sign-off samples an
  ASAP7 die.
* The bounds that ignore clock latency (``rst_n``, ``ring_rst_n``,
  ``scan_en`` to ``ring_clk``) are modelled 3 to 8.6 ps pessimistic.
* The hand-off check tried slews of 5 to 20 ps at the block's pins only, and
  compares ``scan_en`` in mode ``func`` only, since shift holds it constant.
* Hold has +5.4 ps at FF. The bin memories are clocked 30 to 50 ps behind
  their registers and keep 212 hold buffers, and the scan chains are stitched
  before the clock tree, so 447 hops missed hold before repair.
* The weaknesses listed in Verification: the mutant survivors, and
  the ring reset rule that holds for the signed-off clocks only (with ``clk``
  at 30 or 40 ns a ring reset right after a complete REPLICA_DATA frame loses
  the write).

Release 1.1
===========

Release 1.1 is commit 0257fcf. Its figures come from run release_1_1
(record in runs/): ``make signoff`` from an empty build folder gave
SIGNOFF PASS with every project check passing, the release sign-off on that
layout passed with nothing open, and the views were rebuilt, committed and
held to the build by sign-off and by the hand-off check. It keeps release
1.0's outline, clock, uncertainties, derates, port budgets, cycle figures and
bench, and lowers sign-off's power at the power workload from 83.00 to
60.06 mW (-27.6%, against a target of at most 70.5 mW).

.. list-table::
   :header-rows: 1

   * - Power (mW), whole / busy / idle
     - Release 1.0
     - Release 1.1
   * - memories (own views)
     - 31.72 / 36.35 / 25.37
     - 12.47 / 20.50 / 1.16
   * - flip-flops
     - 11.07 / 15.90 / 4.38
     - 8.30 / 12.59 / 2.16
   * - clock tree, gates and memory spines
     - 3.22 / 4.24 / 1.82
     - 2.54 / 3.48 / 1.22
   * - logic
     - 6.81 / 11.62 / 0.12
     - 6.64 / 11.38 / 0.12
   * - hold buffers
     - 0.19 / 0.31 / 0.01
     - 0.10 / 0.17 / 0.00
   * - fixed memory figure
     - 30.00
     - 30.00
   * - total, energy per busy pass
     - 83.00 / 98.43 / 61.70, 3.150 nJ
     - 60.06 / 78.12 / 34.67, 2.500 nJ

Of the gain, the memory clock gates gave 19.3 mW over the workload (15.8 mW
busy, 24.3 mW idle), the register group gates 3.5 mW (4.1 busy, 2.9 idle),
the scan re-stitch 0.25 mW, and the memory clock spines cost 0.1 mW; each was
built and measured on its own (run release_1_1).

RTL changes since the freeze, each with the power that sign-off's
per-instance report at release 1.0 gave as its reason:

* Memory clock gates (``capture_bank``, ``replica_store``,
  ``corner_turn_memory``, ``bin_memory``): each memory clock pin, read and
  write apart on the register files, has a gate of its own in the
  ``clock_gate`` wrapper, enabled by the port's registered access enable,
  with ``scan_en`` as test enable. Reason: every memory view charges
  1.345 pJ on each edge of each clock pin whether the port is accessed or
  not, so an idle clocked port cost about 2.7 mW, and the memories drew
  31.7 mW (capture banks 11.3, corner-turn memories 11.1, bin memories 6.5,
  replica store 2.8).
* Bin memory gates on the free-running clock (``bin_accumulator``,
  ``detector``, ``bin_memory``): the bin memories' gates take the ungated
  clock beside the memories rather than the detector's gated clock, with an
  assertion that every bin memory access falls in a cycle in which the
  detector's gate is open. Reason: a memory gate in series with the unit gate
  would clock the memories later than their registers, costing hold buffers
  (212 on the bin memories at release 1.0).
* Register group gates in ``register_file`` (configuration 131 flip-flops,
  replica word 40, response 32). Reason: its 258 flip-flops change only on a
  ring access and drew 0.33 mW clocked every cycle.
* Register group gates in ``capture`` and ``capture_write`` (two side words of
  64, four beam placements of 75, four window starts of 20, four entries of
  74, the input word of 67). Reason: the capture unit's 1,947 flip-flops,
  906 of them load-enable, drew 3.0 mW ungated.
* Register group gates in ``corner_turn`` (hold register 288, write and FFT
  descriptors of 63 each). Reason: 690 flip-flops, 423 load-enable, drew
  1.0 mW ungated.
* Register group gates in ``scheduler`` (pass descriptor 63, search 36, accept
  cycle 32, two confirmations of 28). Reason: 385 flip-flops drew 0.5 mW
  ungated.
* Register group gates inside the gated units, on the free-running clock:
  ``detector``, ``detector_record``, ``peak_list`` and ``bin_accumulator``
  (descriptor banks 2 x 63, early 30, last write 32, prompt 60, record build
  116, load 65, track 92, peak entries 264, best 25, running 26),
  ``result_stream`` (data 64), ``lag_array`` (sum descriptor 63) and
  ``doppler_fft`` (output descriptor 63). Reason: behind their unit gates
  these registers were clocked in every active cycle and loaded in few.
* ``scan_en`` and the free-running clock reach the units (``correlator``).
  Reason: every gate takes ``scan_en`` as its test enable so that every
  flip-flop still shifts, and groups inside gated units take the free clock
  so that no register sits behind two gates.

Each gated group drops its load-enable multiplexer; the synthesized netlist
fell from 51,740 to 48,615 cells. The smallest group is 16 flip-flops, the
size at which a gate always drives a buffered subtree that the tree builder
balances (Correlator specification, section Clocks, resets and modes). 10,790
of 12,570 flip-flops (85.8%) and all 13 memory clock pins now sit behind 58
gates.

The flow changed with them: the scan chains are stitched again after the
clock tree, in tree order, before hold repair; each SRAM is clocked through a
spine of its own from the clock port, with its gates beside it
(``make memory-arrivals`` holds every SRAM clock pin at FF to its release 1.0
arrival, and is part of ``make signoff``); and the floorplan check holds
later netlists to the outline fixed at RTL freeze.

Views delivered: as for release 1.0, rebuilt from this layout; the abstract
and the SS and FF timing views are committed in ``views/`` at 0257fcf.

Signed off: as for release 1.0, with the SRAM arrival check among the
project's checks. The hand-off check found the views at most 1.26 ps
optimistic (``scan_en`` setup at FF) against the 2 ps allowance.

Open at release 1.1:

* The memory views are typical only, so memory timing and power are
  estimates, and most of the power gain rests on their per-edge clock charge.
* The DRC deck ran on 60 of the die's 300 windows, as sign-off samples an
  ASAP7 die.
* The bounds that ignore clock latency are modelled 1.95 to 9.39 ps
  pessimistic; the hand-off check tried slews of 5 to 20 ps at the block's
  pins only and compares ``scan_en`` in mode ``func`` only.
* Setup at SS fell from +65.6 to +41.4 ps, on ``scan_en`` into the
  ``ring_clk`` flip-flops under the 1 ns crossing bound, because the budget
  counts from the mean ``clk`` arrival, which the gates' subtrees raised from
  229.2 to 255.9 ps at SS. Within ``clk`` the worst is +64.1 ps.
* Register-to-register hold buffers rose from 497 to 1,790 with the register
  gates; hold has +7.2 ps at FF.
* Starting utilization is 46.8% with this netlist at the outline fixed at RTL
  freeze (48.0% with release 1.0's).
* A new mutant survivor (``capture_write``), which the locked bench leaves
  uncaught. The second mutant draw (``--seed 2``) at this RTL catches 30 of
  30 over all modules but 13 of 20 in control logic, 65% against the 70% that
  the configured draw must reach (15 of 20 at release 1.0's RTL); its two new
  survivors are listed in Verification, section Mutants. The other
  weaknesses listed there stand, and so does the ring
  reset rule for the signed-off clocks only.

Release 1.2
===========

Release 1.2 is commit 19e73e5. Its figures come from run release_1_2
(record in runs/): ``make signoff`` from an empty build folder gave
SIGNOFF PASS with every project check passing, the release sign-off on that
layout passed with nothing open, and the views were rebuilt, committed and
held to the build by sign-off and by the hand-off check. It keeps release
1.1's RTL, outline, clock, uncertainties, derates, port budgets, cycle
figures and bench, and wins back the hold buffers that release 1.1's clock
gates cost: register-to-register hold buffers fall from 1,790 to 670 (target
at most 1,100), and all hold buffers from 1,935 to 763, with sign-off's hold
at +6.2 ps at FF and the flow's 5 ps repair margin kept.

The record traces both rises of release 1.1. The scan re-stitch's rise (497
to 1,018) came from new functional repairs on the same pairs across the unit
gates, not from buffers changing class (at most 57 did). Release 1.1's rise
to 1,790 had three causes: the memory spines clocked the capture SRAMs so
early that their read data missed hold at SS (516 buffers); pairs across a
gate boundary part two cells below the port, so the derates on the rest of
their clock paths cost about 16 ps each (the tree is balanced through its
gates to within 2 to 6 ps nominal); and the global route's estimate put the
free registers' clock 7 to 9 ps later than the tree stage and the extracted
layout both did, so its repair padded ends that met.

Flow changes, each built and measured on its own commit:

* Each SRAM spine takes the repeater count that leaves the most hold slack on
  the worse side of its SRAM, data in or read data out, at either corner,
  with every SRAM clock pin 2 ps ahead of its release 1.0 arrival
  (``CTS_MEMORY_GUARD``). Register-to-register buffers 1,790 to 1,494.
* Hold is repaired at global route on the tree stage's estimate, with the
  same 5 ps, and the ECO mends what the extracted layout shows under 5 ps.
  1,494 to 627.
* The port buffers are fixed beside their pins once legalized. Hold buffers
  beside the sample inputs had pushed the ``s_axis_tready`` buffer 20 um away,
  and the views then modelled that wire 2.2 ps optimistic, over the hand-off
  check's 2 ps. 627 to 670, as the inputs' paths are shorter.

Two other changes were built and dropped: setup repair at global route only
where setup misses (no change in hold buffers), and clock wires on M6 and M7
(1,607 buffers, and 9 ps more insertion).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - hold buffers, chain hops / SRAM / register to register / total
     - 145 / 0 / 1,790 / 1,935
     - 94 / 0 / 670 / 763
   * - the same right after the tree
     - 42 / 0 / 369 / 411
     - 42 / 0 / 318 / 359
   * - setup at SS, hold at FF (sign-off)
     - +41.4 ps, +7.2 ps
     - +46.3 ps, +6.2 ps
   * - power whole / busy / idle
     - 60.06 / 78.12 / 34.67 mW
     - 60.01 / 78.01 / 34.71 mW
   * - ``clk`` skew, worst port register from the mean, insertion at SS / FF
       (sign-off)
     - 26.8 ps, 15.3 ps, 255.9 / 155.6 ps
     - 28.7 ps, 16.3 ps, 254.1 / 154.6 ps

Views delivered: as for release 1.1, rebuilt from this layout; the abstract
and the SS and FF timing views are committed in ``views/`` at 19e73e5.

Signed off: as for release 1.1. The hand-off check found the views at most
1.43 ps optimistic (``m_axis_tdata`` hold at FF) against the 2 ps allowance.

Open at release 1.2:

* Pairs of registers across a gate boundary still pay about 16 ps of derates
  in hold, since their clock paths part two cells below the port. Hold
  repair now pays it only where the extracted layout misses.
* The replica store's read data takes 32 hold buffers: its release 1.0
  arrival bounds its spine to one repeater.
* Why the tree stage's repair padded more ends after the scan re-stitch was
  not isolated; the trace shows which ends and where.
* As at release 1.1: typical-only memory views; DRC on 60 of 300 windows;
  the bounds that ignore clock latency modelled up to 9.7 ps pessimistic;
  starting utilization 46.8% at the outline fixed at freeze; the mutant
  survivors and the second draw's 13 of 20 control mutants.

Release 1.3
===========

Release 1.3 is commit 25a216e. Its figures come from run release_1_3
(record in runs/): two builds of that commit, each ``make signoff``
from an empty build folder, gave SIGNOFF PASS with every project check
passing, ``make spares`` among them, and the same digests of the routed
layout and its GDS; the release sign-off passed on the first with nothing
open, and the views were rebuilt, committed and held to the build. It puts
spare cells into the base layers of release 1.2's layout, by the flow, so
that a late functional fix costs metal masks only. The RTL, bench, outline,
clocks, uncertainties, derates and port budgets are release 1.2's.

Each of the 68 spare groups holds two inverters, two NAND2 and two NOR2, one
each of AOI21, OAI21, AO22 (the select, as ASAP7 has no MUX2), AO32, XOR2,
XNOR2, BUFx2 and BUFx4, one of each hold cell HB1 to HB4 that hold repair
uses, two scan flip-flops, and a tie-high and a tie-low cell that every input
of the group is tied to; outputs are unloaded. The mix follows the fixes that
the control logic would take (decode, compare, select, count, flag) and the
functions of its cells. Groups sit on a 17 um grid wherever a control unit
has a register, and on every second point elsewhere, outside the memory
halos and away from congested routing: 1,496 cells, 1.89% of the cell area,
with every control register within 18.2 um (``clk``) and 17.5 um
(``ring_clk``) of each kind of gate and of a spare flop on its own clock
(limit 20 um). The spare flops are ordinary sinks of free-running leaf nets,
with D tied low, in the scan chains (seven ``clk`` chains of 1,793 to 1,795
flops, one ``ring_clk`` chain of 149); 133 are on ``clk`` and 3 beside the ring
node on ``ring_clk``. They draw 0.17 mW at the power workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - placed cells, cell area
     - 52,738, 9,036 um2
     - 55,422, 9,295 um2 (spares 1,496 and 175.5 um2)
   * - setup at SS, hold at FF (sign-off)
     - +46.3 ps, +6.2 ps
     - +17.8 ps, +5.3 ps
   * - hold buffers, chain hops / SRAM / register to register / total
     - 94 / 0 / 670 / 763
     - 65 / 0 / 718 / 783
   * - ``clk`` skew, worst port register from the mean (sign-off)
     - 28.7 ps, 16.3 ps
     - 29.6 ps, 16.2 ps
   * - power whole / busy / idle
     - 60.01 / 78.01 / 34.71 mW
     - 60.49 / 78.58 / 35.06 mW
   * - IR drop VDD / VSS
     - 1.02% / 1.00%
     - 1.02% / 1.00%

Release 1.3 against the targets (run release_1_3 unless another run is
named):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - sign-off, both modes, three corners
     - SIGNOFF PASS
     - SIGNOFF PASS, and the release sign-off
   * - core clock, setup at SS
     - 1.0 GHz
     - worst slack +17.8 ps, TNS 0
   * - hold at FF
     - sign-off's slack not negative, with the flow's 5 ps repair margin
     - worst slack +5.3 ps, TNS 0
   * - register-to-register hold buffers (release 1.2)
     - at most 1,100
     - 718 (670 at release 1.2, 1,790 at release 1.1); 783 hold buffers in
       all
   * - power at the power workload
     - at most 70.5 mW (release 1.1); at most 60.06 mW for release 1.2
     - 60.49 mW with the spare cells (60.01 mW at release 1.2, 83.00 mW at
       release 1.0); busy 2.515 nJ a pass, idle 35.06 mW
   * - static IR drop
     - 3% per rail
     - 1.02% (VDD), 1.00% (VSS) at 60.5 mW
   * - clock skew, worst port register from the mean
     - 5% of the period or 30 ps
     - 29.6 ps skew, 16.2 ps
   * - SRAM clocks at FF (release 1.1)
     - no later than at release 1.0, at most 361 SRAM hold buffers
     - 5.5 to 64.5 ps earlier, 0 SRAM hold buffers
   * - spare cells (release 1.3)
     - about 1 to 2% of the cell area; every control register within about
       20 um of each kind of gate and of a spare flop on its clock
     - 68 groups, 1,496 cells, 1.89% of the cell area; reach 18.2 um
       (``clk``), 17.5 um (``ring_clk``)
   * - exact rebuild (release 1.3)
     - two builds from empty folders with equal digests
     - equal digests of the routed DEF and the GDS
       (``runs/release_1_3_digests.txt``)
   * - die area
     - at most 27,951 um2
     - 27,950.7 um2
   * - cycles per pass
     - at most 32
     - 32 (bench run case=workload16)
   * - pass latency
     - at most 90 cycles
     - 77, and 83 for confirmation passes (bench run case=workload16)
   * - handover search plus four tracking passes
     - at most 10,000 cycles
     - 9,782 (bench run case=workload16)
   * - the same at LAGS 12
     - at most 13,333 cycles
     - 12,854 (``make bench-lags12`` at 0257fcf, run release_1_1, with the
       same RTL)
   * - lags per pass
     - 12 to 16
     - 16 (bench run case=workload16)
   * - cells
     - about 50,000
     - 48,615 synthesized, 55,422 placed with the tree, 783 hold buffers and
       1,496 spare cells
   * - starting utilization, aspect
     - 48%, near 1.3:1, fixed at RTL freeze
     - outline fixed at 48.0% with the netlist of release 1.0; 46.8% with
       that of releases 1.1 to 1.3 (47.5% with the spare cells), 1.30:1
       (49.9% after routing)
   * - array channel
     - at least 55 um
     - 55.026 um
   * - SLVT share
     - at most 35% of cells
     - 4.8% (2,645 of 55,422)
   * - coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100%, 100%; 28 of 30, 18 of 20

Exact rebuild: both builds ran on 6 threads (``THREADS=6``, the router on 8)
with the tools' versions listed in ``tools/``, and gave SHA-256
``b7e31d02...`` for the routed DEF and ``79e8eb78...`` for the GDS
(``runs/release_1_3_digests.txt``). ``make check-digests`` holds a rebuild to
that table.

Views delivered: as for release 1.2, rebuilt from this layout; the abstract
and the SS and FF timing views are committed in ``views/`` at 25a216e.

Signed off: as for release 1.2, with ``make spares`` among the project's
checks. Sign-off's structure check passed with no entry for the spares.

Open at release 1.3:

* Setup at SS fell from +46.3 to +17.8 ps, on ``scan_en`` into the SE pin of
  a scheduler flip-flop: the repair-built ``scan_en`` tree, 13 cells and
  335 ps deep at SS, now also serves the 136 spare flops, and the budget
  counts from the mean ``clk`` arrival, which rose from 254.1 to 259.6 ps at
  SS with the spare flops on the tree.
* The spares add 0.48 mW at the power workload (0.17 mW in the spare flops,
  0.21 mW more in the clock tree and 0.07 mW in logic), which takes the
  block over release 1.2's own bound of 60.06 mW.
* ``make spares-bad`` shows two of the check's rules refusing a bad input (a
  spare that drives logic, a group with a cell missing); its rules on flop
  clocks, FIXED status and halos have not been seen to fail.
* A metal-only fix must lift ``dont_touch`` on the spares it takes.
* As at release 1.2: the derates on clock paths that part near the port; the
  replica store's read data hold buffers; typical-only memory views; DRC on
  60 of 300 windows; bound arcs up to 9.8 ps pessimistic; the mutant
  survivors and the second draw's 13 of 20 control mutants.


Release 1.4
===========

Release 1.4 is commit 37c0ec5. Its figures come from run release_1_4
(record in runs/): two builds of that commit from empty build folders, each
``make signoff SIGNOFF_FLAGS=--record``, at 6 and at 8 threads. Each rebuilt
release 1.3's layout, held it to release 1.3's digests (taken at 6 threads),
built the patched copy and its synthesis, applied the change, and gave
SIGNOFF PASS on the changed layout (30 checks passed, frozen among them) in
modes ``func`` and ``shift`` at the slow, typical and fast corners. The
project's own checks on the changed layout all passed: floorplan, clocks,
SCAN (8 chains), RESET, the routed netlist's equivalence with the patched
RTL, SRAM arrivals, hand-off, abstract, spares and masks. The release
sign-off (``signoff run signoff/correlator_eco.toml --release``) gave
SIGNOFF PASS (31 passed, record 21 of 21). The two builds gave the same digests of the base and
changed layouts, DEF and GDS. A third build, of the records commit 6c0e5bf, with ``make signoff`` and no
settings from an empty folder, gave SIGNOFF PASS with the ``record`` check
(31 passed), passed every project check, and matched release 1.4's digest
table.

Release 1.4 refuses a search whose setup lies outside the lag range or the
replica slots, and it does so in metal only, on release 1.3's base layers.
With P' = max(P, 1) and R' = max(R, 1), a SEARCH_START whose SEARCH_SETUP
gives P' x LAGS over 1,536 or s0 + R' over 8 is answered BAD and starts
nothing (Correlator interface, section Registers). Releases 1.0 to 1.3 accept
such a start and wrap its lag base or slot. The check is logic in the
register file on ``clk``, in the cones of the response status and of
``write_enable``, which drives the search start and the enable of the
configuration group's clock gate. It adds no flip-flop.

The frozen design's RTL, flow and test cases stay as release 1.3 has them, so
``make`` still rebuilds release 1.3's database, and ``make signoff`` holds it
to ``runs/release_1_3_digests.txt`` before the change starts. The RTL change
and the model, testbench and case changes that test it are one patch,
``eco/search_setup.patch``. ``make eco-copy`` applies it to a copy under
``build/eco/copy`` with a design.json of its own, ``make eco-synth``
synthesizes the copy, and ``make eco-cones`` compares the fan-in cones of the
changed registers between the base and patched netlists. The copy's
testbench takes an expected status for each ring access, and the refused
accesses are part of the ring script of an existing run, so the bench keeps
its twelve runs. The copy's sign-off lifts the bench lock and keeps the
existing cases locked.

The change itself is the stage ``13_metal_eco``, run on the rebuilt database.
It takes each gate of the patch from a spare cell, lifts ``dont_touch`` on the
spares it takes, and reconnects them. Every net that gains or loses a pin is
rerouted: the patch nets, the tie nets of each group that gives a cell, and
the nets that gain a patch input or lose a register input. These nets are routed in a session from
the DEF in which every other net is special, and their wiring is put back
into the patched layout, so that no other net, clock trunk included, is
moved; they may use M2 to M4 only. The stage then extracts the changed
layout, times the paths through the patch at SS and FF, and stops if setup
is negative or hold is under the flow's 5 ps margin there. It repairs
nothing itself: the patch met both margins as routed, so no spare buffer or
hold cell was taken. It also stops if the router fails; a second routing
after DRT-1231 (pin access), with those nets' wires removed too, is not
written, since the one routing of this patch ended without it. The stage
writes files of new names and the list of the spares it used, and leaves the
base's files as they were.

The change has its own sign-off configuration,
``signoff/correlator_eco.toml``. It includes the locked limits and the
settings it shares with the base, reads the patched copy and its synthesis,
and signs off the changed layout. Its ``[frozen]`` table starts from the
base's routed DEF, the file held to the digest, and keeps the base layers,
pins, pin order, outline, ports and clock tree, with goals of no cell added,
removed, resized or moved. The project's checks, the hand-off views and the
digests read the final stage's files. ``make spares`` holds the spares used
to the patch and the others to release 1.3's rules, and gives the reach that
remains. ``make masks`` compares release 1.3's GDS with the changed one layer
by layer and fails on any front-end layer.

Run ``saturate`` of the copy's bench expects BAD for P = 97 and P = 255 at
LAGS 16, for s0 = 7 with R = 2 and for s0 = 6 with R = 3, with SEARCH_SETUP
and STATUS read back unchanged; OK for P = 96, then during that search BAD
for P = 97 and BUSY for a valid setup, with the search's peak list equal to
the model's; OK for s0 + R' = 8 and for P = 0 with R = 0 at s0 = 7; BAD in
the first cycle after a ring reset, with a refused setup written before it;
ERROR during a core reset, and OK in the first cycle after it, with the
setup at its reset value. At LAGS 12 (``make bench-lags12-eco``) it
expects OK for P = 128 and BAD for P = 129. The bench fails on any other
answer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - spares used, by kind
     - none
     - 23 (NOR2 10, NAND2 7, INV 2, AO22 2, AO32 2)
   * - nets rerouted
     - none
     - 59
   * - cells added, removed, resized, moved (frozen check)
     - none
     - 0, 0, 0 and 0, with 59 nets rerouted
   * - layers changed against release 1.3's GDS
     - none
     - M2, M3, M4 and vias V1 to V3 (16.8 um2 of XOR area); no front-end
       layer, none above M4
   * - synthesized cells
     - 48,615
     - 48,624 (patched copy)
   * - setup at SS, hold at FF (sign-off)
     - +17.8 ps, +5.3 ps
     - +17.5 ps, +5.3 ps
   * - setup at SS, hold at FF, on the paths through the patch
     - none
     - +153.9 ps, +48.0 ps
   * - hold buffers, chain hops / SRAM / register to register / total
     - 65 / 0 / 718 / 783
     - 65 / 0 / 718 / 783, none added
   * - ``clk`` skew, worst port register from the mean (sign-off)
     - 29.6 ps, 16.2 ps
     - 29.6 ps, 16.2 ps
   * - SRAM clock pins at FF against release 1.0
     - 5.5 to 64.5 ps earlier
     - 5.5 to 64.5 ps earlier
   * - power whole / busy / idle, energy per busy pass
     - 60.49 / 78.58 / 35.06 mW, 2.515 nJ
     - 60.49 / 78.58 / 35.06 mW, 2.515 nJ
   * - IR drop VDD / VSS
     - 1.02% / 1.00%
     - 1.02% / 1.00%
   * - coverage, mutants
     - 100%, 100%; 28 of 30, 18 of 20
     - 100% lines, 100% branches; 29 of 30, 18 of 20 (configured draw, on
       the copy)
   * - spare reach, ``clk`` / ``ring_clk``
     - 18.2 / 17.5 um
     - 18.2 / 17.5 um as placed; 34.7 / 17.5 um to the spares that remain
       free

Exact rebuild: in both builds the rebuilt base equalled release 1.3's table
(its DEF and GDS), at 6 and at 8 threads. The digest table of release 1.4,
``runs/release_1_4_digests.txt``, records the thread counts with which base
and change were built (THREADS 6 for both, and the router's ROUTE_THREADS
8), and the SHA-256 of both layouts' DEF and GDS; the second build, with
THREADS 8 for both, gave the same digests. The changed layout's DEF is
798f226eab9a9a71d88829b9f17fe259a3438ccd75341b92364393bbefb5915d and its
GDS b13573f0ebe34a5977a8d65f2b266855f27a3bdaa8d2b9514e1a23194840b571.

Views delivered: as for release 1.3, rebuilt from the changed layout and
committed in ``views/`` at 37c0ec5. The LEF is unchanged, and the values of
the Liberty views at SS and FF moved by at most 0.1 (ps or fF).

Signed off: as for release 1.3, under the change's configuration with the
frozen check and its goals, and with the project's checks run on the changed
layout.

Open at release 1.4:

* The change stage stops, rather than routes again, if the router fails
  (DRT-1231), and it measures the paths through the patch but repairs no
  timing itself; this patch needed neither step, and neither is written.
* After the change, the reach to a spare group that still holds every kind
  is 34.7 um on ``clk``, with 461 control registers beyond 20 um (record
  release_1_4, section Spares after the change).
* As at release 1.3: setup at SS thinnest on the ``scan_en`` budget; the
  0.48 mW of the spares over release 1.2's bound; the derates on clock paths
  that part near the port; the replica store's read data hold buffers;
  typical-only memory views; DRC on 60 of 300 windows; bound arcs up to
  9.8 ps pessimistic; the ring reset rule that holds for the signed-off
  clocks only.
* The mutant survivors: the configured draw's one in all modules and two in
  control logic, and the second draw's six in control logic (14 of 20, at
  the 70% bar), the ``doppler_fft`` unit enable among them (Verification,
  section Mutants).


Release 2.0
===========

Release 2.0 is commit 83e38ce. Its figures come from run release_2_0 (record in
runs/). A build of db482e3, whose layout inputs equal the release commit's,
from an empty folder with ``make signoff SIGNOFF_FLAGS=--record THREADS=6``
gave SIGNOFF PASS at 1.2 GHz (``signoff/correlator_1200.toml``) and at
1.0 GHz (``signoff/correlator.toml``), 29 checks passed each, in modes
``func`` and ``shift`` at SS, TT and FF, and every project check passed but
the hand-off check, whose notes still gave release 1.4's insertion delays
(corrected in the release commit, after which both hand-off checks passed
on that build). Two builds of 83e38ce from empty folders then passed in
full: ``make signoff`` with no settings (8 threads), SIGNOFF PASS at both
grades with ``record`` 21 of 21, and ``make signoff SIGNOFF_FLAGS=--release
THREADS=6``, the release sign-off of both grades, SIGNOFF PASS (30 passed
each). Every project check passed in both, and all three builds gave the
digests of ``runs/release_2_0_digests.txt``.

Release 2.0 is one new layout in release 1.4's outline, pins and memories,
closed at 1.2 GHz and signed off at both grades, so the chip can take either.
The search setup check of release 1.4 is part of the RTL, the model, the
bench and the cases, and the bench and its cases are locked as they are.
The function is release 1.4's, cycle for cycle.

* Synthesis and every repair read the 1.2 GHz constraints, so the netlist is
  built for 833 ps and repair uses SLVT cells only where a path needs them.
  No RTL change was needed.
* ``scan_en`` has a designed buffer tree, built by
  ``flow/scan_enable_tree.tcl`` before repair, in place of the tree that
  repair built.
* The stages that repair after the clock tree also read
  ``constraints/grades.sdc``, which holds ``scan_en`` into the ``ring_clk``
  registers to the 1.0 GHz launch, the one group on which that grade is the
  tighter.
* The pins are placed from release 1.4's abstract (``flow/pins.tsv``), and
  scan stitching no longer moves the scan ports.
* The hand-off gains the 1.0 GHz SDC, and the hand-off check runs at both
  grades.
* The metal-only change of release 1.4, its copy and its sign-off
  configuration leave CI and ``make signoff``. The change stage stays as the
  method for a later change on this base, with its patch and gates named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (1.0 GHz)
     - Release 2.0 at 1.2 GHz
     - Release 2.0 at 1.0 GHz
   * - setup at SS, hold at FF (sign-off)
     - +17.5 ps, +5.3 ps
     - +33.4 ps, +5.1 ps
     - +38.0 ps, +5.1 ps
   * - thinnest setup
     - ``scan_en`` into a scheduler register
     - ``scan_en`` into a clock gate's test enable
     - ``scan_en`` into the ``ring_clk`` registers
   * - ``scan_en`` tree, latest register pin at SS
     - 335 ps, 13 cells (repair)
     - 240.4 ps, 5 buffers (designed)
     - 240.4 ps
   * - power whole / busy / idle, energy per busy pass
     - 60.49 / 78.58 / 35.06 mW, 2.515 nJ
     - 71.54 / 94.14 / 41.80 mW, 2.509 nJ
     - 60.56 / 78.70 / 35.06 mW, 2.518 nJ
   * - IR drop VDD / VSS
     - 1.02% / 1.00%
     - 1.20% / 1.17%
     - 1.02% / 1.00%
   * - cells placed, cell area, SLVT
     - 55,422, 9,295 um2, 4.8%
     - 54,524, 9,238 um2, 6.1%
     - the same
   * - hold buffers, chain hops / register to register / total
     - 65 / 718 / 783
     - 87 / 494 / 581
     - the same
   * - ``clk`` skew, worst port register from the mean
     - 29.6 ps, 16.2 ps
     - 34.6 ps, 22.4 ps
     - the same
   * - handover search plus four tracking passes
     - 9,782 cycles, 9.8 us
     - 9,761 cycles, 8.1 us
     - 9,782 cycles, 9.8 us

Views delivered: as for release 1.4, rebuilt from the new layout and
committed in ``views/``. The abstract keeps release 1.4's outline and every
pin (``make check-outline``); its M8 obstructions over the bin memories move
with their column, 0.324 um east. The hand-off adds
``correlator_1000.sdc``, and ``correlator.sdc`` is the 1.2 GHz grade's.

Signed off: as for release 1.3, at each grade with its own constraints and
limits, with the power goals of 75.0 mW and 62.0 mW. The project's checks
add the hand-off check at both grades, the outline and pins against release
1.4's abstract, and the SLVT share by unit.

Open at release 2.0:

* Hold at FF is +5.1 ps at both grades, on the flow's 5 ps repair margin,
  and setup is thinnest on ``scan_en`` into the clock gates' test enables
  (+33.4 ps at 1.2 GHz).
* The scan enable tree reaches its latest register pin in 240.4 ps at SS on
  the flow's parasitics, on the aim of about 240 ps, with no margin below it.
* ``constraints/grades.sdc`` holds one group, ``scan_en`` into the
  ``ring_clk`` registers, to the 1.0 GHz launch in the flow. Any other path
  on which a later change made the 1.0 GHz grade the tighter would show
  only at the 1.0 GHz sign-off.
* No clock gate was cloned or given an earlier enable, as none needed it; the
  method of G3 is not exercised on this layout.
* The metal-only change stage was not run on this base, since no change was
  asked for; a later change names its patch and gates. Releases 1.0 to 1.4
  were not rebuilt at release 2.0 (G5).
* The memory views are typical only, so memory timing, power and the drop
  are estimates. The DRC deck runs on 60 of the die's 300 windows, as
  sign-off samples an ASAP7 die.
* The bounds that ignore clock latency are modelled up to 8.8 ps
  pessimistic in the views.
* The bench's mutant survivors: 1 of 30 and 2 of 20 in control logic on the
  configured draw, and 6 of 20 in control logic on the second draw, at the
  70% bar, among them the ``doppler_fft`` unit enable (Verification,
  section Mutants).
* The ring reset rule holds for the signed-off clocks only. With ``clk`` at
  30 or 40 ns, a ring reset right after a complete REPLICA_DATA frame loses
  the write.

Release 2.1
===========

Release 2.1 is commit 5749e81. Its figures come from run release_2_1 (record in
runs/). A build of 5749e81 from an empty folder with ``make signoff`` and no
settings built both parts and gave SIGNOFF PASS for
``signoff/correlator_1200.toml``, ``signoff/correlator.toml`` and
``signoff/correlator_compact.toml`` (30 passed each), every project check of
both parts, and release 2.0's digests and the compact part's. A second build
of the compact part gave its digests again and passed its release
sign-off (``SIGNOFF_FLAGS=--release``, 30 passed) and every project check.

Release 2.1 adds a second part of the block, the compact part: release 2.0's
RTL, memories, function, modes and bench, closed at 1.0 GHz in a die of
22,387.8 um2 (170.262 x 131.490 um), within the goal of 22,400 um2 in
``signoff/correlator_compact.toml``. The chip takes one part or the other,
so the compact part keeps the cell name ``correlator``; its views are in
``views/compact/``. Release 2.0's part keeps its layout, views and digests.

* The flow's settings are chosen by part (``flow/part_standard.mk``,
  ``flow/part_compact.mk``), each built in its own folder, and every project
  check takes its targets from them.
* The compact outline is derived from the die bound, its memories arranged
  from the data flow, and its pins spread from release 2.0's table on the
  same edges in the same order.
* The compact part reads no grade file, holds its SRAM clocks to its own
  reference relative to the registers' mean, builds its ``scan_en`` tree in
  LVT, and places spare groups every 16 um.
* A clock root that the tree builder puts more than 20 um from its port
  moves beside it; release 2.0's roots lie within 10 um and stay.
* ``make maps`` draws the density at global placement and the congestion
  after repair at global route, and holds the compact part's array channel
  to its tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 at 1.0 GHz
     - Release 2.1, compact part
   * - die area, core
     - 27,950.7 um2; 188.136 x 144.720 um
     - 22,387.8 um2; 168.102 x 129.330 um
   * - setup at SS, hold at FF (sign-off)
     - +38.0 ps, +5.1 ps
     - +29.1 ps, +5.8 ps
   * - hold buffers, chain hops / SRAM / register to register / total
     - 87 / 0 / 494 / 581
     - 86 / 0 / 669 / 755
   * - SLVT
     - 6.1% (3,334 of 54,524)
     - 1.6% (842 of 53,669)
   * - power whole / busy / idle, energy per busy pass
     - 60.56 / 78.70 / 35.06 mW, 2.518 nJ
     - 60.42 / 78.48 / 35.02 mW, 2.511 nJ
   * - IR drop VDD / VSS
     - 1.02% / 1.00%
     - 1.01% / 1.00%
   * - ``scan_en`` tree, latest register pin at SS
     - 801 SLVT buffers, 5 deep, 240.4 ps
     - 763 buffers (741 LVT), 5 deep, 250.3 ps
   * - ``clk`` insertion at SS / FF, skew, worst port register from the mean
     - 262.7 / 159.8 ps, 34.6 ps, 22.4 ps
     - 262.9 / 167.6 ps, 40.5 ps, 23.6 ps

Views delivered: for the compact part, the abstract and the timing views at
SS and FF in ``views/compact/``, and the GDS, netlist, parasitics and SDC in
``build/compact/flow/handoff/``, held to the compact section of the
integration notes by ``make check-handoff PART=compact``.

Signed off: the compact part with ``signoff/correlator_compact.toml`` and its
release sign-off; release 2.0's part with its two configurations, as at
release 2.0.

Open at release 2.1:

* The compact part's SRAM arrival check allows 6 ps on its reference (the
  layout of ee2b377). With the clock root at its port every memory leads
  the registers' mean by 10 to 22 ps more than there, and its read data took
  hold buffers: 669 register to register (release 2.0: 494).
* Compact part: hold at FF +5.8 ps on the flow's 5 ps margin; setup
  thinnest on ``scan_en`` into the ring node (+29.1 ps), which the flow
  reads 4.6 to 8.7 ps above sign-off (C4).
* The compact part's pins keep release 2.0's edges and order but not its
  places, so the chip's floorplan takes the part's own abstract.
* The metal-only change stage was not run on the compact part; releases 1.0
  to 1.4 were not rebuilt (G5).
* Release 2.0's open items stand for its part. For both parts: typical-only
  memory views, DRC on a sample of windows (51 of 252 on the compact die),
  bound arcs modelled pessimistic, and the mutant survivors of both draws.

Release 2.2
===========

Release 2.2 is commit 8a27e44. Its figures come from run release_2_2 (record
in runs/). A build of 8a27e44 from an empty folder with ``make signoff`` and no
settings built both parts and gave SIGNOFF PASS for
``signoff/correlator_1200.toml``, ``signoff/correlator.toml``,
``signoff/correlator_compact_1200.toml`` and
``signoff/correlator_compact.toml`` (30 passed each), every project check of
both parts, and release 2.0's digests and the compact part's. A second build
of the compact part gave its digests again and passed the release sign-off
of both compact configurations (``SIGNOFF_FLAGS=--release``, 30 passed each)
and every project check.

Release 2.2 closes the compact part at 1.2 GHz in release 2.1's outline,
memory places and pins, and signs the one layout off at 1.2 GHz
(``signoff/correlator_compact_1200.toml``, the 1.2 GHz limits with the die
area goal at 22,400 um2) and at 1.0 GHz (``signoff/correlator_compact.toml``).
The smaller die now serves either grade, as the larger one does. The RTL,
memories, function, modes, bench and cases are release 2.1's. Release 2.0's
part keeps its layout, views and digests.

* The compact part is synthesized, placed and repaired against the 1.2 GHz
  constraints, and reads ``constraints/grades.sdc`` from the clock tree on,
  as release 2.0's part does.
* Its array channel width and middle share are fixed at release 2.1's
  (``ARRAY_CHANNEL``, ``MIDDLE_SHARE``), so the memories keep their places.
* ``make check-outline`` holds the compact LEF byte-equal to release 2.1's
  compact view but for its obstructions.
* The ``scan_en`` tree stays LVT with its held sizes, as release 2.1's
  layout timed at 1.2 GHz left no ``scan_en`` end failing; the SRAM clocks
  keep release 2.1's reference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1, compact
     - Release 2.2, compact
   * - setup at SS, 1.2 GHz / 1.0 GHz (sign-off)
     - -107.9 ps (start table) / +29.1 ps
     - +22.2 ps / +42.9 ps
   * - hold at FF
     - +5.8 ps
     - +6.1 ps
   * - hold buffers, chain hops / SRAM / register to register / total
     - 86 / 0 / 669 / 755
     - 66 / 0 / 465 / 531
   * - SLVT
     - 1.6% (842 of 53,669)
     - 3.3% (1,785 of 54,255)
   * - power at 1.2 GHz, whole / busy / idle, energy per busy pass
     - not run
     - 71.34 / 93.88 / 41.67 mW, 2.502 nJ
   * - power at 1.0 GHz, the same
     - 60.42 / 78.48 / 35.02 mW, 2.511 nJ
     - 60.38 / 78.48 / 34.94 mW, 2.511 nJ
   * - IR drop VDD / VSS, 1.2 GHz / 1.0 GHz
     - 1.2 GHz not run; 1.01% / 1.00%
     - 1.19% / 1.18%, 1.01% / 1.00%
   * - ``scan_en`` tree, latest register pin at SS
     - 763 buffers (741 LVT), 5 deep, 250.3 ps
     - 757 buffers (732 LVT), 5 deep, 239.8 ps
   * - ``clk`` insertion at SS / FF, skew, worst port register from the mean
     - 262.9 / 167.6 ps, 40.5 ps, 23.6 ps
     - 254.1 / 153.9 ps, 34.5 ps, 17.4 ps

Views delivered: for the compact part, the abstract (byte-equal to release
2.1's) and the timing views at SS and FF in ``views/compact/``, held by
``[[rebuilt]]`` in both compact configurations, and the GDS, netlist,
parasitics and both grades' SDC in ``build/compact/flow/handoff/``; the
integration notes' section Compact part gives both grades.

Signed off: the compact part with ``signoff/correlator_compact_1200.toml``
and ``signoff/correlator_compact.toml`` and the release sign-off of each;
release 2.0's part with its two configurations, as at release 2.0.

Open at release 2.2:

* Compact part: hold at FF +6.1 ps on the flow's 5 ps margin; setup thinnest
  in the FFT's butterfly lines at 1.2 GHz (+22.2 ps) and on ``scan_en`` into
  the ring node at 1.0 GHz (+42.9 ps), which the flow reads 4.7 ps above
  sign-off (C4).
* The SRAM arrival check keeps release 2.1's reference and its 6 ps
  allowance.
* The compact pins keep release 2.0's edges and order but not its places.
* The metal-only change stage was not run on the compact part; releases 1.0
  to 1.4 and 2.1 were not rebuilt at this release.
* As before, for both parts: typical-only memory views, DRC on a sample of
  windows, bound arcs modelled pessimistic, and the mutant survivors of
  both draws.

Release 2.3
===========

Release 2.3 is commit a4dbc58. Its figures come from run release_2_3 (record
in runs/). A build of a4dbc58 from an empty folder with ``make signoff``
and no settings built both bases, held them to release 2.0's and release
2.2's digests, applied the change to each and gave SIGNOFF PASS for
``signoff/correlator_eco_1200.toml``, ``signoff/correlator_eco.toml``,
``signoff/correlator_compact_eco_1200.toml`` and
``signoff/correlator_compact_eco.toml`` (31 passed each, with ``record``),
passed every project check of both changed layouts, the four-state run among
them, and matched release 2.3's digests. A second build at 6 threads matched
every digest table again and gave the release sign-off of the four
configurations: SIGNOFF PASS with ``--release``, 31 passed each, with every
project check passing again.

Release 2.3 makes the ring reset rule hold at every ``clk`` period from the
grade's period to 100 ns, with ``ring_clk`` at 10 ns, in both parts, as a
change in metal only on their released base layers: release 2.0's part and
the compact part of release 2.2. In releases 1.0 to 2.2 a ring reset clears
the ring side of the handshake at once; with ``clk`` at its signed-off period
the core has sampled the request by then, but with ``clk`` at 30 ns or 40 ns
a complete REPLICA_DATA write was lost. From release 2.3 an access whose
frame was complete when the synchronized ring reset arrives is handed on to
the core and applied exactly once, its response is dropped, and a frame for
this node is received again 8 ``clk`` plus 10 ``ring_clk`` cycles after
``ring_rst_n`` rises. A ring reset while the ring node sees the core in reset
still clears the handshake outright, and that clear also serves power-on, so
both resets must be held low together for 3 ``clk`` plus 4 ``ring_clk``
cycles (Correlator interface, section Resets).

* The frozen RTL, bench and cases are release 2.2's, and ``make`` rebuilds
  both bases bit for bit. The RTL and bench changes are one patch,
  ``eco/ring_reset.patch``, which ``make eco-copy`` applies to a copy with
  its own ``design.json`` and ``design_1200.json``. The RTL adds one
  register, ``response_dropped``.
* ``make signoff`` builds each base, holds it to its release's digests
  (``runs/release_2_0_digests.txt``, ``runs/release_2_2_digests.txt``) and
  runs the stage ``13_metal_eco`` on it. The patch is 16 spare gates and one
  spare flop (``eco/ring_reset_gates.v``); the stage takes the flop only
  among the free spare flops on a ``ring_clk`` leaf net beside the ring node,
  moves only its D pin and output, and reroutes the 33 touched nets on M2 to
  M4 with every other net held. No repair was needed.
* The change has four sign-off configurations of its own, one for each part
  and grade, with a ``[frozen]`` table on the base's routed DEF and power
  goals within 0.1 mW of the base. The released configurations keep judging
  the frozen design, and CI runs the function checks on both the frozen RTL
  and the patched copy.
* The routed equivalence proof, the reset check and the four-state power-on
  run take the copy's RTL. The proof needs the stages of both syntheses as
  hints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0's part, base / changed
     - Compact part, base / changed
   * - setup at SS, 1.2 GHz
     - +33.4 / +33.4 ps
     - +22.2 / +22.2 ps
   * - setup at SS, 1.0 GHz
     - +38.0 / +38.0 ps
     - +42.9 / +42.4 ps
   * - hold at FF, both grades
     - +5.1 / +5.1 ps
     - +6.1 / +6.1 ps
   * - worst hold through the patch at FF (flow)
     - no patch / +25.3 ps
     - no patch / +28.7 ps
   * - power at 1.2 GHz
     - 71.544 / 71.544 mW
     - 71.338 / 71.339 mW
   * - power at 1.0 GHz
     - 60.559 / 60.559 mW
     - 60.379 / 60.380 mW
   * - IR drop VDD / VSS, 1.2 GHz
     - 1.20% / 1.17%, unchanged
     - 1.19% / 1.18%, unchanged
   * - IR drop VDD / VSS, 1.0 GHz
     - 1.02% / 1.00%, unchanged
     - 1.01% / 1.00%, unchanged
   * - hold buffers (register to register / in all)
     - 494 / 581, unchanged
     - 465 / 531, unchanged
   * - spare cells used
     - none / 16 gates in groups 52, 62 and 63, and ``spare_62_1`` on
       ``ring_clk``
     - none / 16 gates in groups 54, 55 and 56, and ``spare_55_1`` on
       ``ring_clk``
   * - spare flops free on ``ring_clk``
     - 3 / 2
     - 3 / 2
   * - reach as placed, ``clk`` / ``ring_clk`` (limit 20 um)
     - 18.1 / 17.4 um, unchanged
     - 17.6 / 14.9 um, unchanged
   * - reach that remains on ``clk`` (not judged)
     - 18.1 / 28.2 um
     - 17.6 / 32.4 um
   * - reach that remains on ``ring_clk`` (not judged)
     - 17.4 / 38.7 um
     - 14.9 / 26.6 um

Views delivered: the abstracts, byte-equal to the bases', and the timing views
at SS and FF of the changed layouts in ``views/`` and ``views/compact/``,
held by ``[[rebuilt]]`` in the change's configurations, and the GDS, netlist,
parasitics and both grades' SDC in each part's ``handoff`` folder.

Signed off: both changed layouts with the change's four configurations and
the release sign-off of each. The bases keep their released sign-offs.

Open at release 2.3:

* Two free spare flops remain on ``ring_clk`` in each part; the reach that
  remains to a free spare flop on ``ring_clk`` is 38.7 um in release 2.0's
  part (136 of 144 registers beyond 20 um) and 26.6 um in the compact part
  (32 beyond), and a later change on ``ring_clk`` would have to wire far.
* The routed equivalence proof depends on hints from both syntheses; with
  the copy's alone it ends undecided.
* The copy's bench checks the bound of the next frame at the bound only, and
  its older reset-offset loop, run by hand at ``clk`` 100 ns, reads inside
  the bound and fails; sign-off does not run it there.
* As before: hold on the flow's 5 ps margin in both parts, typical-only
  memory views, DRC on a sample of windows, bound arcs modelled pessimistic,
  the mutant survivors of both draws; releases 1.0 to 1.4 and 2.1 were not
  rebuilt.

Release 2.4
===========

Release 2.4 is commit 99fd115. Its figures come from run release_2_4
(record in runs/). A build of 99fd115 from an empty folder with ``make
signoff`` and no settings rebuilt both bases to their releases' digests,
applied release 2.3's change, gave SIGNOFF PASS for its four configurations
(31 passed each) and passed every project check, the activity checks among
them; both changed layouts matched release 2.3's digests.

Release 2.4 answers the bench's mutant survivors with a project check of the
RTL's activity, ``make check-activity`` (Correlator verification, section
Activity check). The RTL, bench, cases, layouts and views of release 2.3 are
unchanged, the bench stays locked, and sign-off's mutant figures are as they
were.

* The specification gains the section Activity: the clock gates' windows in
  pass cycles (formulas in LAGS, values at LAGS 16) and the windows that the
  detector's, tracker's and result FIFO's input strobes open, the rule for
  memory enables in reset, the idle stretches, the six registers that may
  change in idle, and four held states.
* The check passes on release 2.3's copy and on the frozen RTL at 1.0 GHz
  and on the copy at 1.2 GHz, every run of the bench included. Each rule and
  held state is refused on a hand-made case, and so are a missing name and a
  missing log.
* Every survivor of the configured and second draws, and of a held-out draw
  with seed 3 fixed before the check was written, is a source edit in
  ``tests/cases/survivors`` on which sign-off's bench passes. The check
  catches five of the nine survivors of the first two draws and three of the
  held-out draw's eight; the four other survivors of the first two draws
  stand with their reasons asserted.
* ``make spares-bad`` refuses the taken spare flop behind a clock gate, off
  a leaf buffer, off ``scan_en``, cut from its scan successor and cut from
  its patch, in both parts.
* ``make equivalence-frozen`` proves a changed layout against the frozen
  RTL; it must not end equal, and it ended undecided.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutants caught
     - Survivors
     - Caught by the check
     - Standing
   * - configured
     - 29 of 30, 18 of 20
     - 3
     - 2 (A1, A3)
     - 1, reason asserted (S4)
   * - second (``--seed 2``)
     - 30 of 30, 14 of 20
     - 6
     - 3 (A1 twice, A2)
     - 3, reasons asserted (S1, S2, S3)
   * - held out (``--seed 3``)
     - 26 of 30, 16 of 20
     - 8
     - 3 (A1 twice, A2)
     - 5, reasons not asserted

Open at release 2.4:

* Five survivors of the held-out draw stand with reasons that are not
  asserted, two of them data that the bench never reaches; sign-off's mutant
  survivors are unchanged.
* The check judges the bench's runs only, at LAGS 16. Four registers behind
  the corner turn's free-running read index load in every idle cycle.
* The routed proof against the frozen RTL ends undecided rather than finding
  the difference.
* As at release 2.3: two free spare flops on ``ring_clk`` in each part with
  long reach, the routed proof's need for both syntheses' hints, the bench's
  ring reset bound checked at the bound only, hold on the flow's 5 ps margin,
  typical-only memory views, DRC on a sample of windows, bound arcs modelled
  pessimistic; releases 1.0 to 1.4 and 2.1 were not rebuilt.

Release 2.5
===========

Release 2.5 is commit a772e40. Its figures come from run release_2_5
(record in runs/). A build of a772e40 from an empty folder with ``make
signoff`` and no settings rebuilt both bases to their releases' digests,
applied release 2.3's change, gave SIGNOFF PASS for its four configurations
with the new bench and passed every project check; both changed layouts
matched release 2.3's digests.

Release 2.5 takes the bench to the bounds of the arithmetic, to exact ties
and to ring frames begun in a ring reset. The RTL, layouts and views of
release 2.3 are unchanged; the bench and its cases were changed for this
release, and the limits stay locked.

* The specification gains the section Full scale: the largest product part
  (16), sub-block sum part (1,024), FFT output part (8,192) and magnitude
  (8,192 at the even bins, 8,440 at the odd ones), with the inputs that reach
  them. Bit 14 of a magnitude is never set.
* The ``saturate`` run gains windows of -8 - 8j against constructed replicas
  on beams 1 to 3. They reach every settable bit of each FFT lane and each
  history lane at bins 4 and 0, tie two lags and two bins of one lag at odd
  and even magnitudes, put equal pass maxima in the peak list, put the
  full-scale sums on one lane 2 lag alone, take a bin from 57,344 to 65,535
  in one step, tie every row at the limit and load a fresh cell with 8,192.
  The case generator computes the bounds, prints the reached values per lane
  and fails if a settable bit is missed.
* The ring reset run gains a frame for this node and one for the next whose
  first byte is taken in the synchronized ring reset; neither is applied,
  answered or forwarded.
* The activity check gains three held states of the tracker: the write
  buffer (S5), ``late_i`` per job (S6) and, after the held-out draw,
  ``delay_rate`` at step 8 (S7).
* The survivors target takes survivors caught by the bench, equivalent under
  a guard, and equivalent in two states.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Survivors after, and their endings
   * - configured
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 3: 2 caught by the check, 1 standing (S4)
   * - second (``--seed 2``)
     - 30 of 30, 14 of 20
     - 30 of 30, 14 of 20
     - 6: 3 caught by the check, 3 standing (S1, S2, S3)
   * - third (``--seed 3``)
     - 26 of 30, 16 of 20
     - 27 of 30, 17 of 20
     - 6: 3 caught by the check, 2 standing (S5, S6), 1 equivalent under
       its guard; 2 more now caught by the bench
   * - held out (``--seed 4``)
     - not run
     - 25 of 30, 16 of 20
     - 9: 4 caught by the check, 1 standing (S7), 1 equivalent in two
       states, 3 standing with reasons not asserted

Open at release 2.5:

* The held-out draw falls one mutant short of sign-off's 85% over all
  modules; three of its survivors stand in tracker states that no run
  reaches (a beam tracked after an untracked window, a measurement waiting
  for the sequencer, two coasts owed).
* The history lanes are driven to 8,192, not to the odd bins' 8,440.
* The core reset test's BUSY check depends on the traffic sent before it,
  and the traffic generator leaves ``s_axis_tvalid`` high when switched off.
* As at release 2.4: the activity check judges the bench's runs at LAGS 16
  only, four corner-turn registers load in every idle cycle, the routed
  proof against the frozen RTL ends undecided, and release 2.3's open items
  stand.

Release 2.6
===========

Release 2.6 is commit 8b0e95c. Its figures come from run release_2_6
(record in runs/). The RTL, layouts and views of release 2.3 are unchanged;
the bench, its cases and the activity check were changed for this release,
and the limits stay locked.

Release 2.6 drives the tracker through result stream stalls, skipped bursts
and tracking changes, and fixes the bench faults that release 2.5 listed.

* The specification states the coast limit as a rule on the host: a tracked
  beam owes at most 15 coasts, so the result stream must not stay stalled
  across more than 15 burst starts of a beam whose tracking pass waits for
  credit. It also states the order of a beam's steps with coasts owed, what
  setting or clearing TRACK_ENABLE does, and that a measurement keeps its
  holding register until its step starts. The interface and the integration
  notes give the host's rule and what the host does about a beam that may
  have passed the limit.
* The ``tracker_burst`` run gains 2 and 15 coasts owed on each beam behind a
  stalled result stream, TRACK_ENABLE cleared while coasts are owed, a beam
  tracked after an untracked window, and measurements waiting behind another
  beam's coast, another beam's measurement and an update record waiting for
  the grant, each shown from the header stamps. A sixteenth coast is a bad
  case outside the twelve runs that fails on the RTL's assertion. The model
  now defers a coast while its beam's measurement is expected.
* The ``saturate`` run gains fresh cells on the largest corner of every bin,
  so every history lane reaches 8,192 at the even bins and 8,440 at the odd
  ones, and the generator requires it.
* The directed runs' traffic generator lowers ``s_axis_tvalid`` when it is
  switched off, and an input monitor fails any run that transfers more words
  than it meant to. The core reset run's second SEARCH_START meets a search
  held running by the output stall.
* The activity check ends a ring access on handshake changes and the
  synchronized core reset, follows an update record's wait for the grant,
  and gains S8 after the held-out draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Survivors after, and their endings
   * - configured
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 3: 2 caught by the check, 1 standing (S4)
   * - second (``--seed 2``)
     - 30 of 30, 14 of 20
     - 30 of 30, 14 of 20
     - 6: 3 caught by the check, 3 standing (S1, S2, S3)
   * - third (``--seed 3``)
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 5: 2 caught by the check, 2 standing (S5, S6), 1 equivalent under
       its guard; the tracker gate survivor now caught by the bench
   * - fourth (``--seed 4``)
     - 25 of 30, 16 of 20
     - 27 of 30, 17 of 20
     - 6: 4 caught by the check, 1 standing (S7), 1 equivalent in two
       states; the three tracker survivors now caught by the bench
   * - held out (``--seed 5``)
     - not run
     - 27 of 30, 18 of 20
     - 5: 1 caught by the check, 1 by the bench's scheduler assertion, 1
       standing (S8), 1 equivalent under its guard, 1 standing without a run

Open at release 2.6:

* No run commits a replica for beam 1 or 3, so the seed 5 survivor that
  turns such a commit to beam 0 or 2 stands.
* A measurement cannot arrive while an update record waits for the grant, so
  that state of the plan is run as a measurement held through the wait.
* ``tracker_burst`` does not compare the header's skipped bit, because the
  model reports its older round's skip on another record of the beam than
  the RTL does.
* As at release 2.5: the activity check judges the bench's runs at LAGS 16
  only, four corner-turn registers load in every idle cycle, the routed
  proof against the frozen RTL ends undecided, and release 2.3's open items
  stand.

Release 2.7
===========

Release 2.7 is commit 9366a47. Its figures come from run release_2_7 (record
in runs/). It changes both parts in metal only again, on release 2.3's
layouts, for three faults at the block's ports, and the limits stay locked.

* A strobe run of other than seven bytes is no frame: the ring node ends a
  frame at its seventh byte only when ``ring_in_strobe`` is low in the next
  cycle. Release 2.6 answered runs of eight and nine bytes with OK and
  applied them, and applied runs of 13 and 14 bytes.
* An access that the core has acknowledged keeps its acknowledge, status and
  read data through a core reset until the request falls, and CHECK answers
  any other request with ERROR and read data 0. Release 2.6 withdrew the
  acknowledge at the reset, answered applied writes with ERROR, could change
  the status while the ring side sampled it, and gave an ERROR the previous
  read's data.
* A confirmation pass reports the write of the last word of its last lane
  that maps to a row, or start cycle + 83 if it writes no row. Release 2.6
  reported start + 83 (79 at LAGS 12) for every confirmation pass.

The RTL and bench changes are one patch, ``eco/port_rules.patch``, applied
after ``eco/ring_reset.patch`` to the copy. The RTL adds 15 registers in the
detector: the descriptor's row offset and kind taken at tag 4, the end
offset, and two terms of its borrow into bit 5 of the cycle count, because
the offset logic and the count's borrow chain do not fit in one cycle.
``make signoff`` runs the stage ``14_metal_eco`` on ``13_metal_eco``. Its
gates come from ``eco/port_rules_logic.sv`` mapped into spare kinds
(``make eco-gates``): 117 gates and 15 spare flops, which read only nets
routed on M4 and below in both parts and no reset net. The touched nets are
routed again on M2 to M4. On the compact part one net, the register file's
APPLY strobe, gives up the response gate's enable pin and loses its one M5
segment, so that part's configurations freeze V5 and above. The change has
its own four sign-off configurations (``signoff/*_rules*.toml``) with a
``[frozen]`` table on release 2.3's routed DEF.

The testbench gains strobe runs of 1 to 14 bytes and three handshake cases
around a core reset at 1.0, 0.833 and 30 ns, and every confirmation pass is
held to the pass cycle that the model gives in its expected payload. The
``drift`` case gains cells at D = 401 and 807, and ``confirm_rows12`` runs
them at LAGS 12. ``make bench-port-rules-before`` shows the new bench failing
on release 2.3's RTL on all three rules.

Sign-off of a clean build of e4fb4c8, which holds 9366a47's layout inputs
and two fixed project checks (``make signoff SIGNOFF_FLAGS=--record``, 70
minutes): SIGNOFF PASS, 29 passed each, for
``signoff/correlator_rules_1200.toml`` (setup +28.5 ps at SS, hold +5.1 ps at
FF, 71.573 mW, 1.20% drop), ``signoff/correlator_rules.toml`` (+37.0 and
+5.1 ps, 60.583 mW, 1.02%), ``signoff/correlator_compact_rules_1200.toml``
(+22.2 and +6.0 ps, 71.367 mW, 1.19%) and
``signoff/correlator_compact_rules.toml`` (+42.9 and +6.0 ps, 60.404 mW,
1.01%), and every project check of both parts passed. The changed layouts
matched the digest tables and the views the committed ones. Both routed
netlists are EQUIVALENT to the patched copy. An earlier clean build of
9366a47 gave the same three verdicts for the others, but its 1.2 GHz run of
release 2.0's part was stopped by the machine running out of memory, and two
project checks failed in themselves on the new clk flops (record of run
release_2_7, section Sign-off).
The release sign-off (``--release``) of the four configurations gave
SIGNOFF PASS, 31 passed each, with the lock and the record compared. CI passed
32 of 32 steps on 9366a47 in 23 minutes.

Open at release 2.7:

* On the compact part, V4 and M5 change on one net, against the goal of no
  layer above M4.
* The bound of 33 ``clk`` cycles on the BEAM_* buffer is derived from the
  RTL and not run.
* The handshake cases at 30 ns and the strobe runs of 1, 2, 3 and 6 bytes
  pass on release 2.3's RTL too.
* The model repeats the RTL's mapping of word slots to lags, so a misreading
  shared by both would not be caught.
* As at release 2.6: no run commits a replica for beam 1 or 3, the
  grant-wait arrival state is run as a measurement held through the wait,
  ``tracker_burst`` does not compare the skipped bit, the activity check runs
  at LAGS 16 only, the routed proof against the frozen RTL ends undecided,
  and release 2.3's open items stand.
