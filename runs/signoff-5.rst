Sign-off run on the layout of release 1.1's load-update unit
============================================================

The run is ``signoff run signoff/zbs.toml --record`` at commit d6712b0 (the figures it wrote to
``runs/signoff.csv`` are committed with this record), on the layout of ``make finish THREADS=8`` at
the same commit: the shared load-update unit of the specification's Load-update pipeline (RTL of
b10a90c), the clock tree that balances each of its gates (ebc59a9), in the frozen outline. It ended
in::

   SIGNOFF PASS zbs: 30 passed; not applicable: frozen, rebuilt, levels, record

The record check is not applicable in a recording run. The three faults of the shared datapath
(``[[fault]]``, ``tests/faults/``) were each caught by the locked bench: the slot read one request
late and the swapped multiplier phases by wrong voltage beats in the workload run, the broken entry
rule by the RTL's assertion. The project's own checks, run after it on the same build (``make
check-fourstate check-macro-reset scan-sim handoff``), passed: four-state outputs known 400 ``clk``
and 250 ``hclk`` cycles after reset; 1,968 memory input pins of 7 memories, 306 registers on the
compute reset and ungated ``clk``; scan shift through all 8 chains; the bench's sustained figures
825, 14 and 5,128. The layout tool's own timing of the same layout, with its margins for the
sign-off timer's factors, reads +0.081 ns setup at the slow corner and +0.036 ns hold at the fast
corner (``build/zbs/reports/final_timing.txt``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-4 (1b5a202, release 1.0's layout)
     - signoff-5 (d6712b0)
   * - setup slack, func slow / typical / fast
     - +0.765 / +1.334 / +1.655 ns
     - +0.754 / +1.327 / +1.650 ns
   * - ``clk`` group, ``acc_loop`` group, ``hclk`` group, setup slow
     - +1.375, +1.742, +4.866 ns
     - +1.337, +1.697, +4.825 ns
   * - hold slack, func slow / typical / fast
     - +0.331 / +0.198 / +0.107 ns
     - +0.318 / +0.184 / +0.098 ns
   * - setup slack, shift slow
     - +21.33 ns
     - +21.15 ns
   * - placed cells, cell area
     - 52,005, 763,884 um2
     - 44,813, 659,665 um2
   * - synthesised cells, of these in ``u_load``
     - 40,635, 13,086
     - 35,067, 7,368
   * - static drop VDD, VSS
     - 0.074 %, 0.084 %
     - 0.076 %, 0.093 %
   * - power, workload run, typical corner
     - 30.84 mW
     - 31.01 mW
   * - wire length
     - 3,030,900 um
     - 2,805,000 um
   * - lines, branches covered
     - 100 % (922 of 922), 100 % (452 of 452)
     - 100 % (956 of 956), 100 % (498 of 498)
   * - mutants caught, all and control logic
     - 29 of 30, 17 of 20
     - 28 of 30, 15 of 20
   * - iteration, load update, step (bench workload run)
     - 825, 14, 5,128 cycles
     - 825, 14, 5,128 cycles
   * - die area (goal 2,550,000 to 2,550,100 um2)
     - 2,550,088 um2, goal met
     - 2,550,088 um2, goal met
   * - faults of the project
     - none listed
     - 3 of 3 caught by the bench

Lines from the reports::

   slack   setup/func/slow_1p08V_125C  0.75432 ns (at least 0), hresetn to u_frst_sync.sync_meta$_DFF_P_/D
   slack   hold/func/fast_1p32V_m40C   0.097518 ns (at least 0), u_lane1.product_re_sum[38]$_DFF_P_/Q to u_bcast.lane1_current[31]$_DFFE_PP_/SCD
   ir      drop/VDD 0.075583 % (at most 2), 0.907 mV at clkbuf_leaf_3_clk_group_imem1_18057 (358.517, 185.672)
   ir      drop/VSS 0.0925 % (at most 2), 1.11 mV at clk_free18704 (1034.16, 634.65)
   power   total 31.01 mW on the run test=workload, mode func, corner typ_1p20V_25C
   routing rules 0 violations; opens 0 of 45398 signal nets open
   drc     deck ran 590 KLayout rules; note: the kit's extra rules were not run: decks.extra_rules is false
   equiv   4168 of 4168 registers' next states proved equal to the synthesised netlist
   rtl     4168 of 4168 registers' next states proved equal to the RTL
   faults  caught by bench:run/test=workload: %Error: zbs_load.v:75: Assertion failed in zbs_tb.dut.u_load
   coverage lines 100 % (at least 90), 956 of 956 covered; branches 100 % (at least 90), 498 of 498 covered
   mutants all 28 of 30 caught; control 15 of 20 caught

The load-update unit's stages
-----------------------------

The sign-off timer's worst setup slack at the slow corner into each register group of the unit, in mode
``func`` (``build/signoff/zbs/timing/func/slow_1p08V_125C/sta.tsv``, every endpoint)::

   u_load.u_recip.magnitude (stage 2)     +1.608 ns  from u_load.m1_product[0]
   u_load.m0_product (stages 1, 8, 9)     +1.765 ns  from u_load.s_slot
   u_load.m1_product (stages 1, 5, 6)     +1.826 ns  from u_load.estimate_step
   u_load.m2_product (stages 10, 11)      +1.869 ns  from u_load.yeff[2]
   u_load.m3_product (stages 10, 11)      +1.877 ns  from u_load.yeff[3]
   u_load.yeff (stages 9, 10)             +1.992 ns  from u_load.valid[8]
   u_load.u_recip.recip (stage 7)         +2.602 ns  from u_load.m1_product[13]

Release 1.0's unit had its worst at ``u_load.u_recip.refined[27]``, +1.768 ns. The current buffers' port
data registers, whose input now makes the current's rounding and saturation, keep +2.900 ns, set by the
host's write data.

The ``acc_loop`` path group
---------------------------

The sign-off timer's worst paths of the group in mode ``func`` (``build/signoff/zbs/timing/func/CORNER/
setup.rpt`` and ``hold.rpt``)::

   slow setup  u_lane0.product_first$_DFF_P_      -> u_lane0.u_acc.acc_re[39]$_DFF_P_/D    1.6965 slack (MET)
   slow hold   u_seq.zmem2_capture[32]$_DFFE_PP0P_ -> u_lane2.u_acc.acc_im[28]$_DFF_P_      0.3957 slack (MET)
   fast setup  u_lane0.product_first$_DFF_P_      -> u_lane0.u_acc.acc_re[39]$_DFF_P_/D    5.4801 slack (MET)
   fast hold   u_seq.zmem2_capture[32]$_DFFE_PP0P_ -> u_lane2.u_acc.acc_im[28]$_DFF_P_      0.1183 slack (MET)

Survivors
---------

The mutants of this draw that the bench does not catch, each read against the RTL:

- ``rtl/zbs_regs.v:276``, bit 5 of ``LOAD_CYCLES`` held at 0: the figure is 14 after every step, so
  the bit is never set (``doc/design_review.rst``, F-2).
- ``rtl/zbs_icg.v:8``, the test enable of a clock gate held at 0: the test enable is ``scan_en``, which
  the bench holds at 0, since it simulates the functional mode; the scan shift simulation (``make
  scan-sim``) shifts through every gate with it at 1.
- ``rtl/zbs_seq.v:930``, the voltage memory's capture enable held at 1: release 1.0's draw had it at
  line 932 (``signoff-2.rst``).
- ``rtl/zbs_seq.v:880``, the host's address select of the load memory held at 1 (new in this draw): the
  address register then takes the host's address in cycles in which no other user sets it, but the
  memory's enable is made apart from it, so the address reaches the macro only in cycles that the mutant
  leaves as they were.
- ``rtl/zbs_cdc_hs.v:109``, the handshake's hold of the AHB address inverted, and
  ``rtl/zbs_seq.v:616``, the voltage write held on for the saturation flag's update: release 1.0's draw
  had both, the second at line 618 (``signoff-2.rst``).
- ``rtl/zbs_regs.v:153``, the register file's ``c_done`` without its reset (new in this draw): the flag
  is a one-cycle answer pulse that the register file clears in every cycle in which it does not answer,
  and the handshake, held in the same reset, takes it only while busy, which the reset clears; a value
  left over a reset is never taken.

The draw comes from the RTL's text, which this release changed, so the survivors moved with it: release
1.0's four are among the seven, and three are new. The bars of 26 of 30 and 14 of 20 absorb all of
them; the bench is locked in this release, so no survivor got a new test.
