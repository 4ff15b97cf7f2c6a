===========
release_2_4
===========

Release 2.4 answers the bench's mutant survivors with a check of the RTL's
activity (``make check-activity``, Correlator verification, section Activity
check). The RTL, bench, cases, layouts and views of release 2.3 are
unchanged: both changed layouts were rebuilt and held to release 2.3's
digests, and the four change configurations were signed off again. The check
was committed at 12d6f13, and the held-out draw ran once after it.

The check's runs
================

Each line is one run of the check over all twelve runs of the bench, judged
together:

.. list-table::
   :header-rows: 1

   * - Command
     - RTL, period
     - Cycles checked, idle
     - Result
   * - ``make check-activity``
     - release 2.3's copy, 1.0 ns
     - 506,757, 76,016
     - ACTIVITY PASS
   * - ``make check-activity-frozen``
     - frozen RTL, 1.0 ns
     - 471,391, 76,016
     - ACTIVITY PASS
   * - ``make check-activity-1200``
     - release 2.3's copy, 0.833 ns
     - 537,077, 68,209
     - ACTIVITY PASS

The copy's judge printed, after one line a run::

   run 12 (+test=ring_reset,core_reset +period_ns=1.0): bench passed, no finding
   activity: 506757 cycles checked, 76016 of them idle
   idle register u_scheduler.cycle_count: 151980 toggles, 2.00 per idle cycle, listed
   idle register u_corner_turn.read_index: 147376 toggles, 1.94 per idle cycle, listed
   idle register u_corner_turn.macro_index: 147333 toggles, 1.94 per idle cycle, listed
   idle register u_corner_turn.read_address: 147262 toggles, 1.94 per idle cycle, listed
   idle register u_corner_turn.ft_sub: 132981 toggles, 1.75 per idle cycle, listed
   idle register u_corner_turn.ft_pair: 14255 toggles, 0.19 per idle cycle, listed
   activity A1: passed
   ...
   activity S4: passed
   ACTIVITY PASS

The twelve runs take about 6 s side by side. One run of the LAGS 12 workload
through the wrapper, by hand (``tb/activity_registers.py --define
CORRELATOR_LAGS=12``, then the simulator with ``-DCORRELATOR_LAGS=12
+case=workload12 +period_ns=1.0`` in ``build/activity/lags12``), passed the
same windows with the same idle registers.

Registers that change in idle
-----------------------------

Only six registers change in idle cycles, the same on both RTLs and at both
periods, all on the specification's idle list:

.. list-table::
   :header-rows: 1

   * - Register
     - Toggles per idle cycle, copy at 1.0 / 1.2 GHz
   * - ``u_scheduler.cycle_count``
     - 2.00 / 2.00
   * - ``u_corner_turn.read_index``
     - 1.94 / 1.94
   * - ``u_corner_turn.macro_index``
     - 1.94 / 1.94
   * - ``u_corner_turn.read_address``
     - 1.94 / 1.94
   * - ``u_corner_turn.ft_sub``
     - 1.75 / 1.75
   * - ``u_corner_turn.ft_pair``
     - 0.19 / 0.19

The cycle counter runs free by definition. The corner turn's read index runs
free too, and the four address and tag registers behind it load in every
cycle with no enable. They are a finding of the check: about 5.8 flip-flop
toggles in every idle cycle that serve nothing, while the memories' read
gates stay closed. They are listed rather than changed, since the RTL of release 2.3
stays as it is.

Windows
-------

The windows of the specification came from the pass schedule and from probe
traces of the twelve runs on the copy, and the released RTL fits each
exactly: the pass-timed gates are open in every cycle of their windows and in
no other, and every tracker step length is the shortest that passes (24, 19,
6 and 2 cycles, one more for a queued step). The ring bound is 8
``ring_clk`` edges and then 8 ``clk`` edges; the check's runs with smaller
bounds showed that the copy needs 7 and 4. A first model of the tracker's
windows, tried on the traces, had one length for each strobe, and coast
steps that wait for their beam's measurement (up to about 200 cycles in the
collision run) fell outside it, so the check queues the tracker's steps one
at a time, as the tracker runs them.

Survivors
=========

