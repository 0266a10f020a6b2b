Sign-off run on the layout with the narrow straps, shared ties and frozen outline
================================================================================

The run is ``signoff run signoff/zbs.toml --record`` at commit 1b5a202 (the figures were written to
``runs/signoff.csv`` by this run and committed in 1b5a202 itself), on the layout of ``make finish``
with the flow of 05017ec: the 1.2 um core Metal5 straps (``grid-via4.rst``), the frozen outline, the
shared tie cells of the memory pins (``cells.rst``), the ``acc_loop`` group of every path into the
accumulate registers, and the RTL of commit 343be1b, from which the unreachable longest-iteration update
of the second iteration counter is gone (``doc/design_review.rst``, F-1). It ended in::

   SIGNOFF PASS zbs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a recording run. The layout tool's own timing of the same layout,
which adds margins for the sign-off timer's factors, reads -0.005 ns at the slow corner in the ``clk``
group (``u_load.u_recip.refined[27]``; ``build/zbs/reports/final_timing.txt``); the sign-off timer gives
that corner +0.765 ns worst and no negative slack anywhere.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-3 (34b6860)
     - signoff-4 (1b5a202)
   * - setup slack, func slow / typical / fast
     - +0.666 / +1.271 / +1.606 ns
     - +0.765 / +1.334 / +1.655 ns
   * - hold slack, func slow / typical / fast
     - +0.261 / +0.146 / +0.068 ns
     - +0.331 / +0.198 / +0.107 ns
   * - setup slack, shift slow
     - +21.40 ns
     - +21.33 ns
   * - placed cells, cell area
     - 52,962, 775,645 um2
     - 52,005, 763,884 um2
   * - synthesised cells
     - 40,781
     - 40,635
   * - static drop VDD, VSS
     - 0.075 %, 0.081 %
     - 0.074 %, 0.084 %
   * - power, workload run, typical corner
     - 32.23 mW
     - 30.84 mW
   * - wire length
     - 3,133,000 um
     - 3,030,900 um
   * - lines, branches covered
     - 99.785 %, 99.781 %
     - 100 % (922 of 922), 100 % (452 of 452)
   * - mutants caught, all and control logic
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - iteration, load update, step (bench workload run)
     - 825, 14, 5,128 cycles
     - 825, 14, 5,128 cycles
   * - die area (goal 2,550,000 to 2,550,100 um2)
     - 2,550,088 um2 (no goal)
     - 2,550,088 um2, goal met

Lines from the reports::

   slack   setup/func/slow_1p08V_125C  0.76474 ns (at least 0), hresetn to u_frst_sync.sync_meta$_DFF_P_/D
   slack   hold/func/fast_1p32V_m40C   0.10731 ns (at least 0), u_load.u_recip.inverse[1]$_DFF_P_/Q to u_seq.vmem_data[3]$_DFFE_PP0P_/SCD
   ir      drop/VDD 0.073917 % (at most 2), 0.887 mV at clk_group_vmem_24748 (428.117, 396.447)
   ir      drop/VSS 0.084 % (at most 2), 1.01 mV at load_slew17448 (11.718, 1254.75)
   routing rules 0 violations
   drc     deck ran 590 KLayout rules; note: the kit's extra rules were not run: decks.extra_rules is false
   lvs     top/zbs_top compared 132719 instances, 52878 nets and 251 ports
   goals   die_area_um2/min 2.5501e+06 (at least 2.55e+06); die_area_um2/max 2.5501e+06 (at most 2.5501e+06)
   coverage lines 100 % (at least 90), 922 of 922 covered; branches 100 % (at least 90), 452 of 452 covered

The ``rtl`` check passed with the note that 208 of 16,655 compare points rest on 20,000 random cycles
rather than a proof (``u_load.current_im`` and others), as in the earlier runs.

The ``acc_loop`` path group
---------------------------

The group is every path that ends at an accumulate register of the three lanes (``group_path -to``),
with no exception. The sign-off timer's worst paths of the group in mode ``func``
(``build/signoff/zbs/timing/func/CORNER/setup.rpt`` and ``hold.rpt``)::

   slow setup  u_lane1.product_im_carry[1]$_DFF_P_ -> u_lane1.u_acc.acc_im[39]$_DFF_P_/D    1.7423 slack (MET)
   slow hold   u_lane2.u_acc.acc_re[21]$_DFF_P_    -> u_lane2.u_acc.acc_re[22]$_DFF_P_/SCD  0.4648 slack (MET)
   fast setup  u_lane1.product_first$_DFF_P_       -> u_lane1.u_acc.acc_re[39]$_DFF_P_/D    5.4948 slack (MET)
   fast hold   u_chk2.total_im[3]$_DFFE_PP0P_      -> u_lane2.u_acc.acc_im[0]$_DFF_P_/SCD   0.1356 slack (MET)

The worst setup paths start at the product's carry-save registers and at the row-start flag
(``product_first``, the clear), which the former group (accumulators to themselves) left in the ``clk``
group; signoff-3 gave that former group +1.680 ns at the slow corner. The worst hold paths end at the
scan-data pins, which the timer checks in mode ``func`` too. ``make loop-report`` writes the same
group's paths from the layout tool's timer into ``build/zbs/handoff/zbs_acc_loop.txt``.

Survivors and open items
------------------------

The four surviving mutants are those of ``signoff-2.rst``; the LOAD_CYCLES bit-5 survivor is now
explained in the specification (the load update takes 14 cycles with no stall, so bit 5 is never set;
``doc/design_review.rst``, F-2). The kit's extra DRC rules are not part of this run; they ran on the
hand-off layout in a run of their own (``release-1.0.rst``).
