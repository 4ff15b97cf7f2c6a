===========
release_2_5
===========

Release 2.5 takes the bench to the arithmetic's bounds, to exact ties and to
ring frames begun in a ring reset, and asserts the standing reasons of the
survivors that are statements about state. The RTL, layouts and views of
release 2.3 are unchanged. The bench and case changes are commits 5c93b3a
(full scale and ties), 5acdb21 (ring reset frames), 89abc13 (held states S5
and S6) and the survivor rows up to 283a694, after which the held-out draw
ran once. S7 (492582c) and the seed 4 survivor rows (2714258, c98b688,
a772e40) came after the draw.

The bench
=========

The bench keeps its twelve runs. Two gained content and the others are
byte for byte as before:

.. list-table::
   :header-rows: 1

   * - Run
     - Added
     - Simulated time before, after
   * - ``+case=saturate``
     - full-scale windows on beams 1 to 3 and constructed replicas in slots
       1 to 5, before the search setup checks: 190 records (205 to 395),
       including two-lag and two-bin ties, equal pass maxima in the peak list,
       a lane 2 lag alone at full scale, a bin stepping to the limit, every
       row tied at the limit and a fresh cell loading 8,192
     - 35 us, 69 us
   * - ``+test=ring_reset,core_reset``
     - two frames whose first byte is taken in the synchronized ring reset,
       one for this node and one for the next, each followed by 404
       ``ring_clk`` cycles with no byte out and a read-back
     - 585 us, 594 us

The existing content of ``saturate`` is kept: its ring script and sample file
gain the new entries between the one-pass search and the search setup checks,
which run later but on the same window, slots and setups. A first version
that appended the content after the case's core reset failed on both RTLs,
because the bench holds a core reset until the sample file has ended, so the
new bursts arrived before it and met the old cells; a second sent every
search window on one beam and failed, because the ring script did not wait
for the new window before its search. Each search window is now the first of
its own beam, and the ring polls its COMPLETE bit.

``signoff run ... --only lock,design,bench`` passed all twelve runs on each
configuration:

.. list-table::
   :header-rows: 1

   * - Configuration
     - RTL, period
     - Simulation, 12 runs
   * - ``signoff/correlator.toml``
     - frozen, 1.0 ns
     - 2.45 s
   * - ``signoff/correlator_1200.toml``
     - frozen, 0.833 ns
     - 2.82 s
   * - ``signoff/correlator_eco.toml``
     - release 2.3's copy, 1.0 ns
     - 2.77 s (2.53 s before)
   * - ``signoff/correlator_eco_1200.toml``
     - release 2.3's copy, 0.833 ns
     - 3.22 s

``make bench-lags12`` passed, and ``make bench-ring-reset-frozen`` still
ends ``BENCH FAIL (38 errors)`` at both periods with the REPLICA_DATA errors
it requires. The eco patch's RTL hunks are byte-equal to before, and only its
bench hunks moved.

Reached maxima
==============

The generator computed the bounds by enumerating the 65,536 full-scale
corners of the sums with the block's rounding::

   bounds: product 16, sum 1024, fft 8192, magnitude 8440 (magnitude 8192 at bins 0, 2, 4 and 6)

The plan gave 8,192 as the largest magnitude. It is the largest at the even
bins only: at bins 1, 3, 5 and 7 the 45 degree twiddles let four sums add in
two directions, and a corner with products of 16, 16, 16j, 16j, -16, -16,
-16j, -16j by sub-block gives I = 6,992 and Q = 2,896 at bin 5, a magnitude
of 8,440. Bit 14 is still never set. The specification states 8,440.

Largest value per lane, as printed by the generator:

.. list-table::
   :header-rows: 1

   * - Case
     - Product
     - Sum
     - FFT
     - Magnitude
     - History
     - Bin
   * - ``saturate`` before release 2.5
     - 16
     - 365, 232, 821, 273
     - 2,290, 637, 3,689, 656
     - 3,213, 741, 4,129, 731
     - 702, 702, 4,129, 731
     - 65,535
   * - ``saturate``
     - 16
     - 1,024
     - 8,192
     - 8,440
     - 8,192
     - 65,535
   * - ``collision`` (largest of the others)
     - 12
     - 292, 118, 122, 96
     - 2,087, 291, 270, 309
     - 2,345, 315, 306, 378
     - 1,524, 305, 306, 378
     - 10,314

