Supply Via4 cuts under the core Metal5 straps
=============================================

The cause
---------

The technology LEF of the kit gives Metal1 to Metal5 the rule ``MINIMUMCUT 2 WIDTH 1.4``: a via to a
wire of 1.4 um or more needs two cuts. The core grid of ``flow/pdn.tcl`` up to commit 2e42e1b joined
its 2.0 um Metal5 straps to their Metal1 rails by single via stacks every 4.8 um, each with one Via4
cut, so every such Via4 broke the rule. The router's checker reported 6,872 Minimum Cut markers on
``VDD`` and ``VSS`` (``route-first.rst``). The stacks are single on purpose: a via array along the whole
strap closed every vertical track at the strap's row (``place-congestion.rst``).

Two cuts in each Via4 would need a Metal4 landing across two vertical tracks at every stack. The straps
are made narrower than 1.4 um instead, so that a single cut is legal, and more of them keep the same
Metal5 width per unit of height:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Core Metal5 straps
     - before (up to 2e42e1b)
     - after (from 2afd2d1)
   * - width, spacing of a pair
     - 2.0 um, 1.78 um
     - 1.2 um, 2.58 um
   * - pitch of the pairs
     - 113.4 um (30 rows)
     - 68.04 um (18 rows)
   * - Metal5 width per um of height
     - 0.0353
     - 0.0353
   * - via stacks to the rail
     - one every 4.8 um
     - one every 7.2 um
   * - vertical tracks closed by stacks, per um of height
     - 1 / (4.8 x 56.7) = 0.00367
     - 1 / (7.2 x 34.02) = 0.00408

The macro grids keep their 3.0 um straps: their Via4 are arrays of the Metal4 pins' width.

Runs
----

All runs are ``make finish`` at 8 threads in ``build/zbs``; the layout tool's own timing adds margins
for the sign-off timer's factors, and the clocks are ideal at placement. "Adjusted capacity" is the
global router's count of gcell edges over the reduced layer capacities of the route stage; no edge was
short of real tracks in any run.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - before: flow of b12223d (RTL of 34b6860)
     - grid only: flow of 2afd2d1, same RTL
     - after: flow and RTL of 1b5a202
   * - router markers (``route_drc.rpt``)
     - 6,872 (Minimum Cut, supply Via4)
     - 0
     - 0
   * - global route of the route stage
     - no overflow; 74 edges over the adjusted capacity by 91 tracks
     - no overflow
     - no overflow; 91 edges over the adjusted capacity by 124 tracks
   * - setup slack at placement, ``clk`` group
     - +0.03 ns
     - +0.29 ns
     - +0.01 ns
   * - setup slack at placement, ``acc_loop``
     - +0.18 ns (accumulators to themselves)
     - +0.35 ns (every path into the accumulators)
     - +0.25 ns (every path into the accumulators)
   * - static drop, sign-off IR check
     - 0.075% VDD, 0.081% VSS (``signoff-1.rst`` to ``signoff-3.rst``)
     - not run
     - 0.074% VDD, 0.084% VSS (``signoff-4.rst``)

The middle run differs from the first only in ``flow/pdn.tcl`` and in the ``acc_loop`` group of the
constraints (commit 2e42e1b), so its markers and placement timing show the grid change alone. The
last run adds the shared tie cells of the memory pins (``cells.rst``) and the RTL change of commit
343be1b. The drop stays within 2% on each rail and within a few hundredths of a percent of before.

Via4 of the final layout
------------------------

The supply Via4 of the layout of ``make finish`` at 1b5a202, counted from the special wires of
``VDD`` and ``VSS`` in ``build/zbs/final.odb`` (cuts per via: count on ``VDD``, count on ``VSS``):

- 1 cut, 0.29 x 0.29 um, in the stacks under the 1.2 um core straps: 3,572, 3,572;
- 5 cuts, 1.93 x 0.29 um, in the stacks under the TopMetal1 straps: 2,814, 2,730;
- 36 cuts, 2.81 x 3.0 um, macro grid straps on the macros' Metal4 supply pins: 1,436, 1,564;
- 7 cuts, 2.81 x 0.3 um, macro grid straps on a narrow Metal4 pin: 128, 0.

Every Via4 on a Metal5 shape of 1.4 um or more has two cuts or more. The router's checker reports 0
markers of any kind, and the sign-off routing check reports 0 violations (``signoff-4.rst``).
