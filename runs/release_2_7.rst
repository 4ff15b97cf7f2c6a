===========
release_2_7
===========

Release 2.7 mends three faults at the block's ports in metal only, on
release 2.3's layouts of both parts. The RTL and bench changes are
``eco/port_rules.patch``, applied to the copy after release 2.3's patch, and
the layouts carry them in spare cells as stage ``14_metal_eco`` on
``13_metal_eco``. The release commit is 9366a47.

Faults and repairs
==================

* Strobe runs. The ring node ended a frame at its seventh strobed byte
  without looking at the strobe after it, so runs of eight and nine bytes
  were answered OK and applied, and runs of 13 and 14 bytes applied without
  a response. A frame now ends only when ``ring_in_strobe`` is low in the
  cycle after its seventh byte. In the layouts this is two gates on one input
  of the gate that decodes the frame's end.
* Handshake through a core reset. Every core reset cleared the acknowledge
  and entered CHECK, which withdrew an acknowledge that the ring side had not
  yet synchronized, answered the applied access with ERROR, rewrote the
  status while the ring side could sample it, and gave its ERROR the previous
  read's data. The acknowledge, status and read data are now held through the
  reset until the request falls, and CHECK loads read data 0 when it answers.
  The patch adds the held access to the base next state, which is CHECK in a
  reset, and opens the response gate in CHECK's answer, so it reads no reset
  net.
* Confirmation pass end. The end offset came from the lane-valid bits of the
  last word slot, which say which memory lanes exist, while the row range is
  applied only in the bin accumulator. The offset now comes from the pass's
  row offset, and a pass that writes no row keeps start + 83.

Layout runs
===========

Each build of the stage ran on both parts of this session's build folders,
and each was judged by its timing through the patch and, from the fourth on,
by sign-off's frozen and slack checks.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Patch
     - Release 2.0's part
     - Compact part
   * - end offset in front of the base's borrow chain, no registers
     - -722.4 ps setup at SS through the patch (into ``last_write_cycle[29]``)
     - failed likewise
   * - end offset and borrow terms registered from the descriptor banks at
       tag 7
     - +131.2 ps; frozen failed on V4 to M7 (cycle count QN nets, core reset
       tree, descriptor bits rerouted)
     - +134.1 ps; frozen failed likewise
   * - inputs routed on M4 and below, end offset from the tag 4 descriptor
       mux, mapped for area
     - -66.8 ps
     - -71.1 ps
   * - the same, mapped for delay
     - +69.3 ps; the clean build's frozen check failed on three spare flops'
       scan outputs on M5
     - +42.4 ps
   * - spare flops with outputs on M4 and below
     - +9.1 ps; sign-off +1.4 ps, on the cycle count's incrementer, which
       the patch loaded at bit 2's inverter
     - +49.5 ps; sign-off +22.2 ps
   * - count inputs through spare buffers
     - -27.4 ps, end offset logic from tag 4
     - +58.4 ps
   * - descriptor registered at tag 4, end offset a cycle later
     - +64.6 ps
     - -27.0 ps, borrow terms through the increment
   * - borrow terms from the counter's D inputs
     - +21.5 ps; sign-off +33.1 ps, but max slew broken on 23 pins of the
       hold select at SS
     - +81.8 ps; sign-off +22.2 ps
   * - buffered hold selects
     - -134.8 ps, the counter's D inputs waiting for its reset AND
     - +164.3 ps
   * - borrow terms 0 outside the tag 7 cycle, from this cycle's count
       against the offset less one (release)
     - +172.1 ps, hold +33.6 ps; sign-off +28.5 ps, slew met
     - +120.7 ps, hold +36.3 ps; sign-off +22.2 ps, slew met

