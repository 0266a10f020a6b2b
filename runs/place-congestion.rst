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

Supply straps, west corridor and macro ends
-------------------------------------------

Runs
~~~~

Every trial below ran ``flow/floorplan.tcl`` and ``flow/place.tcl`` through ``make place`` at 8 threads in a
build folder of its own, and was judged by a separate global route of its ``place.odb`` with the route
stage's settings (as above). The crossing groups were counted again on each route. The first trials used
the netlist with four multipliers per lane; after the lane size was set to three multipliers, the baseline
and the kept changes were run again on the new netlist, and the final figures are from that netlist.
Detailed routing, the clock tree, the IR-drop estimate and equivalence of the placed netlist were not run.

Cause
~~~~~

The vertical overflow of the placement above lay in rows across the whole die, at the heights of the core
Metal5 straps (every 113.4 um). Each Metal5 strap lies over a Metal1 rail of its own net, and the
connection between the two layers was one via array along the whole strap: a supply line on Metal2,
Metal3 and Metal4, 0.22 um high and as long as the core, at each of the 22 straps. No vertical wire could
cross those rows on Metal2 or Metal4, so every north-south net overflowed there, whatever the placement.

With the straps fixed, what remained was at three places: the 7.7 um margin west of the west macro column,
which is the only north-south way west of the spine (the load unit's own wires between its cells in the
current channel and in the load channel, the set-point ports and the west ports); the spine-side corners of
the macros' pin edges, where the wires into a channel turn round the macro's end (the Z memories' shared
write data, the read data going to the lanes and the register file); and the spine next to the east end of
``u_vmem``.

Changes
~~~~~~~

- ``flow/pdn.tcl``: the core Metal5 straps reach their rails through single via stacks 4.8 um apart
  (``-split_cuts``), with the grid's own fill for the least metal area, instead of one array along the whole
  strap. Leaving the connection out entirely, or moving the straps between rails, leaves the rails under
  the straps unconnected, and the grid generator stops.
- ``flow/floorplan.tcl``: the west macro column stands 20.16 um off the core's west edge, a corridor that
  the macros' halos keep free of cells; rows in the corridor are cut, since no strap would feed their rails.
- ``flow/floorplan.tcl``: each macro's halo is 20 um at its two ends, as on its pin edge (10 um before);
  the back edges keep 10 um.

Trials
~~~~~~

.. list-table::
   :header-rows: 1

   * - trial (netlist)
     - overflow (tracks)
     - tightest gcell
     - worst setup slack, clk
     - kept
   * - placement above (four multipliers)
     - 17,880
     - 142 %
     - 0.20 ns
     - baseline
   * - straps with single vias
     - 195
     - 101 %
     - 0.20 ns
     - yes
   * - and a 10 um west corridor
     - 52
     - 107 %
     - 0.30 ns
     - yes
   * - 20 um west corridor instead
     - 45
     - 101 %
     - -0.09 ns
     - later
   * - and the host units in a north band under their ports (set points, voltages, bus)
     - 972
     - 135 %
     - -0.04 ns
     - no
   * - the same without the set-point unit
     - 726
     - 124 %
     - -0.16 ns
     - no
   * - 10 um corridor, placement density 0.5 instead of 0.6
     - 209
     - 97 %
     - -0.12 ns
     - no
   * - 10 um corridor, routability-driven timed placement
     - 84
     - 103 %
     - -0.32 ns
     - no
   * - 10 um corridor, vias 9.6 um apart
     - 54
     - 105 %
     - 0.30 ns
     - no (no gain)
   * - 10 um corridor, 20 um halos at the macro ends
     - 21
     - 105 %
     - 0.39 ns
     - yes
   * - placement above (three multipliers)
     - 17,303
     - 133 %
     - 0.04 ns
     - baseline
   * - straps with single vias (three multipliers)
     - 304
     - 117 %
     - 0.03 ns
     - yes
   * - all kept changes, 10 um corridor (three multipliers)
     - 92
     - 102 %
     - 0.20 ns
     - replaced
   * - and the load unit held between ``u_vmem`` and ``u_lmem`` (three multipliers)
     - 18,943
     - 200 %
     - -0.01 ns
     - no
   * - and a 100 um current channel instead of 140 um (three multipliers)
     - 70
     - 97 %
     - 0.02 ns
     - no
   * - all kept changes, 20 um corridor (three multipliers)
     - 30
     - 102 %
     - 0.03 ns
     - final

The 20 um corridor was first left out for its worst path, a Z memory read (-0.09 ns); on the netlist with
three multipliers the 10 um corridor still overflowed beside ``u_imem1``, ``u_vmem`` and ``u_lmem``, and the
20 um corridor removed that with the slack positive.

The north band failed because the set-point unit writes the load memory, whose pins face south: held
above the memory, its data and the port wires went down the west corridor, which then overflowed (451
tracks beside ``u_lmem``). Holding the load unit in its channel pushed the sequencer and the voltage
output unit into the current channel and the north band, where the sequencer's wires to all seven
memories crossed the macro columns on Metal3 and Metal5. The host units are not among the crossing groups
of the kept placement.

Result
~~~~~~

Final placement on the netlist with three multipliers per lane (``make place``, 8 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflow, route stage's settings (tracks)
     - 17,303
     - 30
   * - of which vertical (Metal2 + Metal4)
     - 15,027
     - 16
   * - die above 100 %
     - 0.5 %
     - 0.0 %
   * - tightest gcell
     - 133 % at (0, 1080) um
     - 102 % at (1166, 590) um
   * - wire length of the global route
     - 4.15 m
     - 4.01 m
   * - worst setup slack, slow corner: clk, acc_loop, asynchronous, hclk
     - 0.04, 0.17, 0.50, 3.91 ns
     - 0.03, 0.18, 0.12, 3.78 ns
   * - total negative slack
     - 0.00 ns
     - 0.00 ns
   * - cells placed (macros apart), of which tie cells
     - 48,710, 1,496
     - 49,104, 1,490
   * - utilisation of the core at placement
     - 56.6 %
     - 56.8 %
   * - die
     - 2019.84 x 1262.52 um
     - 2019.84 x 1262.52 um

The global route inside ``make place`` reports 57 tracks of overflow at the same tightest gcell for the
same placement. ``make check-floorplan`` passes on the floorplan and the placement.

Open
----

The placement still has 30 tracks of overflow, in single gcells at the spine-side corners of ``u_zmem1``
and ``u_zmem2`` (the Z memories' shared write data and the read data towards the lanes and the register
file); the detailed router has not been run on it. The worst setup paths at placement are the Z memories'
read paths into their capture registers (0.03 ns, 7.08 ns of macro read at the slow corner, then the
capture enable mux); they are timed here with ideal clocks, before the memories' clocks are set ahead of
their registers. The core Metal5 straps now reach the rails at one via every 4.8 um; the IR-drop estimate
has not been run on the changed grid.
