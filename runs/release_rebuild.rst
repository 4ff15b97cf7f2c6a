===============
release_rebuild
===============

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit
b64d15c, then ``signoff run signoff/correlator.toml --release`` on the same
layout. The first synthesized, placed, routed and finished the block, wrote
the hand-off views, ran the whole sign-off, recorded its figures in
``runs/signoff.csv`` and ran the project's own checks, in 23 minutes 55
seconds on 8 threads. The layout is that of run hold_repair.

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, antenna, levels, faults, record
    floorplan check: passed (0 failures)
    clock report: passed (0 failures)
    SCAN PASS: 8 chains
    RESET PASS: 6 control outputs
    Verdict: EQUIVALENT (exit 0)
    handoff check: passed

The release sign-off then compared the figures with the file just written:

.. code-block:: text

    PASS  rebuilt      3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of hold_repair, and the three committed views equal
the ones this build wrote, byte for byte: the flow repeats exactly from an
empty folder.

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
   * - power at the workload, in the memories
     - 83.0 mW, 61.7 mW
   * - IR drop
     - 1.39% (VDD), 1.36% (VSS), at the lower corner-turn memory
   * - clock insertion, ``clk``
     - 229.2 ps at SS, 143.1 ps at FF
   * - clock insertion, ``ring_clk``
     - 62.4 ps at SS, 37.5 ps at FF
   * - clock skew, worst port register, clock slew at TT
     - 18.6 ps, 10.2 ps, 40.2 ps
   * - DRC, router violations
     - 0 (deck on 60 of 300 windows), 0
   * - coverage, mutants
     - 100% lines, 100% branches; 29 of 30, 18 of 20

``make check-handoff-bad``, ``make bench-lags12`` (12,854 handover cycles,
BENCH PASS) and ``make hold-report`` (3,228 hold buffers, as in hold_repair)
were run on the same build afterwards. The hand-off check's record is
``runs/handoff_check.rst``.
