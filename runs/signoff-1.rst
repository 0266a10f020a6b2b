First whole sign-off run
========================

The run is ``signoff run signoff/zbs.toml --record`` on the layout that ``make finish`` (8 threads) built
from commit b12223d: the three-product lanes, the grid with single via stacks, the west corridor, the scripted
clock tree and one routing pass. It ended in ``SIGNOFF PASS zbs: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` after 523 s. The bench files were those of commit 1bde1bd with later edits to the
bench's own tasks that were not yet committed; the function checks are repeated on the committed bench in
the run table.

Checks
------

::

   N/A    frozen       the configuration freezes nothing
   N/A    rebuilt      no [[rebuilt]] view is listed
   PASS   lock         2 of 2 items passed, 0 s
   PASS   design       14 of 14 items passed, 1 s
   PASS   size         2 of 2 items passed, 8 s
   PASS   bench        15 of 15 items passed, 22 s
   PASS   placement    3 of 3 items passed, 28 s
   PASS   structure    7 of 7 items passed, 28 s
   PASS   grid         7 of 7 items passed, 49 s
   PASS   antenna      1 of 1 items passed, 49 s
   PASS   crossings    7 of 7 items passed, 85 s
   PASS   parasitics   3 of 3 items passed, 100 s
   PASS   electrical   19 of 19 items passed, 101 s
   PASS   corners      12 of 12 items passed, 106 s
   PASS   slack        36 of 36 items passed, 106 s
   PASS   coverage     3 of 3 items passed, 108 s
   PASS   equiv        6 of 6 items passed, 110 s
   PASS   macros       15 of 15 items passed, 115 s
   PASS   mutants      2 of 2 items passed, 169 s
   PASS   gatesim      22 of 22 items passed, 189 s
   PASS   constrained  19 of 19 items passed, 189 s
   PASS   clocks       16 of 16 items passed, 189 s
   PASS   exceptions   3 of 3 items passed, 190 s
   PASS   sdc          21 of 21 items passed, 190 s
   PASS   power        4 of 4 items passed, 267 s
   PASS   rtl          7 of 7 items passed, 365 s
   PASS   routing      6 of 6 items passed, 372 s
   PASS   ir           2 of 2 items passed, 375 s
   PASS   lvs          12 of 12 items passed, 506 s
   PASS   drc          3 of 3 items passed, 523 s
   N/A    levels       no macro is a hardened block with a gds and no netlist
   PASS   goals        3 of 3 items passed, 0 s
   N/A    faults       no [[fault]] is listed for this run
   N/A    record       16 figures were written to runs/signoff.csv, not compared

Timing
------

Worst slack per path group in the functional mode, from the run's ``timing/func/CORNER/setup.rpt`` and
``hold.rpt`` (ns). The ``acc_loop`` group holds the accumulate registers of the three lanes to themselves
and has no exception.

.. list-table::
   :header-rows: 1

   * - group
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - acc_loop
     - 1.680
     - 5.511
     - 0.505
     - 0.171
   * - clk
     - 1.330
     - 2.947
     - 0.261
     - 0.068
   * - hclk
     - 4.661
     - 5.630
     - 0.434
     - 0.137
   * - asynchronous (recovery, removal)
     - 2.505
     - 5.812
     - 1.429
     - 0.565
   * - path delay (crossings)
     - 0.666
     - 1.606
     -
     -

The shift mode has setup slack of 21.4 ns at the slow corner and the same hold slack as the functional mode.
Clock latency is 2.61 ns at the slow corner, skew 0.18 ns, port-register skew 0.058 ns on clk and 0.007 ns on
hclk, and the clock-pin slew 55 ps at the typical corner.

Power and drop
--------------

The workload run (``test=workload``, five steps at six iterations, 561 us) gives 32.6 mW at the typical
corner, of which 10.3 mW is clock power and 1.4 mW the macros. Activity was annotated on 100% of 178,133 pins.
The static drop is 0.075% (0.91 mV) on VDD and 0.081% (0.98 mV) on VSS against the 2% limit, with the grid fed
over its 27 VDD and 26 VSS TopMetal1 pin shapes, as a chip grid on TopMetal2 that crosses every strap feeds it.

Not run or not checked
----------------------

The kit's extra DRC rules and the density rules were not run (``[decks] extra_rules = false``). DRC and LVS
treat the seven SRAM macros as black boxes. The router's own checker reports 6,872 Minimum Cut markers on the
supply Via4 under the 2.0 um Metal5 straps; the sign-off routing check and the kit's DRC deck report none.
