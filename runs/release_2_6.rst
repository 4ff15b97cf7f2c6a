===========
release_2_6
===========

Release 2.6 drives the tracker through result stream stalls, skipped bursts
and tracking changes, takes the history lanes to every bin's bound, and fixes
two faults of the bench. The RTL, layouts and views of release 2.3 are
unchanged. The specification was written first (4f68336 fixed the held-out
seed, c9e4fe7 the tracker text). The bench, case and activity check changes
are the merges up to 90ca07a, after which the held-out draw ran once; S8
(9d9abe0) and the seed 5 survivor rows (6334aca) came after the draw. The
release commit is 8b0e95c.

Specification
=============

Correlator specification, section Tracker, now states the coast limit as a
rule on the host (at most 15 coasts owed per beam, so the result stream must
not stay stalled across more than 15 burst starts of a tracked beam whose
tracking pass waits for credit), the order of a beam's steps with coasts
owed, what setting and clearing TRACK_ENABLE do, and that a measurement keeps
its holding register until its step starts. Correlator interface gains the
rule in section Result output and four rows in Requests that meet, and the
integration notes gain a section on what the host does about a beam that may
have passed the limit. The RTL meets every statement; none was bent.

One state of the plan cannot occur. An update record waits for the grant
only behind a pass record that is already being sent, from pass cycle 88,
while measurements come in pass cycle 87 of a tracking pass, so no
measurement arrives during the wait. The run shows a measurement that
arrived during another beam's measurement step held through that step's
record wait, and the specification says so.

The bench
=========

The bench keeps its twelve runs. Three gained content:

.. list-table::
   :header-rows: 1

   * - Run
     - Added
     - Simulated time before, after
   * - ``+case=tracker_burst``
     - four waiting rounds (each beam first once), two stall rounds with 2
       and 15 coasts owed on every beam, a stall round with TRACK_ENABLE
       cleared, four searches over untracked windows on beams 3, 0, 1 and 2
       with tracking enabled during them, and a last round of tracked
       updates: 182 records (16 to 198)
     - 20 us, 52 us
   * - ``+case=saturate``
     - three windows on beam 1 in which fresh cells read the largest corner
       of bins 5 and 1, 3 and 7, 2 and 6: 30 records (395 to 425)
     - 69 us, 87 us
   * - ``+test=ring_reset,core_reset``
     - the second SEARCH_START against a 12-pass search held by the output
       stall, with STATUS read before and after it
     - 141 us, 144 us (frozen); 594 us, 597 us (copy)

Over the twelve runs the copy at 1.0 ns simulates 1,035 us (982 us before).
``signoff run ... --only lock,design,bench`` passed all twelve runs on
``signoff/correlator.toml``, ``correlator_1200.toml``, ``correlator_eco.toml``
and ``correlator_eco_1200.toml`` with 5.0, 4.9, 5.7 and 5.5 s of RTL
simulation, four side by side beside the activity check (3.4 s for the copy
at 1.0 ns before, in a draw run). The bench's limit is 40 s.

Result stream stalls come from two new sample file entries that hold
``m_axis_tready`` low and release it in core cycles. The bench prints one
line per measurement that waited, from the stamps of its tracking pass and
update records, and with case flag bit 5 fails unless each expected state is
seen on its beams::

   waiting measurement: beam 2 held at 20840, step at 20850, stamp 20867: measurement step of beam 1 runs (cycles 20825 to 20842); update record of beam 1 waits for the grant (cycles 20843 to 20845) behind a pass record ready at 20840

Each of the three states (another beam's coast, another beam's measurement
step, and a record waiting for the grant) is seen on beams 0 to 3. With all
twelve states demanded of the ``collision`` case, the run failed on the
states it does not show.

``make bench-coast-limit-bad`` runs the ``coast_limit_bad`` case, which owes
beam 3 a sixteenth coast, and passes only when the run fails on the tracker's
assertion::

   ERROR: rtl/tracker.sv:498: [ProcAssertFail] concurrent assertion failed
          Time: 13631500  Scope: correlator_tb.dut.u_tracker.g_coast_check[3]
   bench-coast-limit-bad: the coast limit assertion failed the run (build/bench/coast_limit_bad/run.log)

