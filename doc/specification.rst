=========================================
Sync correlator and beam tracker
=========================================

Design
======

``correlator`` is the sync correlator and beam tracker of the positioning
chip, built as one flat hard macro in the ASAP7 PDK. One layout serves two
grades of core clock, 1.2 GHz and the mission's 1.0 GHz.
It captures 4-bit I/Q samples of up to four beams after the front-end has
removed each beam's predicted Doppler, correlates each capture window with
PSS and SSS replicas, turns the correlations of each lag into Doppler bins,
integrates bin magnitudes over bursts, keeps peak lists, and tracks the timing
and carrier of every tracked beam once per synchronization burst. Results
leave on an AXI4-Stream master to the positioning engine. A daisy-chained
register ring on its own 100 MHz clock carries setup, loop gains and replica
loads. The ports, result records and registers are specified in Correlator
interface. The targets are those of Emmental-CORR requirements.

Data flows from west to east. Samples enter on the west edge, pass through
the capture banks and the correlator array, the corner turn, the Doppler FFT
and the detector, and results leave on the east edge. The register ring
enters and leaves on the north edge.

The build parameter ``LAGS`` sets the lags formed per pass. It is 16 by
default (the project define ``CORRELATOR_LAGS`` in ``rtl/correlator_pkg.sv``)
and 12 is the only other value accepted. Elaboration fails for any other
value, because the pass needs ``LAGS + 15 + (L0 mod 8)`` samples from a
32-sample window for every valid lag base ``L0`` (16 + 15 + 0 and 12 + 15 + 4
both fit, while LAGS 14 at lag base 14 would need 35).

Units
-----

The estimates made before synthesis stand beside the counts of the first
synthesis of the whole top (run placed_first in runs/). Later counts are
recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 18 50 14 18

   * - Unit
     - Function
     - Estimated cells
     - First synthesis
   * - ``capture``
     - AXI input, burst counters and window placement per beam, sample
       realignment, bank write queue, pass read addressing, replica store
       port, window register (one copy per half of the array)
     - 3,500
     - 6,461
   * - ``lag_array``
     - LAGS lag slices of 16 complex sign products, adder trees, 64-sample
       accumulators
     - 16,000
     - 13,146
   * - ``corner_turn``
     - sub-block holding register, ping-pong addressing of the two 64x64
       memories
     - 2,000
     - 1,529
   * - ``doppler_fft``
     - four streaming radix-2 8-point FFT datapaths
     - 5,000
     - 5,652
   * - ``detector``
     - magnitude, noncoherent read-modify-write, pass maxima, peak list,
       early/prompt/late hand-off
     - 6,000
     - 7,233
   * - ``tracker``
     - discriminators, carrier and delay loops, NCOs, next window start
     - 8,000
     - 6,011
   * - ``scheduler``
     - pass queue, priorities, window locks, result credit, pass
       descriptors, cycle counter
     - 2,500
     - 1,477
   * - ``result_stream``
     - record formatting, 32-word result FIFO, AXI master
     - 3,000
     - 7,680 (FIFO 6,402)
   * - ``ring_node``, ``register_file``
     - ring framing, clock-domain handshake, registers
     - 3,000
     - 502 and 1,040
   * - top level
     - cells outside the units
     -
     - 797
   * - total
     -
     - about 49,000
     - 51,572

The result FIFO (32 words of 65 bits) is built from flops.

A pass is one replica, LAGS lags, 8 Doppler bins and 512 samples, and takes
32 cycles. The scheduler sends a pass descriptor (kind, beam, replica slot,
lag base, candidate cell, fresh flag, row offset, replica index, last-pass
flag, start cycle) with a one-cycle ``pass_start`` pulse. Pass cycle 0, the
first capture read, is the cycle after the pulse, and the descriptor's start
cycle is the cycle counter in pass cycle 0. Every later unit works from the
descriptor that travels with its data.

There are three kinds of pass:

* A search pass correlates one PSS replica over LAGS lags of a complete window
  and reports its largest magnitude. A search is R x P passes and ends with a
  peak list record.
* A confirmation pass integrates the bins of one of two candidate cells over
  bursts.
* A tracking pass takes the early, prompt and late correlations of a tracked
  beam at 0 Hz and hands them to the tracker.

Data path
=========

Capture window
--------------

Each beam b has a 20-bit sample counter n that counts samples since the
beam's last accepted burst start (sample 0 of the burst-start word is n = 0)
and saturates at 2^20 - 1. At each accepted burst start the active window
start W_b (20 bits) is latched from the beam's next window start, which the
tracker or a BEAM_DELAY write sets. The window is 2,048 samples, and window
sample i is burst sample W_b + i. A window with W_b above 2^20 - 2,048 never
completes, because its last sample lies beyond the counter's range.

Window word j (0 to 255) holds window samples 8j to 8j + 7, sample 8j + k in
bits 8k + 7 to 8k, with I in the low nibble and Q in the high nibble. The
write path realigns the beam's input words by W_b mod 8 samples, using the
beam's previous input word, so the window starts exactly at the predicted
sample. Word j of beam b is stored in capture bank j mod 4 at address
{b, j div 4}.

Each beam's window is EMPTY after reset, FILLING from an accepted burst start
until complete, and COMPLETE once word 255 has been queued for writing. The
``window_complete`` pulse of the beam is given in that cycle. A burst start
while FILLING restarts the fill. A burst start is decided in the cycle after it is
accepted, and is skipped if its beam is locked in that cycle. A beam stays
locked through pass cycle 31 of its last pass, and STATUS bits 7:4 clear in
pass cycle 32. A skip decided in the cycle in which a header of the beam is
written is reported in that header. A burst start while the beam is locked
(section Scheduler) is skipped: nothing of that burst is stored, the window
stays COMPLETE with its old contents, the skip is reported in the beam's next
record, and the tracker runs a coast step for the beam if its tracking is
enabled. A FILLING beam is never locked, so a burst start is never skipped
on it. Words of a beam that is EMPTY or COMPLETE, or that lie before the
window, are accepted and dropped.

A burst-start word that reaches the write path in the cycle in which its own
beam's window completes waits there for one cycle, so that it sees the lock
that the completion raises. ``s_axis_tready`` is low in that cycle (Correlator
interface, section Sample input).

Capture banks and window register
---------------------------------

In pass cycle c the array takes window samples L0 + 16c to L0 + 16c + 31,
that is window words L0/8 + 2c to L0/8 + 2c + 3 (with L0 mod 8 = 4 at LAGS
12, L0/8 is rounded down). The window register keeps its upper two words, so
pass cycle 0 reads all four banks and every later cycle reads only the two
new words. The two banks read in cycle c and in cycle c + 1 are complementary
pairs, so after pass cycle 0 a bank is never busy in two consecutive cycles of
a pass. Read data is registered beside each bank and rotated by whole words
(a 4:1 selection) into the window register. A half-word shift for lag bases
with L0 mod 8 = 4 is fixed for the pass and is applied after the window
register.

A bank is marked busy in each cycle in which a pass reads it. Capture writes
pass through a four-word queue and are written in order, the head word in the
first cycle in which its bank is not busy. A bank can be busy in at most three
consecutive cycles (cycle 31 of one pass and cycles 0 and 1 of the next), so a
queued word waits at most three cycles and the queue drains four words within
12 cycles. The array is never stalled by capture. With all four beams at
7.68 Msps, a word arrives every 260 cycles on average.

Replica store
-------------

The replica store has eight slots of 32 words. Word w of slot s lies at
address {s, w} and holds chips 16w to 16w + 15. Bit i is the sign of I of
chip 16w + i and bit 16 + i the sign of Q, where 0 means +1 and 1 means -1.
After reset the PSS replicas are expected in slots 0 to 2, the SSS slot
pointer of beam b is 3 + b, and the spare slot pointer is 7. Pass cycle c
reads word c of the pass's slot.

A replica word from the ring is held in a pending register and written in the
first cycle, from two cycles after its REPLICA_DATA's apply cycle, in which no
pass is in pass cycles 0 to 31 (a ``pass_start`` cycle is free). Back-to-back passes read the
store in every cycle, so the pending word waits for the first gap between
passes. A commit swaps a beam's SSS slot pointer with the spare pointer. It is
held until no word is pending and then takes effect at the first pass
boundary, which is a cycle in which a pass is chosen (section Scheduler) or a
cycle with no pass running. A pass chosen in the swap cycle already uses the
new pointers. The visible rules are given in Correlator interface, section
Requests that meet.

Products and sub-block sums
---------------------------

