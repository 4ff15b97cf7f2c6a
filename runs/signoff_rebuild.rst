===============
signoff_rebuild
===============

``make signoff`` from an empty build folder at commit aa22c2e, the first
commit with the RTL frozen and the outline fixed. It synthesized, placed,
routed and finished the block, wrote the hand-off views, ran the whole
sign-off and then the project's own checks, in about 28 minutes on 8 threads.

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    floorplan check: passed (0 failures)
    clock report: passed (0 failures)
    SCAN PASS: 8 chains
    RESET PASS: 6 control outputs

Every figure equals that of routed_fourth (setup +76.6 ps at SS, hold +12.2 ps
at FF, 1.39% drop at 83.8 mW, 65,269 cells, 10,119 um2), so the flow repeats
exactly and the fixed outline equals the one computed before freeze.

The scan check of this run shifted through the chains of the detailed-placement
netlist. It was then run by hand on the routed netlist of the same run
(``make check-scan SCAN_NETLIST=build/flow/12_eco.v``), where all eight chains
also passed, and ``make signoff`` now checks the routed netlist.

The routed netlist of this run was also proved equal to the RTL with scan held
off (``make equivalence-routed``, EQUIVALENT), which ``make signoff`` now runs
among the project's checks.
