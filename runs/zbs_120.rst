Level zbs_120
=============

This record holds the layout of the level ``zbs_120`` (release 1.7's function, the eco2 copy, laid out
anew at 120 MHz in the outline of ``zbs``; specification, Level zbs_120): the measurement of the speed
grade's layout at 120 MHz, the layouts on the way and what each decided, the cell table of ``zbs_120``
beside that of ``zbs`` class by class, the slack of each path group at both corners, wire, clock network
and power by part beside ``zbs_eco2``'s, and every endpoint's offset between the flow's last reading and
the sign-off. The cells of the final layout in full are in ``cells-zbs_120.rst`` (``make cell-table
LEVEL=zbs_120``).

Runs
----

Layouts 1 to 5 ran with flow files that were not committed as such; each row says how its files differ
from those of 220eeb1. All ran at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Name
     - Run
   * - power-150-at-120
     - ``signoff run signoff/zbs_150_eco2_at_120.toml --only power --out
       build/signoff/zbs_150_eco2_at_120`` (committed at 4e3f6e0) on release 1.7's ``zbs_150_eco2`` (GDS
       2876dc41784a...) with the 120 MHz design file and limits: 19.241 mW.
   * - layout-1
     - ``make LEVEL=zbs_120 finish``: the matched set-up at every stage; hold repaired on global routes and
       on extracted wires; the scan-enable net as a tree after the first placement, clusters halved at
       the median within 60 um (910 buffers); ties merged within 40 um (6). Flow at the route stage:
       setup +0.315 ns, fast hold +0.048 ns, no repair round on extracted wires; wire 2.622 m. Cell table:
       35,727 placed cells, 580,075 um2; the compute reset reached its 1,741 loads through 464 repair
       cells in chains of up to 37. Not signed off.
   * - layout-2
     - layout-1 with the tree's clusters split at whole multiples of 8 loads within 150 um (649 buffers).
       Flow: setup +0.142 ns, fast hold +0.055 ns; wire 2.627 m. Not signed off.
   * - layout-3
     - layout-2 with the reset nets as trees over all their loads after the first placement, hold repaired
       on extracted wires alone, ties merged within 150 um (59). Flow: setup +0.239 ns, fast hold
       +0.097 ns after one repair round; wire 2.793 m. ``signoff run signoff/zbs_120.toml``: 31 checks
       passed, ``record`` failed (no row yet); 35,374 placed cells, 576,725 um2, 19.382 mW, setup +0.236 ns,
       hold +0.084 ns. Its endpoint offsets are below (Endpoint offsets).
   * - layout-4
     - both trees built after the timed placement, their root nets kept from the placement's buffering, the
       reset trees over all loads. The tree of ``hresetn`` stood on the path into its synchronizer, whose
       bound it uses up: the path-delay group stayed at +0.03 ns after three repair rounds, since the
       tree's nets are kept from repair. Rejected.
   * - layout-5a
     - layout-4 with the reset trees over the reset pins alone. Flow: setup +0.123 ns, fast hold +0.105 ns
       after one round; wire 2.509 m. ``signoff run ... --only placement,power``: 35,429 placed cells,
       576,928 um2, 19.225 mW, of which the clock network 6.22 mW.
   * - layout-5b
     - layout-5a with the reset trees built before the timed placement, so that it times the recovery paths
       through them, and the scan-enable tree after it. Flow: setup +0.269 ns, fast hold +0.064 ns, no
       round; wire 2.572 m. ``--only placement,power``: 35,617 placed cells, 577,932 um2, 18.99 mW, of which
       the clock network 5.96 mW.
   * - layout-6
     - ``make LEVEL=zbs_120 finish`` at 220eeb1's flow files (layout-5b's steps in the committed form, margins
       0.13/0.08/0.05 ns, no repair round): GDS 6e560ca81576..., the same wire and slacks as layout-5b.
       ``signoff run signoff/zbs_120.toml``: 31 passed, ``record`` failed (no row yet); the endpoint check
       of the extraction as it was failed on 8 offsets up to +0.225 ns (Endpoint offsets).
   * - layout-6x
     - layout-6 again at 36fc826 (the extraction as the sign-off's, margins 0.08/0.08/0.04 ns): the same
       GDS 6e560ca81576..., no repair round; flow setup +0.234 ns, slow hold +0.259 ns, fast hold
       +0.060 ns. ``make LEVEL=zbs_120 check-endpoints`` against layout-6's sign-off run: PASS.
   * - record-120
     - ``signoff run signoff/zbs_120.toml --record`` at 270215a on layout-6x: SIGNOFF PASS, 31 passed; its
       rows are in ``signoff.csv``.
   * - fulldeck-120
     - ``signoff run signoff/zbs_120_fulldeck.toml --only drc --out build/signoff/zbs_120-fulldeck`` at 270215a
       on layout-6x's GDS: 862 rules, no marker, 0 shapes missing from the GDS, 0 cells differ, 1,185 s; the
       density rules are left out and the macros are black boxes.

The speed grade's layout at 120 MHz
-----------------------------------

The workload run lasts 577.8 us at both clocks, since its length is set by the AHB loading on ``hclk``.
On it the grade's final layout, repaired against the sign-off timer at 150 MHz, draws 19.241 mW, 0.48 mW
less than ``zbs_eco2``: 0.81 mW less in other logic, 0.24 mW more in flip-flops (power-150-at-120). That
bounds what a matched netlist saves at 120 MHz, and the goal of 19.4 mW lies between the two.

What each class gained
----------------------

Layouts 1 to 3 changed one group of classes at a time; 5a and 5b changed where the trees are built. The
cell table of layout-6x beside that of ``zbs`` is below (Cells).

- The matched set-up took the rebuffering buffers and inverters from 6,813 to about 2,600 and the rebuilt
  logic from 493 to about 150 (layout-1); every later layout kept that.
- Hold cells: 806 in ``zbs``, 164 in layout-1 (repaired on global routes), of which 163 kept more than
  0.1 ns of hold slack once extracted. On global routes the fast corner's hold read up to 0.10 ns below the
  extracted layout (layout-5b: -0.039 against +0.064 ns). With hold repaired on extracted wires alone,
  layout-6 has 2 hold cells: the setup repair on the global routes padded the two endpoints that it found
  missing hold there (route log, RSZ-0046 and RSZ-0032), and the extracted layout then met every hold margin
  with no round.
- Scan-enable tree: 832 cells up to 27 deep in ``zbs``; 910 with clusters halved at the median (most leaf
  clusters held 4 to 7 loads), 649 with clusters of whole multiples of 8 (layout-2), 656 after the timed
  placement (layout-6). A tree of fanout 8 needs 608; the 150 um span of the leaf clusters costs the rest.
- Reset trees: the compute reset's 1,741 loads came through 464 repair cells in chains of up to 37 in
  layout-1; a tree over its 1,727 reset pins has 280 buffers in 4 levels, and ``hresetn``'s 65 reset pins
  12 in 3 levels (layout-6).
- Ties merged within 40 um: 6; within 150 um: 59 to 64 (layouts 3 to 6).
- Wire: building both trees after the first placement (layout-3) lengthened the wire from 2.627 m to
  2.793 m: the timed placement then pulled each flip-flop towards the centres of two trees clustered by the
  first placement. Built after the timed placement (5a) the wire was 2.509 m, but the placement then saw
  the compute reset as one unbuffered net of 1,742 pins with its recovery paths far too late. Layout-5b
  builds the reset trees first, which the placement times, and the untimed scan-enable tree last: 2.572 m,
  less than ``zbs``'s 2.586 m.
- Power: 19.382 mW (layout-3), 19.225 mW (5a) and 18.99 mW (5b, layout-6). Between 5a and 5b the clock
  network moved most (6.22 against 5.96 mW); the tree builder chose 642 buf_8 leaf drivers in 5a against 567
  and 104 buf_4 in 5b. That spread between layouts of one flow was not brought under control here.

Cells
-----

The cell table of the final layout (``cells-zbs_120.rst``) beside that of ``zbs`` (``cells.rst``, release
1.2's layout, from which ``zbs_eco2`` differs by the ECOs' 16 added and 7 removed cells). ``zbs_120`` has
5,003 placed cells and 51,130 um2 fewer. The classes that grew, and why:

- Reset trees (292): new; they take the place of the repair cells that the compute reset's net had.
- Rebuilt logic (493 to 980): the cts stage's setup repair, which aims at 0.05 ns on placement estimates
  with the tree in place, started from one failing endpoint, the path from ``hresetn`` into its
  synchronizer at -0.650 ns, whose tree root the placement no longer buffers, and rebuilt 444 cones while
  it closed that path and raised the others to its margin (cts log, RSZ-9903: 1,022 buffers removed, 3,513
  cells resized, 999 inserted, -0.650 to +0.060 ns). In ``zbs`` the rebuilding ran at placement. Layout-3,
  whose ``hresetn`` tree held the synchronizer's input, had 141 rebuilt cells; whether a bound for that
  path at the cts stage would keep the cones as synthesised was not tried.
- Latency padding (121 to 133), hand-built clock buffers (43 to 44): the clock tree balances the level's own
  placement.
- Design repair for fanout (347 to 351), antenna diodes (0 to 3), unclassified (6 to 8, of which two
  ``max_cap`` buffers of the placement's repair): the repairs of this placement and routing.

.. include:: cells-zbs_120-compare.rst

Path groups, wire, clocks and power
-----------------------------------

The tables below come from record-120 and the released ``zbs_eco2``'s record run, with the speed grade's
power at 120 MHz (power-150-at-120). ``acc_loop`` is a path group of its own, with no exception: +0.940 ns
of setup at the slow corner and +0.114 ns of hold at the fast corner. The worst setup path is the
path-delay group's (``hresetn`` into its synchronizer, +0.264 ns), the worst hold path the ``clk``
group's (+0.056 ns at the fast corner). Power by part and unit is in ``power-1.9-zbs_120.rst``: flip-flops
7.800 mW, clock network 5.828 mW, clock gates 0.130 mW, other logic 3.907 mW, memories 1.326 mW.

.. include:: zbs_120-tables.rst

Endpoint offsets
----------------

``tools/endpoint_slacks.tcl`` reads every endpoint's worst slack from the flow's final database and
extracted parasitics, loaded as the finish stage loads them, and ``scripts/endpoint_offsets.py`` sets it
beside the sign-off run's (``make check-endpoints``). The offset is the flow's slack less the sign-off's;
all 11,128 setup and 11,038 hold endpoints of each corner are compared. Before release 1.9 the recorded
offsets came from group worst slacks and the worst 100 to 200 endpoints: +0.074 ns (setup, slow), +0.060 ns
(hold, slow), +0.037 ns (hold, fast), +0.091 ns (setup, fast) at most.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout, extraction
     - setup, slow
     - hold, slow
     - hold, fast
     - setup, fast
   * - ``zbs_150`` (release 1.6), cuts at 2 ohms
     - -0.148 to +0.093
     - -0.169 to +0.072
     - -0.088 to +0.042
     - -0.059 to +0.100
   * - layout-3, cuts at 2 ohms
     - -0.167 to +0.127
     - -0.179 to +0.062
     - -0.119 to +0.035
     - -0.064 to +0.140
   * - layout-6, cuts at 2 ohms
     - -0.126 to +0.225
     - -0.240 to +0.061
     - -0.160 to +0.041
     - -0.054 to +0.183
   * - layout-6x (final), cuts at the tech LEF's
     - -0.142 to +0.071
     - -0.223 to +0.070
     - -0.086 to +0.025
     - -0.068 to +0.018

With the cuts at 2 ohms the largest offsets stood on long nets: the compute reset tree's upper nets into
the reset pins (layout-3) and the Z memories' write data, driven by one register into all three memories
(layout-6, ``u_zmem1.u_macro/A_DIN[40]``, +0.225 ns). The sign-off's extraction gives each cut the tech
LEF's resistance, the flow's had kept the estimate script's 2 ohms, so the flow read about a quarter of the
sign-off's resistance on such nets (net ``_0636_``: 33 against 179 ohms, at equal capacitance). With the
tech LEF's cuts the flow's extraction of layout-6 read 6.61 against the sign-off's 6.65 million ohms in
all, and the offsets of the final layout lie within the earlier records but for hold at the slow corner:
four byte-mask inputs of ``u_zmem2`` read +0.070 ns, which the speed grade's every-endpoint figure, +0.072 ns,
covers. That figure is now the recorded maximum for hold at the slow corner, and the level's margin there
is 0.08 ns; the others stay (specification, Level zbs_120).

Below the recorded minimum, which costs no margin, the check lists 147 output-port offsets (setup, slow
67; hold, slow 37; hold, fast 10; setup, fast 33) and 19 register data pins (setup, slow, down to
-0.142 ns). The output ports read low because the two timers treat the port delays' reference pin
differently (the script's cause, traced on ``zbs_150``); the register data pins' cause was traced on
``zbs_150`` (the flow's capacitance on short nets), not on this layout. ``make LEVEL=zbs_120
check-endpoints-probe`` shifts the flow's slacks by +0.1 ns and the check fails on 39,946 offsets.

Route stage against the sign-off (RC-3)
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst slack, layout-6x
     - route stage, extracted (flow)
     - finish (flow)
     - sign-off (record-120)
   * - setup, slow
     - +0.234 ns
     - +0.234 ns
     - +0.264 ns
   * - hold, slow
     - +0.259 ns
     - +0.259 ns
     - +0.251 ns
   * - hold, fast
     - +0.060 ns
     - +0.060 ns
     - +0.056 ns
   * - setup, fast
     - +1.441 ns
     - +1.441 ns
     - +1.452 ns

Every slack was above its margin on the extracted wires, so the route stage ran no repair round.

Sign-off
--------

record-120: SIGNOFF PASS, 31 checks passed; ``rebuilt``, ``levels`` and ``record`` (first record run) not
applicable. The own checks on layout-6x (``make LEVEL=zbs_120 check-fourstate check-macro-reset scan-sim
handoff check-handoff check-footprint check-gds-digest check-endpoints check-endpoints-probe``) pass:
four-state from reset, 306 memory-port registers on the compute reset and ungated clock, 57 clock gates on
the scan-enable tree, the 8 chains shifted, the sustained figures 825, 14 and 5,128 cycles, the hand-off
views named ``zbs_top``, the footprint of ``zbs`` (249 signal pins, 53 supply shapes), GDS
6e560ca81576, and the endpoint check with its probe.