A pass with replica slot s and lag base L0 covers lags l = 0 to LAGS - 1.
With window samples x[i] = xi + j xq (4-bit signed each) and chip k
(k = 0 to 511) with signs ci[k] and cq[k] in {+1, -1}::

   S_l[m] = sum over k = 64m .. 64m + 63 of x[L0 + l + k] * conj(c[k]),   m = 0 .. 7
   x * conj(c) = (xi*ci + xq*cq) + j (xq*ci - xi*cq)

The window register holds each sample as s = xi + xq and d = xq - xi (5 bits
each). Each part of a product is then s or d, chosen by whether the chip's two
signs differ, and negated or not, so no multiplier is needed. A negation is a
one's complement, and the missing ones are added as a count of the negated
terms, formed once for all lags. Pass cycle c covers chips 16c to 16c + 15, so
each lag slice adds 16 complex products per cycle through a two-stage adder
tree, and its accumulator completes one sub-block sum every four cycles. Each
S_l[m] is exact in 12-bit signed I and Q (range -1,024 to 1,024).

Valid lag bases are L0 mod 8 = 0 at LAGS 16 (L0 mod 16 = 0 for search
passes) and L0 mod 4 = 0 at LAGS 12, with L0 + LAGS - 1 + 511 <= 2,047.

Corner turn
-----------

The corner turn writes the sums of one sub-block two lags (48 bits) per word
and one word per memory per cycle, pair 0 straight from the accumulators and
pairs 1 to 3 from a holding register. Memory 0 takes lags 0 to 7 and memory 1
takes lags 8 to 15. A word holds lag 2p in bits 23:0 and lag 2p + 1 in bits
47:24, each as {Q[11:0], I[11:0]}, and a 2-bit pass tag in bits 49:48. The
word address is {half, m, p}, where m is the sub-block, p (0 to 3) the lag
pair, and half the parity of the pass number since reset. At LAGS 12 memory 1
holds only pairs 0 and 1.

The FFT side reads one word of each memory per cycle, pair 0 sub-blocks 0 to
7, then pair 1, and so on, feeding four FFT lanes: lane 0 takes lag 2p, lane 1
lag 2p + 1, lane 2 lag 8 + 2p and lane 3 lag 9 + 2p. The reads of a pass are
timed from that pass's own writes and never from the pass boundary. The write
strobe of pair 0, sub-block 5 is registered twice to start them, so the first
read (pair 0, sub-block 0) reaches the memory two cycles after that write and
six cycles before the write of pair 0, sub-block 7. That word is then read
exactly one cycle after it is written. Pipeline stages added upstream move the
reads with the writes. An assertion checks the pass tag of every word read.

Doppler FFT
-----------

For each lag, x[n] = S_l[n] (n = 0 to 7) goes through an 8-point radix-2
decimation-in-frequency FFT with full growth (12, 13, 14 and 15 bits) and
this exact arithmetic::

   R(v) = floor((v*181 + 128) / 256)                    181/256, rounded half up

   stage 1, n = 0 .. 3:  u[n] = x[n] + x[n+4],  d[n] = x[n] - x[n+4]
       v[0] = d[0]
       v[1] = R(d1.re + d1.im) + j R(d1.im - d1.re)      times (1 - j)/sqrt(2)
       v[2] = d2.im - j d2.re                            times -j
       v[3] = R(d3.im - d3.re) + j R(-d3.re - d3.im)     times (-1 - j)/sqrt(2)

   stage 2, n = 0, 1:    p[n]  = u[n] + u[n+2],  q[n]  = u[n] - u[n+2],  then q[1]  *= -j
                         p'[n] = v[n] + v[n+2],  q'[n] = v[n] - v[n+2],  then q'[1] *= -j
       a * (-j) = a.im - j a.re

   stage 3:  X0 = p0 + p1    X4 = p0 - p1    X2 = q0 + q1    X6 = q0 - q1
             X1 = p'0 + p'1  X5 = p'0 - p'1  X3 = q'0 + q'1  X7 = q'0 - q'1

FFT output X_k is bin b = (k + 4) mod 8, at (b - 4) x 15 kHz, so bin 0 is
-60 kHz, bin 4 is 0 Hz and bin 7 is +45 kHz. Outputs are 15-bit signed. An
input beyond -1,024 to 1,024 would wrap, but the sums cannot reach it. Each
lane is a single-path delay-feedback pipeline (delay lines of 4, 2 and 1
cycles and one register stage per butterfly stage), so a lag's outputs leave
in the order X0, X4, X2, X6, X1, X5, X3, X7.

Magnitude and detector
----------------------

The magnitude is ``mag = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)``, unsigned and
truncated. It fits 15 bits and is carried as 16.

Search pass. The pass maximum is the largest magnitude over its LAGS x 8
(lag, bin) cells. Ties go to the smaller lag, then the smaller bin. Its lag is
reported as L0 + l. The peak list keeps the 8 largest pass maxima of the
search in descending magnitude, and a maximum equal to one already listed goes
after it. The list is cleared when a search is accepted and is written as a
record after the last pass of the search. The record's first slot is the slot
of that last pass less its replica index.

Confirmation pass. Candidate cell n (0 or 1) has a reference delay D and a
follow bit. When the window of the cell's beam completes and the cell is
enabled, its offset in the window is d = D - W_b (signed) with follow 0, and
d = D with follow 1. If d < 0 or (d & ~7) > 1,440, no pass is queued and the
cell's out-of-window status bit is set until passes are next queued.
Otherwise NC passes are queued (NC = 5 at LAGS 16, 6 at LAGS 12). Pass i (0
to NC - 1) has lag base (d & ~7) + LAGS x i, and its lag l updates bin row
``row = LAGS*i + l - (d & 7)``, which is window sample d + row. Only rows 0
to 63 are read and written. The NC passes span 80 lags at LAGS 16 and 72 at
LAGS 12, which covers the 64 rows plus an offset of up to 7. At LAGS 16 with
d & 7 = 0 the fifth pass writes no row.

With follow 0, D counts samples from burst start, and row r holds delay
D + r from burst start wherever the tracker has moved the window. This suits
a candidate at a steady delay from burst start, such as a cell of another
satellite. With follow 1, D counts samples from the window start, so the rows
move with the window. A candidate that drifts with the tracked cell then
stays in its row from burst to burst.

Each bin is 16-bit unsigned and is updated as ``bin = min(65535, bin + mag)``,
except in the first burst after a CELL_SETUP write of the cell (the cell is
fresh), when ``bin = mag``. The fresh flag is taken into the descriptors when
the passes are queued. The flag stays set through bursts in which the cell is
out of the window, until the cell's passes are queued. The bins of cell n live in bin memory n at word address
{row[5:0], half}, where half 0 holds bins 0 to 3 and half 1 bins 4 to 7, bin
4 x half + i in bits 16i + 15 to 16i. Bins are kept across bursts and resets.
The pass reports its largest updated bin (ties go to the smaller row, then the
smaller bin).

The four lanes carry four lags, so one output cycle touches four words of
the cell's memory, while the memory takes one read and one write per cycle.
Each lane therefore keeps a short history of its magnitudes, and the eight
words of a lag group (two halves of four lags) go out in eight consecutive
cycles. Lane 0 writes as soon as its last bin is known and each further lane
two cycles later. Every old word is read ahead of its write.

Tracking pass. The pass uses the beam's SSS slot, lag base 1,512, and bin 4 of
pass lags 5, 6 and 7 as early E, prompt P and late L (15-bit complex). The
window is placed with the tracked SSS at window sample 1,518, so the prompt is
pass lag 6. The PSS of the tracked cell then lies at about window sample 422
(1,096 samples before its SSS), and a handover search over lags 0 to 1,535
sees cells from about 422 samples before the tracked one to 1,113 after it.
E, P and L go to the beam's own holding register in the tracker. A tracking
pass of a beam is started only when that register is free.

Full scale
----------

A product part is xi*ci + xq*cq or xq*ci - xi*cq, so ``|I| + |Q|`` of a product
is ``2 max(|xi|, |xq|)``. It is at most 16, and a part reaches 16 only at
x = -8 - 8j, where the chip pair sets the product to 16, -16, 16j or -16j
((-1, -1), (1, 1), (-1, 1) and (1, -1)). A sub-block sum therefore has
``|I| + |Q| <= 1,024``, with 1,024 in one part only when all 64 products take the
same one of those values.

