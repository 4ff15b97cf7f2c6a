===============================================
Sync correlator and beam tracker: design review
===============================================

Before design work, Correlator block architecture was worked through concrete
cases against Emmental-CORR requirements, and its budgets were recomputed.
Findings 1 to 9 are those of Design review of the correlator plan. Findings A
to F came from a second reading of Correlator block architecture after
those fixes. Every fix is part of
Correlator specification and Correlator interface.

Severity is high where results are lost or wrong, or the block hangs, in
normal operation, and medium where a rarer case gives wrong results or a
budget is missed. Tests are testbench runs selected with ``+case=<name>`` or
``+test=<name>``. Statuses are those of commit 3e214d4.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 26 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - With ``m_axis_tready`` low, the FIFO had room for one pass, but passes
       started 32 and 64 cycles later also passed the room check, since no
       record is written until about 80 cycles after a start. Records were
       lost or the detector stalled.
     - high
     - Credit for a pass's record words is taken when the pass starts and
       returned as words leave ``m_axis``.
     - ``+case=credit``, ``+case=workload16``
     - passes
   * - 2
     - At LAGS 12 and lag base 12, cycle 1 reads banks 1 and 2 and cycle 2
       banks 3 and 0, so the fixed idle pairs let a capture write meet a read
       on a single-port bank. LAGS 13 to 15 need five words at some lag
       bases.
     - high
     - Banks are busy in the cycles they are read and writes go to banks
       that are not busy. Read data is registered and rotated by whole words,
       and the half-word shift follows the window register. Only LAGS 12 and
       16 elaborate.
     - ``+case=workload16``, ``make bench-lags12`` (case workload12), assertion that no bank is
       read and written in one cycle, elaboration check rejecting other LAGS
     - passes
   * - 3
     - The window moved in whole words, so the prompt lag saw-toothed as the
       delay drifted, and a co-drifting candidate spread over about 8 bin
       rows in 8 bursts.
     - medium
     - The window is placed to the sample by realigning each beam's words.
     - ``+case=drift``
     - passes
   * - 4
     - During a search the replica store is read in every cycle while ring
       words arrive, so a one-deep crossing lost words, and a tracking pass
       queued mid-load read half of each of two replicas.
     - high
     - Pending-word register with BUSY answers, loads into the spare slot,
       and a pointer swap on commit at a pass boundary.
     - ``+case=replica_load``
     - passes
   * - 5
     - The first FFT read was tied to the pass boundary. One more upstream
       stage made pair 0, sub-block 7 be read in the cycle it is written,
       and two made it return the word of two passes earlier, corrupting
       lags 0, 1, 8 and 9 silently.
     - medium
     - The FFT reads of a pass are timed from that pass's own writes (from
       the write of pair 0, sub-block 5), so pair 0, sub-block 7 is read one
       cycle after it is written.
     - assertions that no corner-turn read meets a write to its address and
       that every FFT read returns the current pass's word,
       ``+case=workload16`` (all bins against the model)
     - passes
   * - 6
     - With a toggle handshake, a ring reset after a completed write made the
       core apply the held write again, and a core reset replayed the last
       write (a search start or replica word).
     - high
     - Four-phase level handshake. Each side's reset clears only its own
       level, and the core leaving reset waits for the request to fall.
     - ``+test=ring_reset``, ``+test=core_reset``
     - passes
   * - 7
     - The result FIFO's gated clock stopped during reset with
       ``m_axis_tready`` low, so ``m_axis_tvalid`` stayed high and stale
       words left afterwards. Gated valid bits in the FFT and detector kept
       power-up values and could write the bin memories.
     - high
     - Each clock gate of registers with a synchronous reset is enabled while
       its domain's reset is asserted.
     - ``+test=core_reset`` with ``m_axis_tready`` low, gate-level
       simulations of the sign-off from random and all-ones starts (no bin
       write before the first pass)
     - bench passes; gate-level simulation not yet run
   * - 8
     - A search accepted shortly before the beam's next burst had its window
       rewritten between replicas. A tracking pass held back by a full FIFO
       read a mixed window.
     - medium
     - A beam is locked from queueing to the last capture read of its work,
       a burst start on a locked beam is skipped and reported, and searches
       wait for a complete window.
     - ``+case=skip``
     - passes
   * - 9
     - The 40 um array channel would reach 53% density at the scan netlist
       and 60 to 69% after hold buffers and routing growth, against 32% for
       the rest of the block.
     - medium
     - The channel is at least 55 um, sized for about 45%, and takes its
       width from the middle and east regions, not from the outline.
     - placement run with a density map of the array channel, project
       floorplan check of channel width and macro positions
     - passes (run placed_first)
   * - A
     - The window started at the tracked SSS, so a handover search could not
       see the PSS of a cell with similar timing, which lies 1,096 samples
       before its SSS.
     - high
     - The tracked SSS sits at window sample 1,518 and tracking passes use
       lag base 1,512 with the prompt at lag 6. The search then covers cells
       from about 422 samples before the tracked one to 1,113 after.
     - ``+case=workload16``, ``make bench-lags12`` (case workload12) (a cell ahead of the
       tracked one is found)
     - passes
   * - B
     - A short core reset during a register access left the core waiting for
       the request to fall and the ring side waiting for the acknowledge.
     - high
     - On leaving reset the core acknowledges a request it finds high with
       ERROR, without applying it, and waits for the request to fall.
     - ``+test=core_reset``
     - passes
   * - C
     - Four tracking passes back to back delivered early, prompt and late
       values faster than the sequential tracker took them.
     - high
     - One holding register per beam, served in turn, and a beam's tracking
       pass starts only when its register is free.
     - ``+case=tracker_burst``
     - passes
   * - D
     - When the tracker moved the window between bursts, a bin row referred
       to another delay, so noncoherent integration added unrelated cells.
     - medium
     - Each cell keeps a reference delay from burst start. Lag bases come
       from it and the window start, and rows are offset by the remainder
       (five passes at LAGS 16, six at 12). A follow bit makes the rows of a
       candidate that drifts with the tracked cell follow the window instead.
     - ``+case=drift``
     - passes
   * - E
     - A skipped burst left the window prediction and the carrier phase of a
       tracked beam one burst behind.
     - medium
     - The tracker runs a coast step with zero errors on a skipped burst.
     - ``+case=skip``
     - passes
   * - F
     - A commit right after the last replica word could swap the pointer
       while that word was still pending.
     - high
     - The commit waits until the pending word is written and the pointers
       then swap at the next pass boundary.
     - ``+case=commit``
     - passes

Power and clock tree
====================

