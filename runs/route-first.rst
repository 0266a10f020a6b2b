First routed layout
===================

Runs
----

The clock tree, routing and finishing stages (``flow/cts.tcl``, ``flow/route.tcl``,
``flow/finish.tcl``) were first run at 6 threads in a build folder of their own, on a copy of the
placement of ``make place`` at commit c935be2, with the stage scripts as they stood before they were
committed. ``make finish`` at commit b12223d then ran the committed stages in ``build/zbs`` at 8
threads on the same placement. The final DEF of that run was checked by the sign-off command's
routing, antenna, clock and placement checks and by its slack and electrical checks, each run with
its own ``--out``; the content hash of the DEF they read is that of ``build/zbs/final.def``.

The kit's DRC and LVS decks, the IR-drop estimate and the power estimate were not run on the first
routed layout. On the layout of ``make finish`` at b12223d they ran in the whole sign-off run
(``signoff-1.rst``). The timing ECO stage (``flow/eco.tcl``) was tried once, in the separate build
folder, from the parasitics of the sign-off slack check on the layout of b12223d, and made no change
(0 repair rounds). It is not part of ``make finish``.

Memory read paths
-----------------

At placement the worst setup paths were the Z memories' read paths into their capture registers
(+0.03 ns with ideal clocks, 7.08 ns of macro read at the slow corner, then the capture register's
enable mux). A clock tree that balanced the memories' clock pins with their registers left these
paths at -1.05 ns. The tree now hangs each macro's clock pin and its own registers on one buffer in
front of the pin and holds the macro's clock 0.95 ns ahead of that group at the slow corner, which
also covers most of the macros' input hold. With the lead the worst setup slack after the tree was
-0.04 ns on the first routed layout. In ``make finish`` at b12223d the clock stage reports::

   clock tree: registers at 2.806 ns, memories aimed at 1.856 ns (slow corner)

and -0.063 ns of setup slack after the tree (``build/zbs/reports/cts_timing.txt``), which the repair
on the global routes turns into +0.083 ns.

Detailed routing
----------------

Global routing of both layouts finished without overflow. In ``make finish`` at b12223d the route
stage reports gcell edges above its reduced layer capacities (86 edges by 104 tracks in the first
global route, 74 edges by 91 tracks in the last), all within the real capacity of the edges. The
detailed router cleared every signal violation in its second iteration: 20,938 violations after the
first iteration on the first routed layout, and on the layout of ``make finish`` at b12223d::

   [INFO DRT-0199]   Number of violations = 18308.
   [INFO DRT-0199]   Number of violations = 0.

The route stage of the first routed layout took 58 s. Repair on the extracted wires then took the
worst setup slack from -0.170 ns to +0.030 ns in one round on the first layout, and from -0.225 ns
to +0.030 ns in two rounds in ``make finish`` at b12223d.

Two changes came between the two layouts. The stages after placement hold ``test_mode`` at 0 by
case analysis, because with it free the reset bypass makes paths from ``rst_n`` and ``hresetn`` to
every reset pin, which are false in both modes. The clock stage gives every switching port a buffer
of its own that later repairs keep, since the placement's repair had removed the one on ``rst_n``.

Supply vias on Via4
-------------------

After routing the router keeps markers on the supply grid only. The route stage's summary
(``build/zbs/reports/route_summary.txt``) and the first entry of its marker report
(``build/zbs/reports/route_drc.rpt``) of ``make finish`` at b12223d read::

   router markers 6872
   antenna violations 0
   repair rounds on extracted wires 2

   violation type: Minimum Cut
           srcs: net:VDD
           bbox = (10.1050, 177.4550) - (10.2950, 177.6450) on Layer Via4

Every one of the 6,872 markers is of this type, on Via4 of ``VDD`` or ``VSS``.

They lie at the single via stacks that join the core Metal5 straps to their Metal1 rails, in rows at
y = 64, 68, 177, 181, 291, 295 um and so on across the die. The technology LEF asks for two cuts in
a via to a wire wider than 1.4 um (``MINIMUMCUT 2 WIDTH 1.4``), and the Metal5 straps are 2.0 um
wide, while each Via4 of the stacks has one cut. The sign-off routing check on the same layout
counts 0 violations, 0 opens and 0 shorts, and the kit's DRC deck, run without its extra rules in
the whole sign-off run, reports none. The markers stay in the router's own count, and the deck's
extra rules, which were not run, have not judged these vias. A second cut in each Via4 of the stacks
would clear the router's markers. This is open.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - first routed layout
     - ``make finish``, b12223d
   * - global route overflow (tracks)
     - 0
     - 0
   * - signal violations after the first and second detailed routing iterations
     - 20,938, then 0
     - 18,308, then 0
   * - router markers left
     - 6,872 Minimum Cut on supply Via4
     - 6,872 Minimum Cut on supply Via4
   * - worst setup slack after the clock tree, slow corner
     - -0.04 ns
     - -0.063 ns
   * - worst setup slack routed, before and after repair, slow corner
     - -0.170 ns, +0.030 ns
     - -0.225 ns, +0.030 ns
   * - worst hold slack routed, slow and fast corners
     - +0.131 ns, +0.041 ns
     - +0.163 ns, +0.054 ns
   * - memory clock lead over its registers, slow and fast corners
     - 0.89 to 0.97 ns, 0.36 to 0.40 ns
     - 0.89 to 1.00 ns, 0.36 to 0.41 ns
   * - antenna violations
     - 0
     - 0
   * - sign-off slack check: worst setup, worst hold (fast corner)
     - not run
     - +0.666 ns, +0.068 ns
   * - sign-off routing check
     - not run
     - 0 violations, 0 opens, 0 shorts