The even outputs combine the sums with factors of 1, -1, j and -j, which keep
``|I| + |Q|``, so an even output has ``|I| + |Q| <= 8,192``. The magnitude never
exceeds ``|I| + |Q|``, so it is at most 8,192 at bins 0, 2, 4 and 6. The odd
outputs turn four of the sums by 45 degrees, and there the magnitude reaches
8,440 (I = 6,992, Q = 2,896). The magnitude is a convex function of the sums,
which lie in a convex set whose corners take one of the four full-scale
values per sub-block, so the largest values are found among the 65,536
corners, enumerated with the rounding of R. At a corner every twiddle input
is 0 or a multiple of 2,048, which R maps exactly (2,048 to 1,448).

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Quantity
     - Largest
     - Input that reaches it
   * - product part
     - 16
     - x = -8 - 8j
   * - sub-block sum part
     - 1,024
     - 64 samples of -8 - 8j against one chip pair
   * - FFT output part, bin 4
     - 8,192
     - 512 samples of -8 - 8j against one chip pair
   * - FFT output part, bin 0
     - 8,192
     - the same samples, the chip pair alternating by sub-block between
       (-1, -1) and (1, 1)
   * - magnitude, bins 0, 2, 4, 6
     - 8,192
     - as the FFT output
   * - magnitude, bins 1, 3, 5, 7
     - 8,440
     - the same samples, with products of 16, 16, 16j, 16j, -16, -16, -16j,
       -16j by sub-block (bin 5)

Bit 14 of a magnitude is never set, and bit 13 only from 8,192 up. Every other
bit of an FFT output, a magnitude or a bin accumulator history lane can be
set, and an FFT output of -8,192 sets bits 13 and 14. A bin that adds 8,192
to 57,344 or more stops at 65,535.

Tracker
-------

The tracker serves the holding registers in round-robin order, lowest beam
first, one step at a time with one shared multiplier. Every step is
32-bit wrap-around::

   e_c    = (P.I >= 0) ? P.Q : -P.Q                  16-bit signed
   e_d    = mag(L) - mag(E)                          16-bit signed
   freq  <= freq + e_c * KF
   phase <= phase + freq_new + e_c * KP
   delay <= delay + rate_b + e_d * KD
   next window start = (delay[31:12] >= 1518) ? delay[31:12] - 1518 : 0

freq_new is the frequency word just updated. KP, KF and KD are 16-bit
unsigned. A product of a 16-bit signed error and a
16-bit unsigned gain lies between -2,147,450,880 and 2,147,385,345, so it is
exact in 32-bit signed. The delay NCO is in units of 1/4,096 sample, and its
integer part is the SSS offset from burst start. rate_b is the beam's 32-bit
signed delay rate per burst. The next window start takes effect at the
beam's next accepted burst start. A measurement step can start in the cycle
of ``epl_valid``. A step that starts in cycle t writes its update in cycle
t + 18, the cycle that the update record carries. The next step can start in
the last cycle of a coast step, or in the cycle after the last word of an
update record has been written into the result FIFO. A step uses KP, KF and
KD as they are in the cycle in which it starts.

A skipped burst of a tracked beam runs a coast step, the same step with
e_c = e_d = 0, so the window prediction and the carrier phase stay in step
with the bursts. A coast step writes no record. For each beam a measurement
goes before a coast, and a coast waits while a measurement of the beam is
still expected, so the steps of a beam follow the order of its bursts. A
window of the beam that completes while coasts of earlier bursts are still
owed is placed without them, and its measurement step runs first. At 7.68
Msps per beam a window takes far longer to fill than owed coasts take to run,
so this needs a faster sample input.

A measurement is expected from a window completion with the beam's
TRACK_ENABLE bit set until the tracking pass delivers its early, prompt and
late values to the beam's holding register. Each beam counts the coasts that
it owes. A skip counts one when the beam's TRACK_ENABLE bit is set at the
skip, and none when it is clear. An owed coast runs once the sequencer is
free, unless a measurement of the beam is expected. In that case the beam's
steps run in burst order once the measurement has arrived: the measurement
first, then each owed coast, one step at a time. Steps of other beams may run
between them in round-robin order.

Coasts build up only while a tracked beam's tracking pass waits for result
credit, which keeps the beam locked, so every burst start on it is skipped
while its measurement is still expected. A search or confirmation pass that
locks a beam queues no measurement, and each coast then runs at once. The
count holds 15. A skip that finds 15 coasts owed is not counted: that burst
is never stepped, so the window prediction falls behind by BEAM_RATE and the
carrier phase by BEAM_FREQ for it, and the RTL's assertion fails a
simulation. The host must keep the result stream from being stalled across
more than 15 burst starts of a tracked beam whose tracking pass waits for
credit (Correlator interface, section Result output).

TRACK_ENABLE is read at two events only. A window completion with the bit set
queues the tracking pass and expects its measurement, and a skip with the bit
set owes a coast. Setting the bit therefore leaves a window that completed
untracked without an expected measurement, so a coast owed after the bit is
set runs at once, and the beam's first update record comes from its next
window. Clearing the bit cancels nothing. A queued tracking pass runs, its
measurement is applied and its records are sent, and coasts already owed run
after that measurement. Skips while the bit is clear owe no coast.

A measurement waits in its beam's holding register until its step starts. The
sequencer starts a step only when it is idle and the result stream has taken
the last word of the previous update record. A measurement that arrives while
another beam's coast or measurement step runs therefore keeps its values until
its own step starts, and so does one held while that step's update record
waits for the grant behind a pass record. No measurement arrives during such
a wait. An update record waits only behind a pass record that is already
being sent, from pass cycle 88 of its pass, and measurements come in pass
cycle 87 of a tracking pass. The pass's own measurement therefore comes
before its record, and a later pass's measurement, 32 or more cycles later,
after the record has been sent. The register
is not written again before its step starts, because the beam's next
tracking pass waits for the register to be free (section Scheduler).

Scheduler
=========

Tracking passes go first, then confirmation passes, then search passes. One
pass starts at most every 32 cycles, and back-to-back passes start exactly 32
cycles apart. A pass starts when work is queued and the result credit covers
its record words. A tracking pass also needs its beam's holding register free.
A pass is chosen in the cycle before its ``pass_start``. Work queued in cycle
C is chosen in C + 1 at the earliest, so its pass cycle 0 is C + 3.

The priority is strict. If the highest-priority pass that is ready lacks
credit, no pass starts. Among tracking passes the lowest beam goes first, and
a beam whose holding register is full is passed over without holding back the
others. The passes of cell 0 go before those of cell 1.

Work is queued when a beam's window completes. A tracking pass is queued if
TRACK_ENABLE has the beam set, and the confirmation passes of every enabled
cell on the beam are queued. A search is queued when its SEARCH_START write
has been accepted and the beam's window is COMPLETE, at once if it already
is. Search passes are replica-major: replica r (0 to R - 1) uses slot s0 + r
with lag bases 0, LAGS, up to (P - 1) x LAGS. From release 1.4, a
SEARCH_START whose setup would take a lag base past 1,536 or a slot past 7
(P' x LAGS > 1,536 or s0 + R' > 8, with P' = max(P, 1) and R' = max(R, 1)) is
refused and queues nothing (Correlator interface, section Registers).

A beam is locked while any queued or running work on it has not made its last
capture read. A search locks its beam from being queued to the last capture
read of its last pass. The lock is raised in the cycle that queues the work,
which is also the cycle of ``window_complete``. A burst start on a locked beam
is skipped (section Capture window), so a pass never reads a window that
capture is rewriting.

Every queued word of a complete window is written before any pass reads it.
Words 252 to 255 are the only ones that can still be queued when the window
completes, the queue drains within 12 cycles, and the earliest read of word
252 is pass cycle 30 of a tracking pass started after the window completed.

The cycle counter is 32-bit and free-running. It reads 0 in the first cycle
after the synchronized core reset ends.

Result credit
-------------

The result FIFO holds 32 words and the credit starts at 32. The credit for a
pass's record words is taken when the pass starts and returned one word at a
time as words leave ``m_axis``, because the records of a pass are written
after its last bin write, when later passes have already started. The
return strobe is registered, so a word that leaves ``m_axis`` in cycle t
returns its credit to a pass chosen in cycle t + 2 or later.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Pass
     - Record words
   * - search pass
     - 2
   * - last pass of a search (pass record and peak list)
     - 11
   * - confirmation pass
     - 2
   * - tracking pass (pass record 5, tracker update 4)
     - 9

Three tracking passes back to back reserve 27 of the 32 words, so a fourth
tracking pass behind them waits until words of the first have left
``m_axis``, and so does the last pass of a search (11 words). Because every
word is reserved before its pass starts, the FIFO never overflows and the
detector and tracker never wait for room. With ``m_axis_tready`` low, passes
stop starting once the credit runs out and no record is lost.

Pass latency
============

