===============================
Solenodon-ZBS integration notes
===============================

Solenodon-ZBS is a flat hard block (level ``zbs``, top module ``zbs_top``; from
release 1.3 also the smaller level ``zbs_compact``, `The derivative
zbs_compact`_) in IHP SG13G2. It holds the standard-cell logic and seven of the kit's SRAM
macros, and is placed on the chip once for each feeder that the chip solves.
The function, floorplan and clocking are given in the specification, and the
ports and registers in the interface description. These notes give what the
chip needs to place, connect, time and check the block, and what each
hand-off view was built from and checked by.

Runs named in these notes
=========================

Every figure names the run that made it, by the short names below. The
figures that come from the layout are gathered in one table, `Layout
figures`_, so that they can be updated from the next whole sign-off run in
one place. Elsewhere these notes describe the layout without figures or
point to that table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Name
     - Run
   * - finish-bae6223
     - ``make finish THREADS=8`` at commit bae6223: synthesis, floorplan,
       placement and scan chains, clock tree, routing, the GDS and the
       hand-off views, with the flow's reports in ``build/zbs/reports/``
       and the loop report ``zbs_acc_loop.txt`` (``make loop-report``,
       which ``make finish`` reaches). Its RTL holds release 1.2's
       register-bank clock gates (57 in all) and release 1.1's shared
       load-update unit, and its functional constraints define
       ``acc_loop`` as every path that ends at an accumulate register.
       SHA-256 of ``build/zbs/final.gds`` c8f48905586d..., of
       ``build/zbs/final.def`` 52ad8400b533..., the same as the inputs that
       signoff-6's report lists.
   * - signoff-6
     - The whole sign-off run ``signoff run signoff/zbs.toml --record`` at
       commit bae6223 on the layout of finish-bae6223, which ended in
       SIGNOFF PASS: 30 checks passed, and four (frozen, rebuilt, levels,
       record) did not apply. Its recorded figures are those of
       ``runs/signoff.csv`` committed with ``runs/signoff-6.rst``.
   * - sustained
     - ``make sustained-figures`` at commit bae6223, reached by ``make
       handoff`` after signoff-6 on the same build: the bench's workload
       run in the simulator on the RTL of the checkout. Its file records the tree
       as modified, in ``doc/spec.rst`` and ``runs/signoff.csv`` only,
       neither of which the run reads.
   * - finish-d6712b0, signoff-5
     - Release 1.1's layout and its whole sign-off run, at commit d6712b0
       (``runs/signoff-5.rst``); named below only where a check has not
       been repeated on finish-bae6223.

Layout figures
==============

These are the figures of the layout that these notes rely on. After the
next whole sign-off run, this table and the names in the table above are
the places to update.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Figure
     - Value
     - Run
   * - Die; core
     - 2019.84 × 1262.52 um; 2004.48 × 1247.40 um with its origin at
       (7.68, 7.56) um
     - signoff-6 (placement check); the outline is frozen with the RTL
   * - Placed standard cells; utilisation of the core, macros included
     - 40,620 (527 tie cells and no antenna diode among them), besides
       87,368 filler cells and the 7 macros; 53.0%
     - signoff-6 (placement check); the cell split and the filler cells
       from the cell table of finish-bae6223 (``make cell-table``, run
       record "Cells of the layout: synthesised and added")
   * - Mean clock arrival at the registers of each clock (4,052 on
       ``clk``, 116 on ``hclk``), the reference of the port budgets, slow /
       typical / fast
     - ``clk`` 2.581 / 1.638 / 1.116 ns; ``hclk`` 1.193 / 0.760 / 0.518 ns
     - signoff-6 (clocks check; timing of mode ``func``); the register
       counts from ``build/zbs/scan_chains.txt`` of finish-bae6223
   * - Spread of the port registers (191 on ``clk``, 97 on ``hclk`` in
       mode ``func``) about that mean, slow corner
     - 0.069 ns on ``clk``, 0.035 ns on ``hclk``
     - signoff-6 (clocks check)
   * - Clock insertion delay, all ``clk`` registers; memory clock pins;
       ``hclk`` registers, slow / fast
     - 2.476 to 2.615 / 1.034 to 1.111 ns; 1.472 to 1.601 / 0.628 to
       0.688 ns; 1.139 to 1.185 / 0.484 to 0.503 ns
     - finish-bae6223 (``build/zbs/reports/route_clock.txt``, least and
       largest over its subtrees)
   * - Worst setup slack, ``func``, slow / typical / fast
     - +0.457 / +1.149 / +1.532 ns (``hresetn`` into its ``clk``
       synchroniser at each corner)
     - signoff-6 (slack check)
   * - Worst hold slack, ``func``, slow / typical / fast
     - +0.311 / +0.183 / +0.090 ns
     - signoff-6 (slack check)
   * - Worst setup and hold slack, ``shift``, slow / typical / fast
     - setup +21.29 / +22.29 / +22.86 ns; hold +0.311 / +0.182 / +0.090 ns
     - signoff-6 (slack check)
   * - ``acc_loop``, every path that ends at an accumulate register,
       sign-off timer
     - setup +1.648 ns slow (``u_lane1.product_first`` to
       ``u_lane1.u_acc.acc_im[39]``), +5.483 ns fast
       (``u_lane1.product_re_carry[2]`` to ``u_lane1.u_acc.acc_re[39]``);
       hold +0.385 ns slow, +0.121 ns fast (``u_seq.zmem2_capture[32]`` to
       ``u_lane2.u_acc.acc_re[10]``)
     - signoff-6 (timing reports of mode ``func``, group ``acc_loop``)
   * - ``acc_loop``, the same group, layout tool with the flow's timing
       hook
     - setup +0.859 ns slow, +4.922 ns fast; hold +0.348 ns slow,
       +0.113 ns fast
     - finish-bae6223 (``zbs_acc_loop.txt``)
   * - Slew, capacitance and fanout limits
     - no pin over its limit in either mode at any corner
     - signoff-6 (electrical check)
   * - Static IR drop from the TopMetal1 straps, ``VDD``; ``VSS``
     - 0.069% (0.83 mV); 0.085% (1.02 mV), limit 2% each
     - signoff-6 (IR check)
   * - Power at 120 MHz with the activity of the workload run, typical
       corner
     - 19.7 mW, of which 6.0 mW in the clock network (its buffers,
       inverters and wires and the 57 clock gates) and 1.3 mW in the
       macros
     - signoff-6 (power check); the clock network's split in
       ``runs/power-1.2-signoff-6.rst``
   * - Routing; antennas
     - 0 opens, 0 shorts, 0 violations in the sign-off routing check; 0
       antenna violations. The router's own checker reports 0 markers
     - signoff-6; the markers from finish-bae6223
       (``build/zbs/reports/route_summary.txt``)
   * - DRC and LVS with the kit's decks
     - 0 DRC violations (590 rules of the main deck); LVS clean (127,995
       instances, 41,207 nets, 251 ports compared), with the exclusions
       of `What the block's DRC and LVS left out`_
     - signoff-6
   * - Scan chains
     - chains 0 to 5 on ``clk``: 579 flip-flops each, chain 6 on ``clk``:
       578; chain 7 on ``hclk``: 116 flip-flops
     - finish-bae6223 (``build/zbs/scan_chains.txt``, written at
       placement)

