====
Runs
====

Each row is one run of the layout flow. Figures are at the slow corner (SS,
0.63 V, 100 C) with 5% derate, 10% on the memories and 30 ps setup
uncertainty. Before the clock tree the clocks are ideal and parasitics are
estimated from placement. Routed runs give sign-off's figures: setup at SS,
hold at FF (min RC), both in mode ``func``, and DRC as markers of the router's
check and of the deck. The memory views are typical only, so every figure
that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - placed_first
     - 58ac984
     - detailed placement
     - 0 (worst slack +57.4)
     - 0
     - not run
     - 6 (trial global route)
     - not run
     - 9,150
     - placed_first.rst
   * - routed_first
     - 0310452
     - ECO, GDS, sign-off
     - 0 (worst slack +50.9)
     - 0
     - 0 (worst slack +12.5)
     - 0
     - 676 router, 260 deck
     - 9,983
     - routed_first.rst
   * - routed_second
     - ddc8361
     - ECO, GDS, sign-off
     - 0 (worst slack +73.7)
     - 0
     - 0 (worst slack +11.7)
     - 0 (8 edges over the adjusted capacity)
     - 0
     - 10,015
     - routed_second.rst
   * - routed_third
     - 88fad6f
     - ECO, GDS, sign-off
     - 0 (worst slack +72.5)
     - 0
     - 0 (worst slack +11.3)
     - 0 (8 edges over the adjusted capacity)
     - 0
     - 10,133
     - routed_third.rst
   * - routed_fourth
     - 88fad6f
     - ECO, GDS, sign-off (PASS)
     - 0 (worst slack +76.6)
     - 0
     - 0 (worst slack +12.2)
     - 0 (7 edges over the adjusted capacity)
     - 0
     - 10,119
     - routed_fourth.rst
   * - signoff_rebuild
     - aa22c2e
     - whole flow from an empty build folder, sign-off (PASS)
     - 0 (worst slack +76.6)
     - 0
     - 0 (worst slack +12.2)
     - 0 (7 edges over the adjusted capacity)
     - 0
     - 10,119
     - signoff_rebuild.rst
   * - hold_repair
     - 34925f6
     - clock tree to sign-off (all checks but record, which the smaller layout
       moves)
     - 0 (worst slack +65.6)
     - 0
     - 0 (worst slack +5.4)
     - 0 (8 edges over the adjusted capacity)
     - 0
     - 9,509
     - hold_repair.rst
   * - release_rebuild
     - b64d15c
     - whole flow from an empty build folder, sign-off and release sign-off
       (PASS)
     - 0 (worst slack +65.6)
     - 0
     - 0 (worst slack +5.4)
     - 0 (8 edges over the adjusted capacity)
     - 0
     - 9,509
     - release_rebuild.rst
   * - release_1_0
     - cf407af
     - whole flow from an empty build folder, sign-off and release sign-off
       (PASS); release 1.0
     - 0 (worst slack +65.6)
     - 0
     - 0 (worst slack +5.4)
     - 0 (8 edges over the adjusted capacity)
     - 0
     - 9,509
     - release_1_0.rst
   * - release_1_1
     - 0257fcf
     - whole flow from an empty build folder, sign-off and release sign-off
       (PASS); release 1.1, the power work (60.06 mW against 83.00 mW), with
       the memory clock gates, register group gates, re-stitched chains and
       memory clock spines each also built on its own commit
     - 0 (worst slack +41.4)
     - 0
     - 0 (worst slack +7.2)
     - 0 (8 edges over the adjusted capacity)
     - 0
     - 9,092
     - release_1_1.rst
   * - release_1_2
     - 19e73e5
     - whole flow from an empty build folder, sign-off and release sign-off
       (PASS); release 1.2, the hold work (register-to-register hold buffers
       670 against 1,790), with the balanced SRAM spines, hold repair at
       global route on the tree stage's estimate and the fixed port buffers
       each also built on its own commit
     - 0 (worst slack +46.3)
     - 0
     - 0 (worst slack +6.2)
     - 0 (6 edges over the adjusted capacity)
     - 0
     - 9,036
     - release_1_2.rst
   * - spare_cells
     - 60646c0
     - scan stitching to ECO, with 68 spare cell groups; slack, electrical
       and structure of sign-off (PASS)
     - 0 (worst slack +32.1)
     - 0
     - 0 (worst slack +5.9)
     - 0 (4 edges over the adjusted capacity)
     - 0 (the router's check; the deck not run)
     - 9,308
     - spare_cells.rst
   * - release_1_3
     - 25a216e
     - whole flow from an empty build folder twice, sign-off and release
       sign-off (PASS); release 1.3, 68 spare cell groups (1,496 cells) in
       the base layers, and the same digests of the routed layout and GDS
       from both builds
     - 0 (worst slack +17.8)
     - 0
     - 0 (worst slack +5.3)
     - 0 (7 edges over the adjusted capacity at the first route)
     - 0
     - 9,295
     - release_1_3.rst
   * - release_1_4
     - 37c0ec5
     - whole flow from an empty build folder twice, the change stage on
       the rebuilt base, the change's sign-off and release sign-off (PASS);
       release 1.4, the search setup check in metal only (23 spare cells,
       M2 to M4), and the same digests of both layouts from both builds
     - 0 (worst slack +17.5)
     - 0
     - 0 (worst slack +5.3)
     - 0 (the change's 59 nets routed on M2 to M4 with the rest held)
     - 0
     - 9,295
     - release_1_4.rst
   * - start_1200
     - 37c0ec5 (layout), 93128d3 (constraints)
     - timing session only: release 1.4's routed layout against the 1.2 GHz
       constraints, failing endpoints grouped by unit and cause
     - -135.9 (7,351 ends: 7,100 ``scan_en``, 246 logic depth, 5 clock
       gate enables)
     - -141,666
     - not timed
     - as release 1.4
     - as release 1.4
     - 9,295
     - release_2_0.rst, section Start table
   * - grade_1200_first
     - 93128d3
     - synthesis to ECO at 1.2 GHz, the flow otherwise unchanged; sign-off's
       slack and electrical checks (PASS)
     - 0 (worst slack +13.0, the flow's parasitics)
     - 0
     - not read
     - 0
     - 0 (the router's check)
     - not read
     - release_2_0.rst, section Attempts
   * - scan_tree
     - 2bb0b44, 132767f
     - synthesis to ECO with the ``scan_en`` tree by script; then with the
       SRAM gates on drivers of their own
     - -3.8 (one SRAM gate), then 0 (worst slack +20.3)
     - -3.8, then 0
     - not read
     - 0
     - 0 (the router's check)
     - not read
     - release_2_0.rst, section Attempts
   * - pins_1_4
     - 3e173e4
     - whole flow from an empty folder and both sign-offs; pins from
       release 1.4's abstract
     - 0 at 1.2 GHz (+21.5); 1.0 GHz -16.9 (79 ends, ``scan_en`` into
       ``ring_clk`` registers)
     - -539.8 at 1.0 GHz
     - 0 (worst slack +4.9)
     - 0
     - 0
     - 9,226
     - release_2_0.rst, section Fixes
   * - release_2_0
     - 83e38ce
     - whole flow from an empty build folder three times, both sign-offs,
       the release sign-offs and every project check (PASS); release 2.0,
       closed at 1.2 GHz and signed off at 1.2 GHz and 1.0 GHz, with the
       same digests from every build
     - 0 (worst slack +33.4 at 1.2 GHz, +38.0 at 1.0 GHz)
     - 0
     - 0 (worst slack +5.1)
     - 0
     - 0
     - 9,238
     - release_2_0.rst
   * - compact attempt 1
     - bd121d4 and a trial macro script
     - the compact part to sign-off: replica store in the channel's middle,
       bin memories stacked
     - 0 (worst slack +44.0)
     - 0
     - 0 (worst slack +3.5)
     - 6 edges at the first route, 2 after repair
     - 0
     - 9,156
     - release_2_1.rst, section Attempts
   * - compact attempts 2 to 6
     - trial scripts, ee2b377, 4a4feeb, fe422c6
     - floorplan (2); the flow (3, 4); sign-off (5, 6)
     - 0 (5: +48.9, 6: +32.4)
     - 0
     - 0 (5: +5.6, 6: +0.7)
     - 2 (3); 0 (4 to 6)
     - 0
     - 9,131 to 9,170
     - release_2_1.rst, section Attempts
   * - release_2_1
     - 5749e81
     - the compact part from an empty folder twice (with release 2.0's part
       in ``make signoff``), its sign-off, release sign-off and every
       project check (PASS), with the same digests from every build
     - 0 (worst slack +29.1)
     - 0
     - 0 (worst slack +5.8)
     - 0
     - 0
     - 9,212
     - release_2_1.rst
   * - release_2_2
     - 8a27e44
     - the compact part closed at 1.2 GHz in release 2.1's outline and
       pins, from an empty folder twice (with release 2.0's part in ``make
       signoff``), both sign-offs, both release sign-offs and every project
       check (PASS), with the same digests from every build
     - 0 (worst slack +22.2 at 1.2 GHz, +42.9 at 1.0 GHz)
     - 0
     - 0 (worst slack +6.1)
     - 0 after repair (7 at the first route)
     - 0
     - 9,210
     - release_2_2.rst
   * - release_2_3
     - a4dbc58
     - the ring reset change in metal only on both parts' rebuilt bases
       (17 spares, 33 nets rerouted on M2 to M4 in each), from an empty
       folder twice, the four change sign-offs, their release sign-offs and
       every project check (PASS), with both bases equal to their releases'
       digests and the same changed digests from every build
     - 0 (worst slack +33.4 and +22.2 at 1.2 GHz, +38.0 and +42.4 at
       1.0 GHz)
     - 0
     - 0 (worst slack +5.1 and +6.1; +25.3 and +28.7 through the patch)
     - 0 (the change's router reported no violation)
     - 0
     - 9,238 and 9,210, unchanged
     - release_2_3.rst
   * - release_2_4
     - 99fd115
     - release 2.3's changed layouts rebuilt from an empty folder with
       equal digests, the four change sign-offs and every project check
       (PASS), the activity check among them
     - 0 (as release_2_3)
     - 0
     - 0 (as release_2_3)
     - 0
     - 0
     - 9,238 and 9,210, unchanged
     - release_2_4.rst
   * - release_2_5
     - a772e40
     - release 2.3's changed layouts rebuilt from an empty folder with
       equal digests, the four change sign-offs with the full-scale, tie and
       ring reset bench and every project check (PASS)
     - 0 (as release_2_3)
     - 0
     - 0 (as release_2_3)
     - 0
     - 0
     - 9,238 and 9,210, unchanged
     - release_2_5.rst
   * - release_2_6
     - 8b0e95c
     - release 2.3's changed layouts rebuilt from an empty folder with
       equal digests, the four change sign-offs with the tracker, history
       and bench fault changes and every project check (PASS)
     - 0 (as release_2_3)
     - 0
     - 0 (as release_2_3)
     - 0
     - 0
     - 9,238 and 9,210, unchanged
     - release_2_6.rst
   * - release_2_7
     - 9366a47 (signed off as e4fb4c8, the same layout inputs)
     - release 2.3's layouts changed again in metal only (stage
       14_metal_eco) from an empty folder; the four change sign-offs and
       every project check (PASS), and the four with ``--release`` (PASS)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 9,238 and 9,210, unchanged (spare cells taken)
     - release_2_7.rst
