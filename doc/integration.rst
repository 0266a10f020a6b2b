===============================
Solenodon-ZBS integration notes
===============================

Solenodon-ZBS is a flat hard block (level ``zbs``, top module ``zbs_top``) in
IHP SG13G2. It contains the standard-cell logic and seven kit SRAM macros, and
is placed on the chip once for each feeder that the chip solves. Two
instances have no connection to each other, and they may share clocks and
resets or have their own. The function, the floorplan and the clocking are
given in the specification (``doc/spec.rst``), and the ports and registers in
the interface description (``doc/interface.rst``).

The whole sign-off run on the layout of ``make finish`` at commit b12223d
ended in SIGNOFF PASS (``runs/signoff-1.rst``). That run left out the kit's
extra DRC rules and its density rules, and its DRC and LVS treat the seven
SRAM macros as black boxes. The figures below name the run that made them.

Hand-off views
==============

``make finish`` builds every view from the repository and the installed
tools and writes them to ``build/zbs/handoff/``. A timing ECO (``make eco``)
writes them again from the changed layout. The views below are those of
``make finish`` at commit b12223d.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - View
     - File
     - Content
   * - GDS
     - ``zbs.gds``
     - The routed layout with filler cells in the rows, with the kit's
       layouts of the cells and of the seven SRAM macros streamed in. No
       metal fill has been added.
   * - LEF abstract
     - ``zbs.lef``
     - Outline, signal pins with their layers, the supply pins and
       obstructions.
   * - Netlist
     - ``zbs.v``
     - The final Verilog netlist with scan chains, clock tree, repair and
       hold buffers and tie cells, instancing kit cells and the SRAM macros.
       Filler cells are left out.
   * - Liberty
     - ``zbs_slow.lib``, ``zbs_typ.lib``, ``zbs_fast.lib``
     - A timing model of the block in ``func`` mode at the corners
       ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``,
       from the routed parasitics of that corner. The models are written
       without the driving cell of the constraints, so that the chip's own
       drivers are timed into them.
   * - SPEF
     - ``zbs_slow.spef``, ``zbs_typ.spef``, ``zbs_fast.spef``
     - Parasitics of the routed block, extracted with the kit's rules. The
       typical file is the extraction itself. The slow and fast files take
       its capacitance 12% up and down, the spread of the kit's maximum and
       minimum rule sets.
   * - SDC
     - ``zbs_func.sdc``, ``zbs_shift.sdc``
     - One file for each mode, written from ``constraints/zbs_func.sdc`` and
       ``constraints/zbs_shift.sdc`` with the clocks propagated through the
       tree.
   * - Pin order
     - ``zbs.pins``
     - A copy of ``flow/zbs.pins``, the order of the pins on each edge,
       which the block's pin placement reads.

Chip-level LVS needs the kit's netlists of the SRAM macros
(``RM_IHPSG13_1P_512x64_c2_bm_bist``, ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
``RM_IHPSG13_1P_64x64_c2_bm_bist``).

Outline, pins and layers
========================

The outline is a rectangle with a width to height ratio of 1.6, computed by
the floorplan from the synthesised netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value (``make finish`` at commit b12223d)
   * - Outline (width × height)
     - 2019.84 × 1262.52 um
   * - Core
     - 2004.48 × 1247.40 um, from (7.68, 7.56) um
   * - Standard cells placed
     - 52,962, of which 1,490 are tie cells and 2 antenna diodes, besides
       82,183 filler cells and the 7 macros
   * - Utilisation of the core, macros included
     - 58.8%