Outline and pins
================

The outline is a rectangle of 2019.84 × 1262.52 um (width to height 1.6),
with the core 2004.48 × 1247.40 um from (7.68, 7.56) um. It is fixed with the
RTL and does not change with a new layout.

Signal pins lie on the north (long) edge and the west edge only; the east
and south edges have none.

- North edge: 227 pins on Metal4, spread evenly from 40 um inside the
  core's west end to 40 um inside its east end (8.52 um apart). From west to
  east: the set-point stream (``sp_valid``, ``sp_ready``, ``sp_data[0]`` to
  ``sp_data[63]``), the voltage stream (``vo_valid``, ``vo_ready``,
  ``vo_data[0]`` to ``vo_data[63]``), the step control (``step_start``,
  ``step_busy``, ``step_done``, ``step_converged``, ``step_fault``) and the
  AHB-Lite slave (``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``,
  ``ahb_hsize``, ``ahb_hready``, ``ahb_haddr``, ``ahb_hwdata``,
  ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, each bus in bit order
  from bit 0).
- West edge: 22 pins on Metal3, 2.66 um apart on average in the layout of
  finish-bae6223 (each on a routing track; the spacing follows the room
  that the floorplan leaves above ``u_lmem``), from 4 um below the core's top edge downwards, above ``u_lmem`` in the north-west corner. From north
  to south: ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``test_mode``,
  ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to
  ``scan_out[7]``.

The pin-order file ``zbs.pins`` of the hand-off set is a copy of
``flow/zbs.pins``, which the floorplan reads to place the pins. Each line is
``<edge> <port>``; the lines of the north edge run from west to east, those
of the west edge from north to south, and the pins are spread along each
edge in that order. ``make check-floorplan`` after ``make place`` at commit
c935be2 found every signal port in the file and every port on its edge in
file order. For these notes the pin shapes of ``zbs.lef`` of finish-bae6223
were read against the file: all 249 signal ports are in it, the 227 north
pins lie on Metal4 in file order from west to east, 47.52 um to
1972.32 um from the die's west edge, and the 22 west pins lie on Metal3 in
file order from north to south, 1250.76 um to 1194.90 um above the die's
south edge. This file was not compared with release 1.1's ``zbs.lef``
beyond its SHA-256 (`Changes in release 1.2`_).

Signals are routed on Metal1 to Metal5 only. The LEF abstract covers Metal1
to TopMetal1 with obstructions over the whole outline, so the chip routes
over the block on TopMetal2 alone.

Supply connection
=================

The block's supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1
straps of its grid: 2.2 um wide, as tall as the core, with a ``VDD`` and a
``VSS`` strap every 75.6 um, 27 ``VDD`` and 26 ``VSS`` straps in all. The
LEF abstract shows these straps as the only supply shapes. The chip connects
to them from TopMetal2, which is free over the whole block; the chip's grid
should cross and feed every strap, since the IR drop of `Layout figures`_
assumes that every strap is fed.

Inside the block the TopMetal1 straps join the Metal1 rails of the cell
rows and two sets of Metal5 straps: pairs of ``VDD`` and ``VSS`` straps over
the logic, and pairs over each macro's supply pin bands, joined to the
macro's Metal4 supply pins. The straps over the logic are 1.2 um wide, with
the ``VDD`` and the ``VSS`` strap of a pair 2.58 um apart and a pair every
68.04 um (18 cell rows); each strap lies over a rail of its own net and
reaches it by single via stacks every 7.2 um (the grid script
``flow/pdn.tcl``). The kit's cell and macro supplies (``VDD``, ``VDD!`` and
``VDDARRAY!`` to ``VDD``; ``VSS`` and ``VSS!`` to ``VSS``) are joined to the
two nets of the block; there is one supply and no power switch.

The static drop at this level is limited to 2% of the supply on each rail,
counted from the block's TopMetal1 straps. The chip's own grid adds to it,
and the chip's budget must allow for both.

Port timing
===========

The block was closed against the budgets below (the functional constraints
``constraints/zbs_func.sdc``, which follow the port table of the interface
description). An input budget is the latest time after a clock edge at
which the outside logic presents a new value at the pin; an output budget
is the time before the next edge that the outside logic needs. The earliest
time on either side is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - Ports
     - Clock
     - Budget
     - Note
   * - ``sp_valid``, ``sp_data``; ``sp_ready``
     - ``clk``
     - in 3.3 ns; out 3.3 ns
     -
   * - ``vo_ready``; ``vo_valid``, ``vo_data``
     - ``clk``
     - in 3.8 ns; out 3.8 ns
     -
   * - ``step_start``; ``step_busy``, ``step_done``, ``step_converged``,
       ``step_fault``
     - ``clk``
     - in 4.2 ns; out 4.2 ns
     -
   * - ``ahb_*`` inputs; ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``hclk``
     - in 6.0 ns; out 6.7 ns
     -
   * - ``hresetn``
     - ``hclk``
     - in 6.0 ns
     - release timed as recovery and removal at the ``hclk`` flops
   * - ``rst_n``
     - none
     - no budget
     - at most 8.333 ns from the pin to its synchroniser, no hold relation
   * - ``scan_in[6:0]``, ``scan_out[6:0]``; ``scan_in[7]``, ``scan_out[7]``
     - ``clk``; ``hclk``
     - 2.5 ns in ``func``, 16.0 ns in ``shift``
     - idle in ``func``
   * - ``test_mode``, ``scan_en``
     - none
     - static
     - 0 in ``func`` (case analysis), 1 in ``shift``

Every output comes straight from a flip-flop. Each input was timed with a
``sg13g2_buf_2`` driving it and each output with a 20 fF load. The clocks
have a setup uncertainty of 250 ps on ``clk`` and 400 ps on ``hclk`` and a
hold uncertainty of 50 ps, within which the chip's clock jitter must fit.

