===========
hold_repair
===========

The passing layout of run signoff_rebuild held 9,954 hold buffers, 15% of its
65,269 placed cells, against 12,570 registers. This run found what each of
them was for, moved the two causes that paid for most of them, and kept the
new layout, which passes sign-off with 6,776 fewer cells. It is ``make
signoff`` on the flow of the commit that adds this record, started from the
placed database of signoff_rebuild, since nothing before the clock tree
changed.

Classes
=======

``make hold-report`` (``flow/hold_report.tcl``) takes the routed database with
its extracted parasitics, follows each tree of hold buffers (instances named
``hold*``) to the pins it drives, and gives each such pin the class of the end
of its worst hold path. It then removes every hold buffer and times the same
pins again with placement estimates, which gives the FF slack each end had
without them. ``flow/hold_summary.py`` counts the classes. Buffers that drive
several ends are shared out among them.

.. code-block:: text

    signoff_rebuild (before)
    class                          ends  buffers  <0 ps   0-5  5-10  10-15  >=15     min  median
    scan input of a chain hop      4539     5204    158   632  1069   1994   686   -32.1    11.6
    SRAM input pin                  600     3902    597     2     1      0     0  -105.0   -49.1
    register to register            731      848     35    47    57    279   313   -11.3    14.1
    total                          5870     9954
    extracted less placement hold slack: 1st percentile -8.2 ps, 5th -4.3 ps, median 0.1 ps
    extracted less global route hold slack: 1st percentile -9.0 ps, 5th -4.9 ps, median 0.2 ps

    hold_repair (after)
    scan input of a chain hop      2037     2370    447   677   620    249    44   -35.0     4.3
    SRAM input pin                  271      361    202    30    22     13     4   -63.7   -11.5
    register to register            470      497     91    85   161    104    29   -19.2     7.2
    total                          2778     3228
    extracted less placement hold slack: 1st percentile -7.2 ps, 5th -4.9 ps, median 1.0 ps
    extracted less global route hold slack: 1st percentile -6.6 ps, 5th -4.3 ps, median 0.4 ps

No hold buffer drove a clock gate, a scan enable or an output port. The SRAM
class holds the ends reached through the few gates in front of the memories
as well as the memory pins themselves.

SRAM inputs
===========

The clock tree stage took the SRAMs' clock pins off before the tree was built
and hung each SRAM, through a buffer of its own, on the register leaf nearest
to it. Its comment argued that an SRAM clocked ahead of the registers would
cost hold at every input. The slack equations say the opposite: an earlier
SRAM clock gains hold slack at its inputs and setup slack on its read path,
and loses setup slack at its inputs. The paths of signoff_rebuild show it.
Below a leaf, the SRAM was clocked 57 ps after the register that drove it:

