Runs
====

The table lists the layout runs that were judged, oldest first. Slacks are at the slow corner
unless marked, and come from the layout tool's own timing, which adds margins for the sign-off
timer's factors, unless marked as sign-off figures. At placement the clocks are ideal and hold is
not timed. Overflow is in tracks of a global route with the route stage's layer capacities.

.. list-table::
   :header-rows: 1
   :widths: 14 11 11 10 7 11 10 13 13

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - ``make place``, four multipliers a lane
     - 598a5c3
     - placement
     - +0.27 ns
     - 0.00 ns
     - not timed
     - 35,271
     - not run
     - 2050.08 × 1281.42 um, 57,210 cells
   * - ``make place``, four multipliers a lane
     - b0f84e4
     - placement
     - +0.20 ns
     - 0.00 ns
     - not timed
     - 17,880
     - not run
     - 2038.08 × 1273.86 um, 51,536 cells
   * - ``make place``, three multipliers a lane
     - 27027af
     - placement
     - +0.04 ns
     - 0.00 ns
     - not timed
     - 17,303
     - not run
     - 2019.84 × 1262.52 um, 48,710 cells
   * - ``make place``
     - c935be2
     - placement
     - +0.03 ns
     - 0.00 ns
     - not timed
     - 30
     - not run
     - 2019.84 × 1262.52 um, 49,104 cells, 56.8%
   * - clock tree, routing and finish on the placement of c935be2 (the
       first routed layout)
     - c935be2, with stage scripts not yet committed
     - routed layout
     - +0.030 ns
     - 0.00 ns
     - +0.041 ns fast
     - 0
     - router: 6,872 Minimum Cut markers on supply Via4
     - 2019.84 × 1262.52 um
   * - ``make finish``
     - b12223d
     - GDS and hand-off views
     - +0.030 ns; sign-off slack check +0.666 ns
     - 0.00 ns
     - +0.054 ns fast; sign-off slack check +0.068 ns fast
     - 0
     - router: 6,872 Minimum Cut markers on supply Via4; sign-off routing
       check: 0
     - 2019.84 × 1262.52 um, 52,962 cells, 58.8%
   * - whole sign-off run (``signoff run signoff/zbs.toml --record``) on
       the layout of ``make finish`` at b12223d
     - b12223d, recorded at 9f33021
     - SIGNOFF PASS
     - +0.666 ns (``clk`` group +1.330 ns)
     - 0.00 ns
     - +0.068 ns fast
     - not judged
     - 0 (the kit's deck without its extra rules); LVS clean
     - 2019.84 × 1262.52 um, 52,962 cells, 58.8%
   * - whole sign-off run (``signoff run signoff/zbs.toml``) on the same
       layout, with the twelve-run bench and the richer cases
     - 16225c2
     - SIGNOFF PASS, record check within 2%
     - +0.666 ns (``clk`` group +1.330 ns)
     - 0.00 ns
     - +0.068 ns fast
     - not judged
     - 0 (the kit's deck without its extra rules); LVS clean
     - 2019.84 × 1262.52 um, 52,962 cells, 58.8%
   * - whole sign-off run with the scan-mode exit in the bench
     - 34b6860
     - SIGNOFF PASS, record check within 2%
     - +0.666 ns (``clk`` group +1.330 ns)
     - 0.00 ns
     - +0.068 ns fast
     - not judged
     - 0 (the kit's deck without its extra rules); LVS clean
     - 2019.84 × 1262.52 um, 52,962 cells, 58.8%
   * - ``make finish``, core straps of 1.2 um (grid only; RTL of 34b6860)
     - 2afd2d1
     - GDS and hand-off views
     - +0.002 ns
     - 0.00 ns
     - +0.040 ns fast
     - 0
     - router: 0 markers
     - 2019.84 × 1262.52 um
   * - ``make finish``, with shared memory-pin ties and the RTL of 343be1b
     - 05017ec
     - GDS and hand-off views
     - -0.005 ns (``clk`` group, layout tool's margins); sign-off slack check +0.765 ns
     - -0.009 ns
     - +0.047 ns fast; sign-off slack check +0.107 ns fast
     - 0
     - router: 0 markers; sign-off routing check: 0
     - 2019.84 × 1262.52 um, 52,005 cells, 58.4%
   * - whole sign-off run (``signoff run signoff/zbs.toml --record``) on the
       layout of ``make finish`` at 05017ec
     - 1b5a202
     - SIGNOFF PASS
     - +0.765 ns (``acc_loop`` +1.742 ns)
     - 0.00 ns
     - +0.107 ns fast
     - not judged
     - 0 (the kit's deck without its extra rules); LVS clean
     - 2019.84 × 1262.52 um, 52,005 cells, 58.4%
   * - release run: ``make signoff``, ``signoff run --release`` and the whole DRC deck in a clean
       checkout (``release-1.0.rst``)
     - f2fb140 (``v1.0``)
     - SIGNOFF PASS, release
     - +0.765 ns (``acc_loop`` +1.742 ns)
     - 0.00 ns
     - +0.107 ns fast
     - 0
     - 0 (the kit's whole deck, 862 rules); LVS clean
     - 2019.84 × 1262.52 um, 52,005 cells, 58.3%
   * - ``make finish``, release 1.1's first shared load-update unit
       (``load-schedule.rst``)
     - 37c61b9
     - GDS
     - -1.157 ns (the unit's M1 stage)
     - -124.46 ns
     - +0.123 ns slow, +0.040 ns fast
     - not read
     - not read
     - 2019.84 × 1262.52 um, 50.43% at the floorplan
   * - ``make finish`` and the whole sign-off run ``--record``
       (``signoff-5.rst``, ``load-schedule.rst``)
     - d6712b0
     - SIGNOFF PASS
     - +0.081 ns; sign-off +0.754 ns (``acc_loop`` +1.697 ns)
     - 0.00 ns
     - +0.036 ns fast; sign-off +0.098 ns fast
     - 0
     - 0 (590 rules); LVS clean
     - 2019.84 × 1262.52 um, 44,813 cells, 54.2%
   * - release run: ``make signoff``, ``signoff run --release`` and the whole DRC deck in a clean
       checkout (``release-1.1.rst``)
     - 847733c (``v1.1``)
     - SIGNOFF PASS, release
     - +0.754 ns (``acc_loop`` +1.697 ns)
     - 0.00 ns
     - +0.098 ns fast
     - 0
     - 0 (the kit's whole deck, 862 rules); LVS clean
     - 2019.84 × 1262.52 um, 44,813 cells, 54.2%
   * - ``make finish``, clock tree for release 1.2's register-bank clock gates
       (``clock-tree-1.2.rst``)
     - 3007332 (RTL of 72ac74d)
     - GDS and hand-off views
     - +0.079 ns
     - 0.00 ns
     - +0.030 ns fast
     - 0
     - router: 0 markers; not judged by sign-off
     - 2019.84 × 1262.52 um
   * - ``make finish`` and the whole sign-off run ``--record`` on release 1.2's RTL (57 clock
       gates) and clock tree (``signoff-6.rst``, ``power-1.2.rst``)
     - bae6223
     - SIGNOFF PASS
     - +0.030 ns; sign-off +0.457 ns (``acc_loop`` +1.648 ns)
     - 0.00 ns
     - +0.049 ns fast; sign-off +0.090 ns fast
     - 0
     - 0 (590 rules); LVS clean
     - 2019.84 × 1262.52 um, 40,620 cells, 49.62% at the floorplan; power 19.72 mW
   * - release run: ``make signoff``, ``signoff run --release`` and the whole DRC deck in a clean
       checkout (``release-1.2.rst``)
     - a9702fd (``v1.2``)
     - SIGNOFF PASS, release
     - +0.457 ns (``acc_loop`` +1.648 ns)
     - 0.00 ns
     - +0.090 ns fast
     - 0
     - 0 (the kit's whole deck, 862 rules); LVS clean
     - 2019.84 × 1262.52 um, 40,620 cells; power 19.72 mW
   * - ``make LEVEL=zbs_compact place``: seven floorplans of the derivative, six with placement regions
       (``compact-floorplan.rst``); the one without regions kept
     - 52d752e
     - placement
     - +0.32 to +0.70 ns; kept: +0.56 ns
     - 0.00 ns
     - not timed
     - 297 to 12,433 with regions; kept: 4
     - not run
     - 1923.36 × 1202.04 um, 54.78% at the floorplan, 56.55% placed (kept)
   * - ``make LEVEL=zbs_compact finish`` and the whole sign-off run ``--record`` of the derivative
       (``compact-floorplan.rst``, ``release-1.3.rst``)
     - 52d752e
     - SIGNOFF PASS
     - +0.020 ns; sign-off +0.598 ns (``acc_loop`` +1.660 ns)
     - 0.00 ns
     - +0.048 ns fast; sign-off +0.077 ns fast
     - 0
     - 0 (590 rules); LVS clean
     - 1923.36 × 1202.04 um, 41,877 cells; power 19.99 mW
   * - release run of 1.3: ``make signoff`` of both levels, ``signoff run --release`` of each and the
       derivative's whole DRC deck in a clean checkout (``release-1.3.rst``)
     - db49c11
     - SIGNOFF PASS, release (both levels)
     - zbs +0.457 ns; zbs_compact +0.598 ns
     - 0.00 ns
     - zbs +0.090 ns fast; zbs_compact +0.077 ns fast
     - 0
     - 0 (590 rules) at both; the kit's whole deck on zbs_compact, 862 rules, no marker; LVS clean
     - zbs as release 1.2 (GDS c8f48905586d); zbs_compact 41,877 cells, power 19.99 mW
   * - ECO eco1 of ``zbs``: ``make LEVEL=zbs ECO=eco1 finish``, first layouts (reset root net taken by a
       new gate; ``eco1.rst``)
     - f539758 with edits committed in f9452d9
     - ECO layout
     - -0.230 ns (layout tool)
     - -0.230 ns
     - +0.049 ns fast (layout tool)
     - 0
     - router 0 after two passes
     - 3 cells added, 1 removed
   * - ECO eco1 of ``zbs_compact``, first layout, and its whole sign-off run ``--record`` (``eco1.rst``)
     - 93e353b
     - SIGNOFF FAIL: ``equiv``, ``rtl`` and ``gatesim`` on ``pending[31]``, fanout 9 on one net
     - +0.598 ns
     - 0.00 ns
     - +0.077 ns fast
     - 0
     - 0; LVS clean
     - 3 cells added, 2 removed; its rows of ``signoff.csv`` were not kept
   * - ECO eco1 at both levels and the whole sign-off runs ``--record`` of ``zbs_eco1`` and
       ``zbs_compact_eco1`` (``eco1.rst``)
     - b6627fb
     - SIGNOFF PASS (both)
     - zbs +0.457 ns; zbs_compact +0.598 ns
     - 0.00 ns
     - zbs +0.090 ns fast; zbs_compact +0.077 ns fast
     - 0
     - 0 at both; LVS clean
     - zbs 3 added, 1 removed, 40,622 cells, 19.72 mW; zbs_compact 4 added, 2 removed, 41,879 cells, 19.99 mW
   * - speed grade ``zbs_150``: ``make LEVEL=zbs_150 finish``, layout-1, with a timing set-up holding no
       command, and ``signoff run --only slack,electrical`` on it (``zbs_150.rst``)
     - c0ab091
     - GDS; sign-off slack and electrical checks pass
     - +0.172 ns; sign-off +0.243 ns
     - 0.00 ns
     - +0.057 ns fast; sign-off +0.078 ns
     - 7 at placement
     - router 0
     - 2019.84 × 1262.52 um; not kept
   * - ``zbs_150``: a whole sign-off run on a layout that make rebuilt with the set-up of 3d04e5b while the run
       read it, stopped (``zbs_150.rst``, What failed on the way)
     - c0ab091
     - SIGNOFF FAIL: bench (reset_both seeds 8 and 9), gatesim 20 of 24; figures not used
     - not used
     - not used
     - not used
     - not used
     - not used
     - not used
   * - ``zbs_150``: layout-2 (stage inputs of 3d04e5b), its whole sign-off run at 604fec8 and its run
       ``--record`` at 0a1d2aa (``zbs_150.rst``, ``zbs_150-tables.rst``)
     - 3d04e5b; 604fec8; 0a1d2aa
     - SIGNOFF FAIL on ``record`` alone (no row yet); then SIGNOFF PASS
     - +0.162 ns; sign-off +0.235 ns (``acc_loop`` +0.293 ns)
     - 0.00 ns
     - +0.069 ns fast; sign-off +0.048 ns fast
     - 7 at placement, all with free tracks
     - 0 (590 rules); LVS clean
     - 36,501 cells, 586,970 um² of cells, 22.94 mW
   * - release run of 1.6: ``make signoff`` of both ECO configurations and the speed grade, ``signoff run
       --release`` and ``--record`` of each in a clean checkout (``release-1.6.rst``; a first run of 74fb4ef
       failed the grade's faults check, whose builds did not name their level)
     - a3caa7f
     - SIGNOFF PASS, release (all three)
     - zbs +0.457 ns; zbs_compact +0.598 ns; zbs_150 +0.235 ns
     - 0.00 ns
     - +0.090, +0.077 and +0.048 ns fast
     - as recorded
     - 0 (590 rules); LVS clean
     - the three layouts byte for byte those of their record runs
   * - ECO eco2 on ``zbs_eco1``, ``zbs_compact_eco1`` and ``zbs_150``: ``make LEVEL=L ECO=eco2 finish``, first
       layouts, before new long nets got buffers (``eco2.rst``, Placement, buffers and routing)
     - uncommitted scripts between 6f51418 and 10c00ab
     - final layout
     - -2.746, -1.411 and +0.162 ns
     - -228.98, -37.00, 0.00 ns
     - +0.043, +0.048 and +0.069 ns fast
     - not used
     - router 0 at each
     - 15/16/16 cells added
   * - ECO eco2 at all three starts with the long-net buffers: the layouts, ``signoff run --only timing`` on each,
       and the whole runs ``--record`` at 56c9bc6 (stopped: the bench's sixteen runs, of at most twelve, and the
       swept cells not yet under ``except``) and at 133940a (``eco2.rst``)
     - 10c00ab; 56c9bc6; 133940a
     - SIGNOFF PASS (all three, 31 passed)
     - -1.194, -0.247 and +0.162 ns; sign-off +0.457, +0.598 and +0.235 ns
     - -32.55, -1.08, 0.00 ns; sign-off 0.00 ns
     - +0.049, +0.048 and +0.069 ns fast; sign-off +0.090, +0.077 and +0.049 ns
     - not used
     - 0 (590 rules); LVS clean
     - 16/18/20 cells added, 7/8/7 removed, none moved; 19.72, 19.99 and 22.94 mW
   * - release run of 1.7: ``make signoff`` (the five starts' digests, eco2 on each with its whole sign-off run
       and own checks), ``signoff run --release`` and ``--record`` of the three in a clean checkout
       (``release-1.7.rst``; a first run of f96f7ec stopped at ``zbs_eco2``'s scan shift check)
     - d9614d2
     - SIGNOFF PASS, release (all three)
     - sign-off +0.457, +0.598 and +0.235 ns
     - 0.00 ns
     - +0.090, +0.077 and +0.049 ns fast
     - as recorded
     - 0 (590 rules); LVS clean
     - the three layouts byte for byte those of their record runs
   * - ECO builds with the matched timing set-up in all their steps (``PNR_TIMING_HOOK``; ``eco-timer.rst``),
       ``make LEVEL=L ECO=eco1 check-gds-digest``
     - uncommitted, after 8b4e94d
     - final layout
     - not read
     - not read
     - not read
     - not used
     - not run
     - ``zbs_eco1`` GDS d873c08032d8 against d8b45308c337, 563 DEF lines of routing changed: not kept
   * - ECO builds with the matched set-up for their closing reports alone, all eight layouts rebuilt (``make
       check-gds-digest``), changed endpoints against release 1.7's sign-off runs (``make check-eco-timer``;
       ``eco-timer.rst``)
     - files of 0cd3acf
     - final layout
     - ECO stage +0.518, +0.663 and +0.162 ns; sign-off +0.457, +0.598 and +0.235 ns
     - 0.00 ns
     - ECO stage +0.098, +0.063 and +0.069 ns fast; sign-off +0.090, +0.077 and +0.049 ns
     - not used
     - not run
     - eight GDS digests equal; changed-endpoint offsets -0.085 to +0.068 ns setup, -0.022 to +0.041 ns hold
   * - release run of 1.8: ``make signoff`` (eight digests, the handshake's unit simulation, eco2's whole sign-off
       runs, own checks and ECO timing check), ``signoff run --release`` of the three in a clean checkout
       (``release-1.8.rst``)
     - df1eb5f
     - SIGNOFF PASS, release (all three)
     - sign-off +0.457, +0.598 and +0.235 ns
     - 0.00 ns
     - +0.090, +0.077 and +0.049 ns fast
     - as recorded
     - 0 (590 rules); LVS clean
     - the three layouts byte for byte those of release 1.7
   * - ``zbs_120`` layout-1: matched set-up, hold on global routes and extracted wires, scan-enable tree after the
       first placement (``zbs_120.rst``)
     - uncommitted, after 4e3f6e0
     - final layout
     - flow +0.315 ns
     - 0.00 ns
     - flow +0.048 ns fast
     - 0
     - not run
     - 35,727 cells, 580,075 um2 (cell table); wire 2.622 m; not signed off
   * - ``zbs_120`` layout-2: the tree's clusters in whole multiples of 8 loads
     - uncommitted
     - final layout
     - flow +0.142 ns
     - 0.00 ns
     - flow +0.055 ns fast
     - 0
     - not run
     - scan-enable tree 649 buffers; wire 2.627 m
   * - ``zbs_120`` layout-3: reset trees after the first placement, hold on extracted wires alone, ties within
       150 um; ``signoff run signoff/zbs_120.toml``
     - uncommitted
     - final layout
     - flow +0.239 ns; sign-off +0.236 ns
     - 0.00 ns
     - flow +0.097 ns fast; sign-off +0.084 ns
     - 0
     - 0
     - 35,374 cells, 576,725 um2, 19.382 mW; 31 passed, record failed (no row); wire 2.793 m
   * - ``zbs_120`` layout-4: both trees after the timed placement over all loads
     - uncommitted
     - final layout
     - flow +0.027 ns after three rounds (``hresetn`` into its synchronizer)
     - 0.00 ns
     - flow +0.106 ns fast
     - 0
     - not run
     - rejected: the tree stood on the synchronizer's bounded path
   * - ``zbs_120`` layout-5a: trees after the timed placement over the reset pins; ``--only placement,power``
     - uncommitted
     - final layout
     - flow +0.123 ns
     - 0.00 ns
     - flow +0.105 ns fast
     - 0
     - not run
     - 35,429 cells, 576,928 um2, 19.225 mW; wire 2.509 m
   * - ``zbs_120`` layout-5b: reset trees before, scan-enable tree after the timed placement; ``--only
       placement,power``
     - uncommitted
     - final layout
     - flow +0.269 ns
     - 0.00 ns
     - flow +0.064 ns fast
     - 0
     - not run
     - 35,617 cells, 577,932 um2, 18.99 mW; wire 2.572 m
   * - ``zbs_120`` layout-6 (layout-5b's steps as committed), ``signoff run signoff/zbs_120.toml``, ``make
       check-endpoints`` with the extraction as it was
     - 220eeb1
     - final layout
     - flow +0.269 ns; sign-off +0.264 ns
     - 0.00 ns
     - flow +0.064 ns fast; sign-off +0.056 ns
     - 0
     - 0
     - GDS 6e560ca81576; 31 passed, record failed (no row); endpoint check failed, 8 offsets up to +0.225 ns
   * - ``zbs_120`` layout-6x, the extraction with the tech LEF's cuts; record-120 (``--record``), own checks,
       ``make check-endpoints``, whole DRC deck
     - 36fc826, record at 270215a
     - SIGNOFF PASS
     - flow +0.234 ns; sign-off +0.264 ns
     - 0.00 ns
     - flow +0.060 ns fast; sign-off +0.056 ns
     - 0
     - 0 (862 rules); LVS clean
     - the same GDS; endpoint offsets within the records; 35,617 cells, 577,932 um2, 18.99 mW
   * - release run of 1.9: ``make signoff`` (nine digests, the unit simulation, eco2's and ``zbs_120``'s whole
       sign-off runs with the own checks, ECO timing and endpoint checks), ``signoff run --release`` of the four
       in a clean checkout (``release-1.9.rst``)
     - 4a063a4
     - SIGNOFF PASS, release (all four)
     - sign-off +0.457, +0.598, +0.235 and +0.264 ns
     - 0.00 ns
     - +0.090, +0.077, +0.049 and +0.056 ns fast
     - as recorded
     - 0; LVS clean
     - nine GDS digests equal; ``zbs_120`` 35,617 cells, 577,932 um2, 18.99 mW
   * - ``zbs_120_eco3``: eco3 on ``zbs_120`` (``make LEVEL=zbs_120 ECO=eco3 finish``); eco3-record
       (``--record``), own checks, ECO timing check, whole DRC deck (``zbs_120_eco3.rst``)
     - 53c16b1
     - SIGNOFF PASS
     - ECO stage +0.234 ns; sign-off +0.264 ns
     - 0.00 ns
     - ECO stage +0.058 ns fast; sign-off +0.054 ns
     - 0
     - 0 (862 rules); LVS clean
     - 9 cells added, 4 removed, 0 moved; 35,622 cells, 577,995 um2, 18.99 mW; GDS ce45dd1757ca, the same in a
       second build
   * - release run of 1.10: ``make signoff`` (ten digests, the unit simulation, eco3's bench probe, the whole
       sign-off runs of the eco2 layouts, ``zbs_120`` and ``zbs_120_eco3`` with the own checks, ECO timing and
       endpoint checks), ``signoff run --release`` of the five in a clean checkout (``release-1.10.rst``)
     - 46702bd
     - SIGNOFF PASS, release (all five)
     - sign-off +0.457, +0.598, +0.235, +0.264 and +0.264 ns
     - 0.00 ns
     - +0.090, +0.077, +0.049, +0.056 and +0.054 ns fast
     - as recorded
     - 0; LVS clean
     - ten GDS digests equal; ``zbs_120_eco3`` 35,622 cells, 577,995 um2, 18.99 mW

The placements of the first four rows and the thirteen placement trials between them, which ran in
build folders of their own, are described in ``place-congestion.rst``. The first routed layout and
``make finish`` at b12223d are described in ``route-first.rst``, and the whole sign-off runs in
``signoff-1.rst``, ``signoff-2.rst``, ``signoff-3.rst``, ``signoff-4.rst`` and, for release 1.1's
load-update unit, ``signoff-5.rst``, with the timing of the unit's schedule in ``load-schedule.rst``. The
clock tree for release 1.2's clock gates is described in ``clock-tree-1.2.rst``, the whole sign-off run
on release 1.2's layout in ``signoff-6.rst`` and its power before and after in ``power-1.2.rst``. The grid change of
2afd2d1 is described in ``grid-via4.rst``, and the cells of the layout of 05017ec by unit and kind in
``cells.rst`` (generated by ``make cell-table``); the derivative's cells, from release 1.3's layout, in
``cells-zbs_compact.rst`` (``make cell-table LEVEL=zbs_compact``). The speed grade ``zbs_150`` is described in ``zbs_150.rst``, with its timing tables in ``zbs_150-tables.rst``,
and the functional ECO eco2 on the three released layouts in ``eco2.rst``; the level ``zbs_120`` in ``zbs_120.rst``, with its cells in ``cells-zbs_120.rst``, and the functional ECO eco3 on it in ``zbs_120_eco3.rst``;
the timer correlation that set up its timing in ``timer-correlation.rst`` and the bench at its period in
``bench-zbs_150.rst``. The unit simulation of the AHB front end and the handshake (``make check-handshake``)
is recorded in ``handshake-unit.rst``, and the ECO stage's timing against the sign-off timer in
``eco-timer.rst``. The bench of release 1.4 and the three
mutant draws that it was judged on are described in ``mutants-1.4.rst``, and release 1.4's run, on release 1.3's
layouts, in ``release-1.4.rst``. Before that run the sign-off command's routing, antenna, clock and placement
checks (``signoff run --only routing,antenna,clocks,placement``) and its slack and electrical checks
(``signoff run --only slack,electrical``) passed on the same layout, with the figures of the last
two rows. The layout has 0 antenna violations by the router's check and by the sign-off check.

The kit's extra DRC rules ran in runs of their own (``signoff run signoff/zbs_fulldeck.toml --only drc``):
on the layout of ``make finish`` at ec851c5, before the shared tie nets were held (862 rules, no marker,
1,060 s), on the layout of 1b5a202 in a clean checkout (862 rules, no marker, 1,197 s), and in the
release run at f2fb140 on the same GDS (862 rules, no marker, 994 s; ``release-1.0.rst``), and in the
release run of 1.1 at 847733c on the GDS of d6712b0's layout (862 rules, no marker, 1,023 s;
``release-1.1.rst``), and in the release run of 1.2 at a9702fd on the GDS of bae6223's layout (862 rules,
no marker, 876 s; ``release-1.2.rst``), and in the release run of 1.3 at db49c11 on the derivative's GDS
(``signoff/zbs_compact_fulldeck.toml``; 862 rules, no marker, 1,094 s; ``release-1.3.rst``), and at c0ab091 on
both ECO layouts of release 1.5 (``signoff/zbs_eco1_fulldeck.toml`` and ``signoff/zbs_compact_eco1_fulldeck.toml``;
862 rules, no marker, 1,530 s and 1,384 s; ``eco1.rst``) and on the speed grade's layout-2
(``signoff/zbs_150_fulldeck.toml``; 862 rules, no marker, 1,215 s; ``zbs_150.rst``), and on the three eco2 layouts
of 133940a (``signoff/NAME_fulldeck.toml`` for ``zbs_eco2``, ``zbs_compact_eco2`` and ``zbs_150_eco2``; 862 rules,
no marker, 1,274 s, 1,158 s and 1,270 s; ``eco2.rst``). Not run on any layout: the kit's density rules (the block has no
fill), DRC and LVS inside the SRAM macros, which the decks treat as black boxes, and the timing ECO in
``build/zbs``. One trial of the
ECO stage in a separate build folder, from the parasitics of the sign-off slack check, made no change
(``route-first.rst``).