The budgets are counted from the mean arrival of the clock at the block's
registers of that clock, not from the clock pin; the port registers lie
within the spread of `Layout figures`_ of that mean. A chip that times its paths to and
from the block by these budgets must add the block's clock insertion delay
(the mean clock arrival of `Layout figures`_) at each corner: an input may
change no earlier than that delay after the edge at the block's clock pin
and must settle by that delay plus its budget, and an output is valid at
that delay plus one period minus its budget. The chip's clock tree either
balances its own registers against that delay or leaves the difference to
the budgets. The Liberty models of the hand-off set carry the tree in their
arcs (in ``zbs_slow.lib`` of finish-bae6223, ``clk`` to ``vo_data[0]``
has two rising-edge arcs, which read about 3.05 to 3.07 ns and 3.47 to
3.55 ns at a 20 fF load and the smallest clock slew of their tables, and the
hold of ``sp_valid`` reads 1.83 to 1.89 ns at the smallest slews), so a chip
that times the block by
its models adds nothing; these values were read from the model, not checked
against the layout (see `What judged each view`_).

Clocks and resets
=================

``clk`` runs at 120 MHz and ``hclk`` at 75 MHz, with no phase or frequency
relation between them; in scan shift both run at 25 MHz. Both clocks must
run while either reset is low, since both resets act through clocked
synchronisers; when either clock may stop is given in the interface
description, Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Reset
     - Minimum low time
     - Assertion and release
   * - ``rst_n``
     - 4 ``clk`` cycles and 3 ``hclk`` cycles
     - May be asserted and released at any time, without relation to
       either clock. It enters a synchroniser of two ``clk`` flops without
       asynchronous reset (``zbs_rst_sync``), so both edges are taken on
       ``clk``: the compute reset takes effect at the second ``clk`` edge
       after ``rst_n`` falls and ends at the second edge after it rises (one
       edge later when ``rst_n`` changes close to an edge). A pulse shorter
       than the minimum may be missed or cut short. With ``test_mode`` at 1
       the synchroniser is bypassed and ``rst_n`` acts directly.
   * - ``hresetn``
     - 2 ``hclk`` cycles and 4 ``clk`` cycles
     - May be asserted at any time. Its release must be synchronous to
       ``hclk`` and within the AHB input budget (6.0 ns), as AHB-Lite
       requires, because the AHB front end and the ``hclk`` side of the
       handshake take it directly as their asynchronous reset. A second
       ``zbs_rst_sync`` brings it into the ``clk`` domain, where it clears
       only ``FAULT.LOST``.
   * - both
     - the longer of the two
     - ``LOST`` after both: interface description, Resets.

The minimum lengths and the behaviour at the ports in and after each reset
are those of the interface description, section Resets. After power-up the
memory contents are undefined: the host writes Z, the checksum shares, Y,
V0 and S over AHB-Lite before the first step.

Scan and test mode
==================

In functional use ``test_mode`` and ``scan_en`` are tied or driven to 0. For
scan shift both are 1, ``rst_n`` and ``hresetn`` are held at 1, and both
clocks run at 25 MHz. ``test_mode`` bypasses the two reset synchronisers,
and ``scan_en`` opens the clock gates and reaches the chains through a
buffer tree inside the block. Chains 0 to 6 (``scan_in[6:0]`` to
``scan_out[6:0]``) are clocked by ``clk`` and chain 7 by ``hclk``; their
lengths are in `Layout figures`_. The memories are not on the chains, and
their BIST inputs are tied off inside the block. Shift changes the
registers that drive the memory pins, so after scan shift both resets are
applied and the memories are loaded again before functional use.

Two instances on one chip
=========================

The block can be placed twice from the same hand-off set; nothing inside it
is shared between instances, and the two have no connection to each other.
The chip must:

- give the instances their own names (for example ``u_zbs0`` and
  ``u_zbs1``) of the one cell ``zbs_top``. The GDS, LEF, netlist and
  Liberty models are used once for both; the netlist defines the module
  ``zbs_top`` once, and the GDS holds the kit's cell and SRAM layouts under
  the kit's own names, so the chip's stream takes each of these cells once
  (they are the kit's unchanged layouts).
- read the block's parasitics once for each instance (for example
  ``read_spef -path u_zbs0`` and ``read_spef -path u_zbs1`` of the same
  file), or time both by the Liberty models.
- clock each instance at its own ``clk`` and ``hclk`` pins. The two may
  share the chip's clocks or have their own; each has its own tree inside,
  with the insertion delay of `Layout figures`_, so the chip balances each
  instance's clock pin as it would one.
- drive each instance's ``rst_n`` and ``hresetn``; they may be shared, and
  each instance synchronises them itself. A shared ``hresetn`` must still
  be released synchronously to the ``hclk`` of each instance.
- decode a separate AHB-Lite slave select for each instance (each has its
  own 64 KB byte address space on ``ahb_haddr[15:0]``), return the selected
  instance's ``ahb_hreadyout``, ``ahb_hrdata`` and ``ahb_hresp`` through the
  bus multiplexer, and give both the bus's ``HREADY`` on ``ahb_hready``.
- give each instance its own set-point stream, voltage stream and step
  control.
- connect the eight scan chains of each instance (16 in all) to the chip's
  scan ports, in separate chains or joined; ``test_mode`` and ``scan_en``
  may be shared.
- feed the TopMetal1 straps of each instance from the chip's TopMetal2 grid,
  and count the power of `Layout figures`_ once for each instance.
- keep the two outlines apart by what the chip's own rules ask between
  blocks; the block has no seal, ring or keep-out of its own beyond its
  outline. An instance placed mirrored or rotated moves its pin edges with
  it.

Chip DRC and LVS
================

What the block's DRC and LVS left out
-------------------------------------

The sign-off DRC and LVS of signoff-6 ran the kit's KLayout decks on the
block's GDS (590 rules of the main DRC deck), with these exclusions:

- The seven SRAM macros are black boxes: their layouts are the kit's and
  were not checked inside, and LVS compared only their pins at the macro
  edge.
- The block has no metal fill. The chip adds fill over the block, with the
  block's obstructions in mind, and the chip's fill must meet the density
  rules over the block's area.
- The kit's density rules were not run on the block: without fill it cannot
  meet them, and its GDS is not the chip's. They ask, over the whole chip
  and in every 800 x 800 um window, for Activ 35 to 55 % globally and 25 to
  65 % in a window (AFil.g to AFil.g3), GatPoly at least 15 % globally
  (GFil.g), each of Metal1 to Metal5 35 to 60 % globally (Mn.j, Mn.k) and
  25 to 75 % with its filler in a window (MFil.h, MFil.k), and TopMetal1
  and TopMetal2 25 to 70 % globally (TM1.c, TM1.d, TM2.c, TM2.d), as the
  kit's density deck states them. The block's own wiring leaves most
  layers under these minima (its Metal5 carries the 1.2 um straps and the
  signal wiring, its TopMetal1 only the supply straps, its TopMetal2
  nothing), so the chip's fill over the block's area has to bring each
  layer into range.
