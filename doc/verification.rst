============
Verification
============

The block is verified by one self-checking testbench (``tb/correlator_tb.sv``)
written from Correlator specification and Correlator interface. It replays the
generated cases of ``tests/cases/`` (sample streams and ring programs) and
compares every result record with the reference model's, stream by stream. Two
directed tests exercise each reset alone. The sign-off command runs the bench,
its coverage and its mutants. The project's own checks cover the scan chains
(``make check-scan``), the four-state reset behaviour (``make check-reset``),
the RTL's activity (``make check-activity``) and the floorplan (``make
check-floorplan``).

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
       co-drifting candidate build up in one bin row; then cells at D = 401
       and 807 whose outer passes write part of a lane
   * - ``+case=replica_load``
     - an SSS load during a search, with BUSY answers retried
   * - ``+case=skip``
     - a burst start on a locked beam: skipped, reported, coasted, window kept
   * - ``+case=tracker_burst``
     - four tracking passes back to back, and a burst start during a tracking
       pass's reads; then the tracker through stalls, skipped bursts and
       tracking changes on all four beams (section Tracker through stalls)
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
       window at sample 0, and a search setup with zero counts; then the
       arithmetic at full scale and exact ties (section Full scale and ties)
   * - ``+case=power``
     - the workload with ten confirmation passes and ``ring_clk`` at its
       signed-off 10 ns, the activity for power and IR drop from the first
       burst start on
   * - ``+test=ring_reset,core_reset``
     - each reset alone in mid-transfer and after a completed write, a short
       core reset between two ring edges, an access in the first cycle after
       each reset, and back-to-back accesses with ``clk`` at 100 ns, whose
       requests wait for the acknowledge of the access before to fall, two
       frames whose first byte arrives in the synchronized ring reset, and
       strobe runs of other than seven bytes; a
       second SEARCH_START answered BUSY while a 12-pass search is held
       running by the output stall; then window realignment: the same
       window samples captured by every beam from a burst placed for its own
       window start, one for each value of W mod 8, with a 3-pass search on
       each beam that must report what beam 0's reported; then core resets
       over acknowledged accesses (section Strobe runs and acknowledged
       accesses)
   * - ``make bench-lags12``
     - the workload on a LAGS 12 build, and the cells at D = 401 and 807
       (``confirm_rows12``)
   * - ``make bench-coast-limit-bad``
     - the ``coast_limit_bad`` case, a sixteenth coast owed on beam 3, which
       must fail the run on the tracker's coast limit assertion

Every pass is also held to its exact latency. Search and tracking passes
end 77 cycles after pass cycle 0. A confirmation pass ends with the write of
the last word of the last lane that maps to a row of 0 to 63, so its latency
depends on the pass's row offset, which its record does not carry. The model
therefore gives the pass cycle in bits 63:32 of the expected payload, and the
testbench compares the latency with it (``last bin write in pass cycle N,
its expected record gives M``). Word slot s is written in pass cycle 52 + s
and holds lag {s[2], s[4:3], s[1]}, and a lane's last word is at its odd
slot. The pass therefore ends in pass cycle 52 + s for the largest odd slot s
whose lag is below LAGS and whose row lies in 0 to 63. A full pass ends in 83
(79 at LAGS 12), and so does the fifth pass at LAGS 16 with d & 7 = 0, which
writes no row. In the cells at D = 401 and 807 of ``drift`` and
``confirm_rows12``, the last pass of cell 0 ends in 53 (69 at LAGS 12) and the
last pass of cell 1 in 77 at LAGS 16.

In the realignment test, where each search is started on a COMPLETE window
with no other work queued, the first search pass must start 4 cycles after
the accept cycle that the peak list carries.

Every run counts the words taken at ``s_axis`` against the words that its
drivers placed there, and fails on a transfer beyond them. A valid left high
after the last word is such a transfer, because the core takes that word
again in every cycle with ``s_axis_tready`` high.

The second SEARCH_START of the core reset test is written while
``m_axis_tready`` is low and the search is queued, with STATUS read just
before and after it. No word leaves the 32-word result FIFO, so the credit
is at most 32 words. A search pass takes 2 words of credit and the last pass
of a search 11, with its peak list. After eleven passes at most 10 words are
left, so the last of 12 passes cannot start and STATUS bit 8 stays set until
the output opens, whatever the ring and capture timing. A search of 11
passes needs 31 words and ends before the second write.

The bench reads its cases from the tree that holds its own source
(``tests/cases`` beside ``tb/``), so that the patched copy of a later
metal-only change runs its own cases from the project's root.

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
   * - input monitor
     - the traffic generator of release 2.5, which leaves ``s_axis_tvalid``
       high on its last word when switched off
     - ``s_axis_tvalid high after the last word sent``, once in each
       directed test
   * - second SEARCH_START
     - the held search with 11 passes
     - STATUS reads with bit 8 clear before the write, the write is answered
       OK, and 24 records arrive instead of 12
   * - waiting states (flag bit 5)
     - the ``collision`` case with all twelve states of beams 0 to 3
       demanded
     - the run fails on the states that it does not show
   * - confirmation pass latency
     - the RTL of the release 2.3 copy, which ends every confirmation pass in
       pass cycle 83 (79 at LAGS 12)
     - 43 errors in the power, drift, skip, collision and saturate runs and
       1 in ``confirm_rows12``, such as ``last bin write in pass cycle 83,
       its expected record gives 53``
   * - tracker order (records of beam 2)
     - configured mutant 102, round-robin pointer moved only by register
       writes
     - 23 errors, beginning with the early, prompt and late values of beam
       2's second tracking pass

Search setup range
==================

The block refuses a SEARCH_START whose SEARCH_SETUP needs more than 1,536
lags or a slot past 7. Release 1.4 made this check in metal only, with its
RTL, model, bench and case edits as one patch applied to a copy; from
release 2.0 on they are part of the tree, and the bench and its cases are
locked as they are. The bench holds every ring access of a case to an
expected status from the ring script (OK in every entry of the other
cases), and its ring scripts can hold and release ``rst_n`` and pulse
``ring_rst_n``, each release followed by an access in the first ``ring_clk``
cycle after it. Two runs show the check:

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+case=saturate``
     - BAD for P = 97, P = 255, s0 = 7 with R = 2 and s0 = 6 with R = 3,
       with SEARCH_SETUP and STATUS read back unchanged after each refusal;
       a 96-pass search accepted at once, during which a refused start is
       answered BAD and a valid one BUSY, and whose peak list equals the
       model's; starts with s0 + R = 8 at R = 3, R = 2 and R = 0 (one pass
       on slot 7); BAD for a start in the first cycle after a ring reset,
       with the refused setup written before it; ERROR for a start during a
       core reset, and OK for one in the first cycle after it, with
       SEARCH_SETUP back at 0
   * - ``make bench-lags12``
     - the LAGS 12 workload: the handover search with P = 128 accepted, and a
       start with P = 129 answered BAD at the end