The pass latency runs from pass cycle 0 to the pass's last bin write and must
not exceed 90 cycles, because the tracker time-stamps by cycle count. For a
confirmation pass the last bin write is the write of the last word of its last
valid lane that maps to a row of 0 to 63. For search and tracking passes it is the cycle in which the
magnitude of the pass's last FFT output is registered. The schedule at LAGS
16, in cycles after pass cycle 0, is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycle
   * - capture read of chunk c at the bank pins (two new words, all four in
       cycle 0)
     - c, ``pass_reads_done`` at 31
   * - read data registered beside the banks
     - c + 2
   * - window register holds chunk c (chunk 0 at 3)
     - c + 3
   * - adder tree stages hold chunk c
     - c + 4 and c + 5
   * - accumulators hold chunk c (sub-block m complete at 4m + 9, the first
       at 9)
     - c + 6, chunk 31 (sub-block 7) at 37
   * - corner-turn write of pair p, sub-block m
     - 4m + 10 + p, 10 to 41, pair 0 of sub-block 7 at 38
   * - corner-turn read of pair p, sub-block m at the memory
     - 32 + 8p + m, 32 to 63, pair 0 of sub-block 7 at 39
   * - FFT lane inputs (``ft_first`` at 34)
     - 34 to 65
   * - FFT outputs (delay lines 7, stages 3)
     - 44 to 75
   * - bin writes (confirmation passes)
     - 52 to 83
   * - magnitude of the last output registered (search and tracking passes
       end here)
     - 77
   * - early, prompt and late to the tracker (``epl_valid``)
     - 87
   * - first record word written into the result FIFO (on ``m_axis``
       three cycles later with the port idle and ready)
     - 88

A confirmation pass ends at 83 at the latest, which leaves 7 cycles below the
bound, and a search or tracking pass ends at 77. At LAGS 12 the last pair
carries only lanes 0 and 1, so a confirmation pass ends at 79 at the latest.
Bin write s of a pass (0 to 31) is in pass cycle 52 + s, and lane l of pair p
writes its last word in slot 8p + 2l + 1. A pass whose top lags fall beyond
row 63 therefore ends earlier: at LAGS 16 with d & 7 = 1 the fifth pass
writes only lag 0 and ends at 53. A pass that writes no row (LAGS 16,
d & 7 = 0, its fifth pass) reports 83. The latency does not change
with capture traffic, because capture never stalls the array. The figure that
the workload run measures is recorded in runs/.

Throughput and handover
=======================

A pass starts every 32 cycles while work is queued and credit is available.
The pass rate is limited by the array, which takes a full window in every
cycle, and by nothing else.

A handover search covers three PSS replicas over 1,536 lags of one capture,
which is 3 x 1,536 / 16 = 288 passes at LAGS 16 (SEARCH_SETUP with
R = 3 and P = 96). With the four tracking passes of a burst that is 292
passes, the last of which starts 291 x 32 = 9,312 cycles after the first.
Its record reaches the result stream in pass cycle 88 (section Pass latency),
and the 9 words of the peak list follow its 2 words, so the handover ends
about 9,412 cycles after the first pass starts, 588 cycles inside the 10,000
cycle bound. The count runs from the accept cycle of the SEARCH_START write to
the last word of the peak list on ``m_axis``, with capture running on all four
beams and ``m_axis_tready`` high. A search accepted before its window
completes adds that wait, as in the workload run, whose figure is recorded in
runs/.

At LAGS 12 a search needs 3 x 1,536 / 12 = 384 passes (P = 128), so the
handover takes 388 passes and ends about 387 x 32 + 100 = 12,484 cycles after
the first pass starts, against a bound of 10,000 x 16 / 12 = 13,333.

Memories
========

Every memory sits behind a wrapper with its own behavioural model, because
the kit's models are wrong or missing. The macros have typical-only views, so
timing carries a 10% derate on them and every figure that rests on them is an
estimate. All macro pins lie on one edge on M4 (the west edge when placed R0).

.. list-table::
   :header-rows: 1
   :widths: 6 20 14 14 18 14 14

   * - Count
     - Macro
     - Size (um)
     - Words x bits
     - Use
     - Accesses per cycle
     - Power for IR
   * - 4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 256 x 64
     - capture banks 0 to 3
     - 1 read or write
     - 4 mW each
   * - 1
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 256 x 32
     - replica store
     - 1 read or write
     - 2 mW
   * - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 64 x 64
     - corner turn, lags 0 to 7 and 8 to 15
     - 1 read and 1 write
     - 3 mW each
   * - 2
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 128 x 64
     - noncoherent bins of cells 0 and 1
     - 1 read and 1 write
     - 3 mW each

The single-port memories never see a read and a write in one cycle. A capture
write waits for a cycle in which its bank is not read, and a replica word is
written only in a cycle without a pass read.

The two-port memories never see a read and a write of one address in one
cycle, for these reasons:

* Corner turn. Within a pass, word (p, m) is written at 4m + 10 + p and read
  at 32 + 8p + m, at least one cycle later (p = 0, m = 7). The next pass
  writes the other half. The pass after that writes the same word at
  64 + 4m + 10 + p, at least 21 cycles after this pass read it (p = 3,
  m = 0). Every read therefore returns the word of the current pass, and the
  margins hold whatever stages are added upstream, because the reads are timed
  from the writes.
* Bin memories. Within one burst the passes of a cell use disjoint rows, and
  each word of a row is read once, ahead of its single write. The next
  burst's passes on the cell can start only after the window has refilled,
  which takes at least 256 cycles after the beam unlocks, while the last bin
  write of a pass comes 52 cycles after its last capture read.

Clocks, resets and modes
========================

``clk`` clocks everything but the ring node. ``ring_clk`` clocks the ring
node and its side of the register handshake. The two clocks are asynchronous.
Register accesses cross as a four-phase level handshake with the address,
data and status held stable while the request or acknowledge is high (a
qualified crossing through two-flop ``sync_cell`` synchronizers). Each
crossing has a ``set_max_delay`` of 1 ns with the hold check cut, and so do
the asynchronous reset inputs. No other clock is created in either mode.

The ring node's inputs and outputs are registered. A frame ends at its
seventh strobed byte only when ``ring_in_strobe`` is low in the cycle after
it, so a longer strobe run is no frame. A response and a request
for this node both carry hop 0, and only bit 7 of the command byte tells them
apart. The node therefore decides on byte 0 while it sits in the input
register and byte 1 is on ``ring_in_data``. Forwarding delays every byte by
two ``ring_clk`` cycles, and no path runs from port to port.

Each reset is synchronized in its own domain by ``reset_sync`` (two flops)
and used as a synchronous reset, because ASAP7 scan flops have no reset pin.
A reset of one domain clears only that domain's registers, and memories keep
their contents through resets.

* Core reset alone (``rst_n``). The pass pipeline, queues, window states,
  result FIFO and credit, registers, slot pointers and tracker state return to
  their reset values. ``s_axis_tready`` and ``m_axis_tvalid`` are low. The
  ring node keeps forwarding frames and answers those for this node with
  ERROR. An access that the core has acknowledged keeps its acknowledge,
  status and read data through the reset until the request falls. When the
  core leaves reset and finds any other request high, it answers it with
  ERROR and read data 0 without applying it, then waits for the request to
  fall.
* Ring reset alone (``ring_rst_n``). The ring node drops frames and returns
  its side of the handshake to idle. After the reset it waits for the
  acknowledge to fall before it raises a new request, so an access the core
  has applied stays applied and is never applied again. The core domain runs
  on.

Clock gates stop the lag array, FFT, detector, tracker and result FIFO storage
when idle. They sit behind the ``clock_gate`` wrapper around
``ICGx1_ASAP7_75t_L``, enabled by the unit's input strobe or its ``active``
output, with the test enable on ``scan_en``. The wrapper also enables the
clock while its domain's reset is asserted (``force_on``), because every
register has a synchronous reset and a gated register would otherwise keep
its state through reset.

Inside the units, each group of registers that loads under one enable has a
gate of its own, enabled by exactly that condition, and the registers behind
it have no enable of their own. A gated group without a reset has
``force_on`` tied low. In the lag array, FFT and detector, which have unit
gates, the groups are gated from the free-running clock, so that no register
sits behind two gates in series. Each such enable implies the unit enable, so
these registers load in the same cycles as they would on the unit's clock.

Each memory clock pin has a gate of its own, read and write apart on the
register files, enabled by the registered access enable of that port
(``ce_in``, ``ren_in`` or ``wen_in``) with the test enable on ``scan_en``. The
memories have no reset, so ``force_on`` is tied low. Every memory view charges
its clock pin on both edges whether or not the port is accessed, so a port
clocked in a cycle without an access costs about 2.7 mW at 1 GHz. The bin
memories' gates take the free-running clock beside the memories, not the
detector's gated clock, and an assertion in ``bin_accumulator`` holds every
bin memory access to a cycle in which the detector's own gate is open.

