=================================================
Sync correlator and beam tracker: interface
=================================================

``correlator`` takes samples on an AXI4-Stream slave on the west edge, sends
result records on an AXI4-Stream master on the east edge, and is set up
through a register ring on the north edge. The arithmetic behind every
result field is given in Correlator specification, section Data path.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 8 46

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - sample word valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - west
     - sample word accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - west
     - eight samples
   * - ``s_axis_tuser``
     - in
     - 3
     - clk
     - west
     - beam and burst start
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - east
     - result word valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - east
     - result word taken when high with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - east
     - result word
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - east
     - last word of a record
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 100 MHz in both modes
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - north
     - ring byte from the previous node
   * - ``ring_in_strobe``
     - in
     - 1
     - ring_clk
     - north
     - ``ring_in_data`` valid
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - north
     - ring byte to the next node
   * - ``ring_out_strobe``
     - out
     - 1
     - ring_clk
     - north
     - ``ring_out_data`` valid
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - scan shift enable, held low in ``func``
   * - ``scan_in``
     - in
     - 8
     - clk, ring_clk
     - south
     - chain inputs, bits 6:0 on ``clk``, bit 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - clk, ring_clk
     - south
     - chain outputs, same clocks as ``scan_in``

Port timing is referenced to the mean clock arrival at the port registers.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.
The budgets are the same at both grades of the core clock, but for the scan
ports in mode ``func``, which take half the core period.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Mode
     - Input delay (ns)
     - Output delay (ns)
   * - ``s_axis_*``
     - func
     - 0.4
     - 0.5
   * - ``m_axis_*``
     - func
     - 0.5
     - 0.5
   * - ``ring_*``
     - func
     - 4.5
     - 4.5
   * - ``scan_*``
     - func, 1.2 GHz
     - 0.417
     - 0.417
   * - ``scan_*``
     - func, 1.0 GHz
     - 0.5
     - 0.5
   * - every port
     - shift
     - 4.5
     - 4.5

The resets ``rst_n`` and ``ring_rst_n`` are asynchronous. They have no budget
against a clock; each must reach the first stage of its synchronizer within
1 ns of leaving its port, and their hold is not checked.

Clock uncertainty is 30 ps for setup on ``clk`` and 300 ps on ``ring_clk``,
and 8 ps for hold on both.

Sample input
============