The power plan and the implemented clocking (clock-tree stage, memory
wrappers, hold record) were later read against the requirements for faults
at limits, at mode changes and against the budgets (findings P1 to P5, fixed
for release 1.1). Release 1.1's records, clock-tree stage, scan re-stitch and
sign-off configuration, and the plans for a balanced tree and for spare
cells, were read the same way (findings S1 to S5, for releases 1.2 and 1.3).
Statuses of P1 to P5 and S3 are those of release 1.2 (run release_1_2), and
those of S1, S2, S4 and S5 of release 1.3 (run release_1_3).

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 26 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - A clock gate in front of each SRAM stopped the clock-tree stage, which
       looked for a memory's clock net two buffers below the port. Left on
       the tree, the gate would be balanced as a leaf and its own delay (13
       to 20 ps at FF) would eat the lead that the memories held, back
       towards the 3,902 SRAM-class hold buffers of the first routed run.
     - high
     - Each memory gate leaves the tree with its memory and is clocked by a
       spine of its own from the clock port. Since release 1.2 a spine's
       length balances the hold slack into the SRAM against that of its
       read data, under the memory's release 1.0 arrival.
     - ``make memory-arrivals`` (every SRAM clock pin no later at FF than at
       release 1.0); ``make hold-report``, SRAM class at most 361 buffers
     - passes: SRAM pins 3.3 to 63.1 ps earlier at FF than at release 1.0,
       no SRAM-class buffer
   * - P2
     - The bin memories sat behind the detector's gate and then a port gate
       of their own, two gates in series, while they were already 30 to
       50 ps late.
     - medium
     - Their port gates take the ungated clock beside the memories and are
       enabled from the registered access enables.
     - the same arrival check and hold class
     - passes
   * - P3
     - Register gates beside small groups added 26 to 44 ps at SS (over
       128 ps for an x1 gate driving 23 fF) against sign-off's 50 ps limit
       on every register's distance from the mean, and synthesis' own gate
       insertion ties the test enable low, so gated flops would not shift.
     - high
     - Gates only over groups of 16 or more flip-flops, each driving a
       buffered subtree balanced through the gate, and every test enable on
       ``scan_en`` through the wrapper.
     - clock report (worst register from the mean) and hold buffers by
       class right after the tree; scan shift check through every chain
     - passes: worst port register 16.3 ps from the mean at SS, SCAN
       PASS on 8 chains
   * - P4
     - The chains were stitched after global placement, before any clock
       arrival existed, so they could not be ordered by arrival.
     - medium
     - The chains are stitched again after the tree, in clock-tree order,
       before hold repair.
     - chain-hop class of ``make hold-report`` before and after; scan check
     - passes: 94 chain-hop buffers (2,370 at release 1.0)
   * - P5
     - About 40% of the power workload's measured cycles ran no pass, so
       gating idle logic alone could have met the power target.
     - medium
     - Power is also reported over the handover's back-to-back passes, as
       energy per pass, and over the idle stretch after them.
     - the busy and idle power table of each release record
       (``make power-windows``)
     - passes: 78.01 mW busy (2.496 nJ a pass), 34.71 mW idle
   * - S1
     - Spare flip-flops with a tied clock stop the scan stitch or, as plain
       flops, fail the floorplan check's scan rule and cannot shift. Behind a
       spare gate of their own they form a group of two to four, below the
       smallest group of 16, left unbalanced and counted in the skew. A
       ``clk`` spare used for a fix in the ring node makes an unlisted
       crossing.
     - high
     - Spare flip-flops hang as ordinary sinks on free-running leaf nets,
       with D tied, in the chains; ``ring_clk`` spares sit beside the ring
       node in its chain; reach is measured to spares on the register's own
       clock.
     - scan check with the spares in; clock report; ``make spares`` reach
       by clock
     - passes: SCAN PASS on 8 chains with 136 spare flops in them, 133 on
       41 free ``clk`` leaf nets and 3 beside the ring node on ``ring_clk``;
       worst reach 18.2 um (``clk``) and 17.5 um (``ring_clk``) of 20
   * - S2
     - With spares first and the clock-tree work after, the tree work would
       rebuild the base (gates, tree, hold buffers, legalization), so a
       metal-only fix would start from a base that no exact rebuild covers,
       and the spares' reach and skew would be measured on a tree that is
       then replaced.
     - high
     - The balanced tree comes first (release 1.2) and the spares last
       (release 1.3), on the finished tree. Release 1.3 records the thread
       count, the tool versions and digests of the routed layout and the
       GDS, and a second rebuild must give the same digests.
     - two builds of the release 1.3 commit from empty folders with equal
       digests
     - passes: release 1.2 landed first; two builds of release 1.3 gave the
       same digests (``runs/release_1_3_digests.txt``, ``make
       check-digests``)
   * - S3
     - A hold-buffer target of 1.5 times release 1.0's 497 ignored that the
       scan re-stitch alone took the register class to 1,018 before any
       register gate. Skew is a nominal figure, while hold across a gate
       boundary depends on the unshared clock path under derates.
     - high
     - Baseline 1,006 (the build before register gating) and a target of at
       most 1,100. The re-stitch rise is traced on its own, and the trace
       gives the unshared path and its derates' share for each group of
       launch and capture branches. Skew is reported, not targeted.
     - release 1.2 record: the trace, and hold buffers by class after the
       tree and after routing
     - passes: 670 register-to-register buffers (318 right after the tree)
   * - S4
     - A structure allowance for spares matches no finding (tied inputs
       leave no undriven pin, and constant outputs count only at ports), and
       an allowance that matches nothing fails sign-off.
     - medium
     - No allowance for spares. The structure check must pass with none.
     - release 1.3 sign-off
     - passes: structure 6 of 6 with no entry for spares
   * - S5
     - A metal-only fix that adds a register fed from another gate's branch
       misses hold by up to about 19 ps at FF. A spare mix without hold cells
       cannot mend it, and a hold figure such as +7.2 ps is the repair
       margin's result, not a limit.
     - medium
     - Hold cells of the kinds that repair uses go into every spare group.
       The hold target is sign-off's slack not negative, with the flow's
       5 ps repair margin kept.
     - the spare inventory; the metal-only fix's sign-off at FF
     - spare side passes: 68 of each hold cell HB1 to HB4, one in every
       group; hold +5.3 ps at FF with the 5 ps margin. The metal-only fix
       of release 1.4 needed no hold cell: its paths held +48.0 ps at FF as
       routed, and sign-off's hold stayed +5.3 ps (run release_1_4)

Metal-only change
=================

