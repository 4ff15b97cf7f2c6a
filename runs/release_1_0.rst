===========
release_1_0
===========

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` from an empty build folder
at commit cf407af, then ``signoff run signoff/correlator.toml --release`` on
the same layout. The first synthesized, placed, routed and finished the
block, wrote the hand-off views, ran the whole sign-off, recorded its figures
and ran the project's own checks, in 34 minutes 56 seconds on 6 threads beside
other work. This is release 1.0 of the block.

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, antenna, levels, faults, record
    floorplan check: passed (0 failures)
    clock report: passed (0 failures)
    SCAN PASS: 8 chains
    RESET PASS: 6 control outputs
    Verdict: EQUIVALENT (exit 0)
    handoff prepare: 19 ports, 0 failures
    handoff check: passed
    abstract check: passed

The release sign-off then compared the figures with the file just written,
in 21 minutes 48 seconds:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, faults

The layout is that of run release_rebuild: the changes since commit b64d15c
touch only the hand-off views, the checks and the GDS stream's dates. Every
figure that sign-off recorded equals release_rebuild's, so
``runs/signoff.csv`` is unchanged, and the three committed views equal the
ones this build wrote, byte for byte. The timing views differ from those
committed at b64d15c only in the setup arcs of the three bounds that ignore
clock latency (``runs/handoff_check.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, TNS
     - +65.6 ps, 0
   * - hold WNS at FF, TNS
     - +5.4 ps, 0
   * - placed cells, of which hold buffers
     - 58,493, 3,228
   * - cell area, utilization
     - 9,509 um2, 50.7%
   * - power at the power workload, IR drop
     - 83.0 mW, 1.39% (VDD)
   * - clock skew, worst port register from the mean
     - 18.6 ps, 10.2 ps
   * - die area
     - 27,950.7 um2
   * - views against the routed block
     - at most 0.90 ps optimistic (``ring_out_data[7]`` hold at FF); at most
       1.23 ps pessimistic outside the bounds and 8.6 ps on them
   * - abstract against GDS
     - 177 pins and 275 pin shapes equal, M1 to M9 covered, nothing outside

The picture of this layout is ``runs/release_rebuild.png``.
