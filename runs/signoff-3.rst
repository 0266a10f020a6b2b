Sign-off run with the scan-mode exit in the bench
=================================================

The run is ``signoff run signoff/zbs.toml`` at commit 34b6860, on the same layout as ``signoff-2.rst``
(``make finish``, flow unchanged since b12223d). The bench's two ``reset_both`` runs now also enter test and
shift mode after a step and return to functional use (review item L-8). The run ended in ``SIGNOFF PASS zbs:
30 passed; not applicable: frozen, rebuilt, levels, faults``, and the record check found every main figure
within 2% of ``runs/signoff.csv``. The bench's twelve runs pass on the RTL and, in the gatesim check, on the
synthesised and the final netlist from three random starts and from all ones.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - branches covered
     - 99.562 %
     - 99.781 % (the reset synchroniser's test bypass is now reached)
   * - lines covered
     - 99.785 %
     - 99.785 %
   * - mutants caught, all and control logic
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - setup and hold slack
     - +0.666 ns, +0.068 ns
     - +0.666 ns, +0.068 ns
   * - power, workload run
     - 32.23 mW
     - 32.23 mW

The surviving mutants are the four of ``signoff-2.rst``. The only branch not reached is the register file's
update of the longest iteration from the second of its two alternating iteration counters
(``rtl/zbs_regs.v``, line 278); no run reaches it, and the reason has not been worked out. After the run, ``make check-fourstate``,
``make check-macro-reset`` and ``make scan-sim`` passed on this layout.