- The kit's extra DRC rules are left out of the whole sign-off run
  (``[decks] extra_rules = false`` in ``signoff/zbs.toml``), as a release of
  over 10,000 cells leaves them out too. They ran in a run of their own on
  the hand-off layout, density rules still left out:
  ``signoff run signoff/zbs_fulldeck.toml --only drc --out
  build/signoff/zbs-fulldeck`` in the release run of 1.1, a clean checkout
  of commit 847733c, on the GDS of finish-d6712b0 (SHA-256
  81a578496b02...), ran 862 KLayout rules (the run without the extra rules
  runs 590) in 1,023 s and found no marker (``runs/release-1.1.rst``).
  Release 1.0's layout passed the same deck (``runs/release-1.0.rst``).
  In the release run of 1.2, a clean checkout of commit a9702fd, the same
  command on the GDS of finish-bae6223 (SHA-256 c8f48905586d...) ran 862
  rules in 876 s and found no marker (``runs/release-1.2.rst``).

Netlists that chip LVS needs
----------------------------

The block's netlist ``zbs.v`` instances kit standard cells and three kinds
of SRAM macro. Chip LVS needs, besides the kit's standard-cell netlist, the
kit's CDL netlists of the macros, found in the kit under
``libs.ref/sg13g2_sram/cdl/``:

- ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``u_zmem0``, ``u_zmem1``,
  ``u_zmem2``)
- ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (``u_lmem``)
- ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (``u_imem0``, ``u_imem1``, ``u_vmem``)

The instance names are those of the netlist, each macro as ``u_macro``
inside the instance named.

The derivative zbs_compact
==========================

Release 1.3 adds a second level of the same block, ``zbs_compact``: the
same RTL, netlist, ports, registers, clocks, constraints and limits as
``zbs``, in a smaller outline (specification, Derivative zbs_compact). The
level ``zbs`` is unchanged: its GDS is byte for byte release 1.2's, and its
hand-off views keep their names and contents. A chip takes either level, or
both; everything these notes say of ``zbs`` holds for ``zbs_compact`` but
for what this section gives.

Outline. A rectangle of 1923.36 x 1202.04 um (2,311,956 um², 1.600:1), with
the core 1908.00 x 1186.92 um from (7.68, 7.56) um: 96.48 um narrower and
60.48 um lower than ``zbs``, 9.3% less die. It is fixed for this level.

Pins. The same 249 signal pins, on the same edges and layers and in the
same order, from the same pin-order file (its hand-off copy
``zbs_compact.pins`` starts with a line naming the cell):

- North edge, Metal4: 227 pins centred from 47.52 um to 1875.84 um from the
  die's west edge, about 8.09 um apart, each on a routing track (``zbs``:
  47.52 to 1972.32 um, about 8.52 um apart). The pins at the east end move
  the most: ``ahb_hrdata[31]`` stands 96.48 um further west.
- West edge, Metal3: 22 pins centred from 1190.28 um down to 1134.42 um
  above the die's south edge, about 2.66 um apart, above ``u_lmem``
  (``zbs``: 1250.76 to 1194.90 um). They stand 60.48 um lower, as the die's
  top edge does.
- Supply: the TopMetal1 straps at the same 75.6 um pitch for each net,
  1186.92 um long; 26 ``VDD`` and 25 ``VSS`` straps, as the signed-off
  layout's pin shapes give them (``zbs``: 27 and 26).

Cell name. The derivative's hand-off views carry the cell name
``zbs_compact``: the GDS top cell, the LEF macro (``MACRO``, ``FOREIGN``,
``END``), the Liberty cell, the netlist module, ``*DESIGN`` of the SPEF,
``current_design`` of the SDCs, and a first line of the pin-order file and
the loop report. Both levels can then sit in one library, and the GDS holds
the kit's cells and SRAMs under the kit's own names, so a chip with both
takes each of those once. The sign-off reads the layout under the RTL's top
name ``zbs_top``, which it requires; ``make check-handoff`` checks that each
hand-off view carries the name and equals the view that the tools wrote
apart from it, and that the hand-off GDS equals the signed-off GDS apart
from the top cell's name (by klayout's layout comparison: layers, cells,
instances and shapes). A chip that instantiates the derivative's netlist
uses the module ``zbs_compact`` with the ports of ``zbs_top``.

What differs otherwise. Timing, the clock's insertion delay, power and the
static drop are the derivative's own; the release record gives each against
``zbs`` (``runs/release-1.3.rst``): the ``clk`` insertion delay at the
registers is about 0.3 ns longer at the slow corner, the power 0.27 mW
higher, the worst setup and hold slack both positive at every corner. The
Liberty models and the SPEF of the derivative are its own; the chip must
not time one level with the other's views.

Hand-off views
==============

Changes in release 1.2
----------------------

Release 1.2 changes no port and no register behaviour: the ports, the
registers and what they do are those of release 1.1, as the interface
description gives them. It adds 48 register-bank clock gates to release
1.1's 9, 57 in all (specification, section Clock gates), with a clock tree
that takes them (specification, section Clock tree). The hand-off views that
change are the netlist ``zbs.v``, the GDS ``zbs.gds`` and the Liberty
models ``zbs_slow.lib``, ``zbs_typ.lib`` and ``zbs_fast.lib``, with the
parasitics and the loop report of the new layout; the block's power is that
of `Layout figures`_. The Liberty models are timing models: the files of
finish-bae6223 hold no internal or leakage power groups, so the chip takes
the block's power from `Layout figures`_, not from them.

By SHA-256 (first 16 digits) against the hand-off set of release 1.1
(``runs/release-1.1.rst``), the files of finish-bae6223 in
``build/zbs/handoff/`` compare as follows: ``zbs.pins`` dd9eca6bb88513d7 is
the same; ``zbs.gds`` c8f48905586df59b, ``zbs.v`` f2260c3e4621e429,
``zbs_slow.lib`` bf231f4a3daed861, ``zbs_typ.lib`` 48aeb2d16bc517c8,
``zbs_fast.lib`` cb1503c6217de533 and ``zbs_acc_loop.txt`` ee65f52b86ab3728
differ, as the new layout makes them; ``zbs.lef`` 4c13b129a437c8f1,
``zbs_func.sdc`` ba1fa0eb9f310c39 and ``zbs_shift.sdc`` 66e2474f1ecf80f0
differ too, although ``constraints/`` and the pin-order file did not change
between d6712b0 and bae6223. A comparison with a rebuild of release 1.1's
layout (its GDS and DEF byte for byte those of release 1.1) shows why: the LEF's pins are
the same, and their antenna figures (``ANTENNAGATEAREA`` and the antenna
ratios) follow the new netlist's gates behind each pin; the written
constraints name the reference register of each port budget, which the
sign-off helper picks from the registers' clock arrivals, and these
registers' names and arrivals changed with the clock gates. The LEF's pins
were read against the pin-order file (`Outline and pins`_), and the
written constraints are judged by no check (`What judged each view`_).

