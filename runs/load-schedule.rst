Timing of the load-update unit's schedule (release 1.1)
=======================================================

The schedule of the shared load-update unit (specification, Load-update pipeline; commit f874f8b)
puts an operand select and one multiply-add in each stage that has a product, and no stage with the
Yeff add, its rounding and saturation and a multiply in series. Its tightest stages are therefore
the multiplier stages, and among them M1's (Vi² in stage 1, the Newton products in stages 5 and 6),
whose select has three ways. The unit was synthesised with the block and laid out, and its stages
were timed at the slow corner with the flow's margins (the timing hook ``tools/timing_aim.tcl``,
which aims at the sign-off timer's factors) before the schedule was accepted.

First layout: commit 37c61b9
----------------------------

``make finish THREADS=8`` on the RTL of 37c61b9. The flow's final timing
(``build/zbs/reports/final_timing.txt``) read -1.157 ns of setup slack at the slow corner, all of the
worst paths ending in M1's product register and starting at the sequencer's register in front of the
unit (``u_seq.fin_valid``), whose valid bit selected the operands of M0 and M1 for stage 1. Three causes
were read from the paths and the clock report, and each was fixed without a change to the schedule:

- The operand selects of M0 and M1 started in the sequencer and fanned out to 75 select bits across the
  block. They now come from step registers of the unit beside its valid bits (``power_step``,
  ``estimate_step``, ``refine_step``, ``newton_step``), and in a cycle with no step of its own each
  multiplier forms the square that nothing else needs (commit b10a90c).
- M1 Booth-coded its operand with the three-way select, so the select and the Booth coding stood in
  series. M1 now codes the operand with the two-way select (the mantissa or the seed, else Vi), and its
  first operand is one register loaded with the mantissa in stage 4 and the seed in stage 5 (b10a90c).
- The six clock gates of the unit (the datapath and the slot sets) shared one subtree label in the clock
  tree script, so only one of them was balanced: the unit's registers spread over 0.667 ns at the slow
  corner, and the registers' trunk drove ten loads. Each gate is now balanced on its own behind one buffer
  for the unit (commit ebc59a9): the unit's subtrees spread by 0.034 ns at most, and the largest clock
  fanout is 8.

Accepted layout: commit d6712b0
-------------------------------

``make finish THREADS=8`` on the RTL and flow of d6712b0 (the RTL of b10a90c, the clock tree of
ebc59a9). The flow's final timing reads +0.081 ns setup and +0.159 ns hold at the slow corner, and +0.036
ns hold at the fast corner. ``make load-stages`` gives the worst setup path into each register group of
the unit, at the slow corner with the flow's margins, on the placed database (estimated wires, ideal
clocks) and on the final one (extracted slow-corner parasitics, propagated clocks)::

   group                        stages          place_ns  final_ns  worst path from (final)
   M0 product                   1, 8, 9            0.371     0.905  u_load.s_slot (S slot pointer)
   M1 product                   1, 5, 6            0.325     0.860  u_seq.fin_v[8] (V for Vi * Vi)
   m = Vr^2 + Vi^2              2                  0.503     0.934  u_load.m1_product[0]
   mantissa, lead               3                  3.370     2.949  u_load.u_recip.magnitude[28]
   slot sets                    3                  5.974     5.590  u_seq.fin_v[21]
   seed, copy of lead           4                  4.263     3.914  u_load.u_recip.mantissa[11]
   M1's first operand, copies   4, 5, 6            4.953     4.846  u_load.valid[3]
   R                            7                  1.761     1.644  u_load.m1_product[13]
   Yeff                         9, 10              1.250     1.151  u_load.valid[8]
   V held                       9, 10              4.794     4.414  u_load.y_slot[1]
   M2 and M3 products           10, 11             0.226     0.860  u_load.yeff[3]
   current buffers' port data   port register      2.138     1.924  u_regs.mem_sel[1] (host data)

The multiplier stages are the tightest, as the schedule foresaw, and all have positive slack; the
Yeff stage, which holds the add, rounding and saturation with no multiply, keeps over 1.1 ns. The
sign-off run on this layout is ``runs/signoff-5.rst``.

``make load-stages`` times one corner in a session of its own, as the loop report does; the flow's own
final report times both corners in one session and reads the same paths lower (on a trial layout
between the two above, with the selects fixed and the clock tree not yet, it read -1.20 ns at the M1
stage where a single-corner session read -0.30 ns on the same database). Both are the
layout tool's figures; the sign-off timer's are in the sign-off record.

Placement of the load path
--------------------------

In the accepted layout the unit lies in the load channel between ``u_vmem`` and ``u_lmem`` (the middle
80 % of its cells within x 178 to 489 um, y 465 to 892 um of ``build/zbs/final.def``), the register in
front of it at x 566 to 820 um, row finalise in the spine at x 909 to 1002 um, and the current buffers'
port registers in the current channel at y 98 to 189 um, which the currents reach round the east end of
``u_vmem`` and ``u_imem1`` (the macros block Metal1 to Metal4). The area freed by the smaller unit is in
the load channel, which does not shorten that way. One trial held the unit in the east half of the load
channel's lower half, next to the way round the macros, in a region released before repair as the lanes'
channels are (``flow/place.tcl``, not kept), with ``make place BUILD=build/trial/zbs`` on the
files of d6712b0 plus that region:

.. list-table::
   :header-rows: 1

   * - figure at placement
     - d6712b0
     - trial with the region
   * - worst setup slack, slow corner, flow's margins
     - +0.11 ns
     - -0.08 ns
   * - ``acc_loop``
     - +0.22 ns
     - +0.16 ns
   * - global route wire length (``GRT-0018``)
     - 3,597,325 um
     - 3,677,585 um
   * - load-stages: M0, M1, M2 and M3, Yeff, port data
     - +0.371, +0.325, +0.226, +1.250, +2.138 ns
     - +0.227, +0.222, +0.231, +0.544, +1.732 ns

The region packed the unit closer and pushed the sequencer's cells out of it, which lengthened more wires
than it saved; the placement is left to the timing-driven placer, as in release 1.0.
