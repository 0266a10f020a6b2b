Sign-off run on the committed bench
===================================

The first whole run (``signoff-1.rst``) read bench files that were edited after their last commit. This run
repeats it at commit 16225c2, on the same layout (``build/zbs/final.def`` and ``final.gds`` of ``make finish``,
unchanged since b12223d), with the twelve committed bench runs and the richer ``converge`` and ``saturate``
cases of commit 45b434f. It ended in ``SIGNOFF PASS zbs: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, and the record check found every main figure within 2% of ``runs/signoff.csv``.

Changes against the first run
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - bench runs
     - 11
     - 12
   * - mutants caught, all
     - 28 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 17 of 20
   * - power, workload run, typical corner
     - 32.60 mW
     - 32.23 mW
   * - setup and hold slack
     - +0.666 ns, +0.068 ns
     - +0.666 ns, +0.068 ns

The mutant in the convergence unit's absolute value (``rtl/zbs_conv.v``, line 39) is now caught by the
``converge`` run. Four mutants of the default draw survive. Each was read against the RTL, and none can be
reached by a legal input:

- ``rtl/zbs_regs.v``, line 284, bit 5 of the load-update latency stuck at 0: the latency is 14 cycles in every
  step, so bit 5 is always 0.
- ``rtl/zbs_seq.v``, line 932, the voltage memory's capture register loaded in every cycle: the macro's
  output changes only after a cycle with its read enable set, which is exactly when the register captures,
  so the register holds the same word either way.
- ``rtl/zbs_cdc_hs.v``, line 109, the hold registers loaded in every cycle but the request's first: the front
  end takes no new address phase while it holds HREADYOUT low, and AHB-Lite keeps HWDATA stable through the
  wait states, so the compute side samples the same values.
- ``rtl/zbs_seq.v``, line 618, the saturation flag's update enable stuck at 1: outside a write the flag only
  takes an OR with zero, so its value does not change.

The project's own checks passed on this layout after the run: ``make check-fourstate``,
``make check-macro-reset`` and ``make scan-sim`` (all eight chains).

The ``acc_loop`` group
----------------------

The worst path of the group is the same at both corners, from bit 1 to bit 39 of lane 1's imaginary
accumulator, the carry-save merge and the 40-bit carry-propagate adder. Lines from the run's
``timing/func/slow_1p08V_125C/setup.rpt`` and ``timing/func/fast_1p32V_m40C/setup.rpt``::

   Startpoint: u_lane1.u_acc.acc_im[1]$_DFF_P_
   Endpoint: u_lane1.u_acc.acc_im[39]$_DFF_P_
   Path Group: acc_loop
   slow:  8.7633 data arrival   -0.2500 clock uncertainty   -0.3359 library setup   10.4436 data required   1.6804 slack (MET)
   fast:  3.6226 data arrival   -0.2500 clock uncertainty   -0.1336 library setup    9.1340 data required   5.5113 slack (MET)

Both times count from the clock source, so they include the insertion delay of the lane's gated clock (about 2.5 ns
at the slow corner and 1.2 ns at the fast one) on both the launching and the capturing side.