Views and their sources
-----------------------

``make finish`` writes the views to ``build/zbs/handoff/``, together with
the loop report; ``make handoff`` adds the sustained-run figures, and
``make signoff`` runs ``make handoff`` after the whole sign-off run. A
timing ECO (``make eco``) writes the layout views again from its database.
Each layout view below is built by ``make finish`` from the routed database
``build/zbs/route.odb`` (or the ECO's), through the final database
``build/zbs/final.odb`` that ``flow/finish.tcl`` writes.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - File
     - Built from
   * - GDS
     - ``zbs.gds``
     - ``flow/stream.py`` (KLayout) from ``final.def``, which
       ``flow/finish.tcl`` writes from the final database, with the kit's
       layouts of the cells and of the three SRAM masters streamed in.
       Filler cells in the rows, no metal fill. Pin shapes and labels on
       Metal3, Metal4 and TopMetal1. A copy of ``build/zbs/final.gds``.
   * - LEF abstract
     - ``zbs.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in
       ``flow/finish.tcl``, from the final database: the outline, the 249
       signal pins with their layers, the TopMetal1 supply straps and
       obstructions on Metal1 to TopMetal1.
   * - Netlist
     - ``zbs.v``
     - ``write_verilog`` in ``flow/finish.tcl`` from the final database,
       filler cells left out: scan chains, clock tree, repair and hold
       buffers, tie cells, kit cells and the SRAM macros.
   * - Liberty
     - ``zbs_slow.lib``, ``zbs_typ.lib``, ``zbs_fast.lib``
     - ``write_timing_model`` in ``flow/views.tcl``, one corner a session,
       from the final database with the clock tree propagated, the
       functional constraints without their driving cell, and that
       corner's parasitics: ``final_slow.spef`` with the slow libraries
       (cells 1.08 V 125 °C, SRAMs 1.08 V 125 °C), ``final.spef`` with the
       typical ones (1.20 V 25 °C), ``final_fast.spef`` with the fast ones
       (cells 1.32 V -40 °C, SRAMs 1.32 V -55 °C, the kit's fast SRAM
       corner).
   * - SPEF
     - ``zbs_slow.spef``, ``zbs_typ.spef``, ``zbs_fast.spef``
     - ``extract_parasitics`` in ``flow/finish.tcl`` with the kit's
       extraction rules on the final database. The typical file is the
       extraction itself; the slow and fast files take its capacitance 12%
       up and down, the spread of the kit's maximum and minimum rule sets.
   * - SDC
     - ``zbs_func.sdc``, ``zbs_shift.sdc``
     - ``write_sdc`` in ``flow/views.tcl`` after reading
       ``constraints/zbs_func.sdc`` or ``constraints/zbs_shift.sdc`` on the
       final database with the slow libraries, clocks propagated.
   * - Pin order
     - ``zbs.pins``
     - A copy of ``flow/zbs.pins`` made by ``flow/finish.tcl``.
   * - Loop report
     - ``zbs_acc_loop.txt``
     - ``scripts/loop_report.tcl`` (``make loop-report``, reached by ``make
       finish``) in the layout tool, one session a corner, on ``final.odb`` with
       ``final_slow.spef`` or ``final_fast.spef``, the corner's libraries,
       the functional constraints and the flow's timing hook: the worst
       setup and the worst hold path of ``acc_loop`` at the slow and the
       fast corner, as the layout tool's ``report_checks`` prints them. It
       fails when the group has no setup or hold path of its own or the
       timer fails.
   * - Sustained-run figures
     - ``zbs_sustained.txt``
     - ``scripts/sustained_figures.py`` (``make sustained-figures``,
       reached by ``make handoff``): the bench's workload run as the
       design file lists it, in the simulator on the RTL of the checkout with the
       kit's SRAM and cell models, rerun at every call. It holds cycles per
       iteration, load-update cycles and step cycles, the commit, whether
       the tree was clean, and the command. It fails, leaving no file, when
       the run fails or a figure is missing.

What judged each view
---------------------

The sign-off command reads ``build/zbs/final.def``, ``build/zbs/final.gds``,
the synthesised netlist and the constraints, not the files of the hand-off
folder. The table says which check judged each view, or the database it
came from, and what no check judged.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - View
     - Judged by
     - Not judged; what was run instead
   * - GDS
     - signoff-6's DRC and LVS, on ``final.gds``, of which ``zbs.gds`` is a
       copy (the same SHA-256)
     - SRAMs inside, fill, density and the extra rules (`What the block's
       DRC and LVS left out`_)
   * - LEF abstract
     - no check
     - Not compared with the GDS or the database by any check. Its size,
       pin count, pin layers and pin order and its supply straps (27
       ``VDD`` and 26 ``VSS`` shapes on TopMetal1) were read from the file
       of finish-bae6223 for these notes, nothing more.
   * - Netlist
     - signoff-6's equivalence, gate-level simulation and LVS judged the
       netlist of ``final.def``, written from the same database, not this
       file
     - ``make scan-sim`` simulates this file in shift mode. After signoff-6,
       on the same build (``runs/signoff-6.rst``), it passed on all eight
       chains of the file of finish-bae6223, and its scan-enable check
       found the test enables of all 57 clock gates on the tree of
       ``scan_en``; ``make scan-sim-bad-gate``, with one gate's test enable
       tied low in a copy of the file, failed on that gate alone. No
       equivalence check was run on this file itself.
   * - Liberty
     - no check
     - Not compared with the layout's timing at any corner by any check
       (the sign-off slack check times the layout itself, with its own
       extraction). Three arcs of the slow model of finish-bae6223 were
       read for these notes (see `Port timing`_).
   * - SPEF
     - no check
     - The sign-off command extracts its own parasitics with the same
       rules and times with those; these files were not compared with them.
       The slow and fast files are the ones that the finish stage's own
       timing reports (``build/zbs/reports/final_*``) and the loop report
       read.
   * - SDC
     - no check
     - The sign-off command reads ``constraints/`` directly; the written
       files were not compared with them.
   * - Pin order
     - no check of the file; ``make check-floorplan``, a step of ``make
       ci``, checks the placed pins of ``make place`` against
       ``flow/zbs.pins`` (it passed in the clean-clone CI run at 1e192ac)
     - No check compared the pins of finish-bae6223 with it; the pin shapes
       of its ``zbs.lef`` were read against it for these notes (`Outline
       and pins`_).
   * - Loop report
     - no check; it is a report of the layout tool, with the flow's sign-off
       aim factors on top of the derates, not of the sign-off timer
     - signoff-6's timing reports time the same group with the sign-off
       timer (`Layout figures`_); the loop report was not compared with
       them by any check.
   * - Sustained-run figures
     - signoff-6's bench check printed the same three figures from the same
       run in Verilator, with the sign-off command's SRAM models
     - The simulator's run uses the kit's SRAM models; its figures (sustained)
       match signoff-6's (825, 14, 5,128).

Measured figures of the bench
=============================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Cycles per iteration in a sustained run (``ITER_CYCLES``)
     - 825 (limit 900)
     - signoff-6 (bench check); sustained
   * - Load-update latency, accumulator to current write
     - 14 cycles (limit 22)
     - signoff-6 (bench check); sustained
   * - Cycles per step at six iterations
     - 5,128 (42.7 us at 120 MHz; limit 6,000)
     - signoff-6 (bench check); sustained

Changes in release 1.5
======================

Release 1.4 changes only the bench and hands off release 1.3's views.
Release 1.5 corrects the fault BN-1 that release 1.4's bench found (design
review, BN-1) by the functional ECO eco1 on release 1.3's final databases of
both levels (specification, RTL freeze, Functional ECO eco1).