Over all cases the generator prints, for each lane 0 to 3 and at bins 4 and
0, FFT outputs from -8,192 to 8,192 with 15 of 15 bits set, magnitudes and
history lanes from 0 to 8,192 with 14 of 14 settable bits set, magnitudes
up to 8,440 over all bins, and bins from 0 to 65,535 with 16 of 16 bits set.
Its own check refused three bad inputs, each by hand once: samples of
-7 - 8j in place of -8 - 8j ("the odd-bin replica must reach the largest
magnitude"), cell 1 on ``flat_plus`` ("cell 1: row 24 must be the unique
largest at 8192") and lane 2's history at bin 0 taken one short ("history
lane 2 bin 0: largest 8191, bits 0x2000 never set").

Ties
====

Every tie went to the specification's rule, in the model and on both RTLs:

.. list-table::
   :header-rows: 1

   * - Tie
     - Magnitude
     - Reported
   * - lags 5 and 6, bin 4, search pass at lag base 0
     - 8,192
     - lag 5
   * - lags 533 and 534, bin 4, pass at lag base 528
     - 8,191
     - lag 533
   * - bins 0 and 4 of lag 69
     - 4,096
     - bin 0
   * - bins 0 and 4 of lag 741
     - 4,095
     - bin 0
   * - three pass maxima of one search (slots 1 to 3, every lag tied)
     - 8,192
     - peak list in replica order 0, 1, 2, each at lag 0
   * - every row of cells 0 (bin 4) and 1 (bin 0)
     - 65,535
     - rows 0, 16, 32 and 48 of passes 0 to 3
   * - every row of the fresh cell 0
     - 8,192
     - rows 0, 16, 32 and 48

Row 24 of both cells went from 57,344 to 65,535 in the seventh full-scale
burst. The search maximum's compare survivor passed every run with these
ties, as its guard implies.

Ring reset frames
=================

The node's synchronized reset falls just after the second ``ring_clk`` edge
after the release. The run drives byte 0 at the falling edge of the release,
so the node takes it at the first of those edges and checks the frame start
at the second, where the reset still has priority; bytes 1 to 6 follow. A
probe with byte 0 one edge later made the frozen RTL apply, answer and
forward the frames, so this is the latest edge that the rule covers. Neither
frame produced a byte on ``ring_out`` in the 404 cycles after it, and
CARRIER_GAIN_F and DELAY_GAIN read back unchanged, on both RTLs at both
periods. With ``local_frame`` reset to 1 the run failed with six errors,
three for each frame (a 7-byte frame out, its contents, the register
written).

Mutant draws
============

Each line is one run of ``signoff run signoff/correlator_eco.toml --only
bench,coverage,mutants`` with the draw's seed and its own ``--out``. The
before runs used 0880e60 (release 2.4's bench), the after runs and the
held-out draw 283a694.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (all, control)
     - After (all, control)
     - Survivors after
   * - configured
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 13, 98, 101 (as before)
   * - second (``--seed 2``)
     - 30 of 30, 14 of 20
     - 30 of 30, 14 of 20
     - 91, 94, 96, 104, 107, 108 (as before)
   * - third (``--seed 3``)
     - 26 of 30, 16 of 20
     - 27 of 30, 17 of 20
     - 0, 11, 25, 94, 109, 111; 5 and 105 now caught by the bench
   * - held out (``--seed 4``)
     - not run
     - 25 of 30, 16 of 20
     - 3, 9, 25, 28, 29, 93, 96, 98, 109

Set aside or proved equivalent by sign-off: mutant 18 of the configured draw
(set aside), 1 of the second (equivalent), 27 and 92 set aside and 30 and
106 equivalent in the third, and 100 and 105 equivalent in the fourth.

Held-out draw
=============

The seed, 4, was fixed before any case was written. The draw ran once, at
14:01:11 UTC after commit 283a694, beside the three after runs; no other run
of seed 4 was made::

   signoff run signoff/correlator_eco.toml --only bench,coverage,mutants --seed 4 --out build/mutants_seed4

   PASS  bench        16 of 16 items passed, 67 s
   PASS  coverage     7 of 7 items passed, 67 s
   all fail 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   control pass 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

It took 6 minutes 5 seconds. Its mutant check failed: 25 of 30 is one mutant
short of the bar. Of its nine survivors, written as edits after the run,
four are caught by the activity check (A1: the bin accumulator's sum word
valid, a capture bank enabled on every pop, the tracker gate's enable, the
corner turn's upper write enable), one stands with its reason asserted by
S7, added after the draw, one is equivalent in two states (the capture
input's lost ``in_valid`` reset, whose four-state runs stay unknown), and
three stand with reasons that are not statements of the design: no run
tracks a beam after an untracked window, leaves a measurement waiting for the
sequencer, or makes a beam owe two coasts.

Survivors
=========

``make check-activity-survivors`` on a772e40::

   survivors: search_maximum_compare (seed 3, rtl/search_maximum.sv:100) standing, equivalent under its guard
   survivors: bin_history_bit (seed 3, rtl/bin_accumulator.sv:54) caught by the bench: fail run/case=saturate: BENCH FAIL (16 errors), after: [43918.5 ns] ERROR record 188 (confirmation pass, beam 1, cell 0, number 1 of its stream) word 1: expected 0000000020182000 got 0000ab7820171ff0: bin value expected 8192 got 8176; row expected 24 got 23
   survivors: ring_local_frame_reset (seed 3, rtl/ring_node.sv:84) caught by the bench: fail run/test=ring_reset,core_reset: BENCH FAIL (6 errors), after: [46875.0 ns] ERROR write for this node with byte 0 in the ring reset: 7 bytes came out on ring_out
   survivors: tracker_write_data_load (seed 3, rtl/tracker.sv:137) standing, its reason S5 asserted and held
   survivors: tracker_late_load (seed 3, rtl/tracker.sv:228) standing, its reason S6 asserted and held
   survivors: bin_accumulator_sum_valid (seed 4, rtl/bin_accumulator.sv:101) caught: FAIL A1 detector gate open outside its windows: 126981 cycles
   survivors: capture_bank_enable_pop (seed 4, rtl/capture.sv:114) caught: FAIL A1 capture bank read gate open outside its window: 23271 cycles
   survivors: tracker_expect_measure (seed 4, rtl/tracker.sv:109) standing, its reason not asserted
   survivors: tracker_epl_full_clear (seed 4, rtl/tracker.sv:105) standing, its reason not asserted
   survivors: tracker_gate_active (seed 4, rtl/correlator.sv:439) caught: FAIL A1 tracker gate open outside its windows: 549600 cycles
   survivors: tracker_delay_rate_load (seed 4, rtl/tracker.sv:383) standing, its reason S7 asserted and held
   survivors: tracker_coast_count_bit (seed 4, rtl/tracker.sv:116) standing, its reason not asserted
   survivors: corner_turn_upper_write (seed 4, rtl/corner_turn.sv:113) caught: FAIL A1 corner turn upper write gate open outside its window: 499895 cycles
   survivors: capture_in_valid_reset (seed 4, rtl/capture_write.sv:70) standing, equivalent in two states; the check's four-state bench reports: [14.5 ns] ERROR s_axis_tready is unknown

The nine rows of the configured and second draws and the other three of
the third end as in release 2.4. The loops of mutants 25, 29 and 98 do not
name their index, so the edits take index 0: every index of 25 ends caught
alike and every index of 98 stands, and for 29 the bench fails at beams 2
and 3, so the drawn copy is beam 0 or 1, which end alike. The target's two
new endings were each refused once on a wrong row (a wrong bench line, a
wrong four-state line, and a standing survivor called caught).

Activity check
==============

.. list-table::
   :header-rows: 1

   * - Command
     - RTL, period
     - Cycles checked, idle
     - S5 takes, S6 and S7 reads
     - Result
   * - ``make check-activity``
     - release 2.3's copy, 1.0 ns
     - 551,831, 83,984
     - 147, 71, 71
     - ACTIVITY PASS
   * - ``make check-activity-frozen``
     - frozen RTL, 1.0 ns
     - 516,465, 83,984
     - 147, 71, 71
     - ACTIVITY PASS
   * - ``make check-activity-1200``
     - release 2.3's copy, 0.833 ns
     - 583,917, 76,145
     - 147, 71, 71
     - ACTIVITY PASS

The same six registers change in idle, at the same rates as in release 2.4.
``make check-activity-bad`` refused all thirteen cases, the three new ones
with::

   activity-bad: write_buffer_late (S5) was refused: FAIL S5 tracker write data taken other than the last posted: 132 cycles
   activity-bad: late_i_negated (S6) was refused: FAIL S6 tracker late_i in step 0 other than loaded at its job start: 55 cycles
   activity-bad: delay_rate_early (S7) was refused: FAIL S7 tracker delay_rate in step 8 other than BEAM_DELAY + BEAM_RATE of its beam: 36 cycles

S6 is stated per job, as the plan's finding T4 asks: a coast loads 0, and a
delay write starts at step 13 and reads none. S5 is judged where a beam
register takes the buffer, inside the tracker, since the register file only
reads the beam registers back. A stronger form of each, the buffer equal to
the last posted value in every cycle and ``late_i`` kept through its job,
holds on the released RTL and would catch both tracker survivors (161,446
and 1,237 failing cycles on them), but the statements are kept as specified.

Sign-off
========

The release commit is a772e40; later commits change only documents and this
record. ``make signoff`` with no settings ran on a clean clone of a772e40
from an empty build folder (8 threads, 82 minutes 37 seconds, partly beside
a CI run). It rebuilt both bases, held them to release 2.0's and release
2.2's digests, applied the change and gave, with the new bench in every
bench and gate-level run::

   SIGNOFF PASS correlator_eco_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS correlator_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS correlator_compact_eco_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS correlator_compact_eco: 31 passed; not applicable: antenna, levels, faults

Every project check of both parts passed, among them the routed netlists
EQUIVALENT to the copy's RTL, the hand-off and abstract checks, the outline,
spares and spares-bad, the four-state run, and in each part's build folder
the activity check on the copy at both grades and on the frozen RTL (ACTIVITY
PASS six times), its 26 survivors and its 13 bad cases. ``make
check-digests`` then passed for both parts::

   digests: passed, 4 files against runs/release_2_3_digests.txt
   digests: passed, 4 files against runs/release_2_3_compact_digests.txt

Release 2.0's part reported setup slack 0.033 ns at 1.2 GHz and 0.038 ns at
1.0 GHz, hold 0.005 ns at FF, and 71.544 / 60.559 mW, equal to run
release_2_3's figures up to the report's rounding;
the power workload is unchanged, so ``runs/signoff.csv`` was not rewritten.
Sign-off's own mutant check (the configured draw) gave 29 of 30 and 18 of 20,
and coverage 100% of lines and branches. The bench took 4.10 s and 3.48 s of
RTL simulation in the two full runs of release 2.0's part.

The views were already written one corner a session (``flow/views.tcl``),
as the corrected closing notes now ask, so they were not touched.

CI (``.ci/run`` on a clean clone of 30614f8, a772e40 with documents, with an
empty ``HOME``, beside the sign-off build) gave ``ci: 29 passed, 0 failed``
in 18 minutes 21 seconds. Alone, on a clean clone of 7b87d6c (a772e40 with these
documents), CI gave ``ci: 29 passed, 0 failed`` in 16 minutes 54 seconds.

What failed, and what went unchecked
====================================

* The held-out draw (seed 4) failed sign-off's bar over all modules, 25 of
  30. Three of its survivors stand in tracker states that no run reaches, and
  no case was added after the draw.
* The plan's bound for the magnitude, 8,192, holds only at the even bins;
  the largest is 8,440. The history lanes reach 8,192, because the
  confirmation passes read only the flat and alternating replicas, so a
  history value above 8,192 is not exercised.
* The survivor with a lost ``in_valid`` reset cannot be judged by the
  four-state activity check, whose runs stay unknown through ``in_beam``,
  which has no reset; it is recorded as equivalent in two states by reasoning
  and sign-off's two-state bench.
* The core reset test's "second SEARCH_START answered BUSY" check depends on
  how many traffic words the ring reset test sent, and failed on both RTLs
  when the new ring reset step was placed before the traffic stopped. The
  traffic generator also leaves ``s_axis_tvalid`` high on its last word when
  switched off. Both are listed, not changed.
* The activity check runs the LAGS 16 build only, and judges only the
  bench's runs.
* The first placements of the new data failed as described above (after
  the core reset, and one beam for every search window).