``make check-activity-survivors`` (CI log of 99fd115)::

   survivors: search_maximum_active (configured, rtl/search_maximum.sv:147) caught: FAIL A1 detector gate open outside its windows: 459570 cycles
   survivors: capture_read_next_cycle (configured, rtl/capture_read.sv:100) caught: FAIL A3 register u_capture.u_read.next_cycle changes in idle stretches: 76016 toggles, 1.00 per idle cycle
   survivors: lag_array_active (configured, rtl/lag_array.sv:78) standing, its reason S4 asserted and held
   survivors: scheduler_reading_shift (seed 2, rtl/scheduler.sv:497) standing, its reason S1 asserted and held
   survivors: corner_turn_lower_write (seed 2, rtl/corner_turn.sv:114) caught: FAIL A2 macro access while the core is held in reset: 1653 cycles
   survivors: result_stream_grant (seed 2, rtl/result_stream.sv:51) standing, its reason S3 asserted and held
   survivors: tracker_step_idle (seed 2, rtl/tracker.sv:209) standing, its reason S2 asserted and held
   survivors: bin_accumulator_read_valid (seed 2, rtl/bin_accumulator.sv:101) caught: FAIL A1 detector gate open outside its windows: 97073 cycles
   survivors: doppler_fft_active (seed 2, rtl/doppler_fft.sv:116) caught: FAIL A1 Doppler FFT gate open outside its window: 460149 cycles
   survivors: search_maximum_compare (seed 3, rtl/search_maximum.sv:100) standing, its reason not asserted
   survivors: bin_history_bit (seed 3, rtl/bin_accumulator.sv:54) standing, its reason not asserted
   survivors: corner_turn_lower_write_value (seed 3, rtl/corner_turn.sv:114) caught: FAIL A2 macro access while the core is held in reset: 1653 cycles
   survivors: tracker_gate_skip_bit (seed 3, rtl/correlator.sv:439) caught: FAIL A1 tracker gate open outside its windows: 504539 cycles
   survivors: detector_active_tag (seed 3, rtl/detector.sv:308) caught: FAIL A1 detector gate open outside its windows: 459570 cycles
   survivors: ring_local_frame_reset (seed 3, rtl/ring_node.sv:84) standing, its reason not asserted
   survivors: tracker_write_data_load (seed 3, rtl/tracker.sv:137) standing, its reason not asserted
   survivors: tracker_late_load (seed 3, rtl/tracker.sv:228) standing, its reason not asserted

The configured and second draws' survivors come from sign-off's tables of
``signoff run signoff/correlator_eco.toml --only bench,coverage,mutants``
(``--out build/m_eco``) and the same with ``--seed 2`` (``--out
build/m_eco_seed2``), run for this release: 29 of 30 and 18 of 20, and 30 of
30 and 14 of 20, as before. Where a row names an expression inside a loop,
the edit's place was found in sign-off's mutated netlist: the scheduler's row
loads entry 1 (its mux feeds the register compared with index 1), and the
FFT's is the OR at k = 8. Sign-off's bench passed all runs on every edit. A
first edit of the ``result_stream`` row forced the load of both grant
registers and failed the bench's collision run ("m_axis_tlast is 0 on word 3
of a 4-word tracker update record"); the row's mux loads ``granted`` alone,
and the edit that does so passes.

Held-out draw
=============

The seed, 3, was fixed before the check was written. The draw ran once, at
05:42:30 UTC after commit 12d6f13, and no other run of seed 3 was made::

   signoff run signoff/correlator_eco.toml --only bench,coverage,mutants --seed 3 --out build/mutants_seed3

   PASS  coverage     7 of 7 items passed, 28 s
   PASS  bench        16 of 16 items passed, 48 s
   PASS  mutants      2 of 2 items passed, 198 s
   SIGNOFF PARTIAL correlator_eco (not signed off): 3 passed; ...

It caught 26 of 30 mutants over all modules (one proved equivalent, one set
aside by rule) and 16 of 20 in control logic, in 3 minutes 20 seconds. Its
eight survivors were written as edits, sign-off's bench passed on each, and
the check caught three: the corner turn's lower write in reset (A2), the
tracker gate's enable with a skip bit inverted and the detector's ``active``
with a tag's valid inverted (A1). The other five stand: a compare bit of the
running maximum and a history bit of lane 2 (the bench's data never reach
them), the ring node's ``local_frame`` reset value (reloaded at every frame's
first byte), and two tracker registers loaded in every tracker clock with the
value that they would hold. Their reasons are not asserted, because no check
was changed after the draw; the survivors target gained the rows and a
standing ending without a statement, and the check's rules, windows and idle
list are those of 12d6f13.

Bad cases
=========

``make check-activity-bad``::

   activity-bad: fft_gate_in_lag_window (A1) was refused: FAIL A1 Doppler FFT gate open outside its window: 1922 cycles
   activity-bad: lag_gate_short (A1) was refused: FAIL A1 lag array gate closed in its window: 184 cycles
   activity-bad: replica_enable_in_reset (A2) was refused: FAIL A2 macro access while the core is held in reset: 1653 cycles
   activity-bad: grant_turns_in_idle (A3) was refused: FAIL A3 register u_result_stream.grant_tracker changes in idle stretches: 76016 toggles, 1.00 per idle cycle
   activity-bad: reading_entry_2 (S1) was refused: FAIL S1 entry 2 of the scheduler reading list valid: 3177 cycles
   activity-bad: tracker_idle_step (S2) was refused: FAIL S2 tracker step not 31 while its sequencer is idle: 428142 cycles
   activity-bad: grant_after_last (S3) was refused: FAIL S3 result stream grant without a valid record word: 242180 cycles
   activity-bad: window_valid_gap (S4) was refused: FAIL S4 lag array window valid low inside a pass: 1437 cycles
   activity-bad: missing_gate_name (names) was refused: FAIL run 1 (+case=workload16 +period_ns=1.0): the run stopped before its end, no checked, end, lags, registers line
   activity-bad: missing_run (runs) was refused: FAIL run 5 (+case=drift +period_ns=1.0): no log