Behaviour. After a step's start edge ``sp_ready`` is low from cycle 2 up to
and including cycle 147 and high again in cycle 148, in every step, as the
interface description (Step control) has always given. The block of
release 1.3, whose views release 1.4 hands off, raises it in cycle 151. A
host that waits for ``sp_ready`` with ``sp_valid`` high needs no change, and
a host that allowed three cycles more for that deviation may drop them.
During the initial pass the pending bits of ``PENDING0`` and ``PENDING1``
show their clear earlier. The bit of k reads cleared from cycle 3k + 7 after
the start edge, where it read cleared from cycle 3k + 9 before (interface
description, Set-point stream and Registers). Which step uses a set point
is unchanged.

Hand-off views. Every view is built again for the ECO, in
``build/zbs_eco1/handoff/`` and ``build/zbs_compact_eco1/handoff/``: the
GDS, the LEF abstract, the Liberty models, the netlist, the SPEF, the SDC,
the pin-order file and the loop report from each level's ECO database, and
the sustained-run figures from the bench on the patched RTL. They keep the
file names, the cell names (``zbs_top`` and ``zbs_compact``), the pins, the
pin order, the outline and the macros of release 1.3, since the ECO keeps
the ports, pins, pin order, outline, placement and clock tree of each level
and adds no register. The scan chains and the clock gates are those of
release 1.3. The netlist differs from release 1.3's by the cells that the
ECO adds and removes, and the GDS also by the filler cells around them and
the routes of the changed nets.

Integration. A block integrated from release 1.3 needs its views replaced
by those of release 1.5, but no change to the chip's floorplan. Timing and
power must be taken from the new views and from the release's record, not
from release 1.3's.

Figures. `Layout figures`_ gives the figures of release 1.2's layout of
``zbs`` (signoff-6), which release 1.3 and 1.4 hand off unchanged, not those
of the ECO layouts. The ECO layouts' figures below are the sign-off timer's
and the sign-off power check's, from the ECO configurations' recorded runs
(``runs/eco1.rst``); the release run (``runs/release-1.5.rst``) rebuilds the
same layouts from a clean checkout. The hand-off loop report of each level
gives the sign-off timer's worst ``acc_loop`` paths from its ECO
configuration's run, where release 1.3's gave the layout tool's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zbs`` with eco1
     - ``zbs_compact`` with eco1
   * - worst setup slack, ``func``, slow / typical / fast
     - +0.457 / +1.149 / +1.532 ns
     - +0.598 / +1.239 / +1.605 ns
   * - worst hold slack, ``func``, slow / typical / fast
     - +0.311 / +0.183 / +0.090 ns
     - +0.222 / +0.131 / +0.077 ns
   * - worst setup slack, ``shift``, slow / typical / fast
     - +21.293 / +22.295 / +22.858 ns
     - +21.346 / +22.312 / +22.862 ns
   * - worst hold slack, ``shift``, slow / typical / fast
     - +0.311 / +0.182 / +0.090 ns
     - +0.222 / +0.131 / +0.077 ns
   * - power, workload run, typical corner
     - 19.72 mW
     - 19.99 mW
   * - cells added / removed / start cells moved
     - 3 / 1 / 0
     - 4 / 2 / 0

Changes in release 1.6
======================

Release 1.6 adds the speed grade ``zbs_150`` (specification, Speed grade
zbs_150): the function of release 1.5, laid out anew for a compute clock of
150 MHz, in the footprint of ``zbs``. The views of ``zbs`` and
``zbs_compact`` with eco1 are handed off unchanged from release 1.5.

Footprint. The grade's die, core, 249 signal pins (shapes, layers, edges
and order) and the ``VDD`` and ``VSS`` straps on TopMetal1 are those of
``zbs``, so a chip takes either grade at the same place with the same
routing to the pins and the same supply connection. The sign-off's
``[frozen]`` check compares the ports, pins, pin order and outline with
``zbs``'s final layout, and ``make LEVEL=zbs_150 check-footprint`` compares
the hand-off LEF with ``zbs``'s: outline, every pin's direction, use and
shapes, and the 53 supply shapes.

Hand-off views. In ``build/zbs_150/handoff/``, with the cell name
``zbs_150`` wherever a view names a cell: ``zbs_150.gds``, ``zbs_150.lef``,
``zbs_150_slow.lib``, ``zbs_150_typ.lib``, ``zbs_150_fast.lib``,
``zbs_150.v``, ``zbs_150_slow.spef``, ``zbs_150_typ.spef``,
``zbs_150_fast.spef``, ``zbs_150_func.sdc``, ``zbs_150_shift.sdc``,
``zbs_150.pins``, the loop report ``zbs_150_acc_loop.txt`` (the sign-off
timer's worst ``acc_loop`` paths at the slow and fast corners) and the
sustained figures ``zbs_150_sustained.txt``. The grade's views are its own:
the chip must not time one grade with the other's Liberty or SPEF. Its
netlist has the ports of ``zbs_top`` under the module name ``zbs_150``.

Clocks and port timing. ``clk`` runs at up to 150 MHz (6.667 ns) and
``hclk`` at 75 MHz, as before; scan shift stays at 25 MHz. The port budgets
are unchanged in nanoseconds: the chip keeps its side of each port path as
at 120 MHz (3.3 ns for the set-point stream, 3.8 ns for the voltage stream,
4.2 ns for step control, 6.0 ns in and 6.7 ns out on AHB), and the block's
side is 1.666 ns shorter at ``clk``. The minimum low times of the resets
are the interface's, counted in cycles of each clock (interface description,
Resets). The grade's constraints bound ``hresetn`` into its ``clk``
synchronizer by two ``clk`` periods and the crossings of the handshake and
``rst_n`` by one, each with its reason (``constraints/zbs_150_func.sdc``).