The smallest gated group is 16 flip-flops. From the TT Liberty at a 20 ps
input slew, ``ICGx1_ASAP7_75t_L`` costs about 1.5 fJ a cycle while closed
(0.39 fJ at its clock pin and 2.27 fF of pin load), the same as one idle
``SDFHx1`` (1.25 fJ at its clock pin and 0.49 fF), so energy alone would allow
groups of two or three. The limit comes from the tree instead. In the SS
Liberty the gate's output reaches the 60 ps clock slew limit at about 5 fF,
which is eight flip-flops with their wire. A group of at least 16 therefore
always has a buffer below its gate, and the tree builder balances the gate as
a branch of the tree, as it does the unit gates. Smaller groups stay on the
unit's clock with their enables, and so do the register file's access
registers at the ring crossing, which the scan stitch would otherwise take for
synchronizer first stages.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz and ``scan_en`` is 1 by case analysis. Full scan uses eight chains:
seven on ``clk`` (``scan_in[6:0]``) and one on ``ring_clk`` (``scan_in[7]``).
They are stitched by location after global placement, and no chain ends on a
synchronizer's first stage. The spare flip-flops (section Spare cells) are in
the chains of their clocks. Once the clock tree is built, each chain keeps its
flip-flops and port ends and is reordered by a walk of the tree, so that a
shift hop rarely steps to a later clock branch and needs no hold buffer. Until stitching the RTL drives ``scan_out`` low,
so that the RTL, the netlist and the LEF have the same ports.

LVT cells may be used freely and SLVT cells make up at most 35% of the cells.

Speed grades
------------

The layout is closed at 1.2 GHz (``constraints/func_1200.sdc``) and signed
off against both grades, with ``constraints/func.sdc`` for 1.0 GHz. The
grades differ only in the period of ``clk``. The budgets of the sample,
result and ring ports stay in nanoseconds, because the decimator, the
positioning engine and the ring are the same at both grades. The other ports
(``scan_en`` and the scan data) take half the core period, 500 ps at 1.0 GHz
and 417 ps at 1.2 GHz. The crossing bound stays 1 ns at both grades and in
both modes, since the qualified data are taken two synchronizer stages after
the request or acknowledge, at least 1.67 ns later at 1.2 GHz. The pass
schedule is the same at both grades, cycle for cycle.

``scan_en`` is free in ``func`` and reaches every SE pin and every clock
gate's test enable. Its window at 1.2 GHz is the period less its input delay
and the setup uncertainty, 833 - 417 - 30 = 386 ps from the mean clock
arrival. The SE setup of ``SDFHx1`` (about 45 to 55 ps at SS) and the 5%
derates on the data and the capture clock take about 120 ps of it, which
leaves about 268 ps for the distribution, and it is built for about 240 ps
at SS. The clock gates are clocked ahead of their registers, by about 60 to
120 ps for the register gates and about 200 ps for the memories' gates,
whose spines start at the clock port, so their test enables need a shallower
path. The ``ring_clk`` registers are held only to the 1 ns crossing bound,
counted from the launch with the capture latency ignored, which also calls
for a short path.

Floorplan
=========

Outline
-------

The outline is a rectangle of 1.30:1, wider than tall, sized so that the scan
netlist's standard cells and the nine macros fill 48% of the core, a figure
set by die cost. The standard cells were estimated at 7,000 um2 before
synthesis (49,000 cells at about 0.14 um2), which gave a core of about
174 x 134 um. The scan netlist of the frozen RTL has 8,874.9 um2 of cells
with every flop counted as its scan flop, and the macros take 4,190.0 um2, so
the core is::

   area   = (8,874.9 + 4,190.0) / 0.48  = 27,219 um2
   height = sqrt(27,219 / 1.3)         = 144.70 um, rounded up to 536 rows: 144.720 um
   width  = 1.3 x 144.720              = 188.136 um (3,484 sites)

The die adds 1.08 um on each side, 190.296 x 146.880 um (27,950.7 um2). The
outline was fixed at these figures at RTL freeze and is set in the flow's
settings. The first synthesis, before freeze, gave 8,876.7 um2 and the same
outline.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Region, west to east
     - Width (um)
     - Contents
   * - west column
     - 16.72
     - capture bank 0 at the north edge and bank 1 at the south edge, both
       MY (pins east) and flush with the west edge. The 60.7 um between them
       holds the ``s_axis`` pins and the sample input logic.
   * - array channel
     - 55.046
     - bank write queue, window register copies, lag slices in lag order,
       accumulators
   * - second column
     - 16.72
     - banks 2 and 3 and then the replica store, stacked down from the north
       edge, all R0 (pins west)
   * - middle
     - 47.00
     - corner-turn memories MY (pins east), back to back with banks 2 and 3,
       then the FFT datapaths, magnitude and detector logic
   * - third column
     - 8.36
     - bin memories R0 (pins west), facing the detector logic, level with
       the corner-turn memories
   * - east strip
     - 44.29
     - peak lists, tracker, scheduler, result FIFO, ``m_axis`` pins
   * - north strip
     - across middle and east
     - ring node, register file, ring pins

The logic room between the corner-turn memories and the east edge is divided
between the middle region and the east strip in proportion to the cell area of
their units, which places the third column. The second column stacks 126 um
of macros in the 144.72 um core height, and the 18.7 um of rows below it run
through from the channel to the middle region. The clock, reset and scan pins
are on the south edge, with ``clk`` below the array, which holds most of the
registers. ``ring_clk`` and ``ring_rst_n`` are on the north edge. Macros are
placed R0 or MY only, so their M4 pins keep their direction, and each stands
flush with the core edge or with a channel wide enough for tap cells.

Every signal pin keeps the place it has in release 1.4's abstract, so that
the chip takes either grade into its floorplan without a change. The pin
stage places them from ``flow/pins.tsv``, written by ``flow/pin_table.py``
from that abstract, and the scan ports stay there when the chains are
stitched. The port buffer of ``scan_en`` is the first buffer of its tree.

Every data port meets a BUFx4 buffer, not logic, so that its drive and load
are those that the constraints give. The buffers are placed beside their pins
when the clock-tree stage inserts them and are fixed there, so that later
legalization cannot push one away from its pin and leave a wire inside the
block that the hand-off views would have to model.

Array channel
-------------

Every sample and chip bit fans out to as many as 16 lag adder trees between
the capture banks and the corner turn, so the array is the densest and most
congested region, and it follows a 218 ps capture read and the bank rotation.
The channel holds the lag array and the capture logic and is sized for about
45% cell density rather than the block's average:

* At the first synthesis the lag array and capture take 3,286.0 um2.
* Over the core height at 45% that needs 3,286.0 / (0.45 x 144.72) = 50.46 um,
  and 54.78 um with the 2.16 um halos beside the macros on both sides.
* The minimum of 55 um set before synthesis therefore applies. It allows for
  the hold buffers that the 338 inputs of the capture banks and the replica
  store (4 x 74 + 42) need for the macros' 50 ps hold time, and for growth
  through routing. On the site grid the channel is 55.046 um.

The channel takes its width from the middle and east regions and does not
enter the outline. The other 5,590.7 um2 of cells then fill the 15,071 um2
outside the channel and the macros at 37%.

The lag slices are placed in lag order, so that each sample bit runs along
the slices that use it. The window register is duplicated per half of the
array to halve its fanout, and synthesis keeps both copies.

Routing and power grid
----------------------

Signals route on M1 to M7. The supply grid has M1 and M2 rails along the cell
rows and M8 (horizontal) and M9 (vertical) straps, joined by via stacks to the
rails and to the M4 supply stripes of the macros. The M9 straps are 0.4 um
wide. Each net's straps repeat every 3.78 um and the two nets alternate every
1.89 um, so every memory, even an 8.36 um wide one, has two straps of each net
across it. The M8 straps are
0.08 um wide and lie midway between two rails, where they leave the rails' via
stacks to M9 clear. The block's supply pins are its M9 straps.

Clock tree and hold
-------------------

The clock tree is built with M5 wire estimates. The memories' clock gates are
taken off before it is built. Each memory then gets a clock spine of its own
from the clock port's net: BUFx12f repeaters on the way from the port to the
memory, and beside the memory its clock gates, resized to ICGx5, each driving
one clock pin alone. No spine shares a net with the register tree below the
port, so the register gates and the deeper tree behind them leave the
memories' arrival alone.

