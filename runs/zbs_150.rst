Speed grade zbs_150
===================

This record holds the layout of the speed grade ``zbs_150`` (release 1.5's function with ``clk`` at
6.667 ns in the outline of ``zbs``; specification, Speed grade zbs_150): the timer correlation that
set up its timing, the paths that fail first and how each was met, what failed on the way, and its
figures beside those of ``zbs`` at 120 MHz. The timing tables in full are in ``timer-correlation.rst``
(on ``zbs``) and ``zbs_150-tables.rst`` (on the grade), and the bench at the grade's period in
``bench-zbs_150.rst``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Name
     - Run
   * - layout-1
     - ``make LEVEL=zbs_150 finish`` at c0ab091 with a timing set-up file holding no command (plain
       timing). Flow: slow setup +0.172 ns, fast hold +0.057 ns. ``signoff run signoff/zbs_150.toml
       --only slack,electrical``: setup +0.243 ns, hold +0.078 ns. Not kept: the stages were made again
       with the set-up of 3d04e5b.
   * - layout-2
     - ``make LEVEL=zbs_150 finish`` with the stage inputs of 3d04e5b (``tools/timing_matched.tcl``
       as committed there; placement, clock tree, routing and finish made again from layout-1's
       floorplan). GDS SHA-256 0aa05146e0b1..., DEF 00ef0ff20763.... Flow: slow setup +0.162 ns, fast
       hold +0.069 ns; router markers 0, antenna violations 0, no repair round on extracted wires.
   * - signoff-150
     - ``signoff run signoff/zbs_150.toml`` at 604fec8 on layout-2: 31 checks passed, ``record`` failed
       (no row yet), ``rebuilt`` and ``levels`` not applicable.
   * - record-150
     - ``signoff run signoff/zbs_150.toml --record`` at 0a1d2aa with the uncommitted records of this
       release on layout-2 (``--out build/signoff/zbs_150-rec``), whose rows are in ``signoff.csv``.
   * - own-150
     - ``make LEVEL=zbs_150 check-fourstate check-macro-reset scan-sim handoff check-handoff`` on
       layout-2 after signoff-150, and ``make LEVEL=zbs_150 check-footprint-probe``.
   * - fulldeck-150
     - ``signoff run signoff/zbs_150_fulldeck.toml --only drc --out build/signoff/zbs_150-fulldeck``
       at c0ab091 on layout-2's GDS (0aa05146e0b1...): 862 rules, no marker, 0 shapes missing from the
       GDS, 0 cells differ, 1,215 s.

Timer correlation
-----------------