Figures. From the grade's recorded sign-off run (``runs/zbs_150.rst``,
record-150), by the sign-off timer and the sign-off power check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zbs_150``
   * - worst setup slack, ``func``, slow / typical / fast
     - +0.235 / +1.156 / +1.526 ns
   * - worst hold slack, ``func``, slow / typical / fast
     - +0.242 / +0.126 / +0.048 ns
   * - worst setup slack, ``shift``, slow / typical / fast
     - +21.421 / +22.372 / +22.907 ns
   * - worst hold slack, ``shift``, slow / typical / fast
     - +0.242 / +0.126 / +0.048 ns
   * - ``clk`` mean arrival at the port registers, slow / typical / fast
     - 2.802 / 1.778 / 1.212 ns
   * - ``hclk`` mean arrival at the port registers, slow / typical / fast
     - 1.339 / 0.850 / 0.579 ns
   * - power, workload run at 150 MHz, typical corner
     - 22.94 mW, of which the clock network 7.47 mW and the memories
       1.45 mW
   * - static drop, ``VDD`` / ``VSS``
     - 0.105% / 0.096%
   * - step of 5,128 cycles
     - 34.2 us

Changes in release 1.7
======================

Release 1.7 corrects two faults of release 1.5's function, IF-1 and IF-2
(design review, Functional ECO eco2 and the bench of release 1.7), by the
functional ECO eco2 on the final databases of ``zbs`` and ``zbs_compact``
with eco1 and of ``zbs_150`` (specification, Functional ECO eco2).

