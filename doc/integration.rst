===============================
Solenodon-ZBS integration notes
===============================

Solenodon-ZBS is a flat hard block (level ``zbs``, top module ``zbs_top``) in
IHP SG13G2. It contains the standard-cell logic and seven kit SRAM macros, and
is placed on the chip once for each feeder that the chip solves. Two
instances have no connection to each other, and they may share clocks and
resets or have their own. The
function, the floorplan and the clocking are given in the specification
(``doc/spec.rst``), and the ports and registers in the interface description
(``doc/interface.rst``).

The block has not yet been signed off. Every figure marked "to be filled from
the sign-off run" is entered, with the name of its run, once that run exists.

Hand-off views
==============

The Makefile builds every view from the repository and the installed tools,
as the README describes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - The routed and filled layout, including the layouts of the seven SRAM
       macros from the kit.
   * - LEF abstract
     - Outline, pins with their layers, supply pins and obstructions.
   * - Liberty
     - A timing model of the block at each corner: ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
   * - Netlist
     - The final Verilog netlist with scan chains, clock tree and
       repair buffers, instancing kit cells and the SRAM macros.
   * - SPEF
     - Parasitics of the routed block, with maximum RC for the slow corner,
       minimum RC for the fast corner, and typical RC.
   * - SDC
     - One file for each mode, ``func`` and ``shift``, made from
       ``constraints/zbs_func.sdc`` and ``constraints/zbs_shift.sdc``.
   * - Pin order
     - ``flow/zbs.pins``, the order of the pins on each edge, which the
       block's pin placement reads.

Chip-level LVS needs the kit's netlists of the SRAM macros
(``RM_IHPSG13_1P_512x64_c2_bm_bist``, ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
``RM_IHPSG13_1P_64x64_c2_bm_bist``).

Outline, pins and layers
========================

The outline is a rectangle with a width to height ratio of 1.6, fixed at RTL
freeze from the synthesised area.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Outline (width × height)
     - to be filled from the sign-off run (the specification derives the
       planned size)
   * - Standard cells placed
     - to be filled from the sign-off run

Signal pins are on the north (long) edge and the west edge only. The north
edge carries the set-point stream, the voltage stream, the step control and
the AHB-Lite slave. The west edge carries ``clk``, ``rst_n``, ``hclk``,
``hresetn``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``. The
east and south edges have no pins. The order along each edge is the one in
``flow/zbs.pins``.

Signals are routed on Metal1 to Metal5. The supply pins ``VDD`` and ``VSS``
are the vertical TopMetal1 straps of the block's grid, and the chip connects
to them from TopMetal2. TopMetal2 is free for the chip over the whole
block.

Port timing
===========

The input and output budgets of each port are in the port table of the
interface description. They are counted from the mean arrival of the clock
at the block's registers, so the chip must add the block's clock insertion
delay when it times the paths to and from the block. Every output comes
straight from a flip-flop, and inputs meet little logic before their first
register.

The block was closed with the following environment at every port, clocks
included.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Assumed
   * - Driver of each input
     - ``sg13g2_buf_2``
   * - Load on each output
     - 20 fF
   * - Clock insertion delay of ``clk``, slow and fast corners
     - to be filled from the sign-off run
   * - Clock insertion delay of ``hclk``, slow and fast corners
     - to be filled from the sign-off run

Clocks and resets
=================

``clk`` runs at 120 MHz and ``hclk`` at 75 MHz, with no phase or frequency
relation between them. In scan shift both run at 25 MHz. The block's timing
assumes a setup uncertainty of 250 ps on ``clk`` and 400 ps on ``hclk``, and
a hold uncertainty of 50 ps. The jitter of the chip's clocks must fit within
these.

``rst_n`` may be asserted and released at any time, since the block
synchronises both edges to ``clk``. ``hresetn`` may be asserted at any time,
but its release must be synchronous to ``hclk`` and meet the AHB input
budget, because the AHB front end uses it directly. Both resets must stay low
for at least the minimum lengths in the reset table of the interface
description, in cycles of both clocks. The clocks must run during a reset.

After power-up the memory contents are undefined. The host writes Z, the
checksum shares, Y, V0 and S over AHB-Lite before the first step.

Scan and test mode
==================

In functional use ``test_mode`` and ``scan_en`` are tied or driven to 0. For
scan shift both are 1, ``rst_n`` and ``hresetn`` are held at 1, and both
clocks run at 25 MHz. ``test_mode`` bypasses the reset synchronizers, and
``scan_en`` opens the clock gates and reaches the chains through a buffer
tree inside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Length
   * - 0 to 6
     - ``clk``
     - to be filled from the sign-off run
   * - 7
     - ``hclk``
     - to be filled from the sign-off run

The memories are not on the chains, and their BIST inputs are tied off
inside the block. Shift changes the registers that drive the memory pins, so
after scan shift both resets are applied and the memories are loaded again
before functional use.

Power
=====

The static IR drop at this level is limited to 2% of the supply on each rail
(``VDD`` and ``VSS``), measured from the block's supply pins. The chip's own
grid adds its own drop to this, and the chip's budget must allow for both.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Worst static IR drop, ``VDD``
     - to be filled from the sign-off run
   * - Worst static IR drop, ``VSS``
     - to be filled from the sign-off run
   * - Power at 120 MHz with the activity of the workload run
     - to be filled from the sign-off run

Figures not yet measured
========================

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup and hold slack, each mode and corner
     - to be filled from the sign-off run
   * - Slack of the ``acc_loop`` path group, slow and fast corners
     - to be filled from the sign-off run
   * - Cycles per iteration in a sustained run
     - to be filled from the workload run
   * - Load-update latency
     - to be filled from the workload run
   * - Cycles per step at six iterations
     - to be filled from the workload run
   * - DRC and LVS
     - to be filled from the sign-off run
