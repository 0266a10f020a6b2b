Placement congestion
====================

Runs
----

Each placement was made by ``make place`` (8 threads) and judged by a global route of the saved
``build/zbs/place.odb`` with the route stage's settings: signal layers Metal2 to Metal5, capacity cut by
0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, ``global_route -allow_congestion``.
The nets named in the router's congestion report were traced through buffers to the units that drive and
load them. Detailed routing, the clock tree, the IR-drop estimate and equivalence of the placed netlist were
not run for this record.

Cause
-----

On the placement before the change, the router reported::

   Total          1513503        642552           42.45%            14 / 27 / 35271
   Tightest area (1670.4, 1008.0) (1699.2, 1036.8) um: 177% of what detailed routing can fill;
   2.4% of the die is above 100%.

The nets in the congested gcells were led by links from lane 2 to lane 0 and from lane 0 to lane 2
(4,143 and 3,881 net-edge hits), although the lanes share no signal. All of these were scan links (Q to SCD).
The stitch sorted the flip-flops by their position along a stripe and only then by stripe, so each chain ran
up and down the whole height of the die at each abscissa. The 4,711 scan links measured 1.12 m together,
about a fifth of the global route's 5.82 m; 2,427 of them were longer than 100 um, many of them crossing the
spine between the lane channels. The chains were also stitched on a first placement without timing, before
the capture registers were moved to their macros.

The sequencer's registers that drive the memory pins came next (2,319 hits to ``u_imem1``, 2,126 to
``u_zmem2``, 1,541 to ``u_zmem1``): they lay in the sequencer's area, so each macro's 64 data and 64 mask pins
were wired across the spine instead of its few register inputs.

Changes
-------

- The scan chains are ordered by stripe first, then along it (``flow/scan.tcl``), and are stitched after the
  timed global placement (``flow/place.tcl``). The scan links now measure 0.11 m, 78 of 4,858 longer than
  100 um.
- Each register that drives input pins of one macro, directly or through buffers, is held beside those pins
  through the timed global placement, as the capture registers are (266 registers). The write data of the Z
  memories drives all three of them and stays free.
- Tie cells: the floorplan gave every tied pin a tie cell of its own with a separation that keeps the repair
  from merging them. Now the repair after global placement merges tie cells of nearby pins up to the fanout
  limit, and the outline counts one tie cell for each eight pins: 1,497 tie cells after placement, against
  4,108. Synthesis keeps ``-per_port``: the synthesised netlist holds 250 tie cells, and a trial with the
  shared form gave 26 tie cells with buffers behind them and 1,725 tie cells after placement.
- Placement uses the route stage's layer capacities, so that its congestion report shows what the route
  stage will meet.
- A second repair and legalisation follow the first, because legalisation moved new repair cells up to
  100 um from their nets (one path fell from +0.22 ns to -0.83 ns).

Two changes were tried and left out: routability-driven global placement (19,681 overflow against 19,658,
worst slack -0.28 ns) and synthesis with shared tie cells (above).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflow, route stage's settings (tracks)
     - 35,271
     - 17,880
   * - of which vertical (Metal2 + Metal4)
     - 30,572
     - 16,132
   * - die above 100 %
     - 2.4 %
     - 0.5 %
   * - tightest gcell
     - 177 % at (1670, 1008) um
     - 142 % at (1267, 850) um
   * - wire length of the global route
     - 5.82 m
     - 4.17 m
   * - worst setup slack, slow corner (clk)
     - 0.27 ns
     - 0.20 ns
   * - total negative slack
     - 0.00 ns
     - 0.00 ns
   * - cells placed (macros apart)
     - 57,210
     - 51,536
   * - tie cells
     - 4,108
     - 1,497
   * - die
     - 2050.08 x 1281.42 um
     - 2038.08 x 1273.86 um

The global route inside ``make place`` reports 18,166 tracks of overflow and 154 % at the same gcell for the
same placement, routed in the session that placed it. Worst slack by path group after the change
(``build/zbs/reports/place_timing.txt``): acc_loop 0.43 ns, asynchronous 0.24 ns, path delay 1.55 ns,
clk 0.20 ns, hclk 4.03 ns.

Open
----

The placement still overflows, and the route stage stops on it. What remains is vertical and spread over the
spine and the load channel; the tightest gcell is at the south-west corner of ``u_zmem2``, where the spine
meets the mouth of lane 1's channel. The largest classes are wires inside the load unit (3,135 hits), inside
the sequencer (2,547, between its central logic and its registers at the seven macros) and the Z memories'
shared write data (1,319 hits to ``u_zmem2``). The floorplan (macro columns and the units serving the north
ports, which now sit in the middle of the die) has not been changed yet.
