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

Used spares
===========

A metal-only change takes spares into use and writes a list of them, one
tab-separated line for each spare taken and a last line with their number.
Each line gives the spare, its group, its master, the gate of the patch that
it stands for and every signal pin with the net that it must be on:

.. code-block:: text

    used    spare_34_5    34    NAND2x1_ASAP7_75t_L    patch_nand    A=u_scheduler._0162_,B=u_scheduler._0161_,Y=spare_34_5_patch
    end     1

``make spares SPARES_USED=FILE`` reads the list beside the table of spares,
which now also gives each pin's net. Without ``SPARES_USED``, or with it
empty, the check reads no list. A list that can't be read, has a line of
another form, names a spare twice or lacks its ``end`` line with the right
number fails the check. The rules are:

.. list-table::
   :header-rows: 1

   * - Rule
     - Free spare
     - Used spare
   * - master and group
     - the group holds the mix
     - as listed, and the group still holds the mix as placed
   * - inputs
     - on the group's tie cell (tie-high for NOR2 and OAI21)
     - every pin on its listed net, and no input on a tie net
   * - output
     - no load (a spare flop drives a scan input only)
     - on its listed net, with at least one load
   * - ``dont_touch``
     - set on every gate
     - may be lifted
   * - FIXED, outside the memory halos
     - required
     - required
   * - flop clock, scan enable and chain
     - a leaf buffer of ``clk`` or ``ring_clk`` with no clock gate, ``scan_en``,
       a chain of the same clock
     - as listed

The report then lists the spares used with their groups and kinds, and the
reach table is taken over the free spares. For the group figure a group
counts only while its free gates still hold every kind of the mix; the
report names the groups left out. The 20 um limit applies to this figure
unchanged. The nearest free cell of each kind is printed beside it for
information and is not held to a limit.

``make spares THREADS=4`` on commit 39567c8 and the release 1.3 database
wrote the same report as before the list was added (``diff`` of the two
reports is empty) and passed in 6 seconds. The drive and missing cases below
also printed the same reports as before.

Broken copies
-------------

``make spares-bad THREADS=4`` on commit 39567c8 made six copies of the routed
database (about 5 seconds each) and ran the check ten times, in 51 seconds.
Every case must print its own line; the ``use`` copy is a correct change and
must pass with its list.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Line that the check printed
   * - drive
     - ``spare_34_5`` drives a scheduler gate
     - ``FAIL spare spare_34_5 output drives u_scheduler._1217_/A``
   * - missing
     - ``spare_34_13`` (the group's only XOR2) removed
     - ``FAIL group 34 holds 0 of XOR2x1_ASAP7_75t_L, not 1``
   * - clock
     - ``spare_34_1`` clocked from the nearest clock gate
     - ``FAIL spare spare_34_1 is clocked through the clock gate
       u_register_file.u_gate_config.u_icg``
   * - placed
     - ``spare_34_13`` set to PLACED
     - ``FAIL spare spare_34_13 is PLACED, not FIXED``
   * - halo
     - ``spare_34_12`` moved beside ``u_corner_turn.u_upper.u_ram``, within
       its halo
     - ``FAIL spare spare_34_12 lies in a macro halo``
   * - use, with its list
     - ``spare_34_5`` put in front of input A of ``u_scheduler._1217_``
     - ``spares: passed``
   * - use, without a list
     - the same copy
     - ``FAIL spare spare_34_5 input A is on u_scheduler.gap\[1\]$_SDFFE_PP0P_,
       not on spare_34_tie_low``
   * - use, pin on the wrong net
     - the copy's list with B on ``spare_0_low``
     - ``FAIL used spare spare_34_5 pin B is on u_scheduler._0161_, not on
       spare_0_low``
   * - list on the ties
     - release 1.3 database, ``tests/cases/spares_bad/used_on_ties.tsv``
     - ``FAIL used spare spare_34_5 input A is on the tie net spare_34_low``
   * - list cut short
     - the same list without its ``end`` line
     - ``spares: the used list ... is cut short``

On the changed layout of release 1.4, written by the change stage, the
check passes with the stage's list of 23 used spares (run release_1_4).

Reach once spares are used
--------------------------

Taking one of a group's two inverters, NAND2 or NOR2 leaves the group in the
group figure and can only shorten its distances. Taking a cell of which the
group holds one drops the whole group from the figure. A scratch session read
the table of ``make spares`` on the release 1.3 database and dropped each
group in turn, then each spare flop. For 55 of the 68 groups the limit still
holds. For the others, and for three spare flops, the check will fail once
such a cell is taken:

.. list-table::
   :header-rows: 1

   * - Cell taken
     - Worst reach, ``clk`` / ``ring_clk`` (um)
     - Control registers beyond 20 um
   * - a single-copy gate of group 10, 22, 28, 38, 47 or 57
     - 24.3 to 25.4 / 17.5
     - 27 to 31
   * - the same of group 48
     - 26.7 / 17.5
     - 52
   * - the same of group 64
     - 25.4 / 17.5
     - 38
   * - the same of group 62
     - 23.5 / 21.8
     - 8 and 7
   * - the same of group 63
     - 23.1 / 19.8
     - 19
   * - the same of group 14, 39 or 65
     - 20.9 to 21.4 / 17.5
     - 3 to 6
   * - spare flop ``spare_61_1`` (``ring_clk``)
     - 18.2 / 32.9
     - 2
   * - spare flop ``spare_62_2`` or ``spare_63_2`` (``clk``)
     - 21.5 or 20.6 / 17.5
     - 6 or 4

The limit can therefore be met after a change, but not for every choice of
cell. A copy of the table with the XOR2 of group 48 edited into a used spare,
checked with a list that matches it, gave the same 26.7 um and 52 registers
beyond, and the nearest free XOR2 then lies 26.2 um from the farthest control
register, so a limit on each kind alone would fail as well. These figures
come from scratch sessions and are not part of ``make spares``.