The bench runs at 1.0 ns in ``signoff/correlator.toml`` and at 0.833 ns in
``signoff/correlator_1200.toml``; its checks count cycles, so both grades
are held to the same schedule.

Full scale and ties
===================

The signals of the other cases keep every sub-block sum below about 960 and
every magnitude below 7,680, so they never set bit 13 of an FFT output, a
magnitude or a bin accumulator history lane, and they never make two
magnitudes equal at a pass maximum. The ``saturate`` run therefore gains
windows and replicas built for the bounds of Correlator specification,
section Full scale (``tests/cases/README.rst``, section Full scale). The case
generator notes every value that the model puts on each lane and fails
unless the case reaches the largest product, sum and magnitude and sets every
bit that a legal input can set on each FFT lane and each history lane, at bin
4 and at bin 0. Over all cases it printed:

.. list-table::
   :header-rows: 1

   * - Quantity, lanes 0 to 3
     - Bound
     - Reached
     - Bits set
   * - product part
     - 16
     - -16 to 16
     - 6 of 6
   * - sub-block sum part
     - 1,024
     - -1,024 to 1,024
     - 12 of 12
   * - FFT output part, at bin 4 and at bin 0
     - 8,192
     - -8,192 to 8,192
     - 15 of 15
   * - magnitude, at bin 4 and at bin 0
     - 8,192
     - 0 to 8,192
     - 14 of 14
   * - magnitude, all bins
     - 8,440
     - 0 to 8,440
     - 14 of 14
   * - history lane, at bins 0, 2, 4 and 6
     - 8,192
     - 0 to 8,192
     - 14 of 14
   * - history lane, at bins 1, 3, 5 and 7
     - 8,440
     - 0 to 8,440
     - 14 of 14
   * - bin
     - 65,535
     - 0 to 65,535
     - 16 of 16

The history lanes hold the magnitudes of confirmation passes. Until release
2.6 these read only ``flat_plus`` and ``alternating_plus``, so the lanes
reached 8,192 at bins 4 and 0 and under 4,100 at the other bins. From release
2.6 the ``saturate`` run adds three windows in which fresh cells read the
largest corner of each other bin (``odd_bin_plus`` and ``corner_bin1`` to
``corner_bin7``), and the generator requires every lane to reach its bin's
bound with every settable bit at every bin. Cell 0's second pass of the first
such window reports 8,440 at bin 5, row 22. The generator refused a run one
sample short (``history lane 3 bin 1: largest 8423, bound 8440``) and the
odd-bin cell on the wrong slot. The check is made per bin because each field
of a bin word takes its own tap of the lane's history, and lane 0 adds bins
3 and 7 without a history register. Every tie goes to the specification's
rule, and the bench compares each record with the model's:

.. list-table::
   :header-rows: 1

   * - Tie
     - Magnitude
     - Reported
   * - two lags of a search pass (lags 5 and 6, bin 4)
     - 8,192
     - lag 5
   * - two lags of a search pass (lags 533 and 534, bin 4)
     - 8,191
     - lag 533
   * - two bins of one lag (lag 69, bins 0 and 4)
     - 4,096
     - bin 0
   * - two bins of one lag (lag 741, bins 0 and 4)
     - 4,095
     - bin 0
   * - three equal pass maxima of one search (slots 1 to 3, lag 0)
     - 8,192
     - listed in pass order, replica index 0, 1, 2
   * - every row of a confirmation pass (cell 0 bin 4, cell 1 bin 0)
     - 65,535, and 8,192 for the fresh cell
     - the pass's first row (0, 16, 32, 48)

In a confirmation pass whose lag 8 alone carries the full-scale sums, row 24
holds 8,192 and is the unique largest of cells 0 and 1, so a fault in the top
bit of lane 2's history changes the pass record. The same row steps from
57,344 to 65,535 in one burst, and a fresh cell loads 8,192 over bins at the
limit. All of it passes on the frozen RTL and on release 2.3's copy at both
grades, so no new case disagreed with the RTL and the model needed no fix.

The search maximum compares magnitudes only when they differ, and for any
magnitude other than an odd running maximum M, greater than M - 1 is greater
than M. The drawn survivor that clears bit 0 of the running maximum in that
compare is therefore equivalent under its guard, and the tie cases, which
pass with it, are there for the tie rules.

Ring reset frames
-----------------

The ring node counts bytes through a ring reset, and the reset has priority
over a frame start, so a frame whose first byte is taken while the
synchronized reset is asserted is never classified and is dropped. The ring
reset run drives such a frame's first byte at the falling edge at which
``ring_rst_n`` is released, so that the node takes it at the edge before the
last edge of its reset and the other six bytes after it: a CARRIER_GAIN_F
write for this node (hop 0) and a DELAY_GAIN write for the next node (hop 1).
For 404 ``ring_clk`` cycles after each, no byte may come out on ``ring_out``,
and a read-back must show the register unchanged. Driving the first byte one
edge later, at the reset's last edge, makes the node apply, answer and
forward the frames, which shows the chosen edge is the latest that the rule
covers. With ``local_frame`` reset to 1 the run ends::

   ERROR write for this node with byte 0 in the ring reset: 7 bytes came out on ring_out
   ERROR write for this node with byte 0 in the ring reset: frame 0000aaa1068100 came out on ring_out
   ERROR write for this node with byte 0 in the ring reset: register 0x06 reads 0x0000aaa1, expected 0x00000f04 under mask 0xffffffff
   ERROR write for the next node with byte 0 in the ring reset: 7 bytes came out on ring_out
   ERROR write for the next node with byte 0 in the ring reset: frame 00005a5e078100 came out on ring_out
   ERROR write for the next node with byte 0 in the ring reset: register 0x07 reads 0x00005a5e, expected 0x00000004 under mask 0xffffffff
   BENCH FAIL (6 errors)

The new step runs after the traffic of the ring reset test is switched off.
Placed earlier, with capture traffic running, it moved the core reset test's
timing so that its "second SEARCH_START answered BUSY" check failed on both
RTLs: that check met the first search only while it waited for beam 0's
window, which depended on how many traffic words were sent before. From
release 2.6 the check meets a search held by the output stall (section
Runs).

Strobe runs and acknowledged accesses
-------------------------------------

The ring reset test sends strobe runs that are not frames, after the frames
at the ring reset's release, with ``clk`` at the run's own period and no other
ring traffic. Each run is built from a DELAY_GAIN write of 0x00001234 (bytes
``00 01 07 34 12 00 00``): the write cut to 1, 2, 3 and 6 bytes, the write
followed by 1, 2, 6 and 7 more bytes (runs of 8, 9, 13 and 14 bytes), and the
write followed at once by a CARRIER_GAIN_F write, one run of 14 bytes. No
response may come out within 100 ``ring_clk`` cycles after the run, and
DELAY_GAIN and CARRIER_GAIN_F must read back the values written before it.
Bytes forwarded from a run are allowed.