A spine's repeater count sets when its memory is clocked, and the memory's
data inputs and its read data pull against each other. Clocked early, the
inputs meet their 50 ps hold time easily, but the read data reaches the
registers that take it too soon. The memories have one typical view for both
corners, so their 196 ps clock-to-output does not slow down at SS while the
registers' tree does, and the read data is tightest there. The tree stage
therefore tries each count and keeps the one that leaves the most hold slack
on the worse of the two sides, at either corner and on the placement
estimate, with every clock pin of the memory at least 2 ps
(``CTS_MEMORY_GUARD``) ahead of its arrival at FF on the release 1.0 layout.
``make memory-arrivals`` holds the routed layout to those arrivals pin by pin
(``runs/memory_arrivals_release_1_0.tsv``). The replica store's bound leaves
it one repeater, too early for its read data, which then takes hold buffers.

Hold is mended where it fails after the tree. At global route it is repaired
with 5 ps in hand, on the same placement estimate as the tree stage: the
global route's own estimate put the free registers' clock 7 to 9 ps later
than both the tree stage's estimate and the extracted layout, and repair on
it padded ends that met. The ECO then keeps 5 ps again on the extracted
layout. Each estimate moves the hold slack of an end by a few ps either way,
so a margin held at two stages pays for both tails. Hold repair may use the
kit's HB delay cells. The measured classes of hold buffers and the shifts
behind these margins are in runs/hold_repair.rst, and the clock branches of
the register-to-register repairs in runs/release_1_2.rst.

Scan enable distribution
------------------------

``flow/scan_enable_tree.tcl`` builds the ``scan_en`` tree at detailed
placement, before repair. It removes the repeaters that global placement put
on the net and plans the tree by region from the south pin: a port buffer, a
root, one branch for each column of a 6 by 5 grid of regions, one driver for
each region, and leaves of at most 20 pins within a 14 um box, four buffers
below the port buffer. The register gates and the ``ring_clk`` registers hang
on a shallow branch of two buffers, and the memories' gates on drivers of
their own straight off the port buffer. Each level takes the smallest buffer
whose latest arrival below it is within 2 ps of the fastest size's, SLVT
among the sizes. The tree's nets are ``dont_touch``, so repair may resize its
buffers but adds none, and the SE pins meet hold by the tree's own delay.
Its depth and delay are recorded in runs/.

The static IR drop is at most 3% per rail, 18.9 mV on VDD and on VSS at
0.63 V, measured from the block's M9 pins. The IR check takes the macro powers
in the memory table (30 mW in all, 47.6 mA at 0.63 V, with 6.3 mA for each
capture bank) and the cell power from the workload activity. At 1.2 GHz the
memories make 1.2 times as many accesses, and their figures become 4.8, 2.4
and 3.6 mW (36 mW in all, 57.1 mA). The sign-off
power check adds the memories' own Liberty power at the workload's activity
to these figures: 12.5 mW with the memory clock gates (31.7 mW without them
at release 1.0), which gives 42.5 mW in the memories at the power workload.
The largest
local drop is at the corner-turn memories, whose supply stripes are the
sparsest of the nine, so the strap pitch is set by them. The measured drop is
recorded in runs/.

Compact part
------------

The compact part is the same RTL in a smaller die. Since release 2.2 it is,
like release 2.0's part, one layout closed at 1.2 GHz and signed off at
1.2 GHz and at 1.0 GHz, in release 2.1's outline, memory places and pins.
Its settings are in ``flow/part_compact.mk``, it is built in a folder of its
own, and its views keep the cell name ``correlator``.

The die bound of 22,400 um2 sets its outline, not a utilization. The core is
the largest on whole sites and rows at 1.3:1 whose die, with the 1.08 um
margin on each side, stays within the bound. With ``s`` sites of 0.054 um
and ``r`` rows of 0.27 um, ``s = floor(1.3 x 0.27 r / 0.054)``, and::

   479 rows, 3,113 sites: core 168.102 x 129.330 um, die 170.262 x 131.490 um = 22,387.8 um2
   480 rows, 3,120 sites: core 168.480 x 129.600 um, die 170.640 x 131.760 um = 22,483.5 um2, over

Release 2.1's netlist, synthesized against the 1.0 GHz constraints, had
8,557.5 um2 of cells with every flop counted as its scan flop, and with the
4,190.0 um2 of memories it filled 58.6% of the core. The netlist synthesized
against the 1.2 GHz constraints has 8,653.0 um2 and fills 59.1%
(``flow/outline.py`` writes the derivation in the outline report).

The 129.33 um core cannot stack three 42 um memories in one column and leave
rows through it, so the memories are arranged from the data flow:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Region, west to east
     - Width (um)
     - Contents
   * - west column
     - 16.72
     - banks 0 and 1 in the north-west and south-west corners, MY (pins
       east); the 45.3 um between them holds the ``s_axis`` pins and the
       sample input logic
   * - array channel
     - 48.89
     - the replica store at the north edge, MY (pins east), with a 9.4 um
       alley to bank 0 for its pins and the grid's rails; the window
       register, lag slices and capture logic
   * - second column
     - 25.08
     - banks 2 and 3 in the north and south corners, R0 (pins west across
       the channel), with the corner-turn memories back to back with them,
       MY (pins east towards the FFT); the 45.3 um between the banks runs
       through from the channel to the FFT
   * - middle
     - 31.51
     - FFT datapaths, magnitude and detector logic
   * - third column
     - 8.36
     - bin memories in the north and south corners, R0 (pins west towards
       the detector); the rows between them carry the detector's nets east
   * - east strip
     - 37.54
     - peak lists, tracker, scheduler, result FIFO, register file and ring
       node, ``m_axis`` pins

Densities are counted over the rows beside the macros and their halos, about
16,380 um2 of the 21,741 um2 core, not over the core. The channel is sized
for the lag array and capture logic (3,161.7 um2 in release 2.1's netlist)
at 55% over the core height with the halos on both sides, 48.82 um, and the
logic room east of the corner turn is split between the middle and the east
strip by their cell area (0.453 to the middle). The 1.2 GHz netlist would
give 49.09 um and 0.457, which would move the second column by several
sites, so both are fixed at release 2.1's values (``ARRAY_CHANNEL``,
``MIDDLE_SHARE``) and the memories keep their places
(``flow/macros_compact.tsv``). At global placement of release 2.1 the rows
held 53.4% of their area in cells, 55.2% in the channel, 54.7% in the middle,
52.5% in the east strip and 43 to 55% in the rows between the memories of
each column; with the 1.2 GHz netlist they hold 54.1%, 55.0% in the channel,
55.8% in the middle, 52.5% in the east strip and 47.6 to 57.1% between the
memories. The
placement density is therefore 0.62, above release 2.0's 0.5, which would
stop global placement here.

