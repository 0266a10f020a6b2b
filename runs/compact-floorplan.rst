Floorplan of the derivative zbs_compact: placement and global route before the clock tree
=========================================================================================

The derivative places release 1.2's netlist (the same ``synth.v``, byte for byte, as ``build/zbs/synth.v``) in
the outline that the freeze's rule gives for it: 314 rows of 3,975 sites, a core of 1908.00 x 1186.92 um and a
die of 1923.36 x 1202.04 um (specification, Derivative zbs_compact). This record judges the floorplan at
placement, before the clock tree and routing: the overflow of the global route that ``flow/place.tcl`` runs on
the placed design, the congestion map, the layout picture, the cell area of the spine (``make area-report``,
``scripts/area_report.tcl``) and the placed timing at the slow corner.

The placed timing (``build/zbs_compact/reports/place_timing.txt``) is the layout tool's at the slow corner with
the functional constraints and the flow's timing hook (``tools/timing_aim.tcl``): every flip-flop is its scan
flip-flop (swapped at the floorplan, chains stitched), the 57 clock gates are in, the constraints' OCV derates
(0.95 early, 1.05 late) and clock uncertainty (0.25 ns setup on clk, 0.40 ns on hclk, 0.05 ns hold) apply, and the
clocks are ideal (no tree yet). The overflow is the last line ``GRT-9038`` of ``build/LEVEL/logs/place.log`` (tracks
short after the global router's last pass) with the level's capacities (Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15).

Commands (commit of this record; 8 threads)::

    make LEVEL=zbs_compact place THREADS=8
    make LEVEL=zbs_compact area-report
    make LEVEL=zbs_compact pictures

The trial floorplans below were built the same way from a copy of ``flow/levels/zbs_compact.tcl`` with the
changes listed, named on the command line (``make LEVEL=zbs_compact BUILD=build/zc_X LEVEL_SETTINGS=FILE place``);
the copies are not committed, and every one of them is given here in full by its differences.

Release 1.2 in the frozen outline
---------------------------------

``build/zbs`` at the commit of this record, whose placed DEF equals release 1.2's (sha256 dd874787...):

- spine between the macro columns: 415.04 x 1247.40 um, 517,721 um2, holding 162,305 um2 of cells (31.3 %):
  sequencer 26,566, top-level cells (tree, repair, ties) 21,482, register file 16,455, voltage stream 12,948,
  handshake 12,155, the lanes' spill 28,038, broadcast 8,531, convergence 6,864, row finalise 13,305, checksum
  10,957, set-point stream 3,282, AHB front end 1,722 um2;
- load channel 34.6 %, band above ``u_lmem`` 2.5 % (1,482 um2), current channel 21.0 %, lane channels 37.5 to 38.6 %;
- overflow 7 tracks; wire length 3,234,238 um; placed setup slack +0.45 ns.

Trial floorplans of the derivative
----------------------------------

Each keeps the macro arrangement (east column of the Z memories, west column from ``u_imem0`` to ``u_lmem``, as in
``flow/levels/zbs_compact.tcl``) and differs in the height of the band above ``u_lmem`` and in the placement
regions (``level(regions)``: name, units, box in um). The spine is 318.56 x 1186.92 um (378,105 um2) in all.

.. list-table::
   :header-rows: 1

   * - floorplan
     - band above u_lmem
     - regions
     - overflow (tracks)
     - wire length (um)
     - placed setup slack (ns)
     - spine cells (um2)
   * - A
     - 92.90 um (``u_lmem`` at 982.80)
     - host: ``u_regs u_cdc_hs u_ahb_fe u_sp_in u_vo_out`` in 7.68 852.80 812.32 1194.48 (band and the load channel's top)
     - 297
     - 3,476,757
     - +0.41
     - 121,922 (32.2 %)
   * - B
     - 142.04 um (``u_lmem`` at 933.66)
     - host: the same units in 7.68 1052.44 812.32 1194.48 (the band alone)
     - 8,494
     - 3,827,256
     - +0.44
     - 102,361 (27.1 %)
   * - C
     - 74.00 um (``u_lmem`` at 1001.70)
     - load: ``u_load`` in 7.68 366.76 971.60 841.70; host: the five units in 7.68 841.70 812.32 1001.70
     - 12,433
     - 4,491,751
     - +0.70
     - 128,616 (34.0 %)
   * - D
     - 74.00 um
     - host: ``u_regs u_cdc_hs u_ahb_fe`` in 7.68 640.00 812.32 1001.70 (the load channel's upper half)
     - 502
     - 3,577,445
     - +0.59
     - 157,675 (41.7 %)
   * - E
     - 74.00 um
     - host: the five units in 7.68 640.00 812.32 1001.70
     - 2,045
     - 3,712,189
     - +0.32
     - 147,600 (39.0 %)
   * - F
     - 74.00 um
     - registers: ``u_regs`` in 7.68 1120.48 812.32 1194.48 (the band)
     - 6,455
     - 3,841,361
     - +0.58
     - 131,029 (34.7 %)
   * - G (accepted)
     - 74.00 um
     - none
     - 4
     - 3,262,892
     - +0.56
     - 119,339 (31.6 %)

What the maps and the area reports show (the congestion reports, ``build/LEVEL/reports/place_congestion.rpt``,
summed by 100 um squares):

- The band above ``u_lmem`` is reached only round the memory's east end, since ``u_lmem``'s pins face south and its
  halo closes Metal2 to Metal4 over the whole column. With the host units in the band (B, F), the overflow gathers
  horizontally at x 600 to 900 um, y 1000 to 1200 um, where every net of the band turns round that end into the
  spine (B: 4,289 of the 8,576 tracks of congestion in its report lie in the four 100 um squares at x 700 to 900 um, y 1000
  to 1200 um).
- The load channel is not free room: the load-update unit (about 102,000 um2 with its scan flip-flops) and most of
  the sequencer (53,000 to 69,000 um2) fill it. Units forced into it (A, D, E) push the load-update unit out, into
  the current channel (24,000 to 29,000 um2) and the spine (38,000 to 49,000 um2). The spine's cell area then
  rises, not falls (D: 157,675 um2), and the links between the load unit's parts cross the west corridor beside
  ``u_imem0``, ``u_imem1`` and ``u_vmem`` (A: vertical overflow at x 0 to 30 um, y 200 to 370 um; D: 471 of its 502
  tracks at x 0 to 100 um).
- Holding the load-update unit in its channel by a region of its own as well (C) spreads the sequencer over the
  spine, the current channel and the band instead (41,053 um2 of it in the spine), and the wire length grows by
  38 %.
- Without regions (G) the placer itself moves part of the load-update unit into the current channel (25,320 um2)
  and takes the spine's cells to 119,339 um2, 26.5 % less than release 1.2's 162,305 um2, at the frozen spine's
  density (31.6 % against 31.3 %). The register file (12,265 um2 in the spine) and the handshake (10,670) stay
  between the columns, beside the sequencer and the broadcast that they talk to.

The floorplan's plan (Architecture, section 12) estimated that the spine's density would rise by about 1.4 times
and that regions would have to take about a quarter of its cells out. The global route decides: the spine's
density did not rise, its cell area fell by about a quarter without regions, and each of the six floorplans with
regions overflowed more than the one without. The accepted floorplan G has no regions; the macro arrangement is
unchanged, so no review entry for a new arrangement is needed.

Accepted floorplan G
--------------------

``flow/levels/zbs_compact.tcl`` at the commit of this record; ``build/zbs_compact`` (placed DEF sha256 9cc8f0d9...,
equal to the trial build's):

- floorplan report: macros 694,955 um2, cells 545,708 um2, utilisation 54.78 % of the core (54.10 % by the freeze's
  count); the floorplan check passes (die, core, the seven macro positions and orientations, 227 north ports on
  Metal4 and 22 west ports on Metal3 in file order, halos, grid vias, eight chains: seven on clk, one on hclk);
  placed utilisation 56.55 %;
- areas (``build/zbs_compact/reports/area_place.txt``):

  ==================  ==================  ============  ============  =======
  area                size (um)           area (um2)    cells (um2)   density
  ==================  ==================  ============  ============  =======
  spine               318.56 x 1186.92         378,105       119,339   31.6 %
  current channel     804.64 x 143.54          115,498        52,260   45.2 %
  load channel        804.64 x 634.94          510,898       200,504   39.2 %
  band above u_lmem   804.64 x 74.00            59,543         4,674    7.8 %
  lane 0 channel      784.80 x 205.56          161,323        68,494   42.5 %
  lane 1 channel      784.80 x 205.56          161,323        68,544   42.5 %
  lane 2 channel      784.80 x 201.78          158,357        71,821   45.4 %
  ==================  ==================  ============  ============  =======

- global route after placement: overflow 4 tracks on 4 gcell edges, all on Metal2 (x 1100 to 1200 um at y 500 to
  600 um, the mouth of lane 1's channel, and one at x 800, y 300); tightest area 92 % of what detailed routing can
  fill (748.8 158.4 to 777.6 187.2 um, the current channel's east end); wire length 3,262,892 um, 0.9 % more than
  release 1.2's 3,234,238 um in the frozen outline;
- placed timing at the slow corner: worst setup slack +0.56 ns (acc_loop, ``u_lane2.u_acc.acc_im[39]``; clk group
  +0.58 ns at ``u_load.m1_product[21]``; hclk +4.06 ns), no negative slack;
- pictures: ``runs/pictures/zbs_compact_place_layout.png`` (cells and macros) and
  ``runs/pictures/zbs_compact_place_congestion.png`` (the placement's wire estimate): the spine carries the densest
  wires, at 60 to 70 % of capacity, with no cell above it.

The layout went on to the clock tree and routing from this placement (runs/release-1.3.rst).