A word is transferred in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` comes from a register and
does not depend on ``s_axis_tvalid`` or on the beam in the same cycle. It is
low while the core is in reset and while four words wait to be written, the
word in the input register counted as one of them. It is also low for one
cycle two cycles after the word that completes a window is accepted, which is
the cycle of the completion (Correlator specification, section Capture
window). It is high otherwise. A word that is presented must be held until it
is accepted. Words are written to the capture banks in the order in which they
are accepted. A word accepted in cycle t is in the input register in cycle
t + 1 and joins the write queue at the end of that cycle, unless it is
dropped. It is written to its bank in the first cycle, from t + 3 and after
the write of the word before it, in which no pass reads that bank, and leaves
the queue at the end of the cycle before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - ``tdata[8k+3:8k]``
     - I of sample k (k = 0 to 7), two's complement
   * - ``tdata[8k+7:8k+4]``
     - Q of sample k, two's complement
   * - ``tuser[1:0]``
     - beam
   * - ``tuser[2]``
     - burst start: sample 0 of this word is sample 0 of a synchronization
       burst of the beam

Sample 0 is the first in time. Words of different beams may be interleaved in
any order. The block stores, for each beam, a 2,048-sample window starting at
the burst sample predicted by the tracker, and drops every other word after
accepting it. How burst starts open, restart or skip a window is specified in
Correlator specification, section Capture window.

Result output
=============

A word leaves in a cycle in which ``m_axis_tvalid`` and ``m_axis_tready`` are
both high. While ``m_axis_tvalid`` is high and ``m_axis_tready`` is low,
``m_axis_tdata`` and ``m_axis_tlast`` hold. ``m_axis_tvalid`` is low while the
core is in reset. Each record is a header word followed by its payload, with
``m_axis_tlast`` on its last word. Records never interleave, but
``m_axis_tvalid`` may fall between two words of one record.

Records of one kind, beam and cell appear in the order of their passes, and
the peak list follows the record of the last pass of its search. A tracker
update follows the tracking pass record of its beam, and its place among
records of other passes is free. Passes stop starting once the result credit
runs out while ``m_axis_tready`` is low, and no record is lost. A tracked
beam whose tracking pass waits for credit stays locked, so each of its burst
starts is skipped and owes a coast step, and the tracker holds at most 15
owed coasts per beam (Correlator specification, section Tracker).
``m_axis_tready`` may be held low for any time that spans at most 15 burst
starts of such a beam. A longer stall leaves the beam's window prediction
behind by one burst's step for each skip beyond the fifteenth.

Header word
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 63:60
     - kind: 1 search pass, 2 confirmation pass, 3 tracking pass, 4 peak
       list, 5 tracker update
   * - 59:56
     - payload words after the header (1, 1, 4, 8 and 3 for kinds 1 to 5)
   * - 55:54
     - beam
   * - 53
     - skipped: a burst of this beam was skipped since the previous record
       for the beam. The flag is kept per beam and cleared when a header for
       the beam is written. A skip in the cycle in which a header of the beam
       is written is reported in that header.
   * - 52:50
     - replica slot (pass records), first slot (peak list), 0 otherwise
   * - 49
     - cell (confirmation pass), 0 otherwise
   * - 48:38
     - lag base L0 (pass records), 0 otherwise
   * - 37:32
     - 0
   * - 31:0
     - cycle: the start cycle (pass records), the cycle in which the search
       was accepted, the cycle after its SEARCH_START's apply cycle (peak
       list), the cycle in which the update was written (tracker update)

The start cycle is the cycle counter in pass cycle 0, the pass's first
capture read. The counter reads 0 in the first cycle after the core reset
ends.

Payloads
--------

Search pass, one word:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 15:0
     - largest magnitude of the pass
   * - 26:16
     - its lag, L0 + l
   * - 29:27
     - its bin
   * - 31:30
     - 0
   * - 63:32
     - cycle of the pass's last bin write

Confirmation pass, one word:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 15:0
     - largest updated bin of the pass (0, at row 0 and bin 0, if the pass
       wrote no row)
   * - 21:16
     - its row
   * - 26:22
     - 0
   * - 29:27
     - its bin
   * - 31:30
     - 0
   * - 63:32
     - cycle of the pass's last bin write, the write of the last word of its
       last lane that maps to a row of 0 to 63, or start cycle + 83 if the
       pass wrote no row

Tracking pass, four words:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - 0
     - early Q, sign-extended
     - early I, sign-extended
   * - 1
     - prompt Q, sign-extended
     - prompt I, sign-extended
   * - 2
     - late Q, sign-extended
     - late I, sign-extended
   * - 3
     - 0
     - cycle of the pass's last bin write

Peak list, eight words in descending magnitude:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 15:0
     - magnitude
   * - 26:16
     - lag
   * - 29:27
     - bin
   * - 31:30
     - replica index r (slot = first slot + r)
   * - 32
     - valid (0 for entries beyond the number of passes)
   * - 63:33
     - 0

Tracker update, three words:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - 0
     - carrier frequency word
     - carrier phase
   * - 1
     - next window start in bits 51:32, 0 above
     - delay NCO
   * - 2
     - delay rate of the beam
     - e_d in bits 31:16, e_c in bits 15:0

The pass latency, last bin write cycle minus start cycle, is at most 90. The
last bin write of each kind of pass is defined in Correlator specification,
section Pass latency.

Register ring
=============

Framing
-------

Bytes move on ``ring_in_data`` and ``ring_out_data``, one per ``ring_clk``
cycle while the strobe is high. A frame is exactly seven strobed bytes in
consecutive cycles, and frames are separated by at least one cycle with the
strobe low.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - hop count
   * - 1
     - command
   * - 2
     - register address
   * - 3 to 6
     - data, least significant byte first

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Command bits
     - Field
   * - 1:0
     - op: 1 write, 2 read (0 and 3 are bad ops)
   * - 3:2
     - 0
   * - 6:4
     - status, in responses
   * - 7
     - 1 in a response, 0 in a request

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - applied once
   * - 1
     - BUSY
     - not applied, retry
   * - 2
     - ERROR
     - not applied, because the core was in reset or a core reset aborted the
       access. ERROR takes precedence over BAD while the core is in reset.
   * - 3
     - BAD
     - not applied: unmapped address, write to a read-only register, bad op,
       or SEARCH_START with its setup out of range. BAD takes precedence over
       BUSY.

Nodes and responses
-------------------

A request with a hop count other than 0 is forwarded with the count less one.
A response is forwarded unchanged. A request with hop count 0 is for this node
and is not forwarded. Forwarding delays a frame by two ``ring_clk`` cycles,
because a response and a request for this node both carry hop 0 and only the
command byte, which arrives one cycle after the hop count, tells them apart.

The node answers a request for itself with a response frame: hop 0, command
``0x80 | status << 4 | op``, the same address, and 32 bits of data. A read
answered OK returns the register value, and any other read returns 0. A
write, and a request with a bad op, returns the request's data whatever its
status. The response starts only when the input register, ``ring_in_strobe``
and the output are all idle, and it is followed by at least one idle cycle.
An access takes 21 ``ring_clk`` cycles, counting the first byte of the
request and the last byte of the response, with ``clk`` at either grade's
period. A slower ``clk`` lengthens the core's part of the handshake.

The ring master keeps one transaction outstanding, and waits for its response
before sending the next request. A request for this node that arrives while
the node still owes a response is dropped without a response. A frame of any
kind whose first byte is on ``ring_in_data`` from the cycle before the
response's first byte is on ``ring_out_data`` to five cycles after it is
dropped whole. A frame whose first byte comes six or more cycles after the
response's first byte is received or forwarded as usual, and a forwarded
frame leaves after the response's idle cycle. A strobe run of other than seven bytes is
not a frame: this node never answers it, its bytes may be forwarded, and the
master discards such runs.

A register access crosses into the core as a four-phase level handshake. The
ring side raises the request with op, address and data held. The core applies
the access once and raises the acknowledge with the status and read data
held. The ring side takes the response and drops the request, the core drops
the acknowledge, and the ring side waits for the acknowledge to fall before it
raises the next request. Every access is therefore applied at most once.

The ring node raises the request at the second ``ring_clk`` edge after the
edge that samples the request's last byte. The core applies the access in the
cycle that begins at the second ``clk`` edge after the first ``clk`` edge that
follows, its apply cycle. A read, CYCLE included, samples the register in
that cycle, and a write takes effect from the next cycle. The rules below that
count from an access being applied count from this cycle.

Registers
=========

Addresses are 8-bit word addresses and data is 32-bit. Unlisted bits read 0
and are ignored on writes. An unmapped address is answered BAD. A read of a
write-only register returns 0 with status OK. Every register returns to its
reset value on a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xC0AA0000 + LAGS
     - 0xC0AA0010 at LAGS 16, 0xC0AA000C at LAGS 12
   * - 0x01
     - STATUS
     - RO
     - 0
     - [3:0] window COMPLETE per beam, [7:4] locked per beam, [8] search
       queued or running, until four cycles after the last word of its peak
       list has been written into the result FIFO, whether or not
       ``m_axis`` has sent it, [9] search waiting for its window, [10]
       replica word pending, [11] commit waiting, [13:12] cell out of window.
       At a window completion bits 3:0 and 7:4 change in the completion
       cycle, and bits 8, 9 and 13:12 in the next cycle. A read in the cycle
       in which a burst start is decided still shows the window COMPLETE.
   * - 0x02
     - TRACK_ENABLE
     - RW
     - 0
     - [3:0] tracking enabled per beam
   * - 0x03
     - SEARCH_SETUP
     - RW
     - 0
     - [1:0] beam, [4:2] first slot s0, [6:5] replica count R, [14:7] passes
       per replica P
   * - 0x04
     - SEARCH_START
     - WO
     -
     - any write starts the search set in SEARCH_SETUP. BAD if that setup
       is out of range, otherwise BUSY while STATUS bit 8 or 9 is set. An
       accepted write is taken in the cycle after its apply cycle, whose
       window state decides whether the search waits. A search queued then
       starts its first pass (pass cycle 0) four cycles later.
   * - 0x05
     - CARRIER_GAIN_P
     - RW
     - 0
     - [15:0] KP
   * - 0x06
     - CARRIER_GAIN_F
     - RW
     - 0
     - [15:0] KF
   * - 0x07
     - DELAY_GAIN
     - RW
     - 0
     - [15:0] KD
   * - 0x08 + b
     - BEAM_DELAY
     - RW
     - 0
     - delay NCO of beam b (20.12 samples); a write also sets the beam's next
       window start
   * - 0x0C + b
     - BEAM_RATE
     - RW
     - 0
     - delay rate of beam b per burst, signed
   * - 0x10 + b
     - BEAM_FREQ
     - RW
     - 0
     - carrier frequency word of beam b
   * - 0x14 + b
     - BEAM_PHASE
     - RW
     - 0
     - carrier phase of beam b
   * - 0x18 + b
     - BEAM_SLOT
     - RO
     - 3 + b
     - [2:0] SSS slot pointer of beam b
   * - 0x1C
     - SPARE_SLOT
     - RO
     - 7
     - [2:0] spare slot pointer
   * - 0x20
     - REPLICA_ADDR
     - RW
     - 0
     - [4:0] word, [7:5] slot. The word field increments, wrapping from 31 to
       0 within the slot, after each accepted REPLICA_DATA.
   * - 0x21
     - REPLICA_DATA
     - WO
     -
     - chip word for the replica store, taken into the pending register
   * - 0x22
     - REPLICA_COMMIT
     - WO
     -
     - [1:0] beam whose SSS slot pointer swaps with the spare pointer
   * - 0x24 + n
     - CELL_SETUP
     - RW
     - 0
     - [0] enable, [2:1] beam, [5:3] slot, [6] follow, [31:12] reference
       delay D in samples from burst start (follow 0) or from the window
       start (follow 1). A write makes cell n fresh.
   * - 0x28
     - CYCLE
     - RO
     - 0
     - cycle counter

SEARCH_SETUP is taken when SEARCH_START is accepted. R = 0 acts as R = 1 and
P = 0 as P = 1. With P' = max(P, 1) and R' = max(R, 1), a SEARCH_START is
refused when P' x LAGS exceeds 1,536 or s0 + R' exceeds 8. A refused start is
answered BAD and nothing starts. STATUS and SEARCH_SETUP keep their values,
and the next SEARCH_START with a valid setup runs as usual. The first bound
allows P up to 96 at LAGS 16 and up to 128 at LAGS 12. The second refuses
only s0 = 7 with R' = 2, and s0 = 6 or 7 with R' = 3. A handover search uses
slot 0, R = 3, and P = 96 at LAGS 16 or 128 at LAGS 12, so its setup is
accepted.

The check is part of the RTL from release 2.0 on. Release 1.4 made it in
metal only on release 1.3's layout, and a release 1.3 build does not check the
setup: its lag base wraps at 11 bits and its slot at 3 bits, and a lag base
beyond the window gives results that this document does not specify.

A write to BEAM_DELAY, BEAM_RATE, BEAM_FREQ or BEAM_PHASE waits in a one-word
buffer in the tracker and is applied between two tracker steps. The buffer
empties in the first cycle after the write's apply cycle in which no tracker
step and no update record is in progress. BEAM_RATE, BEAM_FREQ and BEAM_PHASE
take the value in the next cycle. A BEAM_DELAY write holds the sequencer for
5 cycles and sets the next window start 6 cycles after the buffer empties. A
read in the cycle in which a step writes its update returns the value from
before the step.

The buffer waits at most 33 ``clk`` cycles: a measurement step of 18 cycles,
the wait of its update record for the grant behind a peak list (up to 10
cycles), and the record's four words. Two applied accesses are at least 21
``ring_clk`` cycles less one ``clk`` cycle apart, so with ``clk`` at 6 ns or
faster the buffer is always empty before the next access is applied. With a
slower ``clk`` the host must leave at least 33 ``clk`` cycles between two
writes to these registers, because a write that finds the buffer full
replaces the word in it, and both are answered OK.

After a core reset the replica store keeps its words, but the slot pointers
return to their reset values. If a commit has swapped a pointer, the SSS
replica of a beam must be loaded again before its tracking is enabled. A
slot must be loaded before a pass uses it, because the store is not cleared.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - capture write and pass read on one bank
     - The write waits for a cycle in which no pass reads the bank, at most
       three cycles. The pass is never stalled. ``s_axis_tready`` falls only
       when four words wait.
   * - pass read of a window word still in the write queue
     - Cannot happen. Passes read only COMPLETE windows, and the last queued
       words are written before any pass can reach them (Correlator
       specification, section Scheduler).
   * - burst start on a locked beam
     - The burst is skipped. The window keeps its old contents and stays
       COMPLETE, no work is queued for it, the next header of the beam has
       bit 53 set, and a tracked beam runs a coast step (no record).
   * - burst start while the beam's window is FILLING
     - The fill restarts from the new burst, with W_b latched again.
   * - burst start accepted right behind the word that completes the beam's
       window
     - The burst start waits one cycle and then sees the lock of any work
       that the completion queued. It is skipped if work was queued, and
       opens a new window otherwise.
   * - burst start and a BEAM_DELAY write or tracker step in one cycle
     - The order is free. W_b takes the next window start from before or
       after the change.
   * - SEARCH_START with its setup in range while a search waits, is queued
       or runs
     - BUSY, not applied.
   * - SEARCH_START with its setup out of range while a search waits, is
       queued or runs
     - BAD, not BUSY, since the request itself is bad. Nothing starts, and
       the waiting, queued or running search is not affected. While the core
       is in reset the answer is ERROR, as for any access.
   * - SEARCH_START, and a burst start of its beam decided in the search's
       accept cycle, on a COMPLETE window
     - The burst start goes first. The window restarts, and the search waits
       for the new window (STATUS bit 9).
   * - SEARCH_START while the search beam's window is not COMPLETE
     - OK. The search waits (STATUS bit 9) and is queued when the window
       completes, after the tracking and confirmation passes that the
       completion queues.
   * - REPLICA_DATA while a word is pending
     - BUSY, not applied. REPLICA_ADDR does not move.
   * - pending replica word and pass reads
     - The word is written in the first cycle in which no pass reads the
       store. During back-to-back passes (a search) it waits until the queue
       runs dry, so a load during a handover search sees BUSY until the
       search ends. The pass rate does not change.
   * - replica load into a slot that a queued or running pass uses
     - Not prevented. That pass may read a mix of old and new words. Loads
       are meant for the slot in SPARE_SLOT, which no pass uses.
   * - REPLICA_COMMIT with a word pending
     - OK. The commit waits (STATUS bit 11) until the word has been written,
       then the beam's slot pointer and the spare pointer swap at the first
       pass boundary (a cycle in which a pass starts, or a cycle with no pass
       running).
   * - REPLICA_COMMIT with no word pending
     - The pointers swap at the first pass boundary from two cycles after
       the commit's apply cycle, so a tracking pass chosen in the cycle after
       the apply cycle still uses the old slot.
   * - REPLICA_COMMIT while a commit waits
     - BUSY, not applied.
   * - commit and tracking passes
     - A tracking pass takes its slot pointer when it is chosen, the cycle
       before its ``pass_start``. Passes chosen before the swap use the old
       slot, and a pass chosen in the swap cycle or later the new one. No pass
       reads a partly loaded slot if the spare slot is loaded.
   * - bin read-modify-write of consecutive passes on one cell
     - No hazard. The passes of one burst use disjoint rows, and a cell's
       next burst starts its passes at least 256 cycles after the beam
       unlocks. Every bin equals the reference model's.
   * - corner-turn read and write
     - Never on one address in one cycle, and every FFT read returns the
       word of its own pass (Correlator specification, section Memories).
   * - result credit with ``m_axis_tready`` low
     - A pass starts only when the credit covers its record words. Passes
       wait, none is lost, and the pass rate is 32 cycles again once
       ``m_axis_tready`` is high.
   * - records of the detector and the tracker ready together
     - Each record is sent whole. The order between the two is free.
   * - write to BEAM_DELAY, BEAM_RATE, BEAM_FREQ or BEAM_PHASE during a
       tracker step of the beam
     - The write is applied after the step, so it replaces the step's result
       and the next step starts from it. These registers are meant to be
       written while the beam's TRACK_ENABLE bit is 0.
   * - CELL_SETUP write and a window completion
     - The write applies to window completions from two cycles after it is
       applied. A completion earlier than that uses the old setting.
   * - CELL_SETUP write while the cell's passes are queued or running
     - Those passes keep their descriptors. The new setting and the fresh
       flag apply from the cell's next window completion. If the write moves
       the cell to another beam, a completion of that beam while the cell's
       passes are still queued is ignored for the cell.
   * - burst start on a locked tracked beam whose measurement is expected
       (its tracking pass queued, waiting for credit or running)
     - The burst is skipped and owes a coast, which waits. Once the
       measurement arrives, the beam's measurement step runs first and then
       each owed coast, in burst order. At most 15 coasts can be owed.
   * - measurement (early, prompt and late of a tracking pass) while the
       tracker runs another beam's step
     - The values wait in the beam's holding register and are applied when
       the beam's step starts, after the running step and its update record,
       also where that record waits for the result stream behind a pass
       record.
   * - TRACK_ENABLE bit set while the beam's window is COMPLETE from a
       completion with the bit clear
     - No measurement is expected for that window. A burst skipped after the
       write owes a coast that runs at once, and the beam's first update
       record comes from its next window.
   * - TRACK_ENABLE bit cleared while a tracking pass of the beam is queued
       or coasts of the beam are owed
     - The queued pass runs and its records are sent. Owed coasts run after
       its measurement. Bursts skipped while the bit is clear owe no coast.
   * - request for this node while a response is owed
     - Dropped without a response.

Resets
======

Each reset is synchronized in its own domain, two cycles of its clock after
the port changes, and acts only on that domain. The memories keep their
contents through either reset. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - Core reset alone (``rst_n``)
     - Ring reset alone (``ring_rst_n``)
   * - Clears
     - registers, tracker state, window states (EMPTY), pass queue and
       pipeline, credit (32), result FIFO, skipped flags, peak list,
       pending replica word, waiting commit, slot pointers. The cycle
       counter reads 0 in the first cycle after the reset.
     - framing state, response state and the ring side of the handshake,
       except an access whose frame was complete (below)
   * - Ports during the reset
     - ``s_axis_tready`` is low from the ``clk`` edge after the first one
       that samples ``rst_n`` low, and ``m_axis_tvalid`` and
       ``m_axis_tlast`` from the edge after that, so a word can still leave
       ``m_axis`` in between. A record being sent is cut off without
       ``m_axis_tlast`` and must be discarded by the receiver.
     - ``ring_out_strobe`` low. Incoming bytes are neither forwarded nor
       answered.
   * - The other domain sees
     - The ring node forwards frames as usual and answers requests for this
       node with ERROR, without raising a request.
     - An access whose frame was complete is handed on to the core and
       applied once. The core sees no other change.
   * - First cycle after
     - It begins at the ``clk`` edge after the first one that samples
       ``rst_n`` high. ``s_axis_tready`` is high and a word is accepted. A burst-start word
       opens a window at W_b = 0. ``m_axis_tvalid`` stays low until a record
       is ready.
     - A frame whose first byte is on ``ring_in_data`` in the last cycle of
       the synchronized reset, or later, is received, unless an access held
       through the reset is still in progress. A frame that began earlier is
       neither received nor forwarded. A received request waits, if need be,
       until the core has dropped the acknowledge of an earlier access, and
       is then applied and answered.

Transfers in the two cycles between ``rst_n`` falling and the synchronized
reset are lost with the rest of the core state.

A core reset in the middle of a ring access ends that access with ERROR, and
ERROR always means that the access is not in effect. Once the ring node has
raised its request it waits for the core's own answer. If the request was
raised before or during the reset and not yet applied, the core, on leaving
reset, acknowledges it with ERROR and read data 0 without applying it and
waits for it to fall. An access whose apply cycle is already a cycle of the
synchronized reset is lost with the core state and answered so too. If the
frame ends while the ring node sees the core in reset, the node answers ERROR
at once. The only exception is an access that the core had applied and
acknowledged before the reset: the core keeps its acknowledge, status and
read data through the reset until the ring node lowers the request, so the
access ends with the status it was given, OK where it took effect. Its effect
on registers is then cleared by the reset, although a REPLICA_DATA word may
already be in the replica store. In each case the next access is handled
normally. The ring node sees the core leave reset up to four ``ring_clk``
cycles late, so an access that ends within four ``ring_clk`` cycles after the
core's first cycle out of reset is answered ERROR (not applied) or OK
(applied once).

A ring reset in the middle of a ring access loses the frame if its last byte
had not arrived: it is neither applied nor answered. A frame is complete if
``ring_rst_n`` is still high at the ``ring_clk`` edge that samples its sixth
byte, the edge before the one that samples its last byte. A ring reset does
not take back a request that the core has not acknowledged. An access whose
frame was complete when the synchronized ring reset arrives is handed on to
the core through the reset and after it: the ring node raises the request if
it has not yet done so, holds it until it sees the acknowledge, and then
lowers it. The access is applied exactly once, at any ``clk`` period from the
grade's period to 100 ns with ``ring_clk`` at 10 ns. Its response is dropped,
and no response frame is sent for it, during the reset or after. The master
can tell whether such a write took effect by reading back the register,
REPLICA_ADDR (for REPLICA_DATA) or STATUS (for SEARCH_START and
REPLICA_COMMIT).

While such an access is still held after the reset, a request for this node
is neither answered nor forwarded, as while any access is in progress, and
the request registers keep the held access. A frame for this node whose first
byte is on ``ring_in_data`` at a ``ring_clk`` edge 8 ``clk`` cycles plus 10
``ring_clk`` cycles or more after ``ring_rst_n`` rises, that is 8 ``clk``
cycles plus 8 ``ring_clk`` cycles after the synchronized reset ends, is
received and answered. The bound covers the acknowledge of an earlier access falling (3
``clk`` and 3 ``ring_clk`` cycles), the held request being raised, taken and
acknowledged (4 ``clk`` and 4 ``ring_clk`` cycles) and the synchronized
reset's end (2 ``ring_clk`` cycles), with one cycle of each clock to spare.

A ring reset while the ring node sees the core in reset (the synchronized core
reset in the ring domain) clears the ring side of the handshake outright, as
a ring reset alone did before release 2.3. The core applies nothing while it
is in reset, and on leaving reset it answers a request that it still sees
with ERROR, which the ring node ignores, so the outcome is that of a core
reset. Neither reset creates or replays an access.

The frozen RTL of releases 1.0 to 2.2 clears the ring side of the handshake at
the first cycle of every ring reset. With ``clk`` at its signed-off period the
core has sampled the request by then, so that an access whose frame was
complete is applied exactly once, but with a slower ``clk`` (30 ns or 40 ns)
it can be lost. Release 2.3 applies the rule above to both parts as a change
in metal only: the patch ``eco/ring_reset.patch`` gives the RTL of the
function, and the layouts carry it in spare cells (Correlator releases,
Release 2.3).

Reset sequence
--------------

At power-on the ring node's state and request registers hold any value. A node
that powered up holding an access would keep it through the ring reset alone,
so the clear of the handshake under a core reset also serves power-on, and it
needs both resets to overlap in the ring domain. When both resets are applied
together, ``rst_n`` and ``ring_rst_n`` go low together with both clocks
running, and both must stay low for at least 3 ``clk`` cycles plus 4
``ring_clk`` cycles (0.34 us with ``clk`` at 100 ns, 43 ns at the signed-off
clocks).

The figure follows from the synchronizers. The core's reset synchronizer
takes ``rst_n`` at the first ``clk`` edge after it falls, or at the next one
if that edge finds it changing, and asserts the core reset one edge later:
at most 3 ``clk`` cycles. The ring node's two-stage synchronizer of the core
reset takes that in at most 3 ``ring_clk`` cycles in the same way, and the
node clears the handshake at the next edge, at most 4 ``ring_clk`` cycles
after the core reset. The ring reset is still asserted at that edge if
``ring_rst_n`` is still low then, since the node sees ``ring_rst_n`` two
edges late. ``rst_n`` must stay low as long, so that the core, when its
reset ends, samples a request that the ring node has already lowered.