The channel is the most congested region, so it has a budget: after repair
at global route no gcell edge in it may take more routes than 75% of its
tracks on any layer, and the route as a whole must end without overflow
(``make maps``, with the channel's use of each layer in its report). A
replica store in the middle of the channel split the lag array, whose nets
then crossed it on M6 alone and overflowed; stacked bin memories did the
same to the detector's nets. A replica store between banks 0 and 1 cut the
rows west of it off the supply grid.

The pins keep release 2.0's edges, layers and order along each edge.
``flow/pin_spread.py`` writes ``flow/pins_compact.tsv`` from release 2.0's
table: the ``s_axis`` group keeps its spacing between banks 0 and 1, the
``m_axis`` and south groups are scaled to the outline, and the ring group
keeps its spacing east of the second column. Since release 2.2 ``make
check-outline`` holds every line of the compact LEF but its obstructions
byte-equal to release 2.1's compact LEF, whose pins are on release 2.0's
edges in its order.

The supply grid keeps its layers and widths, with the pitches fitted to the
outline. With each net's straps every 3.788 um, the two nets alternating
every 1.894 um, the 89 M9 straps lie within 0.07 um of symmetric across the
168.102 um core (3.78 um would leave 0.3 um more on the east side), and
at 21.6 um the 12 M8 straps lie within 0.6 um of symmetric across its
129.33 um. Each memory still has two M9 straps of each net across it.

The clock tree, the hold margins, the ``scan_en`` tree, 8 chains and the
spare cells follow release 2.0's methods on this outline. At 1.0 GHz the
``scan_en`` window is about 470 ps, so the tree takes LVT buffers only.
Release 2.1's layout timed at 1.2 GHz left no ``scan_en`` end failing
(+23.0 ps into the ``clk`` registers, +22.0 ps into the clock gates), so
the tree stays LVT at 1.2 GHz too, with its held sizes. As for release
2.0's part, the repair stages from the clock tree on read
``constraints/grades.sdc`` after the 1.2 GHz constraints. The
memories' clocks are held to their lead on the registers' mean arrival at FF
in the part's own reference layout (``runs/memory_arrivals_compact.tsv``),
the first compact layout whose memory inputs needed no hold buffer, as at
release 2.0. The layout closed at 1.2 GHz in the same memory places needed
none against it either, with every lead 3.9 to 13.5 ps larger, so the same
reference serves. The tree stage's estimate puts the registers' mean about 10 ps
later than the routed layout, so it keeps every spine 12 ps ahead of the
reference on its estimate (``CTS_MEMORY_GUARD``). The spines of the lower
corner turn and the upper bin memory, the farthest from ``clk``, are at their
fastest and cannot follow the registers' mean, which lay between 161.9 and
167.9 ps at FF over four layouts of this floorplan, so ``make
memory-arrivals`` allows 6 ps on the routed layout. A memory moved away from
the clock pin comes tens of ps later. The spare groups stand one to a window
of about 16 um, not 17 um, because in the denser rows two tracker registers
lay 20.0 and 20.3 um from their nearest group.

Spare cells
===========

The layout carries groups of spare cells in its base layers, so that a
functional fix found after tape-out can be made in metal alone. The groups go
in after global placement, before the chains are stitched
(``flow/spare_cells.tcl``, sourced by ``flow/6_scan_stitch.tcl``), and stay
fixed from then on. Their settings are under ``spare cells`` in
``flow/config.mk``, and ``make spares`` holds the routed layout to this
section. The figures below are those of run release_1_3 (``runs/``).

Mix
---

A fix in this block's control logic would most likely be a decode, a compare,
a select, a count or a flag. ``make cell-functions`` counts the cells of the
control units by function on a routed layout (here that of release 1.1).
Flip-flops, inverters and AO32, the select with which synthesis builds every
load-enable register, make up almost three quarters of them, and plain
two-input gates are few:

.. list-table::
   :header-rows: 1

   * - Family
     - Cells in the control units
     - Share
   * - SDFH
     - 7,558
     - 30.9%
   * - INV
     - 5,953
     - 24.4%
   * - AO32
     - 4,248
     - 17.4%
   * - OA332, OAI22, OA22
     - 2,496
     - 10.2%
   * - NOR2, NAND2, OAI21, AOI21
     - 385
     - 1.6%
   * - XOR2, XNOR2
     - 124
     - 0.5%
   * - all families (38)
     - 24,428
     - 100%

Each group therefore holds inverters and two-input NAND and NOR gates for a
decode, XOR2 and XNOR2 for a compare, AOI21 and OAI21, AO22 and AO32 for a
select, buffers of two drives, the four hold cells with which the flow
repairs hold, and two scan flip-flops for a count or a flag. ASAP7 has no
MUX2 cell, and AO22 with a spare inverter on the select is the nearest. AO32
is the select with a load enable that synthesis uses. Cells are LVT like the
rest of the logic, and gates and flops are of drive x1, as most of the control
logic's are. The hold cells have only their xp67
size, which ``set_dont_use`` keeps from repair because the smallest cells
crowd the pins. The spares are placed by the script and not by repair, so the
list does not bind them, and hold repair itself lifts it for these four.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - In the layout
     - Width (um)
     - Use
   * - ``INVx1``
     - 2
     - 136
     - 0.162
     - decode, select
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 136 each
     - 0.324
     - decode, flag
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 68 each
     - 0.432
     - decode, select
   * - ``AO22x1``
     - 1
     - 68
     - 0.486
     - select, in place of a MUX2
   * - ``AO32x1``
     - 1
     - 68
     - 0.432
     - select with a load enable
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 68 each
     - 0.648
     - compare, count
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - 68 each
     - 0.270, 0.378
     - drive
   * - ``HB1xp67`` to ``HB4xp67``
     - 1 each
     - 68 each
     - 0.216 to 0.378
     - hold
   * - ``SDFHx1``
     - 2
     - 136 (133 on ``clk``, 3 on ``ring_clk``)
     - 1.350
     - count, flag
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 68 each
     - 0.162
     - ties
   * - group
     - 22 cells
     - 1,496 cells, 175.5 um2
     - 9.558 (2.58 um2)
     -

Every input of a spare gate is tied through a tie cell of its own group, and
every gate output is left unloaded. The inputs of NOR2 and OAI21 sit on the
group's TIEHI cell, which holds their series pull-up off, and the other gate
inputs and the flops' D pins on its TIELO cell. A fix that uses a gate for
less than its whole function (an AOI21 as a NOR2 needs one input high, an
OAI21 as a NAND2 one input low) thus finds both constants in the group.
Gates and tie cells are under ``dont_touch``, so that repair neither removes
nor resizes them, and a fix lifts it on the cells that it takes. The flops are
not, because the tree builder refuses a flop under ``dont_touch``.

Spare flip-flops
----------------

A spare flop is an ordinary sink of a free-running leaf net. Before the clock
tree its CLK pin goes on the clock port's net (``ring_clk`` for a spare beside
the ring node, ``clk`` for the rest), its SE pin on ``scan_en`` and its D pin
on the group's TIELO cell, and it has no clock gate. The scan stitch takes the
spare flops into the chains by location, and the re-stitch after the tree
keeps them, so the chains hold 12,706 flops: seven of 1,793 to 1,795 on
``clk`` and one of 149 on ``ring_clk``. The tree builder clustered them with
the other free-running sinks. The 133 spare flops on ``clk`` hang on 41 leaf
nets, 39 of them shared with other registers and 2 with spare flops alone,
and the three on ``ring_clk`` on 2 leaf nets of the ring node's tree.
The spare flops are clocked in every cycle, and at the power workload the
136 of them draw 0.17 mW (sign-off's power by instance, run release_1_3); the
spare gates and ties draw 1 uW.

Placement and count
-------------------

The core is cut into 11 x 9 windows of 17.10 x 16.08 um. A window in which
global placement put a register of a control unit gets a group at its centre.
The control units are ``u_ring_node``, ``u_register_file``,
``u_scheduler``, ``u_tracker``, ``u_detector`` with its peak lists,
``u_result_stream`` and the capture control ``u_capture.u_write``. Of the
other windows, which hold the lag array, the FFT and the corner turn, every
second one in each direction gets a group, about 34 um apart. The three
windows that hold the ring node's registers take their first spare flop on
``ring_clk``. A register that global placement left over a memory marks no
window, because legalizing moves it out.

A group fills three rows of at most 3.5 um. It goes to the nearest place on
the site grid, within 15 um of its window's centre, that lies inside the rows
and clear of taps and other groups, and where a trial global route of the
placed design uses at most 0.65 of the tracks in the group's gcells and 2 um
around them. That limit leaves out about the busiest tenth of the places where
a group fits. Rows end a halo away from each memory, so no group lies in a
halo. The groups are then fixed, and legalizing moves the other cells around
them. Two builds of the same flow placed every spare alike.

This gives 68 groups, 61 in the control logic and 7 in the datapaths: 1,496
cells and 175.5 um2, which is 1.96% of the standard-cell area at global
placement and 1.89% of the 9,295 um2 of the routed layout. The window pitch
sets the count, and the reach sets the pitch. The insertion run alone on the
same placement at a pitch of 18 um took 52 groups (1.51%), but left a control
register 19.6 um from the centre of its nearest group, with no room under
20 um for the group's own width or for legalizing. At 17 um the farthest was
16.8 um.

Reach
-----

The reach is measured along x and y, as a fix is wired, from each register
of a control unit to the farthest gate of its nearest group and to the
nearest spare flop on the register's own clock. It may be at most 20 um on
either clock, so that a fix in any control unit finds every kind of gate and
a flop on the right clock within a short wire of the logic that it changes:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Median (um)
     - 95% (um)
     - Worst (um)
     - Limit (um)
   * - ``clk``
     - 7,414
     - 9.5
     - 15.3
     - 18.2
     - 20
   * - ``ring_clk``
     - 144
     - 9.8
     - 14.7
     - 17.5
     - 20

``make spares`` fails unless every spare is placed and FIXED, every group
holds the whole mix, every spare gate's inputs are on its group's tie cells
and its outputs are unloaded, every spare flop has D tied, CLK on a leaf
buffer of its clock with no clock gate on the way to the port, SE on
``scan_en`` and SI in a chain of its own clock, and every control register
lies within the reach. ``make spares-bad`` shows it refusing two broken copies
of the routed database, one in which a spare NAND2 drives a scheduler gate
and one in which a group has lost its XOR2.

A metal-only change takes each gate of its patch from the nearest group with
a free cell of its kind. A patch flop is taken only from the free spare flops
whose clock comes from a leaf buffer of the flop's named clock through no
clock gate, nearest to the registers that the patch drives, so that it makes
no new crossing; only its D pin and its output net move, and its clock, scan
enable and scan input stay. After a change, ``make spares`` holds the taken
spares to the change's list, every pin of a taken flop on its listed net and
its clock on the listed clock, and gives the reach that remains. At release
2.3 each part had three free spare flops on ``ring_clk`` beside the ring node
and the change took one of them, leaving two (run release_2_3).

Sign-off figures
================

The workload run of the testbench prints these lines, which the sign-off goals
read.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Line
     - Meaning
     - Goal
   * - ``FIGURE pass_cycles N``
     - mean cycles per pass over the workload's back-to-back passes
     - at most 32
   * - ``FIGURE pass_latency_cycles N``
     - worst pass latency in the workload
     - at most 90
   * - ``FIGURE handover_cycles N``
     - handover search plus four tracking passes
     - at most 10,000 x 16 / LAGS
   * - ``FIGURE lags_per_pass N``
     - LAGS as built
     - 12 or 16

Utilization, aspect ratio, skew at port registers, insertion delay, the SLVT
share, pin sides, macro orientation, channel width and chain count are
measured by the project's own scripts. Figures of placement, timing and
power are recorded in runs/.

Activity
========

The clock gates, the memory enables and the registers follow the pass
schedule and the gated units' input strobes. The rules below hold outside core
reset in every run of the bench. The activity check holds the RTL to them
(Correlator verification, section Activity check).

Gate windows
------------

A pass-timed gate is open in every cycle of its window and closed outside the
windows of the passes in flight. The cycles are pass cycles, counted from pass
cycle 0, the cycle after the ``pass_start`` pulse. U = (LAGS - 8) / 2 is the
number of words per sub-block in the upper corner-turn memory (4 at LAGS 16,
2 at LAGS 12).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Gate
     - Window, in pass cycles
     - At LAGS 16
   * - capture bank read (bank gate open without a write)
     - 0 to 31, all four banks in cycle 0 and two in each later cycle
     - 0 to 31
   * - lag array
     - 3 to 37
     - 3 to 37
   * - corner-turn lower memory, write port
     - 4m + 10 + p, for m = 0 to 7 and p = 0 to 3
     - 10 to 41
   * - corner-turn upper memory, write port
     - 4m + 10 + p, for m = 0 to 7 and p = 0 to U - 1
     - 10 to 41
   * - corner-turn lower memory, read port
     - 32 to 63
     - 32 to 63
   * - corner-turn upper memory, read port
     - 32 to 31 + 8U
     - 32 to 63
   * - Doppler FFT
     - 34 to 75
     - 34 to 75

The other unit gates open on their input strobes and may be open only in
these windows, counted from the strobe's cycle:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Gate
     - Opens on
     - Window
   * - detector
     - pass cycle 44 of each pass
     - to the pass's last record word in the result FIFO: pass cycle 90 for a
       search or confirmation pass, 93 for a tracking pass, 100 for the last
       pass of a search
   * - detector
     - ``search_accepted``
     - its own cycle
   * - tracker
     - ``epl_valid``
     - 24 cycles, a measurement step with its update record, and one cycle
       more for each cycle in which that record waits while a pass record
       holds the result stream (``tracker_rec_valid`` and
       ``detector_rec_ready`` high together)
   * - tracker
     - ``burst_skipped`` of a beam with TRACK_ENABLE set
     - 19 cycles, a coast step
   * - tracker
     - ``beam_write_valid``
     - 6 cycles for a BEAM_DELAY write, 2 for the other beam registers
   * - tracker
     - ``window_complete``
     - its own cycle
   * - result FIFO
     - ``fifo_write``
     - its own cycle

The tracker runs one step at a time. A step whose strobe comes while the
tracker's window is open follows the open window, one cycle after it. A coast
step waits while a measurement of its beam is expected, from the beam's
``window_complete`` with TRACK_ENABLE set to its ``epl_valid``, and then
follows that measurement. An update record that waits for the result stream
delays the steps queued behind it by the same number of cycles. The same
windows hold at LAGS 12.

Memory accesses in reset
------------------------

No chip enable or write enable of the nine macros (``ce_in`` and ``we_in`` of
the capture banks and the replica store, ``ren_in`` and ``wen_in`` of the
corner-turn and bin memories) is high at a ``clk`` edge at which the core is
held in reset: from the fourth edge after ``rst_n`` falls to the second edge
after it rises, counted as the testbench counts them. Every macro enable is
registered, so an enable registered before the synchronized reset may still be
high in its first cycle, which the third edge samples.

Idle stretches
--------------

A cycle is idle unless it lies in one of these stretches:

* core reset, from ``rst_n`` low to the fourth ``clk`` edge after the
  synchronized reset ends;
* a pass, from its ``pass_start`` pulse to the cycle after its last record
  word (pass cycle 91, 94 or 101);
* a capture word, the cycle with ``s_axis_tvalid`` high and the 13 after it,
  for the queue's drain of 12 cycles and the last load;
* a result word, the cycle with ``m_axis_tvalid`` high and the 2 after it, for
  the credit's return;
* a tracker step, the tracker's window and the cycle after it;
* a ring access, from a byte on ``ring_in`` or ``ring_out``, a ring reset,
  the synchronized core reset, or a change of the register handshake (the
  ring node's ``request`` or the register file's ``ring_ack``), until 8
  ``ring_clk`` edges have passed without one, and then 8 ``clk`` edges. The
  handshake and the ring node's copy of the core reset cross into
  ``ring_clk``, so they end like a byte. A frame that gets no response, for
  another node or cut by a reset, ends the same way. The released RTL needs 7
  and 5 of these edges in the bench's runs, at each core clock period that
  they use.

A register loaded at the last edge of a stretch changes in the cycle after
it, which the stretches include.

Idle registers
--------------

Only these registers may change in an idle cycle:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Register
     - Reason
   * - ``u_scheduler.cycle_count``
     - the cycle counter runs free (section Scheduler)
   * - ``u_corner_turn.read_index``
     - the corner turn's read index runs free between passes, so a pass's
       reads need no start state
   * - ``u_corner_turn.read_address``
     - loads from the read index in every cycle; the read gates stay closed,
       so no memory is clocked
   * - ``u_corner_turn.macro_index``
     - the read index one stage on, with no enable
   * - ``u_corner_turn.ft_pair``
     - the FFT input's pair, from ``macro_index``, with no enable
   * - ``u_corner_turn.ft_sub``
     - the FFT input's sub-block, from ``macro_index``, with no enable

Held states
-----------

These statements about the design's state hold outside core reset:

* entry 2 of the scheduler's reading list is never valid (``reading_count``
  is at most 2), because one pass is chosen at most every 32 cycles and makes
  its last capture read 33 cycles after its choice;