Pointed at a passing case, the target failed with ``the run passed``.

The model ran a coast at once when a tracked beam's burst was skipped, even
while the beam's measurement was expected. The specification puts the
measurement first, and with a nonzero carrier error the order changes the
phase, so the model now keeps an expected-measurement flag and an owed-coast
count per beam and refuses a sixteenth. Four new model tests fail on the old
model; the model test that encoded the old order was corrected. Every other
case came out of the generator unchanged.

History at every bin
--------------------

The generator now requires every history lane to reach its bin's bound with
all 14 settable bits at every bin (8,192 at bins 0, 2, 4 and 6, 8,440 at bins
1, 3, 5 and 7). Before, the lanes reached 8,192 at bins 4 and 0 only, and
between 736 and 4,060 at the other bins. Cell 0's second pass of the first new
window reports 8,440 at bin 5, row 22. The check refused a run one sample
short::

   RuntimeError: history lane 3 bin 1: largest 8423, bound 8440, bits 0x0 never set

and the odd-bin cell on the wrong slot (``bin 5 corner: cell 0 passes report
... not (8440, 22, 5)``).

Bench faults
------------

The traffic generator lowers ``s_axis_tvalid`` when it is switched off, and
an input monitor in every run fails a transfer beyond the words the drivers
meant to send. On the release 2.5 generator the monitor failed once in each
directed test::

   [42617.5 ns] ERROR s_axis_tvalid high after the last word sent: word 50a4d11d9a659f9e (tuser 2) taken as transfer 11088 of 11087 words sent
   [127908.5 ns] ERROR s_axis_tvalid high after the last word sent: word 40a479893d32f623 (tuser 0) taken as transfer 33398 of 33397 words sent

STATUS read just before the old second SEARCH_START showed the search
waiting for beam 0's window, not running. The second start is now written
while a 12-pass search is held by the output stall: with no word leaving
the 32-word FIFO, 11 passes of 2 words leave 10, fewer than the last pass's
11, whatever the ring timing. With 11 passes the search ends first, and the
run failed::

   [92635.0 ns] ERROR search running before the second SEARCH_START: register 0x01 reads 0x00000001, expected 0x00000100 under mask 0x00000300
   [92855.0 ns] ERROR second SEARCH_START: op 1 at 0x04 answered OK, expected BUSY

``make bench-ring-reset-frozen`` still ends ``BENCH FAIL (38 errors)`` at both
periods with the REPLICA_DATA errors it requires, and ``make bench-lags12``
passes. The eco patch's RTL hunks are byte-equal; its bench hunks were
rebased (87ae8c5).

Activity check
==============

With the traffic no longer valid to the end of the directed runs, their
capture stretch closed, and the check failed A3 on two ring events that the
old stretch definitions left out: the core side of a ring reset held over an
unacknowledged access with ``clk`` at 100 ns, and the ring node's copy of the
core reset between the two directed tests::

   FAIL A3 register u_ring_node.u_sync_ack.sync_stage1 changes in idle stretches: 12 toggles, 0.00 per idle cycle
   FAIL A3 register u_register_file.state changes in idle stretches: 11 toggles, 0.00 per idle cycle
   FAIL A3 register u_ring_node.u_sync_core_reset.sync_stage1 changes in idle stretches: 1 toggles, 0.00 per idle cycle

The specification now runs a ring access also from a change of the register
handshake (``request``, ``ring_ack``) and from the synchronized core reset.
The released RTL needs 7 ``ring_clk`` and 5 ``clk`` edges of the 8 and 8
allowed (7 and 4 before); with 6 and 8, or 8 and 4, A3 fails. The tracker's
window after ``epl_valid`` now also lasts one cycle more for each cycle in
which its update record waits behind a pass record; the longest wait in the
runs is 3 cycles, and the check passes without that extension too.

