Sign-off run on the layout of release 1.2's clock gates
=======================================================

The run is ``signoff run signoff/zbs.toml --record`` at commit bae6223 (the figures it wrote to
``runs/signoff.csv`` are committed with this record), on the layout of ``make finish THREADS=8`` at
the same commit: the register-bank clock gates of the specification's Clock gates (57 gates, RTL of
c392bff and be5ddd1), the clock tree that takes them (963d14b, 4846955), in the frozen outline. It
ended in::

   SIGNOFF PASS zbs: 30 passed; not applicable: frozen, rebuilt, levels, record

The record check is not applicable in a recording run. The goal on ``power_mw`` (at most 24.8 mW) is
met with 19.72 mW. The four faults (``[[fault]]``, ``tests/faults/``) were each caught by the locked
bench: the slot read one request late and the swapped multiplier phases by wrong voltage beats in the
workload run, the broken entry rule by the RTL's assertion, and the pending bits' gate without the
initial pass's clear (``gate_enable_missing``) by a pending bit read as 1 where 0 is expected. The
project's own checks, run after it on the same build (``make check-fourstate check-macro-reset
scan-sim handoff``), passed: four-state outputs known 400 ``clk`` and 250 ``hclk`` cycles after reset;
1,968 memory input pins of 7 memories, 306 registers on the compute reset and ungated ``clk``; every
one of the 57 clock gates' test enables on the tree of ``scan_en``, and scan shift through all 8
chains; the bench's sustained figures 825, 14 and 5,128. ``make scan-sim-bad-gate`` on the same
netlist passed: with ``u_lane0.u_icg.u_cell``'s test enable tied low in a copy, chains 0 and 1 do not
flush, the other six do, and the scan-enable check fails on that gate alone. The layout tool's own
timing of the same layout, with its margins for the sign-off timer's factors, reads +0.030 ns setup at
the slow corner and +0.049 ns hold at the fast corner (``build/zbs/reports/final_timing.txt``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-5 (d6712b0, release 1.1's layout)
     - signoff-6 (bae6223)
   * - power, workload run, typical corner (goal at most 24.8 mW)
     - 31.01 mW
     - 19.72 mW
   * - setup slack, func slow / typical / fast
     - +0.754 / +1.327 / +1.650 ns
     - +0.457 / +1.149 / +1.532 ns
   * - ``clk`` group, ``acc_loop`` group, ``hclk`` group, setup slow
     - +1.337, +1.697, +4.825 ns
     - +1.377, +1.648, +4.015 ns
   * - hold slack, func slow / typical / fast
     - +0.318 / +0.184 / +0.098 ns
     - +0.311 / +0.183 / +0.090 ns
   * - ``acc_loop`` hold, slow / fast
     - +0.396 / +0.118 ns
     - +0.385 / +0.121 ns
   * - clock-gating setup, worst gate, slow
     - not reported
     - +1.377 ns (``u_regs.u_status_icg``, from ``vo_ready``)
   * - setup slack, shift slow
     - +21.15 ns
     - +21.29 ns
   * - placed cells, cell area
     - 44,813, 659,665 um2
     - 40,620, 629,062 um2
   * - synthesised cells
     - 35,067
     - 30,981
   * - clock gates; clock buffers and inverters
     - 9; 912
     - 57; 1,005
   * - clock skew, port skew (sign-off clocks check, slow)
     - not recorded
     - 0.147 ns; 0.069 ns ``clk``, 0.035 ns ``hclk``
   * - static drop VDD, VSS
     - 0.076 %, 0.093 %
     - 0.069 %, 0.085 %
   * - wire length
     - 2,805,000 um
     - 2,583,595 um
   * - lines, branches covered
     - 100 % (956 of 956), 100 % (498 of 498)
     - 100 % (1,013 of 1,013), 100 % (492 of 492)
   * - mutants caught, all and control logic
     - 28 of 30, 15 of 20
     - 29 of 30, 17 of 20
   * - iteration, load update, step (bench workload run)
     - 825, 14, 5,128 cycles
     - 825, 14, 5,128 cycles
   * - die area (goal 2,550,000 to 2,550,100 um2)
     - 2,550,088 um2, goal met
     - 2,550,088 um2, goal met
   * - faults of the project
     - 3 of 3 caught by the bench
     - 4 of 4 caught by the bench

The group figures are the first path of each group in the sign-off timer's reports
(``build/signoff/zbs/timing/func/CORNER/setup.rpt`` and ``hold.rpt``). The clock buffer count of
signoff-5 is the sign-off power check's; that of signoff-6 is the clock network traced by
``make power-table`` (runs/power-1.2-signoff-6.rst). The power by part and by unit, before and after,
is in runs/power-1.2.rst.

Lines from the reports::

   slack   setup/func/slow_1p08V_125C  0.4574 ns (at least 0), hresetn to u_frst_sync.sync_meta$_DFF_P_/D
   slack   hold/func/fast_1p32V_m40C   0.089973 ns (at least 0), u_bcast.lane1_current[30]$_DFF_P_/Q to u_lane1.product_im_sum[36]$_DFF_P_/SCD
   setup   clk group, slow             vo_ready -> u_regs.u_status_icg.u_cell (clock gating-check)   1.3765 slack (MET)
   ir      drop/VDD 0.069417 % (at most 2), 0.833 mV at hclk_root18976 (10.997, 1250.73)
   ir      drop/VSS 0.084583 % (at most 2), 1.02 mV at hclk_root18976 (10.997, 1247.7)
   power   total 19.72 mW on the run test=workload, mode func, corner typ_1p20V_25C
   goals   power_mw 19.721 (at most 24.8)
   routing rules 0 violations; opens 0 of 41205 signal nets open
   drc     deck ran 590 KLayout rules; note: the kit's extra rules were not run: decks.extra_rules is false
   equiv   4168 of 4168 registers' next states proved equal to the synthesised netlist
   rtl     4168 of 4168 registers' next states proved equal to the RTL
   coverage lines 100 % (at least 90), 1013 of 1013 covered; branches 100 % (at least 90), 492 of 492 covered
   mutants all 29 of 30 caught; control 17 of 20 caught

The worst setup path at the slow corner is the fabric reset's path into its ``clk`` synchroniser
(``path delay`` group, +0.457 ns; signoff-5: +0.754 ns). Its input budget of 6.0 ns is counted from
``hclk``'s arrival at the fabric registers (1.25 ns at ``u_ahb_fe.dp_addr[8]`` in this path), while
its bound into the synchroniser is a fixed 8.333 ns; ``hclk``'s insertion delay grew from 0.97 to
0.98 ns in release 1.1 to 1.14 to 1.19 ns (``route_clock.txt``), since the three ``hclk`` gates' subtrees and the free
registers are balanced to one latency, and the slack fell by about that much.

The clock tree
--------------

From ``build/zbs/reports/route_clock.txt`` of the same build (routed, extracted parasitics). The 54
register subtrees of ``clk`` (free registers, 47 gates, 7 capture gates) have mean insertion delays of
2.485 to 2.605 ns at the slow corner and 1.034 to 1.089 ns at the fast corner; the sinks of one
subtree spread by 0.084 ns at most (free registers), 0.059 ns in a lane, 0.020 ns at most in every
other gated subtree. ``hclk``'s four subtrees: 1.140 to 1.185 ns slow, 0.485 to 0.503 ns fast, each within
0.002 ns. Each memory's clock leads its capture registers by 0.930 to 1.032 ns at the slow corner
and 0.387 to 0.429 ns at the fast corner (release 1.1, routed: 0.97 to 1.05 and 0.40 to 0.43 ns).
The largest fanout of a clock net is 8. The layout tool's clock-gating checks of the 57 gates, with
its margins: setup at least +0.56 ns slow (``u_seq.u_zmem0_capture_icg``), hold at least +0.58 ns
slow and +0.19 ns fast (``u_ahb_fe.u_accept_icg``).

The load-update unit's stages
-----------------------------

The sign-off timer's worst setup slack at the slow corner inside the unit is +1.724 ns, into
``u_load.m1_product[21]`` from ``u_load.newton_step``
(``build/signoff/zbs/timing/func/slow_1p08V_125C/sta.tsv``, every endpoint; signoff-5: +1.608 ns at
``u_load.u_recip.magnitude``, now +1.767 ns). ``make load-stages LOAD_STAGE=final`` on the same build (the layout tool's timing with its margins):
the unit's worst register group is M1's product, +0.817 ns (release 1.1 at the same stage: +0.860 ns,
runs/load-operand-hold.rst), from ``u_load.newton_step``; M0's product +0.830 ns, M2's and M3's
+0.834 ns.

Survivors
---------

The mutants of this draw that the bench does not catch, each read against the RTL:

- ``rtl/zbs_regs.v:300``, bit 5 of ``LOAD_CYCLES``'s running maximum held at 0: the figure is 14
  after every step, so the bit is never set (``doc/design_review.rst``, F-2; signoff-5 had it at
  line 276).
- ``rtl/zbs_seq.v:1069``, the host's address select of the load memory held at 1: as in signoff-5
  (line 880 there), the memory's enable is made apart from it, so the address reaches the macro only
  in cycles that the mutant leaves as they were.
- ``rtl/zbs_regs.v:154``, the register file's ``c_done`` without its reset: as in signoff-5 (line
  153), a one-cycle answer pulse that the register file clears in every cycle in which it does not
  answer.
- ``rtl/zbs_seq.v:773``, the voltage write held on for the saturation flag's update: as in signoff-2
  and signoff-5 (line 616 there), the flag is then also updated in cycles without a row result, from a
  ``fin_sat`` that the results register, now on its gate, holds at the value of the last row, so that
  the OR into the flag adds nothing new.

The other release 1.1 survivors (a gate's test enable held at 0 in ``zbs_icg.v``, the voltage
memory's capture enable, the handshake's address hold) are not among this draw's survivors; the draw
follows the RTL's text, so it is not known whether they were drawn.
