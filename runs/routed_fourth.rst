=============
routed_fourth
=============

The layout of routed_third with the supply grid of its fix: M9 straps at a
pitch of 3.78 um and a macro grid without a halo. It started from commit
88fad6f, on the same synthesized netlist (51,740 cells), and ran with
``--record``, which wrote its 19 main figures to ``runs/signoff.csv``.

Sign-off passed: 28 checks passed, and frozen, antenna, rebuilt, levels,
faults and the record (written, not compared) had nothing to judge. The
project's own checks passed too: the floorplan check, the clock report, the
scan shift of all eight chains and the four-state reset check.

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.3944 % (at most 3), 9.76 mV at u_corner_turn.u_lower.u_ram (93.746, 117.696)
            drop/VSS: 1.3591 % (at most 3), 9.51 mV at u_corner_turn.u_lower.u_ram (93.746, 117.696)
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS correlator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Supply grid
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - routed_third
     - routed_fourth
   * - M9 pitch
     - 7.56 um
     - 3.78 um
   * - VDD stacks on each corner-turn memory
     - 17 and 18
     - 36
   * - VDD drop (at the lower corner-turn memory)
     - 27.5 mV (3.93%)
     - 9.8 mV (1.39%)
   * - VSS drop
     - under 3%
     - 9.5 mV (1.36%)
   * - global route, share of tracks
     - 20.5%
     - 22.9%
   * - wire length
     - 405,946 um
     - 408,251 um

The drop is 9.8 mV against the specification's 18.9 mV (3% of 0.63 V), and
against sign-off's 21 mV (3% of the 0.7 V of the typical corner). The denser
grid took 11% of the routing resources of M2 to M7 for its stacks, and the
router still ended with no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - clock tree (estimate)
     - +18.6 ps
     - 0
     - +15 ps margin kept
     - 8,288 hold buffers, 173 port buffers
   * - global route
     - 0
     - 0
     - 0
     - 7 gcell edges over the adjusted capacity, all with free tracks
   * - detailed route (extracted)
     - 0
     - 0
     - -28.8 ps, TNS -483.9 ps
     - no router violation
   * - ECO (extracted)
     - 0
     - 0
     - 0
     - 306 cells new or changed (295 hold buffers), 616 nets routed again

Sign-off's slack:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (func)
     - Hold (func)
     - Setup (shift)
     - Hold (shift)
   * - SS
     - +76.6 ps
     - +28.3 ps
     - +688.9 ps
     - +28.3 ps
   * - TT
     - +183.8 ps
     - +20.5 ps
     -
     -
   * - FF
     - +241.2 ps
     - +12.2 ps
     - +816.8 ps
     - +12.2 ps

The worst setup paths all start at ``scan_en``, whose input delay counts from
the mean clock arrival: +76.6 ps to ``ring_clk`` flops under the 1 ns
crossing bound, and +95.8 ps in the ``clk`` group (to
``u_capture.bank_address[28]``). The worst hold path runs between two words
of the capture write path, ``u_capture.u_write.previous_word[0][35]`` to
``previous_word[2][54]``, at +12.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk`` mean latency, SS / TT / FF
     - 220.4 / 165.9 / 135.6 ps
   * - skew
     - 13.5 ps
   * - worst port register from the mean
     - 7.3 ps (SS), against 50 ps
   * - clock slew at TT
     - 40.6 ps, against 60 ps
   * - power (workload ``case=power``)
     - 83.8 mW, of which 61.7 mW in the memories
   * - cell area, utilization
     - 10,119.0 um2, 53.0%
   * - placed cells
     - 65,269

DRC ran on 60 of the die's 300 windows, and the memory views are typical
only, so every path through a memory and the memories' power are estimates.

.. image:: routed_fourth.png
   :width: 600