The plan for release 1.4, the search setup check made in metal only on
release 1.3's base layers, was read against the frozen design's bench, flow,
project checks and sign-off configuration (findings E1 to E5). Statuses are
those of run release_1_4.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 26 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - A case that writes SEARCH_SETUP with P = 97 at LAGS 16 and then
       SEARCH_START gets BAD, and the bench fails every write that is not
       answered OK. Edited in place, the case breaks the bench lock. Added as
       a thirteenth run, it breaks the bench's limit of twelve runs. Left
       out, the new logic is never exercised.
     - high
     - The RTL, model, bench and case changes are one patch in ``eco/``,
       applied to a copy with a design.json of its own. The copy's bench
       takes an expected status for each ring access, and the refused
       accesses go into the ring script of an existing run. The copy's
       sign-off lifts the bench lock and keeps the existing cases locked.
     - the change's sign-off of bench, coverage and mutants on the copy. One
       run shows BAD for P = 97, P = 255, s0 = 7 with R = 2 and s0 = 6 with
       R = 3; OK for P = 96 at once after them; BAD and not BUSY while a
       search runs, with its peak list equal to the model's; OK at the
       bounds; BAD in the first cycle after a ring reset; ERROR in a core
       reset and OK in the first cycle after it. At LAGS 12 (``make
       bench-lags12-eco``) P = 128 gets OK and P = 129 BAD.
     - passes: run saturate of the copy answers each refused, accepted, BUSY
       and ERROR access as expected, with the search's peak list equal to
       the model's; bench 16 of 16, coverage 100% and mutants 29 of 30 and
       18 of 20 on the copy; ``make bench-lags12-eco`` accepts P = 128 and
       refuses P = 129
   * - E2
     - The flow's hold ECO reroutes only the nets of new, resized or moved
       cells, and a reused spare is none of these. The tie wires would still
       reach its inputs, shorting the patch nets, while the patch nets and
       the moved register inputs stayed open. A plain detailed route instead
       moves neighbouring nets and clock trunks, which shifts the thinnest
       figures (hold +5.3 ps at FF, setup +17.8 ps on ``scan_en``, the SRAM
       clock arrivals held within 2 ps).
     - high
     - Every net that gains or loses a pin is touched: the patch nets, the
       tie nets of each group used, and the nets that lose a register input.
       They are routed in a session from the DEF with every other net
       special, and their wiring is put back into the patched layout. A
       second routing after DRT-1231 is not written: the stage stops if the
       router fails.
     - sign-off's routing with no open or short; the nets rerouted equal to
       the stage's list; ``make masks`` showing only the layers that the new
       wires use; ``make memory-arrivals``; setup and hold slack not negative
     - passes: 59 nets rerouted, equal to the stage's list; routing and LVS
       with no open or short; masks differ on M2 to M4 and V1 to V3 only;
       SRAM arrivals as at release 1.3; setup +17.5 ps, hold +5.3 ps. The
       second routing after DRT-1231 is not written (this patch did not
       need it)
   * - E3
     - The project's checks, the hand-off copies and the digests all read
       the base's final files. With the change as a new stage, the
       integrator would receive release 1.3's GDS and netlist, and every
       check would pass on the base. Pointed at the new layout, the spare
       check fails each used spare (not ``dont_touch``, an input off its tie,
       an output driving logic), and groups with a used cell drop out of the
       reach.
     - medium
     - One final-stage name feeds the checks, the hand-off and the digests.
       The stage writes the list of the spares it used. The spare check
       holds those to the patch and the rest to release 1.3's rules, and
       reports the reach that remains.
     - the hand-off GDS with the changed layout's digest; ``make spares``
       passing on the changed layout and listing the spares used; ``make
       spares-bad`` still refusing its broken copies
     - passes: the hand-off GDS, netlist and views and the digests are the
       changed layout's; ``make spares`` passes with 23 spares used and
       gives the reach that remains (34.7 um on ``clk``); ``make
       spares-bad`` refuses its broken copies
   * - E4
     - Release 1.3's digests were taken at 6 threads, and make's default is
       8. If a stage varied with the thread count, the rebuilt base would
       differ from release 1.3 and the change would stop before it starts.
     - medium
     - The base's digests are taken and compared with the thread counts
       recorded beside them. The release 1.4 table records the thread counts
       of the base and of the change, and ``make signoff`` with no settings
       rebuilds both.
     - ``make signoff`` with no settings from an empty folder passing the
       base's digest check; two builds of the release 1.4 commit with equal
       digests
     - passes: the rebuilt base equal to release 1.3's digests at 6 and at 8
       threads; two builds of 37c0ec5 with equal digests of both layouts;
       ``make signoff`` with no settings from an empty folder (records
       commit 6c0e5bf) passing the base's digest check, the change's
       sign-off and every project check
   * - E5
     - A ``[frozen]`` start given as the rebuilt database cannot be read by
       sign-off, and a check that cannot run fails. If the stage rewrote the
       base's files in place, the start would be overwritten and the check
       would compare the layout with itself.
     - medium
     - The start is the base's routed DEF, the file held to the digest, and
       the stage writes files of new names.
     - the frozen check running and reporting no cell added, moved or
       resized, with the nets rerouted equal to the stage's list
     - passes: frozen 18 of 18 items from ``build/flow/12_eco.def``, no cell
       added, removed, resized or moved, 59 nets rerouted, equal to the
       stage's list

Speed grade
===========