Signal pins are on the north (long) edge and the west edge only. The north
edge carries the set-point stream, the voltage stream, the step control and
the AHB-Lite slave (227 pins on Metal4, 8.52 um apart, starting 40 um in
from each end of the core). The west edge carries ``clk``, ``rst_n``, ``hclk``,
``hresetn``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` (22
pins on Metal3, 2.13 um apart, above ``u_lmem`` in the north-west corner).
The east and south edges have no pins. The order along each edge is the one
in ``flow/zbs.pins``.

Signals are routed on Metal1 to Metal5. The supply pins ``VDD`` and ``VSS``
are the vertical TopMetal1 straps of the block's grid, 2.2 um wide and as
tall as the core, with a ``VDD`` and a ``VSS`` strap every 75.6 um (27
``VDD`` and 26 ``VSS`` straps). The chip connects to them
from TopMetal2. The LEF abstract shows these straps as the only supply
shapes and covers Metal1 to TopMetal1 with obstructions over the whole
outline. TopMetal2 is free for the chip over the whole block.

Port timing
===========

The input and output budgets of each port are in the port table of the
interface description. They are counted from the mean arrival of the clock
at the block's registers, so the chip must add the block's clock insertion
delay when it times the paths to and from the block. Every output comes
straight from a flip-flop, and inputs meet little logic before their first
register.

The block was closed with the following environment at every port, clocks
included. The insertion delays are the mean clock arrivals at the registers
from the sign-off clock check (``signoff run --only
routing,antenna,clocks,placement``) on the layout of ``make finish`` at
commit b12223d.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Assumed or measured
   * - Driver of each input
     - ``sg13g2_buf_2``
   * - Load on each output
     - 20 fF
   * - Clock insertion delay of ``clk``
     - 2.61 ns slow, 1.66 ns typical, 1.14 ns fast
   * - Clock insertion delay of ``hclk``
     - 1.01 ns slow, 0.65 ns typical, 0.45 ns fast
   * - Skew of the port registers about that mean
     - 0.06 ns on ``clk``, 0.01 ns on ``hclk``, at the slow corner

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
   * - 0
     - ``clk``
     - 681 flip-flops
   * - 1 to 6
     - ``clk``
     - 680 flip-flops each
   * - 7
     - ``hclk``
     - 116 flip-flops

The chains are those of ``make place`` at commit c935be2, which ``make
finish`` at commit b12223d keeps. The scan shift simulation of the hand-off
netlist (``make scan-sim``) shifts a pattern through every chain and passes
on all eight. The memories are not on the chains, and their BIST inputs are
tied off inside the block. Shift changes the registers that drive the memory
pins, so after scan shift both resets are applied and the memories are
loaded again before functional use.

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
     - 0.075% (0.91 mV)
   * - Worst static IR drop, ``VSS``
     - 0.081% (0.98 mV)
   * - Power at 120 MHz with the activity of the workload run, typical
       corner
     - 32.6 mW, of which 10.3 mW in the clock network and 1.4 mW in the
       macros

The figures are from the whole sign-off run. Its drop assumes that the chip
feeds every TopMetal1 strap of the block, as a chip grid on TopMetal2 that
crosses the straps does. A chip grid that reaches fewer straps must be
checked for its own share of the drop.

Measured figures
================

The slacks at each corner come from the sign-off slack check, which was run
on the final layout before the whole sign-off run. The whole sign-off run on
the same layout gives the same worst slacks (``runs/signoff-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Figure
     - Value
     - Run
   * - Worst setup slack, ``func``
     - +0.666 ns slow, +1.271 ns typical, +1.606 ns fast
     - sign-off slack check (``signoff run --only slack,electrical``) on
       the layout of ``make finish`` at b12223d
   * - Worst hold slack, ``func``
     - +0.261 ns slow, +0.146 ns typical, +0.068 ns fast
     - the same
   * - Worst setup slack, ``shift``
     - +21.40 ns slow, +22.36 ns typical, +22.90 ns fast
     - the same
   * - Worst hold slack, ``shift``
     - +0.261 ns slow, +0.146 ns typical, +0.068 ns fast
     - the same
   * - Slew, capacitance and fanout limits
     - no pin over its limit in either mode at any corner
     - the same
   * - Worst setup slack of the ``acc_loop`` path group
     - +1.680 ns slow, +5.511 ns fast
     - whole sign-off run on the layout of ``make finish`` at b12223d
   * - Cycles per iteration in a sustained run
     - 825 as ``ITER_CYCLES`` counts them, iterations starting 816 cycles
       apart
     - bench workload run, commit 1bde1bd
   * - Load-update latency
     - 14 cycles for lane 0's rows
     - bench workload run, commit 1bde1bd
   * - Cycles per step at six iterations
     - 5,128 (42.7 us at 120 MHz)
     - bench workload run, commit 1bde1bd
   * - Routing
     - no signal violation. The router keeps 6,872 Minimum Cut markers on
       the single-cut supply vias on Via4 under the 2.0 um Metal5 straps,
       which the sign-off routing check (0 violations, 0 opens, 0 shorts)
       and the kit's DRC deck do not report
     - ``make finish`` at b12223d, and the sign-off routing check on its
       layout
   * - Antennas
     - 0 violations
     - the same
   * - DRC and LVS with the kit's decks
     - clean, with the kit's extra DRC rules and density rules not run and
       the SRAM macros treated as black boxes
     - whole sign-off run on the layout of ``make finish`` at b12223d