The core reset test ends with three handshake cases, run with ``clk`` at the
run's own period, at 1.0 ns if that differs, and at 30 ns, ``ring_clk`` at
10 ns. The bench takes the apply cycle as the cycle that starts at the third
``clk`` edge after the ``ring_clk`` edge that raises the request, which is
the second edge after the frame's last byte. Except in the ID read, ``rst_n``
falls in the middle of a ``clk`` cycle after the apply cycle and stays low for
3 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Access
     - Core reset
     - Required
   * - REPLICA_DATA to a word of slot 6, then CARRIER_GAIN_P
     - ``rst_n`` falls 0 to 23 cycles after the apply cycle, with the
       acknowledge high
     - OK, REPLICA_ADDR and CARRIER_GAIN_P read 0 after the reset, and the
       next tracking pass of beam 3 (slot 6 and W = 0 after the reset)
       reports early, prompt and late equal to the bench's sums over the
       new word
   * - ID read, after a CARRIER_GAIN_F read that returned 0x00000104
     - ``rst_n`` low for 400 ns from the ``ring_clk`` cycle after the last
       byte, so that the request rises after the core reset and before the
       node sees it
     - ERROR with data 0
   * - SEARCH_START while a search waits, answered BUSY
     - first cycle of the synchronized reset within about 12 ns of two
       ``ring_clk`` cycles after the acknowledge, in steps of one ``clk``
       cycle (two steps at 30 ns)
     - BUSY

Every error of these checks begins with ``strobe run of`` or with ``core
reset in the handshake``. On release 2.3's RTL (``make bench-port-rules-before``), ``+test=core_reset`` alone
fails with 65 errors at 1.0 ns and 136 at 0.833 ns, and the full run adds ten
strobe run errors at either period, for example::

   ERROR strobe run of 8 bytes from a DELAY_GAIN write answered OK: frame 00001234078100
   ERROR core reset in the handshake, clk 1.000 ns, rst_n low as the ID read's request rises:
       answered ERROR with data 0x00000104, expected ERROR with data 0

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Check
     - release 2.3
     - release 2.7
   * - runs of 8, 9, 13 and 14 bytes
     - answered OK and applied
     - neither
   * - runs of 1, 2, 3 and 6 bytes
     - neither answered nor applied
     - neither
   * - REPLICA_DATA and CARRIER_GAIN_P, 0 to 23 cycles
     - ERROR for 0 to 22 and OK for 23 at 1.0 ns, ERROR for all at
       0.833 ns, OK for all at 30 ns
     - OK
   * - ID read
     - ERROR with 0x00000104
     - ERROR with 0
   * - SEARCH_START
     - ERROR for 6 to 22 cycles and BUSY for 23 to 30 at 1.0 ns, ERROR for
       7 to 28 and BUSY for 29 to 37 at 0.833 ns, BUSY at 30 ns
     - BUSY

The old RTL answers OK and BUSY at 30 ns, because the node takes the status
before the synchronized reset reaches the handshake. At 1.0 ns the last
REPLICA_DATA and CARRIER_GAIN_P offset falls after that sampling edge, and the
SEARCH_START sweep spans the edge. The short runs pass on both RTLs.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - runs of 1, 2, 3 and 6 bytes
     - a ring node that also ends a frame at its sixth byte
     - ``strobe run of 6 bytes from a DELAY_GAIN write answered OK``
   * - tracking pass of beam 3
     - bit 0 of every REPLICA_DATA word flipped on its way to the store
     - early, prompt and late differ from the bench's sums from the first
       offset on
   * - REPLICA_ADDR and CARRIER_GAIN_P after the reset
     - a register file that leaves a core reset for IDLE, so that it applies
       a held request again
     - ``register 0x20 reads 0x00000001`` and ``register 0x05 reads
       0x00006a00``

The write of CARRIER_GAIN_P is seen only through its answer and the reset
value that follows, since no ring access can read it between its apply cycle
and the reset.

Tracker through stalls
----------------------

The second part of ``tracker_burst`` (``tests/cases/README.rst``, section
Tracker) runs every beam with nonzero BEAM_RATE and BEAM_FREQ through the
states of Correlator specification, section Tracker. Each round first reads
back BEAM_DELAY and BEAM_PHASE of all four beams, so a coast lost, added or
run out of order shows in a register and then in the beam's next tracker
update, which the bench compares with the model's.

.. list-table::
   :header-rows: 1

   * - Item
     - Beams
   * - result stream stalled across 2 and then 15 burst starts of each beam
       whose tracking pass waits for credit; the measurement, then the owed
       coasts in burst order
     - 0 to 3
   * - TRACK_ENABLE cleared while 2 coasts are owed and the tracking passes
       wait; the passes run and send their records, the coasts follow, and a
       skip while the bit is clear owes none
     - 0 to 3
   * - a search over an untracked window, TRACK_ENABLE set during it, a
       skipped burst coasting at once (read back during the search), then
       the next tracked update
     - 3, 0, 1, 2
   * - a measurement held while another beam's coast step runs, while
       another beam's measurement step runs, and through that step's update
       record waiting for the grant behind a pass record
     - each state on 0 to 3
   * - a sixteenth coast owed (``coast_limit_bad``, outside the twelve runs)
     - 3

The stalls come from two new sample file entries that hold ``m_axis_tready``
low and release it in core cycles, like the sample words. The bench takes the
cycle from which each measurement is held (pass cycle 88) from its tracking
pass record and the cycle its step started from its update record's stamp,
prints one line for each measurement whose step waited, naming what ran, and
with case flag bit 5 fails unless every expected state is seen on its beams.
For example::

   waiting measurement: beam 2 held at 20840, step at 20850, stamp 20867: measurement step of beam 1 runs (cycles 20825 to 20842); update record of beam 1 waits for the grant (cycles 20843 to 20845) behind a pass record ready at 20840

No measurement can arrive while an update record already waits for the
grant (Correlator specification, section Tracker), so the third state is
run as a measurement held through that wait. ``make bench-coast-limit-bad``
ends::

   ERROR: rtl/tracker.sv:498: [ProcAssertFail] concurrent assertion failed
          Time: 13631500  Scope: correlator_tb.dut.u_tracker.g_coast_check[3]
   bench-coast-limit-bad: the coast limit assertion failed the run (build/bench/coast_limit_bad/run.log)

and fails with ``the run passed`` when pointed at a passing case.

The model ran a coast at once when a tracked beam's burst was skipped, even
with the beam's measurement still expected. The specification puts that
measurement first, and with a nonzero carrier error the order changes the
phase, so the model was fixed: each beam keeps an expected-measurement flag
and an owed-coast count, owed coasts follow the measurement, and a sixteenth
is refused. Every other run's case files came out of the generator unchanged.
The header's skipped bit (bit 53) is not compared in ``tracker_burst``,
because the model reports the skip of its older round on another record of
the beam than the RTL does; the ``skip`` and ``collision`` runs compare it.