The first A1 case opened the FFT gate on ``epl_valid``, which is declared
after the gate in ``correlator.sv``; the copy did not elaborate and the case
was not refused by the rule, so it opens the gate on ``window_valid``
instead. Every survivor and bad case runs in CI.

Routed proof against the frozen RTL
===================================

``make equivalence-frozen THREADS=4`` proved release 2.0's changed layout
(stage ``13_metal_eco``) against the frozen RTL, with the stages of both
syntheses as hints, as ``equivalence-routed`` proves it against the copy's
RTL. The change alters the ring node, so the proof must not end equal::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   equivalence-frozen: ended undecided (exit 2) after 123 s

It ended undecided, not NOT EQUIVALENT: the search found no pairing of the
registers (171 of the reference without a partner), so the difference was
not shown either. The target fails on an equal ending or a job that cannot
run. It ran once and is not part of ``make signoff``.

Spares
======

``make spares-bad`` gains five copies of the changed layout that break the
taken flop itself, each refused by its own rule (release 2.0's part; the
compact part gives the same lines with ``spare_55_1``)::

   FAIL used spare spare_62_1 is clocked through the clock gate u_corner_turn.u_lower.u_read_gate.u_icg
   FAIL used spare spare_62_1 has its clock from port:ring_clk, not from a leaf buffer of the tree
   FAIL used spare spare_62_1 has its scan enable from cell:spare_62_tie_low, not from scan_en
   FAIL used spare spare_62_1 output no longer drives its scan successor
   FAIL used spare spare_62_1 output drives no load of the patch

Each copy also fails other rules (the gated copy is clocked from ``clk``, the
tied copy's SE is on a tie net, and the cut chain leaves later free spare
flops out of any chain); the target requires the intended line.

Sign-off
========

The release commit is 99fd115; later commits change only documents and this
record. ``make signoff`` with no settings ran on a clean clone of 99fd115 from
an empty build folder (8 threads, 82 minutes, part of it beside a CI run). It
rebuilt both bases, held them to release 2.0's and release 2.2's digests,
applied the change and gave::

   SIGNOFF PASS correlator_eco_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS correlator_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS correlator_compact_eco_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS correlator_compact_eco: 31 passed; not applicable: antenna, levels, faults

Every project check of both parts passed: floorplan, clocks, scan (8 chains),
the reset check on the copy's RTL (6 control outputs), the routed netlist
EQUIVALENT to the copy's RTL, SRAM arrivals, the hand-off check at both
grades with the abstract check, spares, outline, SLVT, the compact part's
maps, masks (6 of 42 layers differ), spares-bad with the five new cases,
eco-cones, the four-state run and its bad case, and the activity check on
the copy at both grades and on the frozen RTL, its survivors and its bad
cases (ACTIVITY PASS six times, in each part's build folder). ``make
check-digests`` then passed for both parts::

   digests: passed, 4 files against runs/release_2_3_digests.txt
   digests: passed, 4 files against runs/release_2_3_compact_digests.txt

The four configurations' figures equal those of run release_2_3 in
``runs/signoff.csv`` up to its rounding (setup +33.4 / +38.0 ps and +22.2 /
+42.4 ps, hold +5.1 and +6.1 ps, power 71.544 / 60.559 mW and 71.339 /
60.380 mW), so the file was not rewritten.

CI (``.ci/run`` on a clean clone of 99fd115 with an empty ``HOME``, beside
the sign-off build) gave ``ci: 29 passed, 0 failed`` in 19 minutes 30
seconds; the activity steps (the check on both RTLs, the 17 survivors with
sign-off's bench on each, and the bad cases) took about 8 of them. Alone, on
a clean clone of 2704592 (99fd115 with these documents), CI gave ``ci: 29
passed, 0 failed`` in 19 minutes 15 seconds. A first
attempt of this CI run, started with an emptied environment, stopped at the
package step, because the emptied ``PATH`` led to a Python that refuses
``pip install``; it says nothing about the project and was run again with
the machine's ``PATH``.

What failed, and what went unchecked
====================================

* Failed on the way: the first FFT bad case (did not elaborate), the first
  ``result_stream`` edit (failed the bench), the first tracker windows
  (coasts waiting for a measurement), and the first register list, which
  named flops by the ports of the memory models until the models'
  instances were left out.
* The check judges the bench's runs only. A window that these runs never
  open, such as a ring reset in the cycle of a pass start, is not judged, and
  the LAGS 12 build went through the wrapper once by hand.
* The held-out draw's five standing survivors have reasons that were reasoned
  out from the RTL, not asserted. Two of them are data-range gaps of the
  bench that no activity rule can see.
* The proof against the frozen RTL ended undecided, so it shows no
  difference; it shows only that the proof does not pass a changed layout
  against the RTL it does not implement.
* Sign-off's mutant figures and survivors are unchanged, and no mutant was
  proved equivalent by the project.
