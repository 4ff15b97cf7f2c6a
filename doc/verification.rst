============
Verification
============

The block is verified by one self-checking testbench (``tb/correlator_tb.sv``)
written from Correlator specification and Correlator interface. It replays the
generated cases of ``tests/cases/`` (sample streams and ring programs) and
compares every result record with the reference model's, stream by stream. Two
directed runs exercise each reset alone. The sign-off command runs the bench,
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
   * - ``+case=commit``
     - a commit behind a pending replica word during back-to-back passes
   * - ``+case=saturate``
     - bins saturating at 65,535 with a tie, a cell out of window and back, a
       window at sample 0, and a search setup with zero counts
   * - ``+case=power``
     - the workload with ten confirmation passes and ``ring_clk`` at its
       signed-off 10 ns, the activity for power and IR drop from the first
       burst start on
   * - ``+test=ring_reset``, ``+test=core_reset``
     - each reset alone in mid-transfer and after a completed write, a short
       core reset between two ring edges, and an access in the first cycle
       after each reset
   * - ``make bench-lags12``
     - the workload on a LAGS 12 build

Every pass is also held to its exact latency: 77 cycles for search and
tracking passes and 83 for confirmation passes (79 at LAGS 12).

Coverage
========

All runs together reach 99.86% of the RTL's lines and 99.68% of its branches.
Three branches are excluded in ``signoff/correlator.toml``, each with the
reason no input reaches it. Two points are not reached:

* ``result_stream``, both record sources asking in the same cycle. It needs a
  tracker update record and a detector record to meet, which depends on the
  tracker's step timing, so no short deterministic case reaches it.
* ``ring_node``, a received request waiting for an old acknowledge to fall. The
  acknowledge falls within about five ring cycles, while a new frame needs at
  least nine after a ring reset.

Mutants
=======

On the configured draw the bench catches 29 of 30 mutants over all modules and
17 of 20 in control logic. The survivors change nothing visible at the ports:

.. list-table::
   :header-rows: 1

   * - Place
     - Reason it survives
   * - ``search_maximum``, clock enable forced on
     - costs power only
   * - ``capture_read``, pass cycle counter in idle cycles
     - reloaded at every pass start and read only during a pass
   * - ``lag_array``, accumulator enable terms
     - redundant with the window valid, which stays high for a whole pass
   * - ``tracker``, round-robin order
     - moves only the order and cycle stamps of update records, which the
       interface leaves free

A second draw (``--seed 2``) catches 29 of 30 and 14 of 20 in control logic.
Its survivors are an inverted write clock (not visible in zero-delay
simulation), a spurious corner-turn write at reset that every pass overwrites,
bin memory reads during reset, a pass list that never holds two entries, and
two mutants that need a tracker record and a detector record to meet in one
cycle (the same gap as the uncovered ``result_stream`` point). The second of
those would let records interleave if it were reached, so it is a known
weakness of the bench.