Coverage
========

The runs of sign-off in run release_1_1 (the RTL of release 1.1, with its
clock gates) pass and together reach 100% of the RTL's lines (1,468 of
1,468) and 100% of its branches (596 of 596), and so do the runs of release
1.4 (``build/m_frozen``). At release 2.0 the same runs reach 100% of lines
and branches at both grades (run release_2_0). On the change's copy they reach 1,470 of 1,470
lines and 600 of 600 branches (``build/m_eco``). At the RTL of release 1.0 the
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

A slow ``clk`` also weakened the ring reset rule of Correlator interface in
the frozen RTL. Run by hand with ``clk`` at 30 ns or 40 ns, ``+test=ring_reset``
loses a REPLICA_DATA write whose frame was complete when the ring reset
follows at once, because the request falls before the core has sampled it.
At 25 ns and below the test passes. Release 2.3 makes the rule hold at any
``clk`` period from the grade's period to 100 ns (section Ring reset rule at
any core clock).

Ring reset rule at any core clock
=================================

Release 2.3 applies the ring reset rule of Correlator interface (section
Resets) as a change in metal only. Its RTL and bench changes are one patch,
``eco/ring_reset.patch``, applied by ``make eco-copy`` to a copy under
``build/eco/copy``; the frozen bench and cases stay locked as they are. The
copy's bench keeps twelve runs. The new checks follow the slow-clock accesses
in the run ``+test=ring_reset,core_reset``, once at the run's own period
(1.0 ns, or 0.833 ns in the 1.2 GHz configurations) and then with ``clk`` at
30 ns, 40 ns and 100 ns, ``ring_clk`` at 10 ns:

.. list-table::
   :header-rows: 1

   * - Check
     - What is held
   * - complete write, then a ring reset
     - a REPLICA_DATA frame with ``ring_rst_n`` falling at each edge from
       the one that samples its sixth byte on (one-cycle resets, and
       60-cycle resets at the sixth and seventh byte, and the sixth byte
       behind the old acknowledge of the access before it): REPLICA_ADDR
       steps by exactly one, and no byte leaves the node after the
       synchronized reset acts while the access may still be held
   * - incomplete frame
     - frames of six and of four bytes, and a full frame with
       ``ring_rst_n`` low at the edge of its sixth byte: not applied, not
       answered
   * - access at the bound
     - after each case, a REPLICA_ADDR read whose first byte arrives at the
       first edge 8 ``clk`` plus 10 ``ring_clk`` cycles or more after
       ``ring_rst_n`` rises is answered OK with the right value; at 30, 40
       and 100 ns a write sent at once after the release, while the access
       is still held, is neither answered nor forwarded and changes nothing
   * - ring reset during a core reset
     - the ring reset released first, the core reset released during the
       ring reset, and the core reset released just before the ring reset
       acts (the core answers the fallen request with ERROR, which the node
       ignores): no response, REPLICA_ADDR, CARRIER_GAIN_P and
       CARRIER_GAIN_F at their reset values, and the access at the bound
       answered OK

No existing check changes its expected outcome at the periods that sign-off
runs. Run by hand with ``+period_ns=100``, the run's older reset-offset loop
fails on the copy (ten reads unanswered), because it reads at once after the
ring reset, inside the bound that the held access takes; sign-off never runs
that loop at 100 ns. With the patched RTL, ``+test=ring_reset`` passes by
hand at 30 ns and 40 ns.

``make bench-ring-reset-frozen`` runs the copy's bench on the frozen RTL at
both grades' periods and passes only if both runs fail on a ring reset check.
At both periods the bench reports 38 errors, among them::

  ERROR clk 1.000 ns, 7-byte REPLICA_DATA frame, ring_rst_n low from byte 6 for 1 cycles:
      replica address went from 0xe0 to 0xe0, expected 0xe1
  ERROR clk 30.000 ns, 7-byte REPLICA_DATA frame, ring_rst_n low from byte 7 for 1 cycles:
      7 bytes came out after the synchronized ring reset
  ERROR clk 100.000 ns, 7-byte REPLICA_DATA frame, ring_rst_n low from bytes 8 to 14 for 1 cycles:
      replica address went from 0xe0 to 0xe0, expected 0xe1

The first line shows that even at 1.0 ns the frozen RTL loses a frame whose
last byte is sampled with ``ring_rst_n`` already low, which the rule of
release 2.3 counts as complete. CI runs the target.

On the copy the runs reach 1,483 of 1,483 lines and 605 of 605 branches,
every new line and branch of ``ring_node`` among them, all by the ring reset
run; the case default of the next state, which no input reaches, is not
counted, as in the frozen RTL. The configured draw put one mutant in
``hold_access`` (``state == ISSUE`` inverted), caught by the ring reset run,
and one in the new next-state logic, caught by ``+case=credit +seed=2``.
Twelve hand-made changes of the new lines were tried and eleven failed the
bench; the one that survives, ``response_dropped`` set to 1 under every ring
reset, changes no output, since the flag is read only on the way out of
ISSUE and WAIT_ACK. Checks that stay weak: the core's applying nothing under a
core reset is seen only through the registers' reset values, not in the
replica store; the cases in which no answer at all is allowed follow from the
synchronizers' depths; the bound is checked at the bound itself and its
margin is not measured; and dropping the ``rst`` term of the dropped-response
test is caught at one point of each period's sweep.

The power-on case needs unknown registers, which the bench, in two states,
does not have. ``make check-power-on`` runs the final netlist from unknown
registers through both resets with ``clk`` at 100 ns, samples every
``ring_clk`` cycle for a few microseconds, and requires every flip-flop of
the ring node, the reset synchronizers, the register file's handshake and
the change's spare flop, and every flip-flop whose RTL register has a reset,
to be known, the ring node's request never to rise, and the register file
never to leave its idle handshake state. It passes with both resets held for
340 ns (3 ``clk`` plus 4 ``ring_clk`` cycles) on the changed layouts of both
parts. ``make check-power-on-bad`` holds them to the reset check's lengths,
60 ns and 120 ns, and must be refused on the request item, which it is. With
``ring_rst_n`` held 340 ns and ``rst_n`` released at 60, 100 or 140 ns the
run fails too, on the handshake: the core leaves reset while the ring node
still holds the request it powered up with. Registers without a reset in the
RTL (10,746 flip-flops of 227 registers) and five struct registers reset in
some members only (236 flip-flops) are not checked; ``scan_out`` is not an
item, because with ``scan_en`` low it follows the last flop of each chain.
CI runs both on the copy's synthesized netlist.

Activity check
==============