.. code-block:: text

    min path at FF, u_capture.g_bank[0].u_bank.u_ram/addr_in[7]
     120.4  122.0 ^ u_capture.bank_address[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
              ... six hold buffers ...
     170.7 ^ memory_clock_03886/Y (BUFx4_ASAP7_75t_L)
     179.4 ^ u_capture.g_bank[0].u_bank.u_ram/clk (fakeram_256x64)
      50.0  226.4   library hold time
            20.4   slack (MET)

    max paths at SS, same memory
     609.5  slack of its worst input (setup)
     599.4  slack of its read path (239.8 ps from clk to rd_out)

Every input had to be delayed by the 50 ps hold of the memory view, the 8 ps
of uncertainty and the 57 ps of lateness, while its setup slack was 330 ps or
more. Each SRAM now hangs on its clock's tree two buffers below the clock
port, or below its clock gate (``CTS_MEMORY_DEPTH``), through a
``BUFx12f_ASAP7_75t_L`` placed at the nearest pin of that net. At FF the
capture banks are now clocked at 106 to 115 ps, the replica store at 79 ps and
the corner-turn memories at 110 to 124 ps, against 131 to 138 ps at the
registers that drive them. Setup at the inputs of all nine SRAMs keeps at least
533.9 ps at SS.
The SRAM class fell from 3,902 buffers to 361.

The bin memories are clocked through the detector's clock gate, so two
buffers below it lies only one level above their registers' leaves. They are
still clocked 30 to 50 ps after their registers (155 to 175 ps at FF against
125 ps) and keep 212 of the 361 buffers. The gate's output lies 66 to 100 um
from them, and a trial that hung every memory four levels above its leaf,
which put the bin memories on the gate's output and the others on the tree's
root net, gave wires of 58 to 100 um behind one buffer. Those SRAMs then
arrived later, the SRAM class median fell to -40 ps, setup at SS fell to
+29.4 ps, and extraction moved hold slack by up to -31 ps. That trial was not
kept.

Chain hops and margin
=====================

A chain hop joins one scan flop's QN to the next flop's SI with no logic.
Before repair the median hop kept +11.6 ps of hold slack at FF, and 4,381 of
the 4,539 repaired hops met hold without a buffer. They were repaired because hold
repair kept 15 ps in hand, at the tree and again at global route. Extraction
moved the hold slack of the repaired ends by -8.2 ps or less at 1 in 100
(placement estimate) and by -9.0 ps (global route estimate), and sign-off read
the layout's worst hold 3.2 ps below the router's extraction (5.4 against
8.6 ps).

Each estimate moves ends near zero by a few ps either way, so a margin held at
two stages pays for the tail of each. A first run with the SRAM change and
8 ps at both stages still gave 4,411 buffers, 1,634 of them added at global
route to ends that had passed at the tree. Hold is now mended where it fails
after the tree (``CTS_HOLD_MARGIN = 0``), with 5 ps at global route
(``HOLD_MARGIN``), where extraction took up to 4.9 ps from 19 in 20 ends, and
5 ps on the extracted layout in the ECO (``ECO_HOLD_MARGIN``). The ECO found
no end below its margin.

Hold repair may now use the kit's hold-delay cells (``HOLD_CELLS``, HB1 to
HB4), which the stage scripts free only around ``repair_timing -hold``. Of the
3,228 hold buffers, 3,137 are HB cells (2,342 HB1xp67, 580 HB2xp67, 130
HB3xp67, 85 HB4xp67). A hop now takes 1.16 cells on average. The chain order
was not changed: it still follows location, and the 447 hops that miss hold
before repair are those that cross to a leaf clocked later. Ordering each chain
by clock arrival would remove most of them and was not tried.

Register-to-register ends fell from 848 buffers to 497 with the margins.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_rebuild
     - hold_repair
   * - hold buffers: chain hops, SRAM inputs, registers
     - 5,204, 3,902, 848
     - 2,370, 361, 497
   * - hold buffers in all
     - 9,954
     - 3,228
   * - placed cells
     - 65,269
     - 58,493
   * - cell area (um2), utilization
     - 10,119, 53.0%
     - 9,509, 50.7%
   * - power at the workload
     - 83.8 mW
     - 83.0 mW
   * - hold WNS at FF
     - +12.2 ps
     - +5.4 ps
   * - setup WNS at SS
     - +76.6 ps
     - +65.6 ps
   * - global route overflow, first route and after repair
     - 7 and 2 edges over the adjusted capacity, with free tracks
     - 8 and 3 edges over the adjusted capacity, with free tracks
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - clock skew, worst port register from the mean
     - 13.5 ps, 7.3 ps
     - 18.6 ps, 10.2 ps
   * - IR drop
     - 1.39% (VDD), 1.36% (VSS)
     - 1.39% (VDD), 1.36% (VSS)

The worst setup path is still ``scan_en`` to the ``ring_clk`` flops under the
1 ns crossing bound. The worst hold paths at FF are chain hops.

Sign-off
========

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       19 of 21 items passed
            fail cell_area_um2: 9509.3, recorded as 10119 (within 202)
            fail wire_length_um: 3.9844e+05, recorded as 4.0825e+05 (within 8.17e+03)
    SIGNOFF FAIL correlator (not signed off): 28 passed; failed: record
    floorplan check: passed (0 failures)
    clock report: passed (0 failures)
    SCAN PASS: 8 chains
    RESET PASS: 6 control outputs

Every check but ``record`` passed, and ``record`` failed only on the two
figures that the smaller layout was meant to move. The figures were recorded
again in run release_rebuild, which rebuilt this layout from an empty build
folder.

Not done
========

* Chain order by clock arrival, for the hops that cross to a later leaf.
* The bin memories' clock: moving their clock gate next to them, or a second
  buffer near them, would let them run ahead of their registers too.
