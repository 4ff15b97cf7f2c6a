============
routed_third
============

The layout of routed_second with a narrower ECO, signed off with the new power
workload of the bench (``case=power``, ``ring_clk`` at 10 ns). It started
from commit 88fad6f. The tree, routing and fill stages gave the same DEF as
in routed_second. Only the ECO differs: setup repair now runs only where setup
fails, since once it runs it resizes cells across the whole design.

ECO
---

.. list-table::
   :header-rows: 1

   * - Figure
     - routed_second
     - routed_third
   * - cells new or changed
     - 4,332
     - 314
   * - nets routed again
     - 7,382
     - 628
   * - hold buffers added
     - 301
     - 306
   * - router violations after the ECO
     - 0
     - 0
   * - cell area
     - 10,014.8 um2
     - 10,132.6 um2
   * - setup slack, SS
     - +73.7 ps
     - +72.5 ps
   * - hold slack, FF
     - +11.7 ps
     - +11.3 ps

The cell area grew by 118 um2, which the wider setup repair of routed_second
had won back by sizing cells down on paths that met.

IR drop
-------

With a workload that sign-off accepts, power was measured for the first time:
83.8 mW in all, of which 61.7 mW in the memories (their Liberty power and the
specification's figures together), 44.3 mW internal, 8.1 mW switching and
1.3 mW leakage. The drop on VDD then failed:

.. code-block:: text

    FAIL  ir           1 of 3 items passed
            fail drop/VDD: 3.9294 % (at most 3), 27.5 mV at u_corner_turn.u_lower.u_ram (93.746, 117.696)

.. list-table::
   :header-rows: 1

   * - Memory
     - VDD drop
   * - corner turn, lower
     - 27.5 mV
   * - corner turn, upper
     - 25.9 mV
   * - bins 0 and 1
     - 6.1 mV
   * - replica store
     - 4.3 mV
   * - capture banks
     - 3.1 to 3.5 mV

Every other cell was within 6.5 mV. The corner-turn memories have a supply
stripe only every 1.536 um (18 VDD stripes, against 44 in the taller bin
memory of the same width), and only one M9 VDD strap crossed them, so their
whole current climbed 17 via stacks at 0.72 mA each. The VDD strap near the
west edge (x = 89.71 um) got no stacks: it lay within the macro grid's halo
of capture bank 2, which abuts the corner turn. With the pitch halved, the
strap at x = 90.66 um was left without stacks for the same reason until the
halo was removed.

Fix, in routed_fourth: the M9 pitch is halved to 3.78 um, and the macro grid
has no halo. Each corner-turn memory then has two VDD and two VSS straps
across it with a stack on every stripe (36 a net). A trial route of the
denser grid ended with no violations and used 22.7% of the tracks, against
20.5%.

Also failing
------------

The pending rows for power and IR drop no longer had a failure under them,
and the record lacked the two new figures ``power_mw`` and
``bench_activity_start_ns``:

.. code-block:: text

    FAIL  power        4 of 5 items passed
            fail pending/period/ring_clk: nothing fails under the pending row correlator:power:period/ring_clk: remove the row
    FAIL  record       18 of 19 items passed
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_activity_start_ns, power_mw
    SIGNOFF FAIL correlator (not signed off): 26 passed; failed: power, ir, record

The pending rows were removed, and the next run records its figures.