Some faults leave every port as it is: a clock gate open in idle cycles, a
macro enabled during reset, a register that toggles when nothing is running.
The bench may not read the design's internal nets, because sign-off also runs
it on flat netlists, so these are held by a check of the project's own
(``make check-activity``, ``tb/activity.mk``). Its wrapper,
``tb/activity_check.sv``, places the bench unchanged and reads the design's
gate enables, macro enables, input strobes and registers by name. Every run
of the bench goes through it on the RTL, never on a netlist, at the period of
the design file's first clock, and ``tb/activity_judge.py`` judges the twelve
runs together against Correlator specification, section Activity:

* A1, clock gates: each pass-timed gate open in every cycle of its window and
  closed outside the windows of the passes in flight, and the detector,
  tracker and result FIFO gates open only in the windows that their input
  strobes open;
* A2, memory enables: no chip or write enable of the nine macros at a clock
  edge at which the bench holds the core in reset;
* A3, idle registers: every register bit that changes in an idle cycle is
  counted, and a register that is not on the specification's idle list fails
  the check with its toggles per idle cycle;
* S1 to S8, the held states of that section (S5 and S6 from release 2.5,
  S7 added after release 2.5's held-out draw, S8 after release 2.6's).

Windows and idle stretches come from the ports, the scheduler's pass starts
and the strobes named as the units' inputs, never from a unit's own
``active``, enable or valid. ``tb/activity_registers.py`` lists the RTL's
registers and memory words with Yosys (771 registers, 12,648 bits on the
copy) and writes the monitor that the wrapper includes, so a register renamed
or added is watched without an edit. A name that the design lacks stops the
simulation, and the judge fails a run that has no log, stops before its end,
prints an unparsed line, or lacks one of its 26 items, and fails when no run
judged a take of S5, a read of S6 or a read of S7. A failing bench run fails
the check as well.

.. list-table::
   :header-rows: 1

   * - RTL
     - Period
     - Cycles checked
     - Idle cycles
     - Result
   * - release 2.3's copy (``make check-activity``)
     - 1.0 ns
     - 604,791
     - 102,107
     - ACTIVITY PASS
   * - frozen (``make check-activity-frozen``)
     - 1.0 ns
     - 569,425
     - 99,884
     - ACTIVITY PASS
   * - release 2.3's copy (``make check-activity-1200``)
     - 0.833 ns
     - 636,852
     - 94,665
     - ACTIVITY PASS

These are the figures of release 2.6's bench (run release_2_6); release
2.5's bench gave 551,831, 516,465 and 583,917 cycles with 83,984, 83,984 and
76,145 idle. In every run S5 judged 149 takes of the write buffer, S6 204
reads of ``late_i`` in step 0 and S7 204 reads of ``delay_rate`` in step 8
(147, 71 and 71 at release 2.5).