The RTL follows the last row: the detector registers the slot descriptor's
row offset and kind at tag 4, the end offset a cycle later, and the two terms
of its borrow into bit 5 from this cycle's count while the last word slot is
at tag 7. The patch is 117 gates and 15 spare flops, generated from
``eco/port_rules_logic.sv`` by ``make eco-gates``, and reads only nets
routed on M4 and below in both parts. On the compact part the register
file's APPLY strobe, which gives up the response gate's enable pin, still
loses its one M5 segment with two vias, so that part's configurations freeze
V5 and above and ``make masks`` allows M5 there.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` ran twice, each time in a clean
clone with an empty build folder.

The first, of 9366a47, built both bases (equal to release 2.0's and 2.2's
digests), stage 13 and stage 14 of both parts with digests equal to
``runs/release_2_7_digests.txt`` and ``runs/release_2_7_compact_digests.txt``,
and the views equal to the committed ones.

.. code-block:: text

   SIGNOFF PASS correlator_rules: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS correlator_compact_rules_1200: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS correlator_compact_rules: 29 passed; not applicable: lock, antenna, levels, faults, record
   signoff: check-handoff failed in part standard
   signoff: spares-bad failed in part standard
   signoff: check-power-on failed in part standard

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.7 (second build below)
   * - setup at SS, 1.2 / 1.0 GHz
     - +33.4 / +38.0 ps; compact +22.2 / +42.4 ps
     - +28.5 / +37.0 ps; compact +22.2 / +42.9 ps
   * - hold at FF
     - +5.1 ps; compact +6.1 ps
     - +5.1 ps; compact +6.0 ps
   * - power at 1.2 / 1.0 GHz
     - 71.544 / 60.559 mW; compact 71.339 / 60.380 mW
     - 71.573 / 60.583 mW; compact 71.367 / 60.404 mW
   * - spares used
     - 17
     - 149 (132 more: 117 gates, 15 flops)

In that first build the run of ``signoff/correlator_rules_1200.toml`` was
stopped by the machine running out of memory, once beside CI and mutant
draws and once again on its own rerun beside CI, after its slack, frozen,
power and IR checks had passed; ``check-handoff`` at 1.2 GHz then had no
report. The power-on and spare bad-case checks failed on the new clk flops
in the checks themselves: the first took them for handshake registers, the
second rewrote the wrong flop row. Both checks were fixed in 1de4c5b. CI
(``.ci/run`` with an empty HOME in a clean clone) passed 32 of 32 steps on
9366a47 in 23 minutes.

The second build, of e4fb4c8, ran alone on the machine in 70 minutes.
e4fb4c8 holds 9366a47's layout inputs with the two fixed checks and the
documents. Both bases matched release 2.0's and 2.2's digests, ``make
check-digests`` then matched ``runs/release_2_7_digests.txt`` and
``runs/release_2_7_compact_digests.txt``, and ``make views`` for both parts
left the committed views unchanged. All four configurations passed, and every
project check of both parts passed (``make signoff`` exited 0): the
hand-off check at both grades with the abstract check, the routed netlist
EQUIVALENT to the patched copy, SRAM arrivals, spares and their bad cases,
masks, eco-cones, the four-state power-on run and its bad case, outline,
SLVT, and the activity checks with every survivor and bad case. Its record
rows are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS correlator_rules_1200: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS correlator_rules: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS correlator_compact_rules_1200: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS correlator_compact_rules: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock is N/A in the build clone, which has no locked limits beside it.

The release sign-off then ran in the working tree at e4fb4c8, with the
second build's record rows added to ``runs/signoff.csv``, on the working
build, whose changed layouts match the same digest tables (``make
check-digests`` for both parts): ``make signoff-part
SIGNOFF_FLAGS=--release PROJECT_CHECKS=`` for each part, one sign-off at a
time. Two runs side by side were stopped by the machine running out of
memory (the processes of one sign-off run held about 27 GB at once), and the first run of
``signoff/correlator_rules_1200.toml`` failed its record check, since the
row was not yet in the tree; each was run again alone.

.. code-block:: text

   SIGNOFF PASS correlator_rules_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS correlator_rules: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS correlator_compact_rules_1200: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS correlator_compact_rules: 31 passed; not applicable: antenna, levels, faults

Mutant draws
============

``signoff run signoff/correlator_rules.toml --only bench,coverage,mutants
--seed N`` on the second build's patched copy:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - configured (the four sign-offs)
     - 29 of 30
     - 19 of 20
   * - second (``--seed 2``)
     - 30 of 30 (1 more proved equivalent)
     - 14 of 20
   * - third (``--seed 3``)
     - 28 of 30
     - 17 of 20
   * - fourth (``--seed 4``)
     - 27 of 30
     - 17 of 20

Every survivor of these draws is a row of
``tests/cases/survivors/survivors.tsv``, which the activity check runs.

Not run or open
===============

* The BEAM_* buffer's bound of 33 ``clk`` cycles is derived from the RTL and
  not run.
* The handshake cases at 30 ns and the strobe runs of 1, 2, 3 and 6 bytes
  pass on release 2.3's RTL too.
* The second draw's new survivor, the floor of the end offset's row range,
  is equivalent under its guard and stands.