The frozen levels' timing set-up of the layout tool (``tools/timing_aim.tcl``) read up to 1.57 ns
less setup slack than the sign-off timer on release 1.3's ``zbs`` (``timer-correlation.rst``). The
causes, by their size on the mean of the sign-off's 200 worst setup endpoints at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Cause
     - Size
     - In the grade's set-up
   * - The aim's factor on late data, 1.15 with both corners loaded (1.04 with the slow corner alone),
       on top of the constraints' 5% derate, so that the late derate counts twice
     - 0.54 to 0.75 ns
     - removed (the aim's share set to 1.0)
   * - The aim's crosstalk terms, which the sign-off timer does not model
     - 0.43 ns
     - removed (no crosstalk terms)
   * - The aim's fitted terms and stacked inputs
     - 0.27 and 0.04 ns
     - removed with the two above (no stacked inputs; the fitted terms go with the crosstalk terms)
   * - The layout tool's extraction against the sign-off's
     - -0.075 to +0.070 ns by group
     - kept as the stated offset below
   * - Clock latency, propagation, reconvergence pessimism
     - none found
     - nothing to remove

On the grade's own final layout, layout-2, the flow's reading less the sign-off timer's worst slack per
group is (``zbs_150-tables.rst``; a positive figure means the flow reads more slack than sign-off):

==============  ==========  =========  ==========  =========
group           slow setup  slow hold  fast setup  fast hold
==============  ==========  =========  ==========  =========
acc_loop        -0.059      +0.021     +0.005      +0.018
asynchronous    +0.014      +0.060     +0.044      +0.021
clk             -0.073      +0.013     +0.018      +0.020
clk (outputs)   -0.011      -0.052     +0.014      -0.034
hclk            -0.074      -0.002     -0.006      +0.001
hclk (outputs)  +0.069      -0.169     +0.032      -0.068
path delay      -0.045      none       +0.003      none
==============  ==========  =========  ==========  =========

The flow's figures are read against these offsets. At placement the pre-route gate asked for the slow
corner's placed timing within about 2% of the period (0.13 ns): layout-2's placement read +0.417 ns in
``clk`` and +0.499 ns in ``acc_loop``, with 7 tracks of overflow on 7 gcell edges, all with free tracks
(``build/zbs_150/reports/place_timing.txt``, ``place_congestion.rpt``). The route stage's global route,
before detailed routing, put 4 gcell edges 4 tracks over the adjusted capacity, all with free tracks, so no
edge over its real capacity (``build/zbs_150/logs/route.log``; ``zbs``'s route stage: 6 and 6).

Paths that fail first
---------------------

Each line is a layout-tool session on layout-2's placement at the slow corner with one part of the
grade's set-up taken away (``tools/grade_tables.tcl``, ``zbs_150-tables.rst``), or the synthesis log.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - Variant
     - Worst slack
     - Path
     - Cause and fix
   * - Synthesis at ideal clocks
     - -1.217 ns
     - ``u_zmem0`` ``A_DOUT[0]`` to ``u_seq.zmem0_capture[0]``
     - The memory read, 6.74 ns with the derate; met by the memory lead below.
   * - Placement without the memory lead
     - -0.683 ns, 192 ends
     - the three Z memories' 64 capture registers each
     - Placement and repair take the planned lead of 1.10 ns as clock latency on each memory's
       ``A_CLK``, and the clock tree builds it (``flow/place.tcl``, ``flow/cts.tcl``).
   * - ``hresetn`` bounded at one ``clk`` period
     - -0.403 ns placed, -1.772 ns routed
     - ``hresetn`` to ``u_frst_sync.sync_meta``
     - The port's change arrives 7.39 ns after ``hclk``'s edge (6.0 ns budget after the fabric
       registers' clock), beyond 6.667 ns before any wire. The bound is derived again as two periods
       (specification, Bounds derived for the grade's clock); the sign-off reads +4.940 ns.
   * - The frozen levels' timing set-up
     - -2.587 ns, 773 ends
     - ``u_cdc_hs.c_addr[2]`` to ``u_regs.c_rdata``
     - The aim's factors (Timer correlation); the grade's set-up reads plain timing.
   * - The grade's set-up, as the flow times it
     - +0.417 ns
     - the Z memories' read paths
     - none needed

With all three in place no path failed at any stage, so the flow's repairs after placement did no
more than the frozen levels' do, and no ECO stage was needed on the routed database.

What failed on the way
----------------------

- The timing set-up committed first in c0ab091 was a draft of the correlation, one option per call of
  the aim. Each call replaces the last whole, so it ended with the share at 1.15, the crosstalk terms
  on and no stacked inputs (``tools/timing-settings.rst``). layout-1 had been made before the draft
  reached the file, with plain timing; 3d04e5b replaced the draft by the single call.
- A make call of the footprint check then made placement, clock tree, routing and finish again with
  the new set-up while a whole sign-off run read the layout. That run, at c0ab091, was stopped and
  its figures are not used. It had also failed the bench on reset_both seeds 8 and 9 before the
  bench's correction (``bench-zbs_150.rst``), with gatesim 20 of 24.
- layout-1 and layout-2 differ by 0.008 ns of sign-off setup slack (+0.243 and +0.235 ns) and
  0.030 ns of hold (+0.078 and +0.048 ns), and by 2,655 um2 of cell area at placement; layout-2 was kept
  since its set-up is the one that the correlation records.

Figures
-------

The group slacks of ``zbs`` are those of the sign-off run on release 1.3's layout
(``timer-correlation.rst``); release 1.5's ECO layout has the same worst setup, hold and ``acc_loop``
figures (``eco1.rst``), and its other figures below are from its record run at b6627fb. ``zbs_150`` is
layout-2 by signoff-150.

Worst slack by the sign-off timer per group (ns)

==============  ==============  ==================  =============  =================  ==============  ==================  =============  =================
group           slow setup zbs  slow setup zbs_150  slow hold zbs  slow hold zbs_150  fast setup zbs  fast setup zbs_150  fast hold zbs  fast hold zbs_150
==============  ==============  ==================  =============  =================  ==============  ==================  =============  =================
acc_loop        1.648           0.293               0.385          0.394              5.483           3.939               0.121          0.117
asynchronous    2.306           0.884               1.000          1.035              5.658           4.194               0.389          0.382
clk             1.377           0.235               0.311          0.242              2.928           1.526               0.090          0.048
clk (outputs)   2.369           0.934               0.626          0.547              3.328           1.727               0.209          0.197
hclk            4.015           4.476               0.448          0.397              5.787           5.972               0.147          0.117
hclk (outputs)  4.634           4.497               0.730          0.753              5.628           5.595               0.282          0.265
path delay      0.457           4.940               none           none               1.532           6.207               none           none
==============  ==============  ==================  =============  =================  ==============  ==================  =============  =================

The ``path delay`` group holds the maximum-delay paths of the crossings. At ``zbs`` its worst is
``hresetn`` against one period of 8.333 ns; at the grade it is the handshake against one period of
6.667 ns, and ``hresetn`` against two.

Memory leads and read paths, slow corner (ns). The lead is the flow's clock report's
(``build/zbs_150/reports/route_clock.txt``); the slacks are the sign-off timer's.

===============  =====================  ===================  =================
memory           lead on its registers  read slack, zbs_150  read slack, zbs
===============  =====================  ===================  =================
u_zmem0          1.141                  0.374                1.871
u_zmem1          1.109                  0.371                1.962
u_zmem2          1.143                  0.382                1.863
u_imem0          1.145                  1.684                3.254
u_imem1          1.159                  1.713                3.194
u_vmem           1.162                  1.692                3.260
u_lmem           1.143                  1.699                3.191
===============  =====================  ===================  =================

The paths into the memories, which pay the lead, keep 2.401 ns (``u_zmem2``) or more.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``zbs`` with eco1
     - ``zbs_150``
   * - Synthesised cells (sign-off's count)
     - 30,939
     - 31,439
   * - Placed standard cells, filler aside (final DEF)
     - 40,622
     - 36,501
   * - Standard-cell area (sign-off)
     - 629,078 um2
     - 586,970 um2
   * - Wire length (sign-off)
     - 2,584,100 um
     - 2,571,100 um
   * - Power, workload run, typical corner
     - 19.72 mW (164 pJ a cycle)
     - 22.94 mW (153 pJ a cycle), goal at most 27.0 mW
   * - Static drop, VDD and VSS
     - 0.085%
     - 0.105% and 0.096%
   * - Clock port skew, slow corner, ``clk`` and ``hclk``
     - as released
     - 0.072 ns and 0.054 ns
   * - DRC (590 rules), LVS, antennas, routing
     - clean
     - clean
   * - The kit's whole DRC deck (862 rules)
     - no marker (``eco1.rst``, The kit's whole DRC deck)
     - no marker (fulldeck-150)
   * - Bench, gate simulation, coverage, mutants, faults
     - 12 of 12, 24 of 24, 100% and 100%, 29 of 30 and 17 of 20, 4 of 4
     - the same at 6.667 ns
   * - Sustained figures (cycles)
     - 825, 14, 5,128
     - 825, 14, 5,128 (a step of 34.2 us)

The plan expected 5 to 15% more cells than ``zbs`` and 25 to 27 mW. The grade has 10% fewer placed
cells and 7% less cell area: the frozen levels' flow repaired against its own set-up's larger delays
(the frozen set-up reads -2.587 ns on the grade's placement), and the grade's flow did not.

Own checks (own-150): four-state reset pass; memory-input registers on the compute reset, 306
registers, pass; 57 clock gates on the scan-enable tree; scan shift of 8 chains, 0 wrong bits; the
sustained figures 825 / 14 / 5,128; hand-off names pass; footprint against ``zbs``'s LEF pass (251
pins, 53 supply shapes), and the footprint check fails on a copy with one pin moved by a site
(``footprint-probe: PASS, the check failed on the one moved pin``).

Weaknesses
----------

- The flow reads up to 0.070 ns more setup slack than sign-off in the hclk output group and up to
  0.060 ns more hold in the asynchronous group; the fast corner's hold margin in ``clk`` is 0.048 ns.
  The cause of the offsets on the output ports was not traced.
- The memory leads are the flow's figures, not the sign-off timer's, whose reports hold no path from a
  memory.
- The two-period bound of ``hresetn`` rests on the interface's minimum low time. The bench applies
  ``hresetn`` at its minimum length at 6.667 ns (reset_fabric, reset_both) in RTL and zero-delay gate
  simulation, which do not exercise the path's delay; no proof covers it.