Two stretches end on named signals from release 2.6. A ring access also runs
from a change of the register handshake or from the synchronized core reset,
because both cross into ``ring_clk``. Until the directed runs' traffic stopped
leaving ``s_axis_tvalid`` high, their capture stretch never closed, and it
hid two faults of the old definition: the core side of a ring reset held over
an unacknowledged access with ``clk`` at 100 ns (``u_register_file.state``,
``ring_ack`` and the ring node's acknowledge synchronizer, 11 or 12 toggles)
and the ring node's copy of the core reset between the two directed tests
(1 toggle), both counted as idle. The released RTL needs 7 ``ring_clk`` and 5
``clk`` edges after the last ring event at each period, checked by running
with 6 and 8 (A3 fails) and with 8 and 4 (A3 fails on
``u_register_file.access_data``, 83 toggles). The tracker's window after an
``epl_valid`` also lasts one cycle more for each cycle in which its update
record waits while a pass record holds the result stream. The longest such
wait in the runs is 3 cycles, inside the fixed 24-cycle window, so the check
also passes without the extension on this bench. Behind the last pass
record of a search and its peak list (11 words) a record could wait about 10
cycles; no run makes that wait.

In idle cycles only the six registers of the idle list change: the cycle
counter (2.00 toggles per idle cycle), the corner turn's free-running read
index (1.94) and the four registers that follow it with no enable
(``macro_index`` and ``read_address`` 1.94, ``ft_sub`` 1.75, ``ft_pair`` 0.19),
the same at both periods and on both RTLs. The last four are a finding of the
check: they cost flip-flop energy in every idle cycle, although the memories'
read gates stay closed.

``make check-activity-bad`` refuses one hand-made change of the copy for each
rule and statement (``tests/cases/activity_bad``), a design that lacks a gate
name that the check reads, and the copy's runs with one log taken away:

.. list-table::
   :header-rows: 1

   * - Case
     - Refused with
   * - FFT gate also on ``window_valid``
     - A1, Doppler FFT gate open outside its window (2,976 cycles)
   * - lag array gate on ``window_valid`` alone
     - A1, lag array gate closed in its window (294 cycles)
   * - replica store enable reset to 1
     - A2, macro access while the core is held in reset (1,653 cycles)
   * - result grant turning in idle
     - A3, ``u_result_stream.grant_tracker`` changes in idle stretches (1.00
       toggle per idle cycle)
   * - reading list count held at 2 on a read done
     - S1, entry 2 of the scheduler reading list valid (4,090 cycles)
   * - tracker step 30 when idle
     - S2 (520,735 cycles)
   * - result grant held after the last word
     - S3 (361,015 cycles)
   * - window valid low in pass cycle 19
     - S4 (1,802 cycles)
   * - ``write_data`` loaded as the write is applied, one write late
     - S5, write data taken other than the last posted (132 cycles)
   * - ``late_i`` loaded negated
     - S6, ``late_i`` in step 0 other than loaded at its job start (96
       cycles)
   * - ``delay_rate`` loaded from the sum at step 5
     - S7, ``delay_rate`` in step 8 other than BEAM_DELAY + BEAM_RATE of its
       beam (45 cycles)
   * - reading list count lowered one cycle after the read done
     - S8, two passes on the scheduler reading list other than at a pass
       start (1,696 cycles)
   * - tracker gate renamed
     - every run stopped before its end
   * - run 5's log taken away
     - run 5 has no log

The windows are stated for any LAGS, and one run of the LAGS 12 workload
through the wrapper passed them by hand; ``make check-activity`` runs only the
LAGS 16 build that sign-off's bench uses. The check covers the bench's runs
only, so a window that these runs never open (a ring reset at the same cycle
as a pass start, for example) is not judged.

Mutants
=======

Release 1.4 adds two checks to the directed run for the survivors of release
1.1: the window realignment test catches the ``capture_write`` survivor of
the configured draw (bit 11 of beam 1's previous input word, read only at
W mod 8 = 1), and the first search pass held to 4 cycles after the accept
cycle catches the ``scheduler`` survivor of the second draw. Inverting
``search_start`` in the search load enable leaves the search registers as
they were, but the same enable loads the accept cycle register, so the
peak list carried the cycle before the accept. Both draws meet the bars on
the frozen design and on the change's copy. Each row below is one run of
``signoff run CONFIGURATION --only bench,coverage,mutants --out FOLDER``,
with ``--seed 2`` for the second draw:

.. list-table::
   :header-rows: 1

   * - Draw
     - Design
     - All modules
     - Control logic
     - Folder
   * - configured
     - frozen, ``signoff/correlator.toml``
     - 29 of 30
     - 18 of 20
     - ``build/m_frozen``
   * - second (``--seed 2``)
     - frozen, ``signoff/correlator.toml``
     - 30 of 30
     - 14 of 20
     - ``build/m_frozen_seed2``
   * - configured
     - release 1.4's copy, ``signoff/correlator_eco.toml``
     - 29 of 30
     - 18 of 20
     - ``build/m_eco``
   * - second (``--seed 2``)
     - release 1.4's copy, ``signoff/correlator_eco.toml``
     - 30 of 30
     - 14 of 20
     - ``build/m_eco_seed2``
   * - configured
     - release 2.0, both sign-offs of ``make signoff``
     - 29 of 30
     - 18 of 20
     - ``build/signoff/correlator``, ``build/signoff/correlator_1200``
   * - second (``--seed 2``)
     - release 2.0, ``signoff/correlator.toml``
     - 30 of 30
     - 14 of 20
     - ``build/m_seed2``
   * - configured
     - compact part (release 2.1), its sign-off
     - 29 of 30
     - 18 of 20
     - ``build/signoff/correlator_compact``
   * - second (``--seed 2``)
     - compact part, ``signoff/correlator_compact.toml``
     - 30 of 30
     - 14 of 20
     - ``build/compact/m_seed2``
   * - configured
     - compact part (release 2.2), both sign-offs of ``make signoff``
     - 29 of 30
     - 18 of 20
     - ``build/signoff/correlator_compact_1200``,
       ``build/signoff/correlator_compact``
   * - second (``--seed 2``)
     - compact part (release 2.2), ``signoff/correlator_compact_1200.toml``
     - 30 of 30
     - 14 of 20
     - ``build/compact/m_seed2_1200``
   * - configured
     - release 2.3's copy, the four sign-offs of ``make signoff``
     - 29 of 30
     - 18 of 20
     - ``build/signoff/correlator_eco``, ``build/signoff/correlator_eco_1200``,
       ``build/signoff/correlator_compact_eco``,
       ``build/signoff/correlator_compact_eco_1200``
   * - second (``--seed 2``)
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 30 of 30
     - 14 of 20
     - ``build/m_eco_seed2``
   * - configured, again for release 2.4
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 29 of 30
     - 18 of 20
     - ``build/m_eco``
   * - second (``--seed 2``), again for release 2.4
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 30 of 30
     - 14 of 20
     - ``build/m_eco_seed2``
   * - held out (``--seed 3``), run once
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 26 of 30
     - 16 of 20
     - ``build/mutants_seed3``
   * - configured, release 2.5 before the bench change
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 29 of 30
     - 18 of 20
     - ``build/mutants_before_configured``
   * - second (``--seed 2``), before
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 30 of 30
     - 14 of 20
     - ``build/mutants_before_2``
   * - third (``--seed 3``), before
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 26 of 30
     - 16 of 20
     - ``build/mutants_before_3``
   * - configured, after the bench change
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 29 of 30
     - 18 of 20
     - ``build/mutants_after_configured``
   * - second (``--seed 2``), after
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 30 of 30
     - 14 of 20
     - ``build/mutants_after_2``
   * - third (``--seed 3``), after
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 27 of 30
     - 17 of 20
     - ``build/mutants_after_3``
   * - held out (``--seed 4``), run once
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 25 of 30 (83.3%, below the 85% bar)
     - 16 of 20
     - ``build/mutants_seed4``
   * - configured, release 2.6 before the bench change
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 29 of 30
     - 18 of 20
     - ``build/before_cfg``
   * - second (``--seed 2``), before
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 30 of 30
     - 14 of 20
     - ``build/before_2``
   * - third (``--seed 3``), before
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 27 of 30
     - 17 of 20
     - ``build/before_3``
   * - fourth (``--seed 4``), before
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 25 of 30 (below the bar)
     - 16 of 20
     - ``build/before_4``
   * - configured, after the bench change
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 29 of 30
     - 18 of 20
     - ``build/mutants_after_configured``
   * - second (``--seed 2``), after
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 30 of 30
     - 14 of 20
     - ``build/mutants_after_2``
   * - third (``--seed 3``), after
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 28 of 30
     - 17 of 20
     - ``build/mutants_after_3``
   * - fourth (``--seed 4``), after
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 27 of 30
     - 17 of 20
     - ``build/mutants_after_4``
   * - held out (``--seed 5``), run once
     - release 2.3's copy, ``signoff/correlator_eco.toml``
     - 27 of 30
     - 18 of 20
     - ``build/mutants_seed5``
   * - configured, release 2.7
     - release 2.7's copy, the four sign-offs of ``make signoff``
     - 29 of 30
     - 19 of 20
     - ``build/signoff/correlator_rules*``,
       ``build/compact/signoff/correlator_compact_rules*``
   * - second (``--seed 2``), release 2.7
     - release 2.7's copy, ``signoff/correlator_rules.toml``
     - 30 of 30
     - 14 of 20
     - ``build/mutants_seed2``
   * - third (``--seed 3``), release 2.7
     - release 2.7's copy, ``signoff/correlator_rules.toml``
     - 28 of 30
     - 17 of 20
     - ``build/mutants_seed3``
   * - fourth (``--seed 4``), release 2.7
     - release 2.7's copy, ``signoff/correlator_rules.toml``
     - 27 of 30
     - 17 of 20
     - ``build/mutants_seed4``

Release 2.5's bench catches two survivors of the third draw (``--seed 3``,
held out until release 2.4): the lane 2 history bit in the ``saturate`` run
and the ring node's ``local_frame`` reset value in the ring reset run. No
draw fell, and the configured and second draws keep their survivors. The
held-out draw of release 2.5, seed 4, was fixed before any case was written
and run once after the bench, cases and activity check were committed
(283a694). Its figure over all modules, 25 of 30, is below sign-off's bar.
Four of its nine survivors are caught by the activity check, one is
equivalent in two states, one stands with its reason asserted (S7), and three
stand in tracker states that no run reaches (below). Sign-off's own mutant
check draws the configured set, which passes.

Release 2.6 fixes its held-out draw before any of its cases is written: seed
5, run once with ``signoff run signoff/correlator_eco.toml --only
bench,coverage,mutants --seed 5 --out build/mutants_seed5`` on a passing
bench, after the bench, cases and activity check of the release are
committed. Seed 4 is no longer held out. The draw ran once, at 18:38:25 UTC
after commit 90ca07a, and passed: 27 of 30 over all modules (one more set
aside) and 18 of 20 in control logic (three more proved equivalent).
Release 2.6's ``tracker_burst`` run catches the three seed 4 tracker
survivors and the third draw's tracker gate survivor, so the fourth draw
rises from 25 to 27 of 30 and 16 to 17 of 20, and the third from 27 to 28 of
30. No draw fell.