Behaviour. A compute reset that takes effect at edge 3k + 7 or 3k + 8
after a start edge, while the initial pass copies the staged S of k into
the active half, now sets ``FAULT.LOST``. Release 1.5's function lost that
S without setting the bit. A reset that takes effect at edge 3k + 9 or
later loses nothing and does not set ``LOST`` for it. While no step runs,
an AHB access to lmem is now served before a set-point write and is
granted in the ``clk`` cycle after its request reaches the register file,
as on every other memory. A set-point stream with ``sp_valid`` high in
every cycle then loses one lmem cycle for each such access, and
``sp_ready`` is low for one cycle when the input buffer fills. In release
1.5's function the access waited until the stream ended, with
``ahb_hreadyout`` low, which held the AHB bus (215 wait states in the
bench's run ahb, seed 4, at 8.333 ns). Which step uses a set point, and every
other port and register behaviour, is unchanged. A host that kept lmem
accesses away from set-point streams needs no change.

Interface statements. The interface description now also states the wait
states measured by the bench's tasks host_waits and host_stream run alone
(Transfers), the
measured wait states of the first crossing access after ``hresetn`` in
place of the former two ``hclk`` cycles, the outcome of an AHB write of
the staging half of S of a pending k, and when a beat with k above 47 is
dropped during the initial pass (Requests that meet). These statements
describe release 1.5's function as well, except the wait states of lmem
accesses during a set-point stream. The host must still not rely on wait
states.

Hand-off views. Every view is built again for each ECO layout, in
``build/zbs_eco2/handoff/``, ``build/zbs_compact_eco2/handoff/`` and
``build/zbs_150_eco2/handoff/``. They keep the file names and the cell
names of their starts (``zbs_top``, ``zbs_compact`` and ``zbs_150``), and
``make check-handoff`` checks the cell names on each eco2 build in ``make
signoff``. They also keep the pins, the pin order, the outline, the macros,
the scan chains and the clock gates of their starts, since the ECO adds no
register. The netlist differs from the start's by the cells that the ECO
adds and removes, and the GDS also by the filler cells around them and the
routes of the changed nets.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - Views with IF-1 and IF-2 corrected
     - Views that keep IF-1 and IF-2
   * - ``zbs`` (cell ``zbs_top``)
     - ``zbs`` with eco2, release 1.7
     - ``zbs`` with eco1, release 1.5
   * - ``zbs_compact``
     - ``zbs_compact`` with eco2, release 1.7
     - ``zbs_compact`` with eco1, release 1.5
   * - ``zbs_150``
     - ``zbs_150`` with eco2, release 1.7
     - ``zbs_150``, release 1.6

Integration. A block integrated from release 1.5 or 1.6 needs its views
replaced by those of release 1.7, but no change to the chip's floorplan.
The eco2 views carry the correction under their starts' cell names, so
they take the place of the starts' views in the chip's library. The views
of ``zbs`` and ``zbs_compact`` with eco1 and of ``zbs_150`` keep IF-1 and
IF-2. Release 1.7's ``make signoff`` rebuilds those layouts and checks
their GDS digests as the starts of eco2, but no longer signs them off.
Timing and power must be taken from the new views and from the release's
record.

Figures. From the three configurations' sign-off runs with ``--record`` at
commit 133940a (specification, Functional ECO eco2, Figures), by the
sign-off timer and the sign-off power check. The layouts are unchanged at
the release commit d9614d2, whose sign-off is recorded in
``runs/release-1.7.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zbs`` with eco2
     - ``zbs_compact`` with eco2
     - ``zbs_150`` with eco2
   * - worst setup slack, ``func``, slow / typical / fast
     - +0.457 / +1.149 / +1.532 ns
     - +0.598 / +1.239 / +1.605 ns
     - +0.235 / +1.152 / +1.524 ns
   * - worst hold slack, ``func``, slow / typical / fast
     - +0.310 / +0.183 / +0.090 ns
     - +0.223 / +0.131 / +0.077 ns
     - +0.242 / +0.126 / +0.049 ns
   * - worst setup slack, ``shift``, slow / typical / fast
     - +21.293 / +22.295 / +22.858 ns
     - +21.346 / +22.312 / +22.862 ns
     - +21.421 / +22.372 / +22.907 ns
   * - worst hold slack, ``shift``, slow / typical / fast
     - +0.310 / +0.182 / +0.090 ns
     - +0.223 / +0.131 / +0.077 ns
     - +0.242 / +0.126 / +0.049 ns
   * - power, workload run, typical corner
     - 19.723 mW
     - 19.989 mW
     - 22.939 mW (at 150 MHz)
   * - static drop, worse of ``VDD`` and ``VSS``
     - 0.085%
     - 0.084%
     - 0.105%
   * - cells added / removed / start cells moved
     - 16 / 7 / 0
     - 18 / 8 / 0
     - 20 / 7 / 0

Changes in release 1.8
======================

Release 1.8 changes no function and no layout. The three eco2 layouts and
their hand-off views are those of release 1.7, and ``make signoff`` checks
their GDS against release 1.7's digests.

Interface statements. A well-formed AHB access made while the fabric side
sees the compute domain in reset or not yet ready has one OKAY wait state
before its two ERROR cycles, and two when its address phase is in the
first ``hclk`` cycle after ``hresetn`` rises; format errors are answered
ERROR from the first data-phase cycle (interface description, Transfers
and ERROR responses). Release 1.7's description gave ERROR from the first
data-phase cycle for both, which the RTL never did. The wait states of a
crossing access are now stated as derived from the handshake's stages and
checked by a unit simulation: 7 to 9 for a register access, 8 to 9 for a
memory write and 9 to 11 for a memory read with ``clk`` at 8.333 ns, and
6 to 8, 7 to 9 and 8 to 10 at 6.667 ns, with ``hclk`` at 13.333 ns. The
former statement was 6 to 13. The host must still not rely on wait
states.

Compute reset. At the minimum ``rst_n`` length the fabric side can
withdraw a waiting request up to 6.7 ns after the compute side leaves
reset (specification, Compute reset). Nothing is lost at the ports, and
the minimum lengths are unchanged.

Timing reports. The ECO stage and the finish of an ECO build now report
their timing in the layout tool's set-up that reads as the sign-off timer.
Their figures on the changed endpoints lie within 0.085 ns of the sign-off
timer's (``runs/eco-timer.rst``). The hand-off timing figures are the
sign-off's, as before.

Changes in release 1.9
======================

Release 1.9 adds the level ``zbs_120`` (specification, Level zbs_120): the
function of release 1.7, laid out anew at 120 MHz in the footprint of
``zbs``, with the cell name ``zbs_top``. It is the 120 MHz hand-off from
this release on, in the place of ``zbs_eco2``; ``zbs_eco2``,
``zbs_compact_eco2`` and ``zbs_150_eco2`` stay as released and are checked
against their digests by ``make signoff``.

Footprint and cell. The die, core, 249 signal pins (shapes, layers, edges
and order) and the ``VDD`` and ``VSS`` straps on TopMetal1 are those of
``zbs``, and the cell name in every view is ``zbs_top``, as in
``zbs_eco2``'s views. A chip that instantiates ``zbs_eco2``'s ``zbs_top``
takes ``zbs_120``'s at the same place with the same routing to the pins and
the same supply connection; only the view files are taken from the other
folder. The sign-off's ``[frozen]`` check compares the ports, pins, pin
order and outline with ``zbs``'s final layout, ``make LEVEL=zbs_120
check-footprint`` compares the hand-off LEF with ``zbs``'s, and ``make
LEVEL=zbs_120 check-handoff`` checks the cell name in every view.

Hand-off views. In ``build/zbs_120/handoff/``: ``zbs_120.gds``,
``zbs_120.lef``, ``zbs_120_slow.lib``, ``zbs_120_typ.lib``,
``zbs_120_fast.lib``, ``zbs_120.v``, ``zbs_120_slow.spef``,
``zbs_120_typ.spef``, ``zbs_120_fast.spef``, ``zbs_120_func.sdc``,
``zbs_120_shift.sdc``, ``zbs_120.pins``, the loop report
``zbs_120_acc_loop.txt`` (the sign-off timer's) and the sustained figures
``zbs_120_sustained.txt``, each naming the cell ``zbs_top``. The views are
the level's own: a chip must not time ``zbs_120`` with ``zbs_eco2``'s
Liberty or SPEF.

Function, clocks and ports. The function, the interface, the clocks
(``clk`` at 120 MHz, ``hclk`` at 75 MHz, scan shift at 25 MHz), the port
budgets and the reset lengths are ``zbs_eco2``'s. The netlist differs: it is
a synthesis of the released function, proved equal to its RTL by the
sign-off's equivalence check, not release 1.5's netlist with eco2's
change. The scan chains are the level's own (8 chains, listed in
``build/zbs_120/scan_chains.txt``), so a chip's test program takes the
chain order from ``zbs_120``'s build, not from ``zbs_eco2``'s.

Figures. From the level's recorded sign-off run (``runs/zbs_120.rst``), by
the sign-off timer and the sign-off power check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zbs_eco2``
     - ``zbs_120``
   * - Placed cells; standard-cell area
     - 40,631; 629,158 um²
     - 35,617; 577,932 um²
   * - Power, workload run, typical corner
     - 19.72 mW
     - 18.99 mW
   * - Worst setup slack, ``func``, slow corner
     - +0.457 ns
     - +0.264 ns
   * - Worst hold slack, ``func``, fast corner
     - +0.090 ns
     - +0.056 ns

Changes in release 1.10
=======================

Release 1.10 applies the functional ECO eco3 to ``zbs_120`` (specification,
Functional ECO eco3), giving ``zbs_120_eco3``. It is the 120 MHz hand-off
from this release on, in the place of ``zbs_120``, with the same cell name
``zbs_top``, footprint, pins, scan chains and clock tree. Its views are in
``build/zbs_120_eco3/handoff/``, with the file names of ``zbs_120``'s
(``zbs_120.gds``, ``zbs_120.lef``, ``zbs_120_slow.lib`` and so on); a chip
takes them in place of ``zbs_120``'s and must not mix the two sets.

Function. A set-point beat accepted at the edge at which the compute reset
takes effect sets ``FAULT.LOST`` (interface description, Registers and
Resets). Up to release 1.9 such a beat was lost with ``LOST`` clear. The
released hand-offs ``zbs_120``, ``zbs_eco2``, ``zbs_compact_eco2`` and
``zbs_150_eco2`` keep that behaviour; a host that uses one of them cannot
tell from ``LOST`` whether a beat sent in the last cycle before a compute
reset was taken, and sends it again after the reset.

Figures. From ``zbs_120_eco3``'s recorded sign-off run
(``runs/zbs_120_eco3.rst``): 9 cells added and 4 removed, none moved;
power 18.99 mW; setup slack +0.264 ns at the slow corner and hold slack
+0.054 ns at the fast corner.

Interface statements. Nine points of the interface description and the
specification now state the function as it behaves, with no change of
function: the voltage beat's fault bit, the readiness after a compute
reset, the edge at which a set-point beat leaves the input buffer, the
clearing of ``LOST`` by a write of 1, the withdrawal of ``step_start``,
``LOST`` after both resets, the edge at which a register write takes
effect, stopping a clock, and the schedule's cycle figures.
