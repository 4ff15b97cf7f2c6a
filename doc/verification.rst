============
Verification
============

The block is verified by one self-checking testbench (``tb/correlator_tb.sv``)
written from Correlator specification and Correlator interface. It replays the
generated cases of ``tests/cases/`` (sample streams and ring programs) and
compares every result record with the reference model's, stream by stream. Two
directed tests exercise each reset alone. The sign-off command runs the bench,
its coverage and its mutants. The project's own checks cover the scan chains
(``make check-scan``), the four-state reset behaviour (``make check-reset``) and
the floorplan (``make check-floorplan``).

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+case=workload16``
     - handover search with four tracking passes and capture on all beams; the
       FIGURE lines of the sign-off goals
   * - ``+case=credit +seed=1``, ``+seed=2``
     - ``m_axis_tready`` low and released at random during back-to-back passes
   * - ``+case=drift``
     - a drifting delay: the prompt stays at lag 6, and both a fixed and a
       co-drifting candidate build up in one bin row
   * - ``+case=replica_load``
     - an SSS load during a search, with BUSY answers retried
   * - ``+case=skip``
     - a burst start on a locked beam: skipped, reported, coasted, window kept
   * - ``+case=tracker_burst``
     - four tracking passes back to back, and a burst start during a tracking
       pass's reads
   * - ``+case=collision``
     - tracking passes of beams 3 and 2 waiting together behind that of beam
       1 and started in beam order, then the ten confirmation passes of cells
       0 and 1; skipped bursts whose first coast step delays a tracker update
       onto a pass record, so that both ask for the result stream in one
       cycle; the tracker's round-robin order, seen in the window of a burst
       that starts right after the update it must follow
   * - ``+case=commit``
     - a commit behind a pending replica word during back-to-back passes
   * - ``+case=saturate``
     - bins saturating at 65,535 with a tie, a cell out of window and back, a
       window at sample 0, and a search setup with zero counts
   * - ``+case=power``
     - the workload with ten confirmation passes and ``ring_clk`` at its
       signed-off 10 ns, the activity for power and IR drop from the first
       burst start on
   * - ``+test=ring_reset,core_reset``
     - each reset alone in mid-transfer and after a completed write, a short
       core reset between two ring edges, an access in the first cycle after
       each reset, and back-to-back accesses with ``clk`` at 100 ns, whose
       requests wait for the acknowledge of the access before to fall
   * - ``make bench-lags12``
     - the workload on a LAGS 12 build

Every pass is also held to its exact latency: 77 cycles for search and
tracking passes and 83 for confirmation passes (79 at LAGS 12).

The testbench takes the cycle in which each record asks for the result
stream from its header (pass cycle 88 for a pass record, the cycle after the
stamp for a tracker update) and prints how often a tracker update and a pass
record asked in the same cycle. The ``collision`` run fails if that count is
0, and it also compares the start order of its passes, sorted by start cycle,
with the model's (``order.hex``). The count is 1 in that run and 0 in every
other run. The two directed tests run in one bench run, with a core reset
between them, because the bench takes at most twelve runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - collision count
     - the ``collision`` case with burst starts at 111 to 113 cycles, which
       never meet
     - ``no tracker update met a pass record at the result stream``
   * - pass order
     - ``order.hex`` with the tracking passes of beams 2 and 3 swapped
     - ``pass 1 in start order is tracking pass of beam 2``
   * - slow core clock
     - a ring node that raises its request without waiting for the old
       acknowledge
     - six errors, replica address and DELAY_GAIN writes lost
   * - tracker order (records of beam 2)
     - configured mutant 102, round-robin pointer moved only by register
       writes
     - 23 errors, beginning with the early, prompt and late values of beam
       2's second tracking pass

Coverage
========

The runs of sign-off in run release_1_1 (the RTL of release 1.1, with its
clock gates) pass and together reach 100% of the RTL's lines (1,468 of
1,468) and 100% of its branches (596 of 596). At the RTL of release 1.0 the
runs of 2026-12-20 reached 1,467 of 1,467 lines and 633 of 633 branches. Three branches are
excluded in ``signoff/correlator.toml``, each with the reason no input reaches
it. Two points are reached only by the runs made for them:

* ``result_stream``, both record sources asking in the same cycle. The
  ``collision`` run reaches it once, when the coast step of a skipped burst
  on beam 1, 118 cycles after the beam's last window word, holds the tracker
  until the update of beam 2 meets the record of the third pass.