Release 2.7's RTL, release 2.3's copy with the port rules patch, draws
other mutants, since its detector, register file and ring node differ. On
it the configured draw (in CI and in both sign-offs) catches 29 of 30 and 19
of 20, with the survivors of the configured draw before it, and the second
(``--seed 2``, ``build/mutants_seed2`` in a clone at 9366a47) 30 of 30 and
14 of 20, with the second draw's six control survivors. A second draw on the
change's first RTL, whose end offset was computed in the cycle of the pass
end, left one survivor in the new code: the floor of the row range dropped
from the end offset, which is equivalent under its guard, because a pass
reaches at most 7 rows below row 0 and the lag that it writes last (15, or 7
at LAGS 12) then still maps to a row. It is listed with its edit. The second,
third and fourth draws ran again in the clean build of e4fb4c8, on the
final copy (the rows for release 2.7 above): 30 of 30 and 14 of 20, 28 of 30
and 17 of 20, 27 of 30 and 17 of 20. Each survivor of the three draws is a
row of ``tests/cases/survivors/survivors.tsv`` with the same change, so the
new RTL gave no new survivor there, and the third and fourth draws give
release 2.6's figures.

At release 2.0, with the search setup check in the RTL and the bench as
locked, both draws give the verdicts of release 1.4's copy, with the same
survivors. The compact part of release 2.1 has the same RTL and bench, and
both draws give it the same verdicts and survivors; so do both draws on the
compact part of release 2.2, the second with the bench at 0.833 ns. On the configured draw two more mutants, one in each part, were set aside by
sign-off's rule, and on the second draw one more was proved equivalent. The
copy draws the same mutants with the same verdicts as the frozen design, so
no drawn mutant lies in the change's check in ``register_file``. Seven
hand-made changes of that check (each bound moved by one, each refusal term
dropped, the write condition dropped, and BAD placed after BUSY) each fail
the copy's ``saturate`` run. Release 2.3's copy draws other mutants, since
its RTL differs, but keeps the verdicts and the survivors of the frozen
design; its two mutants in the change are caught (section Ring reset rule at
any core clock). The second draw's control logic stands at the
bar, 70%. Its six survivors and the configured draw's three are listed
below. For the reasons given there each of them leaves the ports as they
are, so no run of the bench can catch it, although sign-off proved none of
them equivalent.

Before release 1.4, in run release_1_1, on the configured draw at the RTL of
release 1.1, the bench caught 28 of 30 mutants over all modules and 18 of 20
in control logic (two more, one in each draw, were set aside by sign-off's
rule and redrawn). The clock gates changed the RTL, so the draw lands on other
places than at release 1.0: one survivor was new (``capture_write``), and the
other three lie in the same modules and logic as the three that survived
before. The bench was locked for that work, so no test was added then.

The second draw (``--seed 2``, ``signoff run --only bench,coverage,mutants
--seed 2`` at commit 0f795ad, folder ``build/gaps/signoff_mutants_seed2``)
caught 30 of 30 mutants over all modules (one more was proved equivalent) but
only 13 of 20 in control logic, 65% against the 70% that the configured draw
must reach, so that run's mutant check failed. Five of its seven survivors lie
in the same places as the release 1.0 survivors of this draw; two were new
(``scheduler`` search load, caught since release 1.4, and ``doppler_fft``
unit enable, below).

The mutant runs of 2026-12-20, at the RTL of release 1.0, used the same bench
runs. On the configured draw (``build/gaps/signoff_mutants``) the bench caught
29 of 30 mutants over all modules and 18 of 20 in control logic, one more than
before the ``collision`` run was added: that run catches a round-robin pointer
that moves only on register writes. On the second draw (``--seed 2``,
``build/gaps/signoff_mutants_seed2``) it caught 29 of 30 and 15 of 20, one
more than before: the ``collision`` run catches the inverted result stream
grant.

Survivors and the activity check
--------------------------------