The plan for release 2.0, one layout signed off at 1.2 GHz and at 1.0 GHz,
was read with the proposed limits of both grades against the specification,
constraints, flow settings, bench and the timing sections of the records of
releases 1.1, 1.3 and 1.4 (findings G1 to G5). The limits of both grades were
fixed as listed before work began. Statuses are those of run release_2_0.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 26 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - With the other ports at 0.5 ns and the crossing bound at 0.833 ns,
       ``scan_en`` cannot close: at 1.0 GHz the repair-built tree of 335 ps
       left +17.5 ps of a 470 ps window, so about 117 ps go to the SE setup,
       derates and the capture clock, and at 0.833 ns only about 186 ps
       would remain. Into the ``ring_clk`` registers it launches at the
       mean ``clk`` arrival plus 500 ps, which leaves 73 ps under a 0.833 ns
       bound. Such a bound would also clash with the shift mode's 1.0 ns.
     - high
     - The other ports keep half the core period, 0.417 ns, which leaves
       about 268 ps for the tree, and ``scan_en`` gets a buffer tree built
       by script before repair (``flow/scan_enable_tree.tcl``), at most
       about 240 ps at SS. The crossing bound stays 1.0 ns in both modes.
     - the start table's ``scan_en`` group; sign-off setup at 1.2 GHz on
       ``scan_en`` into ``clk`` and ``ring_clk`` registers and clock gates;
       the tree's depth and delay at SS (``make scan-gate-report``)
     - passes: the tree is 5 buffers and 240.4 ps deep to the registers at SS,
       2 to the SRAM gates (96.0 ps); sign-off setup at 1.2 GHz +33.4 ps, on
       ``scan_en`` into a clock gate's test enable, and +121.0 ps into the
       ``ring_clk`` registers, which bound the 1.0 GHz grade at +38.0 ps
       (``constraints/grades.sdc`` in the flow's repair)
   * - G2
     - The locked bench checks the pass schedule to the cycle (77, 83, 79 at
       LAGS 12, the record request at 88, the first pass 4 cycles after its
       accept), so one added register in the FFT or detector fails it,
       although 78 is inside the 90-cycle bound.
     - high
     - The 1.2 GHz grade keeps release 1.4's function cycle for cycle and
       adds no stage. RTL changes for timing restructure logic within its
       stage, move logic across an existing register, or compute an enable
       a cycle earlier from the same state.
     - the locked bench at 0.833 ns and at 1.0 ns on RTL and on the routed
       netlist (sign-off's bench and gate-level runs of each grade); pass
       latency 77
     - passes: no stage added and no RTL change; bench and gate-level runs
       pass at 0.833 ns and at 1.0 ns; latency 77, handover 9,761 and 9,782
       cycles
   * - G3
     - A clock gate moved near the tree's root makes its enable path worse:
       its clock arrives 150 to 200 ps before its registers', which launch
       the enable. The configuration gate's enable had +153.9 ps at 1.0 GHz,
       about -13 ps at 0.833 ns.
     - medium
     - Each register gate stays at the bottom of the tree beside its
       registers, cloned per cluster where the group is spread and balanced
       above the gate; a deep enable is made shallow or computed a cycle
       earlier.
     - the start table's clock gate group, and each gate's enable slack at
       1.2 GHz in the release record
     - passes: no gate moved or cloned; the least enable slack at 1.2 GHz is
       +35.2 ps at sign-off (``u_result_stream.u_gate_data``), the
       configuration gate +118.4 ps (record release_2_0)
   * - G4
     - The power bounds were checked nowhere, and the 66.6 mW estimate held
       the memories at their 1.0 GHz 30 mW. At 1.2 GHz they make 1.2 times
       as many accesses, 36 mW, so the scaled estimate is 72.6 mW, over the
       70.0 mW bound before any SLVT or new tree. IR drop likewise took
       47.6 mA for the memories instead of 57.1 mA.
     - medium
     - The 1.2 GHz limits scale the memories' figures to 4.8, 2.4 and 3.6
       mW. The bounds become 75.0 mW at 1.2 GHz and 62.0 mW at 1.0 GHz, as
       goals on the power figure in the project's two configurations.
     - both sign-offs' goals on power; power by class, busy and idle at both
       grades in the release record; IR drop at 1.2 GHz
     - passes: 71.5 mW at 1.2 GHz and 60.6 mW at 1.0 GHz, both goals met;
       IR drop 1.20% at 1.2 GHz; busy and idle in the record
   * - G5
     - Once the 1.2 GHz limits and the bench and cases with the search setup
       check are locked, a rebuild of release 1.4's commit fails the lock
       check against the new locked files.
     - low
     - Earlier releases rebuild from their commits and are judged against
       the locked files of their time. No project change.
     - none in the project; a rebuild of an earlier release is judged with
       its own locked files
     - not run: no earlier release was rebuilt at release 2.0

One question is left to the designers: whether equivalence compares a clock
gate's enable as a compare point. The configuration group's gate enable
follows ``write_enable``, which the change alters for a refused start, so it
must either be patched with ``write_enable`` or be shown by the proof to
change no register. The enable is patched with ``write_enable``, by three more spare gates
(NOR2, NAND2 and AO22). With it left on its old net, the equivalence of the
routed netlist with the patched RTL was inconclusive, since the clock gate
is compared as a cell, while the patched RTL with the old enable was proved
equivalent to that netlist; sign-off's own equivalence check had passed on
that layout.

Compact part
============

The plan for release 2.1, the compact part in a die of at most 22,400 um2 at
1.0 GHz, was read with its proposed limits against the specification's
Floorplan section, the flow's settings and stages, the Makefile, the
sign-off configurations and the records of releases 1.3 and 2.0 (findings C1
to C5). The plan and the limits' comment were fixed as listed before work
began. Statuses are those of run release_2_1.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 26 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - 60% counts the macros in the core. Beside the macros and their halos
       the scan netlist fills about 56%, and release 2.0's placement density
       of 0.5 stops global placement; raised, it packs the lag array at 56%
       or more, where release 1.3 overflowed M6 at about 41%.
     - high
     - Densities over the rows beside the macros; placement density by part
       (0.62); the channel and regions sized at stated densities; a
       congestion budget for the channel, no overflow after repair at global
       route, with its use of each layer reported.
     - the compact part's flow through global placement and scan stitching
       in CI; ``make maps`` (density by region at global placement, the
       route after repair, the channel's budget) before any detailed route,
       and ``make maps-bad``
     - passes: CI places the part; rows at 53.4% (channel 55.2%, 43 to
       55% elsewhere); after repair the route has no overflow and no
       channel gcell is over capacity on any layer (M4 the fullest at
       33.1% of 75% of its tracks); the macro arrangement took four
       attempts (release 2.1 record)
   * - C2
     - The checks hold release 2.0's figures (48%, a 55 um channel, the
       replica store in the second column, release 1.4's LEF, the integration
       notes' delays and pitch), and the compact views would overwrite
       ``views/correlator.lef``. Editing the checks weakens them for release
       2.0.
     - high
     - Targets by part from the part's settings, release 2.0's unchanged;
       compact views in files of their own under the cell name
       ``correlator``; the integration notes gain the part; sign-off targets
       and output folders by part.
     - ``make ci`` and ``make signoff`` for both parts; each check's broken
       cases for both; a build of the new commit against release 2.0's
       digests
     - passes: CI (``make ci``, 21 steps, the layout steps for each part)
       passed at 5749e81; ``make signoff`` of 5749e81 from an empty folder
       signed off both parts and passed every check of each; the broken
       cases of every check were refused on the compact part (release 2.1
       record); builds of the new commits gave release 2.0's digests
   * - C3
     - 60% rounded up on whole rows and sites gives 480 rows by 3,120 sites
       and a die of 22,483.5 um2, over the locked bound; 80% of the released
       die is 22,360.5 um2.
     - medium
     - The die bound sets the outline: the largest core on whole sites and
       rows at about 1.3:1 whose die stays within 22,400 um2.
     - the derivation in the specification's Floorplan section; sign-off's
       die area within 22,400 um2
     - passes: 3,113 sites by 479 rows, die 22,387.8 um2 (sign-off's goal
       met), 58.6% with the part's netlist
   * - C4
     - Stages 8 to 12 and the ECO finish always read the grade file, whose
       917 ps bound on ``scan_en`` into the ``ring_clk`` registers takes
       83 ps more than sign-off after the 1.0 GHz constraints; an empty
       setting stops ``read_sdc``.
     - medium
     - The grade file is a setting by part, not read for the compact part;
       the stages read none when it is empty.
     - the compact build's flow timing at its last stage and the scan and
       gate report against sign-off on those endpoints
     - passes in part: the compact part reads no grade file; on the ring
       node's ``scan_en`` ends the last stage's report reads +37.8 ps and the
       scan and gate report +33.7 ps, against sign-off's +29.1 ps, 4.6 to
       8.7 ps above it on the flow's own parasitics, not the 83 ps of the
       grade file but more than a few ps
   * - C5
     - The tree stage and the arrival check hold every SRAM clock pin to
       release 1.0's absolute arrivals; a moved replica store arrives later,
       and a shorter register tree costs the SRAMs' input hold margin.
     - medium
     - The SRAM clocks held to their lead on the part's register mean; the
       reference written from the first layout whose SRAM inputs need no
       more SRAM-class hold buffers than release 2.0; the tree stage and the
       check read it.
     - ``make memory-arrivals`` and its broken case on the compact build;
       SRAM input hold at FF at sign-off; SRAM-class hold buffers in the
       record
     - passes: reference from ee2b377's layout (no SRAM hold buffer);
       on the release layout every lead is 10 to 22 ps larger than the
       reference's (the check allows 6 ps the other way), no hold buffer at
       an SRAM input, hold at FF +5.8 ps at the least over all ends;
       ``make memory-arrivals-bad`` refuses a pin 7 ps later

Compact die at both grades
==========================

The plan for release 2.2, the compact part closed at 1.2 GHz in release
2.1's outline and pins and signed off at both grades, was read with its
proposed limits against the release 2.0 and 2.1 records, the settings by
part, the constraints, the configurations and the specification's Floorplan
and speed grade sections (findings B1 to B4). The plan was fixed as listed
before work began. Statuses are those of run release_2_2.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 26 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - The outline script derives the array channel's width and the bin
       memories' middle share from the synthesized netlist, and the macro
       script places the second and third columns from them. The 1.2 GHz
       netlist's 95 um2 more cells move the second column by several sites,
       so the floorplan check refuses the good layout against the macro
       table and the map regions measure the old channel.
     - high
     - The compact part's channel width and middle share are fixed at
       release 2.1's values; if a start-table group moves a memory, the
       macro table and map regions are written again and recorded.
     - ``make check-floorplan`` and ``make maps`` on the new layout with
       release 2.1's macro table and regions
     - passes: ``ARRAY_CHANNEL`` 48.816 um and ``MIDDLE_SHARE`` 0.453 (the
       1.2 GHz netlist gives 49.086 um and 0.457); every memory at release
       2.1's place; the floorplan check, the maps and the channel's budget
       passed with release 2.1's table and regions; no start-table group
       named a memory's place
   * - B2
     - If 1.2 GHz were missed, keeping release 2.1's layout released while
       main's compact settings read the 1.2 GHz constraints and the grade
       file would make ``make signoff`` build another layout, whose views and
       digests match nothing released.
     - medium
     - Release 2.0's rule: a 1.2 GHz-built layout that passes the 1.0 GHz
       sign-off is released with 1.2 GHz pending; otherwise main's compact
       settings return to release 2.1's.
     - ``make signoff`` with no settings on the release commit against the
       compact digests that the record names
     - passes: 1.2 GHz was met at the first attempt, so main's settings
       build the released layout; the builds of the release commit and
       their digests are in the release 2.2 record
   * - B3
     - A 73.0 mW goal at 1.2 GHz is 1.5 mW above release 2.0's 71.54 mW, in
       a die whose shorter wires saved only 0.14 mW at 1.0 GHz.
     - medium
     - The goal is 72.0 mW, release 2.0's figure plus 0.5 mW scaled by the
       clock.
     - the goal in ``signoff/correlator_compact_1200.toml``; power by class
       at both grades in the record
     - passes: 71.34 mW at 1.2 GHz against the goal of 72.0 mW, 60.38 mW at
       1.0 GHz against 61.0 mW; by class in the release 2.2 record
   * - B4
     - The plan rebuilt the ``scan_en`` tree in SLVT because 250.3 ps exceeds
       an aim of 240 ps, but release 2.1's LVT tree has about +23 ps at
       1.2 GHz, beside +32.7 ps for release 2.0's SLVT tree.
     - low
     - The LVT tree keeps its held sizes; SLVT only where the start table
       shows a ``scan_en`` group failing at 1.2 GHz.
     - the start table's ``scan_en`` groups; the tree's kinds, depth and
       delay and its least setup at SS at both grades in the record
     - passes: no ``scan_en`` end failed in the start table (+23.0 ps into
       the ``clk`` registers, +22.0 ps into the clock gates on release
       2.1's layout); the new tree has 757 buffers (732 LVT, 25 SLVT), 5
       deep, 239.8 ps to the registers at SS; sign-off's least ``scan_en``
       setup is +42.9 ps at 1.0 GHz (ring node) and +120.1 ps into the
       ``clk`` registers and gates at 1.0 GHz, about 83 ps less at 1.2 GHz,
       where the flow reads +38.0 ps

Ring reset rule at any core clock
=================================

The plan for release 2.3, the ring reset rule made to hold at any ``clk``
period as a change in metal only on the base layers of both parts, was read
with the requirements, the release 1.4 and 2.3 sections of the plan, the
earlier findings on the handshake and on the metal-only stage, the ring node
and register file RTL, the interface's reset rules, the verification notes on
the slow clock, the spare cells, the metal-only stage's scripts and the
sign-off configurations (findings R1 to R4). The plan was fixed as listed
before work began. Statuses are those of run release_2_3.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 26 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``clk`` at 100 ns, both resets held for the reset check's lengths
       (``rst_n`` to 60 ns, ``ring_rst_n`` to 120 ns). The node's reset ends
       before the core's synchronized reset reaches the ring domain, so the
       choice between holding and clearing reads the power-up value of the
       core reset's synchronizer. A node that powers up in ISSUE keeps it,
       with request registers that no reset clears, and raises the request
       after the core has left reset: the core applies an access that
       nobody sent.
     - high
     - The clear under a core reset carries the power-on case and needs the
       resets to overlap in the ring domain: with both resets applied,
       ``ring_rst_n`` stays low until at least 3 ``clk`` plus 4 ``ring_clk``
       cycles after ``rst_n`` falls (0.34 us at 100 ns), stated in the
       interface and the integration notes.
     - a four-state run of the changed routed netlist at ``clk`` 100 ns from
       unknown registers through both resets (``make check-power-on``),
       and its bad case with the reset check's lengths
     - passes on both changed layouts with both resets held 340 ns; the bad
       case is refused on the request. The runs also showed that ``rst_n``
       must stay low as long: released at 60 to 140 ns with ``ring_rst_n``
       at 340 ns, the core leaves reset and answers a request that the node
       has not yet lowered, so the stated sequence holds both resets
   * - R2
     - The plan put the four-state check in the bench, which simulates in
       two states. The locked reset check runs on the frozen RTL, and in RTL
       an unknown condition takes the else branch and the case default
       clears an unknown state, so RTL alone would not show R1 either.
     - medium
     - The locked reset check and the routed equivalence proof run on the
       copy's RTL; the power-on case is a project check on the changed
       routed netlist in four states (R1).
     - ``make check-reset`` and ``make equivalence-routed`` with the copy's
       RTL on the changed layouts, and the four-state run of R1
     - passes: the reset check on the copy's RTL (6 control outputs), the
       routed netlist of each changed layout EQUIVALENT to the copy's RTL,
       and the four-state run of R1. The proof needed the stages of both
       syntheses as hints: with the copy's alone it ended undecided
   * - R3
     - The patch needs one flop, since the dropped-response flag must
       outlive the reset and all four state codes are used. The metal-only
       stage leaves spare flops out of its free list and takes only
       single-output gates, so it stops on the flop. Taken by kind alone,
       the nearest group can give a ``clk`` spare flop, which makes an
       unlisted crossing, and ``make spares`` fails a used flop whose pins
       are not listed.
     - medium
     - A flop line in the patch table, taken only among free spare flops
       on a ``ring_clk`` leaf net beside the ring node; only D and the
       output move, CLK, SE and the scan input stay and are listed; a broken
       copy that takes a ``clk`` flop is refused by ``make spares-bad``.
     - the stage's log, ``make spares`` and ``make spares-bad`` on the
       changed layouts, and sign-off's crossings and scan checks
     - passes: release 2.0's part took ``spare_62_1`` and the compact part
       ``spare_55_1``, each on a ``ring_clk`` leaf net (three candidates in
       each part); the clock_flop copy is refused with ``clocked from clk,
       not from ring_clk as listed``; crossings and the 8 chains pass
   * - R4
     - Keeping the four configuration names while they judge the changed
       layouts makes them name the copy's design.json. CI's function checks
       run those configurations on a clean checkout with no copy, and if CI
       builds the copy instead, the frozen RTL that CI synthesizes gets no
       bench, coverage or mutant run. The record file would keep the bases'
       figures under names that now mean other layouts.
     - medium
     - The released configurations keep judging the frozen design; the
       change has four configurations of its own, one for each part and
       grade, each including its grade's locked limits and the common
       settings, with the ``[frozen]`` table, the power goals and the
       delivered views; their figures are recorded under their own names.
     - CI on a clean clone; ``make signoff`` with no settings giving SIGNOFF
       PASS for the four change configurations with the record check
     - passes: ``signoff/correlator_eco.toml``,
       ``correlator_eco_1200.toml``, ``correlator_compact_eco.toml`` and
       ``correlator_compact_eco_1200.toml``; CI runs the released
       configurations' function checks on the frozen RTL and the change's on
       the copy

Survivors answered
==================

The plan for release 2.4, the bench's mutant survivors answered by a project
check of the RTL's activity, was read with the requirements, the withdrawn
plan of bench checks and its findings, sign-off's rules on mutants, the
verification notes' survivor table, the RTL at each survivor's place and at
the unit clock gates, the bench's reset counting and runs, the power windows'
wrapper and the Makefile's CI and sign-off targets (findings M1 to M5). The
plan was fixed as listed before work began. Statuses are those of run
release_2_4.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 26 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The configured draw's ``search_maximum`` survivor changes no gate
       enable of its own module, which has no gate. An edit that forces a
       different expression could pass the bench and be "seen failing"
       without being the drawn row.
     - high
     - The search maximum is not on A1's list. Each patch changes the
       expression that the row names, in the way the row names, and the row
       is given beside it; a survivor is caught only if a rule fails on that
       patch.
     - ``tests/cases/survivors/survivors.tsv`` and the patches, sign-off's
       bench on each (``signoff/correlator_survivor.toml``)
     - passes: 17 patches, one for each survivor row of the three draws;
       sign-off's bench passes all runs on each. The configured draw's row drives the
       ``search_maximum`` ``active`` term, which reaches the detector's gate,
       so A1 catches it there. A first edit of the ``result_stream`` row that
       also forced ``grant_tracker`` failed the bench's collision run and was
       replaced by the row's own expression
   * - M2
     - Gate enables that pass starts do not time: the detector's
       includes ``search_accepted``, the tracker's ``window_complete``,
       ``burst_skipped`` and beam writes, and the replica store writes after
       ring frames at ``clk`` 100 ns. A1 as first written fails on both RTLs.
     - high
     - A1 holds the pass-timed gates to windows from the pass start and the
       other gates to windows that open on their named input strobes, never
       on a unit's own enable, ``active`` or valids.
     - ``make check-activity``, ``-frozen``, ``-1200``; the FFT ``active``
       survivor
     - passes on both RTLs at 1.0 GHz and on the copy at 1.2 GHz, all twelve
       runs; the FFT survivor fails A1 (460,149 cycles). The tracker's
       windows needed its steps queued one at a time, a coast waiting for
       its beam's measurement
   * - M3
     - The idle stretch includes work that outlives its trigger: coast
       steps, the register file and synchronizers after ring frames at
       ``clk`` 100 ns, the capture queue's drain. A3 fails on the released
       RTL, or its allowed list blinds it.
     - high
     - Idle stretches leave out passes to their last record word, capture
       words with their drain, result words to their credit, tracker steps,
       and ring accesses with a bound in both clocks.
     - as M2, and the ``capture_read`` survivor
     - passes: six registers change in idle, all listed in the
       specification with their reasons; the ``capture_read`` survivor fails
       A3 (1.00 toggle per idle cycle). The ring bound is 8 ``ring_clk`` and
       8 ``clk`` edges, where the runs need 7 and 4
   * - M4
     - Recording a survivor as "proved equivalent" would repeat sign-off's
       proof, and a difference with free ports would not show one in legal
       use.
     - medium
     - No mutant proofs. A survivor that no rule catches stands; a reason
       that is a statement about state is asserted over the bench's runs.
     - S1 to S4 in the check, each refused on a hand-made case
     - passes: S1 to S4 hold on both RTLs and on their survivors, and each
       is refused on its own case (``make check-activity-bad``)
   * - M5
     - The held-out draw's command had no ``--out``, so it would run in the
       configuration's own folder, which every sign-off run empties.
     - medium
     - ``--out build/mutants_seed3``.
     - the record's command line
     - done: one run, after commit 12d6f13, 26 of 30 and 16 of 20, eight
       survivors, three caught by the check

Full scale, ties and ring reset
===============================

The plan for release 2.5, the bench taken to the arithmetic's bounds, to
exact ties and to frames begun in a ring reset, was read with the
requirements, release 2.4's held-out survivors, the detector's and bin
accumulator's RTL, the ring node and the tracker (findings T1 to T5). The
plan was fixed as listed before work began. Statuses are those of run
release_2_5.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 26 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - A replica-shaped clipped signal gives products near 15 and
       magnitudes near 7,680, so bit 13 of an FFT output, a magnitude or a
       history lane is never set. Even an input at full scale on every lag
       misses the lane 2 history survivor, because ties go to the smaller
       row.
     - high
     - The specification derives the bounds and the inputs that reach them
       (samples of -8 - 8j, constructed replicas). A confirmation pass puts
       the full-scale sums on one lane 2 lag alone.
     - the generator's reached maxima per quantity and lane; the lane 2
       history survivor
     - passes: every settable bit reached on each FFT and history lane at
       bins 4 and 0; the survivor fails the ``saturate`` run (row 24 reads
       8,176 for 8,192). The largest magnitude is 8,440, at the odd bins,
       not 8,192
   * - T2
     - The search maximum's compare is used only when magnitudes differ, so
       its bit 0 survivor is caught by no tie.
     - high
     - The survivor stands as equivalent under its guard. Tie cases at odd
       and even magnitudes test the tie rules.
     - the ``saturate`` run's ties; the survivor's row
     - passes: lags 5/6 at 8,192 and 533/534 at 8,191, bins 0/4 at 4,096 and
       4,095, three equal pass maxima in the peak list, and every row tied
       at 65,535 and 8,192, each reported by the rule; the survivor passes
       the bench and the check, ending equivalent
   * - T3
     - A frame whose first byte arrives in the synchronized ring reset keeps
       ``local_frame`` at its reset value. No run starts a frame there, so a
       reset value of 1 applies and answers it unseen.
     - high
     - The ring reset run gains such frames for this node and the next.
     - the ``local_frame`` survivor
     - passes on both RTLs at both grades; the survivor fails the run with
       six errors
   * - T4
     - ``late_i`` is loaded at every job start and read at step 3 of every
       job, and coasts load 0, so a statement about the last measurement is
       false of the RTL.
     - medium
     - The held state is stated per job (S6), and the write buffer's as S5.
     - ``make check-activity``, ``-frozen``, ``-1200``, ``-bad``
     - passes: S5 (147 takes) and S6 (71 step 0 reads) hold on both RTLs
       and at both grades, and each is refused on its own case
   * - T5
     - Seed 4 runs once and nothing may change after it, yet its standing
       reasons must be asserted; a failing case would stop every mutant
       figure; the second draw's control survivors cannot rise.
     - medium
     - Held states for seed 4's standing reasons may be added after the
       draw and are recorded so. A failing case would stay as a listed miss.
     - the record's order of commits and the seed 4 run
     - done: one run at 14:01:11 UTC after 283a694, 25 of 30 (below the
       85% bar) and 16 of 20. Its nine survivors are edits: four caught by
       the check, S7 added after the draw for one, one equivalent in two
       states, three standing. No case failed on the RTL, and the first
       three draws did not fall (third draw 26 to 27 of 30, 16 to 17 of 20)

Tracker through stalls, skipped bursts and tracking changes
==========================================================

The plan for release 2.6, the tracker driven through result stream stalls,
skipped bursts and tracking changes after release 2.5's held-out survivors,
was read against the tracker and result stream RTL, the bench's traffic
generator and core reset run, the case generator's ring timing, the activity
check's tracker window and the three seed 4 tracker survivors (findings K1 to
K6). The plan was fixed as listed before work began. Statuses are those of
run release_2_6.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 26 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - Sixteen coasts owed would fail the RTL's coast assertion, so a case
       asking for them would fail on the RTL, pass on the netlists and hold
       the mutant runs behind an RTL fix.
     - high
     - The limit is specified as a rule on the host, at most 15 coasts owed.
       The run owes exactly 15, and a sixteenth is a bad case outside the
       twelve runs.
     - ``tracker_burst`` (2 and 15 coasts on beams 0 to 3);
       ``make bench-coast-limit-bad``
     - passes: both RTLs and both grades agree with the model; the bad case
       fails on ``g_coast_check[3]``
   * - K2
     - A tracker record never waits on a stalled stream, because credit is
       reserved before a pass starts. It waits only for the grant behind a
       pass record.
     - high
     - The state is a record waiting behind a pass record, shown from the
       header stamps. The activity check's tracker window follows that
       wait from named strobes.
     - the waiting lines of ``tracker_burst``; the activity check with and
       without the longer window
     - passes, with a measurement held through the wait on beams 0 to 3. No
       measurement can arrive during the wait (Correlator specification,
       section Tracker). The longest wait is 3 cycles, so the check passed
       with the fixed window too
   * - K3
     - With zero BEAM_RATE and BEAM_FREQ a coast changes nothing, and the
       count survivor touches beam 0 only.
     - high
     - Every item runs on beams 0 and 3 at least with nonzero rate and
       frequency, and BEAM_DELAY and BEAM_PHASE are read back after it.
     - ``tracker_burst``; the coast count survivor
     - passes on all four beams; the survivor fails the run (ring entry 180
       reads 0x005ea680 for 0x005e7e80)
   * - K4
     - The next record after a skip is the locking pass's record, whose skip
       bit comes from the result stream, so it does not show the
       ``expect_measure`` survivor.
     - high
     - A search holds a beam over an untracked window; tracking is enabled
       during it, a burst is skipped, and a read-back during the search
       shows the coast.
     - ``tracker_burst`` on beams 3, 0, 1 and 2; the survivor
     - passes; the survivor fails the run (16 errors, beam 3's read-back
       during its search)
   * - K5
     - A measurement behind a beam register write cannot be placed within
       the ring's timing spread, and no survivor depends on it.
     - high
     - The write states are dropped. The measurement waits behind another
       beam's coast, another beam's measurement and a record waiting for the
       grant.
     - ``tracker_burst``, case flag bit 5
     - passes: each state on beams 0 to 3; the state check fails on
       ``collision`` with all twelve states demanded
   * - K6
     - A search that holds a tracked beam keeps its window COMPLETE without
       an expected measurement, so its coasts run at once and do not build
       up.
     - low
     - Only the credit stall is named as the cause of owed coasts.
     - Correlator specification, section Tracker; Correlator interface,
       section Result output
     - done

Port rules: ring framing, the handshake through a core reset and the confirmation pass end
=========================================================================================

Three faults were found at the block's ports in release 2.6, each against a
rule of the interface or the specification (P1 to P3). The change that mends
them in metal only on release 2.3's layouts met two faults of its own in its
first layout runs (P4 and P5). Statuses are those of run release_2_7.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 26 8

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - A strobe run of eight or nine bytes is answered OK and applied, and
       runs of 13 and 14 bytes are applied, because the ring node ends a
       frame at its seventh byte whatever follows it.
     - high
     - A frame ends only when ``ring_in_strobe`` is low in the cycle after
       its seventh byte.
     - the strobe runs of the ring reset test (1, 2, 3, 6, 8, 9, 13 and 14
       bytes, and two writes in one run); ``make bench-port-rules-before``
     - passes; 10 strobe run errors on release 2.3's RTL
   * - P2
     - A core reset withdraws an acknowledge that the ring side has not yet
       taken, so an applied access is answered ERROR, CHECK rewrites the
       status while the ring side samples it, and its ERROR carries the
       previous read's data.
     - high
     - The acknowledge, status and read data are held through a core reset
       until the request falls, and CHECK answers ERROR with read data 0. An
       RTL assertion holds status and read data while the acknowledge stays
       high.
     - the handshake cases of the core reset test (REPLICA_DATA and
       CARRIER_GAIN_P, an ID read, a BUSY SEARCH_START);
       ``make bench-port-rules-before``
     - passes; 50 handshake errors on release 2.3's RTL at 1.0 and 0.833 ns.
       The cases at 30 ns pass on the old RTL too
   * - P3
     - A confirmation pass whose top lags fall beyond row 63 reports pass
       cycle 83 (79 at LAGS 12), because the end offset sees only which
       memory lanes exist.
     - high
     - The end offset comes from the pass's row offset: the last word of the
       last lane that maps to a row, or 83 for a pass that writes no row.
     - the latency of every confirmation pass against its expected record,
       in all twelve runs and ``confirm_rows12``; the cells at D = 401 and
       807 in ``drift``
     - passes; 14 errors in ``drift`` and 43 over the twelve runs on release
       2.3's RTL
   * - P4
     - The first gates of the change put the end offset logic in front of
       the base's borrow chain into bits 5 to 31 and missed the clock by
       722 ps at 1.2 GHz.
     - high
     - The RTL registers the slot descriptor's row offset and kind at tag 4,
       the end offset a cycle later, and the two terms of the borrow into
       bit 5 a cycle ahead from that cycle's count, 0 in other cycles, in 15
       spare flops. The patch logic is mapped for delay and reads the count
       and the tag flags through spare buffers, since a first read at the
       count's own inverter cost its incrementer 32 ps and a first hold
       select broke the slew limit on 23 pins.
     - the change's paths through the patch at SS and FF; sign-off's slack,
       electrical and equivalence checks
     - passes: sign-off setup at SS at 1.2 GHz +28.5 and +22.2 ps
       (release 2.3: +33.4 and +22.2 ps)
   * - P5
     - The first gates read nets routed on M5 to M7 (the cycle count, the
       core reset tree, three descriptor bits), which lose those shapes when
       routed again on M4 and below, and sign-off's frozen check failed.
     - high
     - The patch reads only nets routed on M4 and below in both parts and no
       reset net, and takes only spare flops whose outputs are routed on M4
       and below. On the compact part the register file's APPLY strobe,
       which gives up the response gate's enable pin, still loses one M5
       segment, and that part's configurations freeze V5 and above.
     - sign-off's frozen check; ``make masks``
     - passes, with M5 and V4 changed on the compact part only

Runs and checks
===============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run or check
     - What it shows
   * - ``+case=workload16``
     - sustained workload at LAGS 16 with capture on all four beams: records
       equal the model's and the FIGURE lines meet their goals
   * - ``make bench-lags12`` (case workload12)
     - the same on a LAGS 12 build
   * - ``+case=credit``
     - ``m_axis_tready`` held low and released at random during back-to-back
       passes: no record lost, passes held only by credit
   * - ``+case=drift``
     - delay drifting across bursts: the prompt stays at lag 6 and the bins
       of a co-drifting candidate grow as the model predicts
   * - ``+case=replica_load``
     - SSS load over the ring during a handover search: BUSY answers retried,
       no word lost, pass rate unchanged
   * - ``+test=ring_reset,core_reset``
     - ring reset alone in mid-transfer and after a completed write, then an
       access in the first cycle after the reset; then core reset alone in
       mid-transfer (ERROR, then a working access) and after a completed
       write, with ``m_axis_tready`` low, then an access in the first cycle
       after the reset
   * - ``+case=skip``
     - burst start on a locked beam: skipped, reported, coast step, and the
       search results equal the model's on the old window
   * - ``+case=tracker_burst``
     - four tracking passes back to back; then 2 and 15 coasts owed on each
       beam behind a stalled result stream, TRACK_ENABLE cleared while coasts
       are owed, a beam tracked after an untracked window, and measurements
       waiting for the tracker, each state shown from the header stamps
   * - ``+case=commit``
     - commit right after the last replica word during back-to-back passes
   * - RTL assertions
     - no bank read and written in one cycle, no corner-turn or bin-memory
       read meeting a write to its address, every FFT read returning the
       current pass's word
   * - elaboration check
     - LAGS other than 12 and 16 fails elaboration
   * - gate-level simulations
     - the sign-off runs of the testbench on the synthesized and final
       netlists from random and all-ones starts
   * - placement run
     - density map of the array channel, and the project floorplan check
   * - ``+case=saturate``
     - search starts refused with BAD at LAGS 16 for P = 97 and P = 255 and
       for s0 + R' over 8, then a valid start accepted at once; BAD ahead of
       BUSY during a search; OK at the bounds; BAD in the first cycle after a
       ring reset; ERROR in a core reset and OK in the first cycle after it
       (release 1.4 ran it on the patched copy)
   * - ``make bench-lags12``, release 1.4's patched copy
     - the LAGS 12 workload, with P = 128 accepted and P = 129 refused
   * - ``make eco-cones``
     - the fan-in cones of the registers that the change touches, compared
       between the base and patched netlists
   * - frozen check
     - the changed layout against the base's routed DEF: no cell added,
       removed, resized or moved, and the nets rerouted
   * - ``make masks``
     - release 1.3's GDS and the changed one compared layer by layer, failing
       on any front-end layer
   * - ``make bench-port-rules-before``
     - the port rules change's bench on release 2.3's RTL, failing on the
       strobe runs, the handshake through a core reset and the confirmation
       pass's last bin write
   * - ``make eco-gates-check``
     - the committed gates of the port rules change equal to its logic's
       synthesis
   * - ``make start-table``, ``make group-compare``
     - a layout's failing endpoints grouped by unit and cause, and the same
       endpoints timed on a later layout
   * - ``make scan-gate-report``
     - the ``scan_en`` tree's depth and delay by kind of pin, and every clock
       gate's enable slack, at each grade
   * - ``make check-outline``, ``make check-slvt``
     - the hand-off LEF against release 1.4's outline and pins, and the SLVT
       share by unit against 35%
   * - ``make check-handoff``, ``make check-handoff-1000``
     - the views in a top with each grade's constraints, every port held to
       the routed block's slack