.. list-table::
   :header-rows: 1

   * - Command
     - RTL, period
     - Cycles checked, idle
     - S5 takes, S6 and S7 reads
     - Result
   * - ``make check-activity``
     - release 2.3's copy, 1.0 ns
     - 604,791, 102,107
     - 149, 204, 204
     - ACTIVITY PASS
   * - ``make check-activity-frozen``
     - frozen RTL, 1.0 ns
     - 569,425, 99,884
     - 149, 204, 204
     - ACTIVITY PASS
   * - ``make check-activity-1200``
     - release 2.3's copy, 0.833 ns
     - 636,852, 94,665
     - 149, 204, 204
     - ACTIVITY PASS

Release 2.5's bench gave 551,831, 516,465 and 583,917 cycles. S8 was added
after the held-out draw: the reading list holds two passes only in a cycle
with ``pass_start``. ``make check-activity-bad`` refused all fourteen cases,
the new one with::

   activity-bad: reading_two_late (S8) was refused: FAIL S8 two passes on the scheduler reading list other than at a pass start: 1696 cycles

Mutant draws
============

Each line is one run of ``signoff run signoff/correlator_eco.toml --only
bench,coverage,mutants`` with the draw's seed and its own ``--out``. The
before runs used c64185f (release 2.5's bench), four side by side; the after
runs and the held-out draw 90ca07a, five side by side.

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
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 0, 11, 94, 109, 111; 25 now caught by the bench
   * - fourth (``--seed 4``)
     - 25 of 30, 16 of 20
     - 27 of 30, 17 of 20
     - 3, 9, 25, 93, 96, 109; 28, 29 and 98 now caught by the bench
   * - held out (``--seed 5``)
     - not run
     - 27 of 30, 18 of 20
     - 11, 18, 28, 94, 109

Set aside or proved equivalent by sign-off: 18 of the configured draw, 1 of
the second, 27, 92 (set aside) and 30, 106 (equivalent) of the third, 100
and 105 of the fourth, and 5 (set aside) and 93, 110, 111 (equivalent) of the
fifth.

Held-out draw
=============

The seed, 5, was fixed in commit 4f68336 before any case was written. The
draw ran once, at 18:38:25 UTC after commit 90ca07a, beside the four after
runs; no other run of seed 5 was made::

   signoff run signoff/correlator_eco.toml --only bench,coverage,mutants --seed 5 --out build/mutants_seed5

   PASS  bench        16 of 16 items passed, 77 s
   PASS  coverage     7 of 7 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 414 s

It caught 27 of 30 over all modules and 18 of 20 in control logic, and took
about 7 minutes. Its five survivors were written as edits after the run:

* ``detector.sv:79``, ``tag[6].valid`` stuck at 1: caught by A1 (detector
  gate open outside its windows).
* ``clock_gate.sv:13``, the peak list entry gate's ``force_on`` stuck at 0:
  equivalent under its guard, since every accepted SEARCH_START clears the
  entries before a pass inserts or a record reads them.
* ``register_file.sv:312``, bit 0 of ``commit_beam`` stuck at 0: standing.
  No run commits a replica for beam 1 or 3. This is a gap of the bench,
  and no case was added after the draw.
* ``scheduler.sv:497``, entry 1 of the reading list loading entry 2 in every
  cycle without a read done: standing, its reason asserted by S8, added
  after the draw. The netlist model of the draw confirms that the drawn mux
  is entry 1's.
* ``result_stream.sv:81``, ``peak_list_done`` reset to 1: caught by the
  bench, where the scheduler's assertion that a peak list ends only a
  draining search fails in every run. Sign-off's mutant runs use a netlist
  model without the RTL's assertions, so it survived there.

Survivors
=========

``make check-activity-survivors`` on 6334aca passed all 31 rows. The rows
that changed::

   survivors: tracker_gate_skip_bit (seed 3, rtl/correlator.sv:439) caught by the bench: fail run/case=tracker_burst: %Error: tracker.sv:498: Assertion failed in correlator_tb.dut.u_tracker.g_coast_check[2]
   survivors: tracker_expect_measure (seed 4, rtl/tracker.sv:109) caught by the bench: fail run/case=tracker_burst: BENCH FAIL (16 errors)
   survivors: tracker_epl_full_clear (seed 4, rtl/tracker.sv:105) caught by the bench: fail run/case=tracker_burst: %Error: tracker.sv:498: Assertion failed in correlator_tb.dut.u_tracker.g_coast_check[2]
   survivors: tracker_coast_count_bit (seed 4, rtl/tracker.sv:116) caught by the bench: fail run/case=tracker_burst: BENCH FAIL (46 errors), after: [21685.0 ns] ERROR ring entry 180: 0x08 reads 0x005ea680, expected 0x005e7e80
   survivors: detector_tag_valid (seed 5, rtl/detector.sv:79) caught: FAIL A1 detector gate open outside its windows: 545234 cycles
   survivors: peak_list_reset_gate (seed 5, rtl/clock_gate.sv:13) standing, equivalent under its guard
   survivors: register_commit_beam (seed 5, rtl/register_file.sv:312) standing, its reason not asserted
   survivors: scheduler_reading_shift_inverted (seed 5, rtl/scheduler.sv:497) standing, its reason S8 asserted and held
   survivors: peak_list_done_reset (seed 5, rtl/result_stream.sv:81) caught by the bench: fail run/case=workload16: %Error: scheduler.sv:566: Assertion failed in correlator_tb.dut.u_scheduler

Two of the tracker survivors fail the run on beam 2's coast assertion
rather than on a record: the mutation moves the run's timeline until a beam
owes a sixteenth coast. With the simulator, ``tracker_epl_full_clear`` first
differs in beam 0's BEAM_DELAY read-back (ring entry 190).

Sign-off
========

The release commit is 8b0e95c; later commits change only documents and this
record. ``make signoff`` with no settings ran on a clean clone of 8b0e95c
from an empty build folder (8 threads, 87 minutes 37 seconds, the first 19
minutes beside a CI run). It rebuilt both bases, held them to release 2.0's
and release 2.2's digests, applied the change and gave, with the new bench in
every bench and gate-level run::

   SIGNOFF PASS correlator_eco_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS correlator_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS correlator_compact_eco_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS correlator_compact_eco: 31 passed; not applicable: antenna, levels, faults

Every project check of both parts passed, among them the routed netlists
EQUIVALENT to the copy's RTL, the hand-off and abstract checks, the outline,
spares and spares-bad, the four-state run, and in each part's build folder
the activity check on the copy at both grades and on the frozen RTL (ACTIVITY
PASS six times), its 31 survivors and its 14 bad cases. ``make
check-digests`` then passed for both parts::

   digests: passed, 4 files against runs/release_2_3_digests.txt
   digests: passed, 4 files against runs/release_2_3_compact_digests.txt

Release 2.0's part reported setup slack 0.033 ns at 1.2 GHz and 0.038 ns at
1.0 GHz, hold 0.005 ns at FF, and 71.544 / 60.559 mW, equal to run
release_2_3's figures. Sign-off's own mutant check (the configured draw) gave
29 of 30 and 18 of 20, and coverage 100% of lines and branches. The bench
took 3.94 s and 5.86 s of RTL simulation in the two full runs of release
2.0's part, against the limit of 40 s.

CI (``.ci/run`` on a clean clone of 8b0e95c with an empty ``HOME``, beside
the sign-off build) gave ``ci: 30 passed, 0 failed`` in 19 minutes 16
seconds; the new step is ``bench-coast-limit-bad``.
Alone, on a clean clone of 4b1df09 (8b0e95c with these documents), CI gave
``ci: 30 passed, 0 failed`` in 16 minutes 19 seconds.

What failed, and what went unchecked
====================================

* No run commits a replica for beam 1 or 3, so one seed 5 survivor stands
  without a run that could catch it.
* A measurement cannot arrive while an update record waits for the grant;
  the state is run as a measurement held through the wait.
* ``tracker_burst`` does not compare the header's skipped bit (case flag bit
  0), because the model reports the skip of its older round on another
  record of the beam than the RTL does. The ``skip`` and ``collision`` runs
  compare it.
* Some waits print as none of the three states (a one-cycle wait while a
  record is sent, and waits of 9 to 43 cycles after a stall ends); the run
  does not judge them.
* The waiting rounds' pass offsets and the tracker window's slack were found
  in simulation, not derived.
* The activity check runs the LAGS 16 build only and judges only the
  bench's runs.