* ``ring_node``, a received request waiting for an old acknowledge to fall.
  With the signed-off clocks the acknowledge falls within about five ring
  cycles, while a new frame needs at least nine after a ring reset. The wait
  is needed only with a far slower ``clk``. Against ``ring_clk`` at 10 ns, the
  back-to-back accesses of the directed run wait with ``clk`` at 80 ns and
  not at 60 ns. The run uses 100 ns.

A slow ``clk`` also weakens the ring reset rule of Correlator interface. Run
by hand with ``clk`` at 30 ns or 40 ns, ``+test=ring_reset`` loses a
REPLICA_DATA write whose frame was complete when the ring reset follows at
once, because the request falls before the core has sampled it. At 25 ns and
below the test passes. The rule therefore holds for the signed-off clocks
only.

Mutants
=======

In run release_1_1, on the configured draw at the RTL of release 1.1, the
bench catches 28 of 30 mutants over all modules and 18 of 20 in control logic
(two more, one in each draw, were set aside by sign-off's rule and redrawn).
The clock gates changed the RTL, so the draw lands on other places than at
release 1.0: one survivor is new (``capture_write`` below), and the other three
lie in the same modules and logic as the three that survived before. The bench is locked for this work, so
the new survivor stays listed and no test was added for it.

The second draw (``--seed 2``, ``signoff run --only bench,coverage,mutants
--seed 2`` at commit 0f795ad, folder ``build/gaps/signoff_mutants_seed2``)
catches 30 of 30 mutants over all modules (one more was proved equivalent) but
only 13 of 20 in control logic, 65% against the 70% that the configured draw
must reach, so that run's mutant check fails. Five of its seven survivors lie
in the same places as the release 1.0 survivors of this draw; two are new
(``scheduler`` search load and ``doppler_fft`` unit enable, below). This is a
listed weakness of the bench, which is locked for this work.

The mutant runs of 2026-12-20, at the RTL of release 1.0, used the same bench
runs. On the configured draw (``build/gaps/signoff_mutants``) the bench caught
29 of 30 mutants over all modules and 18 of 20 in control logic, one more than
before the ``collision`` run was added: that run catches a round-robin pointer
that moves only on register writes. On the second draw (``--seed 2``,
``build/gaps/signoff_mutants_seed2``) it caught 29 of 30 and 15 of 20, one
more than before: the ``collision`` run catches the inverted result stream
grant.

.. list-table::
   :header-rows: 1

   * - Draw
     - Place
     - Reason it survives
   * - configured (both RTLs)
     - ``search_maximum``, clock enable forced on
     - costs power only
   * - configured (release 1.1)
     - ``capture_write``, bit 11 of beam 1's previous input word inverted
     - the bit is read only when a word is realigned by one sample (window
       start 1 mod 8); whether any bench case places beam 1's window so was
       not traced
   * - configured (both RTLs)
     - ``capture_read``, pass cycle counter in idle cycles
     - reloaded at every pass start and read only during a pass
   * - configured (both RTLs)
     - ``lag_array``, accumulator enable terms
     - redundant with the window valid, which stays high for a whole pass
   * - seed 2 (release 1.1)
     - ``scheduler``, ``search_start`` inverted in the search registers' load
       enable
     - by reasoning, not traced in a run: the registers load register-file
       settings, which no access changes between the idle cycles before a
       search start and the start itself, so loading them in every idle cycle
       but the start leaves the same values
   * - seed 2 (release 1.1)
     - ``doppler_fft``, unit clock enable forced on
     - costs power only
   * - seed 2
     - ``corner_turn_memory``, write clock inverted
     - not visible in zero-delay simulation
   * - seed 2
     - ``corner_turn``, lower half written during reset
     - every pass overwrites the word before it is read
   * - seed 2
     - ``bin_accumulator``, bin memory read during reset
     - the read data are not used
   * - seed 2
     - ``scheduler``, entry 2 of the reading list not shifted into entry 1
     - one pass is chosen at most every 32 cycles and makes its last capture
       read 33 cycles after its choice, so the list holds two entries for one
       cycle at each back-to-back start and never three. Entry 2 is never
       written, and entry 1 is written at every choice that makes it valid
   * - seed 2
     - ``result_stream``, grant recomputed in every cycle
     - a granted source asks until its last word is taken, so the recomputed
       grant equals the held one
   * - seed 2
     - ``tracker``, step bit 1 forced while the sequencer is idle
     - the step holds STEP_IDLE (31), whose bit 1 is already set, whenever the
       sequencer is idle
