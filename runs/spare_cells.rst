===========
spare_cells
===========

``make eco THREADS=4 ROUTE_THREADS=4`` on commit 60646c0, in a build folder
that held the release 1.1 flow's layout, so the flow ran again from scan
stitching, where the spare cells go in. The stages from scan stitching to
the ECO took 2 minutes 37 seconds. ``ROUTE_THREADS=4`` kept the router to four
threads, beside other work. The project's checks then ran on that layout:

.. code-block:: text

    make check-floorplan check-scan check-clocks spares spares-bad cell-functions THREADS=4 ROUTE_THREADS=4
    make check-scan SCAN_NETLIST=build/flow/12_eco.v SCAN_DIR=build/checks/scan_final THREADS=4 ROUTE_THREADS=4
    make equivalence-routed THREADS=4 ROUTE_THREADS=4
    signoff run signoff/correlator.toml --only slack,electrical,structure --out build/signoff_spares

``check-scan`` ran on the placed netlist and again on the routed one. A first
build from the same flow, before comments and a variable name in
``flow/spare_cells.tcl`` were changed, wrote the same DEF files byte for byte
at scan stitching, detailed placement, clock tree and ECO.

.. code-block:: text

    spare cells: 68 groups (61 dense, 7 sparse, 3 by the ring node), 1496 cells, 175.5 um2, 1.96% of the standard cells
    spare cells: windows 11 x 9 of 17.10 x 16.08 um, farthest control register 16.8 um (clk), 14.6 um (ring_clk)
    floorplan check: passed (0 failures)
    SCAN PASS: 8 chains
    clock report: passed (0 failures)
    spares: passed
    spares-bad: the drive copy was refused, as it must be
    spares-bad: the missing copy was refused, as it must be
    SCAN PASS: 8 chains
    PASS  structure    6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1 setup_slack_ns=0.032083 hold_slack_ns=0.005884
    SIGNOFF PARTIAL correlator (not signed off): 3 passed

The equivalence of the routed netlist with the RTL ended with exit 0, a proof
of equivalence with the spare flops in the netlist.

Not run: the whole sign-off, the power and IR checks, DRC and LVS, the reset
check, the hand-off views and their check. The committed views in ``views/``
are those of release 1.1 and do not match this layout.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 flow, same build folder before
     - spare_cells
   * - sign-off setup, worst at SS (mode ``func``)
     - +41.4 ps (run release_1_1)
     - +32.1 ps, ``u_tracker.multiply_b[1]`` to ``u_tracker.part_low[22]``
   * - sign-off hold, worst at FF
     - +7.2 ps (run release_1_1)
     - +5.9 ps, a scan hop from ``spare_35_1`` to a detector register
   * - placed cells, less taps and fill
     - 53,773
     - 55,873
   * - cell area, less taps and fill
     - 9,092 um2
     - 9,308.4 um2, of which spares 175.5 um2 (1.89%)
   * - hold buffers (``hold*``)
     - 1,935
     - 2,162
   * - repair buffers (``rebuffer*``)
     - 2,370
     - 2,705
   * - leaf buffers of the tree (``clkbuf_leaf*``)
     - 338
     - 394
   * - scan flops in the chains
     - 12,570
     - 12,706
   * - ``clk`` skew at SS, worst port register from the mean (check-clocks)
     - 28.0 ps, 17.2 ps
     - 30.6 ps, 16.6 ps
   * - ``ring_clk`` skew at SS, worst port register from the mean
     - 2.7 ps, 1.6 ps
     - 4.0 ps, 2.5 ps

The release 1.1 column holds sign-off's figures from run release_1_1, and the
other figures from the layout that the build folder held before this run,
which the release 1.1 flow had built (its routed netlist had the 53,773 cells
of run release_1_1).

Clock tree
==========

The tree builder took the spare flops as ordinary sinks of the free-running
clock. ``make spares`` found the 133 spare flops on ``clk`` on 41 leaf nets,
39 of them shared with other registers (16 sinks at the median) and 2 with
spare flops alone, and the 3 on ``ring_clk`` on 2 leaf nets of the ring tree
shared with the ring node's registers. No spare flop is behind a clock gate.
By the tree stage's own estimate, ``clk`` arrives at its registers 236.4 to
264.5 ps after the port (skew 28.2 ps, largest slew 60.0 ps, 20,244 um of
wire), against 229.9 to 257.4 ps (27.4 ps, 59.3 ps, 19,330 um) before, and
``ring_clk`` 60.8 to 64.8 ps after it (4.0 ps, 205 um of wire).

Right after the tree, the paths from ``scan_en`` to the ring node's scan
enables missed their bound by up to 43.2 ps (4.5 ps before), since the
scan_en buffer tree of detailed placement now also reaches the 136 spare
flops across the core. Repair at global route closed them, and at sign-off no
path at SS has less than the +32.1 ps of the tracker path.

Global route left 4 gcell edges over the adjusted capacity at its first route
and 2 after repair (8 and 4 before), and the router's and the ECO's DRC
reports are empty.

Spare reach
===========

.. code-block:: text

    clock     registers  median     95%   worst  beyond
    clk            7414     9.5    15.3    18.2       0
    ring_clk        144     9.8    14.8    17.0       0

Pitch
=====

``flow/spare_cells.tcl`` was also run by itself on the globally placed
database (``5_global_place.odb``) at two pitches, in a session that wrote
nothing back. At 18 um it took fewer groups but left the farthest control
register 19.6 um from a group's centre, with no room under the 20 um reach
for a group's width or for legalizing:

.. code-block:: text

    SPARE_PITCH=18
    spare cells: 52 groups (47 dense, 5 sparse, 3 by the ring node), 1144 cells, 134.2 um2, 1.51% of the standard cells
    spare cells: windows 10 x 8 of 18.81 x 18.09 um, farthest control register 19.6 um (clk), 11.1 um (ring_clk)
    SPARE_PITCH=17
    spare cells: 68 groups (61 dense, 7 sparse, 3 by the ring node), 1496 cells, 175.5 um2, 1.96% of the standard cells
    spare cells: windows 11 x 9 of 17.10 x 16.08 um, farthest control register 16.8 um (clk), 14.6 um (ring_clk)

On the same database, a scratch session with the insertion's measure of
congestion tried a group at every place on a 2 um grid where it fits the
rows. Over its box and 2 um around it, the trial route used 0.57 of the
tracks at the median, 0.65 at the 90th percentile and 0.76 at most, which is
where the limit of 0.65 comes from.