The survivors leave every port as it is, and the bench may not reach inside
the design, so release 2.4 answers them with the activity check (section
Activity check) rather than with bench runs. Each survivor of the configured,
second and held-out draws is written as a source edit of release 2.3's copy in
``tests/cases/survivors``, with the row of sign-off's table that it
reproduces (``survivors.tsv``: place, change, and how the edit makes it).
Sign-off's bench passes all twelve runs on every edit
(``signoff/correlator_survivor.toml``), except on the two that release 2.5's
bench catches. ``make check-activity-survivors`` puts each through the check:
a caught survivor must fail it, or sign-off's bench, with the line below, and
a standing one must pass it. Where a standing survivor's reason is a
statement about the design's state, the check asserts that statement (S1 to
S8), and each assertion is refused on a hand-made case. Release 2.4's
held-out draw (seed 3, the third draw below) had its survivors caught or
their reasons asserted in release 2.5. Release 2.5's held-out draw (seed 4)
was written as edits after its run; S7 was added after that run to state one
of its reasons, and no bench run, case, rule, window or idle list changed.
Release 2.6's bench catches four of these rows, and its held-out draw (seed
5) was written as edits after its run, with S8 added after that run to state
one reason. From release 2.7 the edits apply to the copy with both patches,
and one row of a draw on the port rules change's first RTL joins them.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Draw
     - Place and change
     - Ending
     - Reason, for a survivor that stands
   * - configured
     - ``search_maximum.sv:147``, ``cycle_valid`` stuck at 1 in the
       ``active`` term
     - caught by A1, detector gate open outside its windows
     -
   * - configured
     - ``capture_read.sv:100``, ``next_cycle[4]`` inverted while not reading
     - caught by A3, ``u_capture.u_read.next_cycle`` changes in idle
       stretches (1.00 toggle a cycle)
     -
   * - configured
     - ``lag_array.sv:78``, ``tree_valid | total_valid`` stuck at 0 in
       ``active``
     - standing, reason asserted (S4)
     - ``window_valid`` is high for the 32 cycles of every pass, and
       ``sum_held`` covers the three cycles after it, so the gate enable is
       unchanged
   * - second
     - ``scheduler.sv:497``, entry 2 of the reading list not shifted into
       entry 1
     - standing, reason asserted (S1)
     - entry 2 is never valid, because one pass is chosen at most every 32
       cycles and makes its last capture read 33 cycles after its choice
   * - second
     - ``corner_turn.sv:114``, reset value of ``lower_write`` 1
     - caught by A2, corner-turn write in reset
     -
   * - second
     - ``result_stream.sv:51``, ``granted`` reloaded in every cycle
     - standing, reason asserted (S3)
     - a granted source is valid until its last word is taken, so the
       reloaded grant equals the held one
   * - second
     - ``tracker.sv:209``, ``step[1]`` set while the sequencer is idle
     - standing, reason asserted (S2)
     - the step holds 31, whose bit 1 is set, whenever the sequencer is idle
   * - second
     - ``bin_accumulator.sv:101``, ``read_word.valid`` loaded with 1 outside
       reset
     - caught by A1, detector gate open outside its windows
     -
   * - second
     - ``doppler_fft.sv:116``, ``active`` term stuck at 1 at k = 8
     - caught by A1, Doppler FFT gate open outside its window
     -
   * - third
     - ``search_maximum.sv:100``, bit 0 of the running maximum stuck at 0 in
       the compare
     - standing, equivalent under its guard
     - the compare is used only when the magnitudes differ, and for any
       magnitude other than an odd running maximum M, greater than M - 1 is
       greater than M
   * - third
     - ``bin_accumulator.sv:54``, bit 13 of lane 2's history stuck at 0
     - caught by the bench, ``saturate`` run (row 24 reads 8,176 for 8,192)
     -
   * - third
     - ``corner_turn.sv:114``, value after ``if (rst)`` of ``lower_write``
       stuck at 1
     - caught by A2, corner-turn write in reset
     -
   * - third
     - ``correlator.sv:439``, ``burst_skipped[3]`` inverted in the tracker
       gate's enable
     - caught by the bench from release 2.6, ``tracker_burst`` run (a lost
       skip of beam 3 moves the run until beam 2's coast assertion fails);
       A1 catches it as well
     -
   * - third
     - ``detector.sv:308``, ``tag[8].valid`` inverted in ``active``
     - caught by A1, detector gate open outside its windows
     -
   * - third
     - ``ring_node.sv:84``, reset value of ``local_frame`` 1
     - caught by the bench, ring reset run (a frame begun in the reset
       applied and answered)
     -
   * - third
     - ``tracker.sv:137``, ``write_data`` loaded in every tracker clock
     - standing, reason asserted (S5)
     - every value that a beam register takes is the one posted at the last
       ``beam_write_valid``, so the extra loads repeat it
   * - third
     - ``tracker.sv:228``, ``late_i`` loaded in every tracker clock
     - standing, reason asserted (S6)
     - the value read at step 0 of a job, and used at step 3, is the one
       loaded at that job's start
   * - held out
     - ``capture_write.sv:70``, reset of ``in_valid`` lost
     - standing, equivalent in two states; the check's four-state runs are
       unknown from 14.5 ns (``s_axis_tready``)
     - in reset ``accept`` and ``hold`` are low, so ``in_valid`` loads 0
       within two cycles; the four-state runs keep it unknown through
       ``in_beam``, which has no reset
   * - held out
     - ``bin_accumulator.sv:101``, ``sum_word.valid`` (``wait_word`` bit 14)
       loaded with 1 outside reset
     - caught by A1, detector gate open outside its windows
     -
   * - held out
     - ``capture.sv:114``, bank compare stuck at 1 in the pop enable
     - caught by A1, capture bank read gate open outside its window
     -
   * - held out
     - ``tracker.sv:109``, ``track_enable[3]`` stuck at 1 in
       ``expect_measure``
     - caught by the bench from release 2.6, ``tracker_burst`` run (beam
       3's BEAM_DELAY read during its search, 16 errors)
     -
   * - held out
     - ``tracker.sv:105``, ``job_start`` inverted in ``epl_full``
     - caught by the bench from release 2.6, ``tracker_burst`` run (beam
       0's measurement lost while it waits, then beam 2's coast assertion)
     -
   * - held out
     - ``correlator.sv:439``, ``tracker_active`` stuck at 1 in the tracker
       gate's enable
     - caught by A1, tracker gate open outside its windows
     -
   * - held out
     - ``tracker.sv:383``, ``STEP_TAKE_P`` match inverted in ``delay_rate``
     - standing, reason asserted (S7)
     - ``delay_rate`` is read only at step 8, where it holds BEAM_DELAY +
       BEAM_RATE of its beam either way
   * - held out
     - ``tracker.sv:116``, bit 1 of the coast count's decrement stuck at 0
     - caught by the bench from release 2.6, ``tracker_burst`` run (ring
       entry 180, BEAM_DELAY of beam 0 after two owed coasts)
     -
   * - held out
     - ``corner_turn.sv:113``, ``upper_write`` stuck at 1
     - caught by A1, corner turn upper write gate open outside its window
       (A2 fails too)
     -
   * - held out (seed 5)
     - ``detector.sv:79``, ``tag[6].valid`` stuck at 1
     - caught by A1, detector gate open outside its windows
     -
   * - held out (seed 5)
     - ``clock_gate.sv:13``, ``force_on`` of the peak list's entry gate
       stuck at 0
     - standing, equivalent under its guard
     - the entries are cleared by every accepted SEARCH_START before a pass
       inserts or a record reads them, so their value after reset is never
       used
   * - held out (seed 5)
     - ``register_file.sv:312``, bit 0 of ``commit_beam`` stuck at 0
     - standing, not asserted
     - no run commits a replica for beam 1 or 3, so a commit is never
       turned to beam 0 or 2; this is a gap of the bench, not a statement
       of the design
   * - held out (seed 5)
     - ``scheduler.sv:497``, the shift of entry 2 into entry 1 taken in
       every cycle without a read done
     - standing, reason asserted (S8)
     - entry 1 is valid only in the cycle with ``pass_start`` after it was
       loaded, and the shift happens only in other cycles
   * - held out (seed 5)
     - ``result_stream.sv:81``, reset value of ``peak_list_done`` 1
     - caught by the bench, the scheduler's assertion that a peak list ends
       only a draining search fails in every run
     - sign-off's mutant runs use a model without the RTL's assertions, so
       there it survived
   * - second, on the port rules change's first RTL
     - ``detector.sv:235``, ``row >= 9'sd0`` dropped from the end offset
     - standing, equivalent under its guard
     - a confirmation pass's row offset is at least -7, so its last written
       lag (15, or 7 at LAGS 12) maps to a row either way

Of the nine survivors of the configured and second draws, five are caught
(three by A1, one by A2, one by A3) and four stand with their reasons
asserted. Of the third draw's eight, two are caught by release 2.5's bench,
three by the check, two stand with their reasons asserted and one is
equivalent under its guard. Of the held-out seed 4 draw's nine, four are
caught by the check, one stands with its reason asserted, one is equivalent
in two states, and three stood in tracker states that no run of the bench
reached until release 2.6, whose ``tracker_burst`` run catches them. Of the
seed 5 draw's five, one is caught by the check, one by the bench's scheduler
assertion, one is equivalent under its guard, one stands with its reason
asserted (S8), and one stands because no run commits a replica for beam 1 or
3. The check catches clock gates and
memory enables that work outside their windows, and registers that change in
idle. It does not see extra loads of a value that does not change, which are
asserted as statements instead. Sign-off's mutant figures of the configured
and second draws are unchanged, and their survivors stay survivors there.