* the tracker's step is 31 (STEP_IDLE) whenever its sequencer is idle;
* a granted result source is valid until its last word is taken;
* the lag array's ``window_valid`` is high in pass cycles 3 to 34 of every
  pass;
* the tracker's write buffer ``write_data`` holds the ``beam_write_data`` of
  the last ``beam_write_valid`` whenever a beam register takes it, which is
  when the write is applied for BEAM_RATE, BEAM_FREQ and BEAM_PHASE and when
  its step starts for BEAM_DELAY;
* the ``late_i`` that the tracker reads in sequencer step 0 of a measurement
  or coast step, and so uses for e_d at step 3, is the one loaded at the start
  of that same step, which is L.I of the beam's holding register for a
  measurement and 0 for a coast (a BEAM_DELAY write starts at step 13 and
  reads none);
* the ``delay_rate`` that the tracker adds in sequencer step 8 of a
  measurement or coast step is BEAM_DELAY + BEAM_RATE of the step's beam, as
  the beam registers held at the start of that step (added after the seed 4
  mutant draw).
* the scheduler's ``reading_count`` is 2 only in a cycle with ``pass_start``
  high, because a pass makes its last capture read 33 cycles after its choice
  and the next pass is chosen 32 or more cycles after it, so entry 1 of the
  reading list is valid only in the cycle after it was loaded (added after
  the seed 5 mutant draw).

Verification
============

The Python reference model in model/ computes every record bit-exactly from
the rules above, and writes the bench cases in tests/cases/. The self-checking
testbench in tb/ compares the block's records with the model's. The cases, the
assertions and the runs that cover each design hazard are listed in Correlator
design review.
