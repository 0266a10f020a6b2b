ECO stage timing against the sign-off timer
===========================================

This record answers finding R7-4 (doc/design_review.rst). After release 1.7's ECO the flow's own timing read
-1.194 ns setup on ``zbs_eco2``'s new lmem-port path and -0.247 ns on ``zbs_compact_eco2``'s, where the
sign-off timer reads +1.350 ns and +1.885 ns. The path was traced stage by stage in both timers, the cause was
found in the flow's timing set-up, and the ECO stage was mended so that its figure on every changed endpoint of
the three eco2 layouts lies within the offsets recorded for the matched set-up. No layout changed.

Result
------

The two timers part in the cell delays and nowhere else. On the same layout and path, the layout tool with the
matched set-up (``tools/timing_matched.tcl``) reads +1.311 ns against the sign-off timer's +1.350 ns. The 0.039 ns
between them is the extraction's, within the recorded offsets. The clock arrivals, the uncertainty, the clock
reconvergence pessimism and the library setup time are equal in the layout tool's two set-ups, and differ from
the sign-off timer's by the extraction alone (0.037 ns at launch, 0.047 ns at capture). With the frozen levels'
set-up (``tools/timing_aim.tcl``), which the ECO stage had used, the data path's cell delays grow from 6.244 ns to
8.624 ns and its wire delays from 0.042 ns to 0.163 ns, which gives -1.194 ns.

That set-up is the layout tool's aim with its defaults. Since the design has a clock gate, the layout tool chooses
a share factor on late data of 1.15 by itself, and it adds its crosstalk terms and its term for stacked inputs. The
sign-off timer applies none of them. The early data factor and the port factor stay at 1.
``tools/timing-settings.rst`` (section Set-ups of the ECO timing record) gives the layout tool's command and
options for each set-up named here and the messages in which the tool reports them. On this path the crosstalk
terms alone take 1.341 ns, the stacked inputs 0.017 ns and the share alone 0.943 ns; together, with the share
acting on the crosstalk terms, 2.505 ns. The terms are largest where slews are slow and loads large: the path runs
through a buf_1 driving 0.051 pF, an inv_1 driving 0.066 pF with a 0.43 ns slew and a nand2b_1 driving 0.061 pF
with a 0.58 ns slew, whose delays the aim makes 1.76, 1.84 and 1.30 times the matched ones. The 1.57 ns recorded on
release 1.3's ``zbs`` (runs/timer-correlation.rst) was read on its worst paths, which have fewer such stages. The
difference is therefore not one of the ECO's new nets, their parasitics or the clock's propagation after the ECO.
It is the set-up with which the ECO stage timed its result.

The mend (commit 0cd3acf): the ECO stage and the finish of an ECO build source the matched set-up
(``PNR_REPORT_HOOK`` of the Makefile) after their database is written and before their closing timing report,
and the ECO stage writes the slacks of every endpoint that its changed nets reach
(``reports/ECO_endpoints.tsv``, flow/changed_endpoints.tcl). The layout steps of the ECO stage keep the level's
set-up. A first form that gave the matched set-up to the whole ECO build (``PNR_TIMING_HOOK``) rebuilt
``zbs_eco1`` with 563 DEF lines of routing changed and the GDS d873c08032d8 in place of d8b45308c337, since the
layout tool's router takes the timing set-up into account; it was not kept. A later ECO whose report shows a
miss would repair after that report, against the matched reading, with the recorded offsets as its margins.
``make check-eco-timer`` sets the stage's endpoint slacks beside the configuration's last sign-off run and fails
when an offset lies outside the recorded ones (setup -0.102 to +0.074 ns, runs/timer-correlation.rst; hold
-0.169 to +0.060 ns, runs/zbs_150-tables.rst), when an endpoint is not timed by the sign-off, or when the run did
not judge the layout as it is. make signoff runs it on each eco2 layout. ``make check-eco-timer-probe`` shifts
every stage slack by 0.1 ns and fails as it must (``eco-timer: FAIL, 593 endpoint offsets outside the recorded
ones``).

Changed endpoints before and after
----------------------------------

Offsets are the layout tool's slack less the sign-off timer's, in ns, over the endpoints that the changed nets
reach (setup at the slow corner, hold at the fast corner). "Before" is the frozen levels' set-up as the ECO stage
of release 1.7 used it (for the grade its own matched set-up, which the grade's stages had already used); "after"
is the mended stage. Written by ``scripts/eco_timer_table.py --table``, one run a layout, rows joined here.

.. list-table::
   :header-rows: 1

   * - Layout
     - Check
     - Endpoints
     - Offset before
     - Offset after
     - Worst endpoint by the sign-off
     - Sign-off
     - Stage before
     - Stage after
   * - ``zbs_eco2``
     - setup, slow
     - 414
     - -2.543 to -0.309
     - -0.061 to +0.022
     - ``u_seq.lmem_byte_en[0]$_DFFE_PP0P_/D``
     - +1.350
     - -1.194
     - +1.311
   * - ``zbs_eco2``
     - hold, fast
     - 414
     - -0.389 to -0.004
     - -0.022 to +0.023
     - ``u_seq.lmem_data[12]$_DFFE_PP0P_/D``
     - +0.169
     - +0.126
     - +0.189
   * - ``zbs_compact_eco2``
     - setup, slow
     - 387
     - -2.366 to -0.364
     - -0.085 to +0.007
     - ``u_seq.lmem_data[0]$_DFFE_PP0P_/D``
     - +1.885
     - -0.247
     - +1.821
   * - ``zbs_compact_eco2``
     - hold, fast
     - 387
     - -0.403 to -0.010
     - -0.021 to +0.041
     - ``u_seq.lmem_data[7]$_DFFE_PP0P_/D``
     - +0.194
     - +0.133
     - +0.216
   * - ``zbs_150_eco2``
     - setup, slow
     - 390
     - -0.056 to +0.068
     - -0.056 to +0.068
     - ``u_seq.lmem_data[0]$_DFFE_PP0P_/D``
     - +0.277
     - +0.285
     - +0.285
   * - ``zbs_150_eco2``
     - hold, fast
     - 390
     - -0.015 to +0.039
     - -0.015 to +0.039
     - ``u_seq.fin_go[3]$_DFF_PP0_/SCD``
     - +0.128
     - +0.166
     - +0.166

The stage's worst setup slack on the whole layout now reads +0.518 ns (``zbs_eco2``), +0.663 ns
(``zbs_compact_eco2``) and +0.162 ns (``zbs_150_eco2``, as before) against the sign-off's +0.457, +0.598 and
+0.235 ns (``reports/eco2_timing.txt``; the grade's group offsets of runs/zbs_150-tables.rst apply).

The path in both timers
-----------------------

``zbs_eco2``, from ``u_regs.mem_sel[2]`` to ``u_seq.lmem_byte_en[0]``, setup at the slow corner, in ns. Each
cell's row gives its delay, and the row after it the wire delay into the next pin. Written by
``scripts/path_stages.py`` from the three reports named below.

.. list-table::
   :header-rows: 1

   * - Stage
     - sign-off
     - matched
     - aim
   * - launch clock at the start register
     - 2.692
     - 2.655
     - 2.655
   * - ``u_regs.mem_sel[2]$_DFFE_PP0P_`` (sdfrbpq_1), cell
     - 0.388
     - 0.390
     - 0.581
   * - ``u_regs.mem_sel[2]$_DFFE_PP0P_`` (sdfrbpq_1), wire
     - 0.001
     - 0.000
     - 0.000
   * - ``rebuffer10924`` (inv_1), cell
     - 0.186
     - 0.190
     - 0.265
   * - ``rebuffer10924`` (inv_1), wire
     - 0.001
     - 0.000
     - 0.000
   * - ``rebuffer10925`` (inv_1), cell
     - 0.125
     - 0.127
     - 0.179
   * - ``rebuffer10925`` (inv_1), wire
     - 0.000
     - 0.000
     - 0.000
   * - ``_2746_`` (and2_1), cell
     - 0.152
     - 0.153
     - 0.193
   * - ``_2746_`` (and2_1), wire
     - 0.000
     - 0.000
     - 0.000
   * - ``rebuffer11576`` (buf_1), cell
     - 0.301
     - 0.306
     - 0.540
   * - ``rebuffer11576`` (buf_1), wire
     - 0.007
     - 0.003
     - 0.004
   * - ``u_regs._0905_`` (inv_1), cell
     - 0.469
     - 0.481
     - 0.883
   * - ``u_regs._0905_`` (inv_1), wire
     - 0.011
     - 0.003
     - 0.004
   * - ``eco2_g4`` (nor3_1), cell
     - 0.179
     - 0.182
     - 0.217
   * - ``eco2_g4`` (nor3_1), wire
     - 0.000
     - 0.000
     - 0.000
   * - ``eco2_buffer1`` (buf_4), cell
     - 0.212
     - 0.217
     - 0.291
   * - ``eco2_buffer1`` (buf_4), wire
     - 0.015
     - 0.009
     - 0.010
   * - ``eco2_g6`` (nor3_1), cell
     - 0.278
     - 0.276
     - 0.427
   * - ``eco2_g6`` (nor3_1), wire
     - 0.001
     - 0.000
     - 0.000
   * - ``eco2_g10`` (nand2_1), cell
     - 0.248
     - 0.250
     - 0.359
   * - ``eco2_g10`` (nand2_1), wire
     - 0.001
     - 0.000
     - 0.000
   * - ``eco2_g12`` (or2_1), cell
     - 0.235
     - 0.237
     - 0.283
   * - ``eco2_g12`` (or2_1), wire
     - 0.000
     - 0.000
     - 0.000
   * - ``eco2_g14`` (inv_1), cell
     - 0.062
     - 0.063
     - 0.080
   * - ``eco2_g14`` (inv_1), wire
     - 0.000
     - 0.000
     - 0.000
   * - ``eco2_g16`` (nor2_1), cell
     - 0.088
     - 0.089
     - 0.110
   * - ``eco2_g16`` (nor2_1), wire
     - 0.001
     - 0.000
     - 0.000
   * - ``_2738_`` (nor3_1), cell
     - 0.265
     - 0.266
     - 0.333
   * - ``_2738_`` (nor3_1), wire
     - 0.000
     - 0.000
     - 0.000
   * - ``_2739_`` (nand2b_1), cell
     - 0.605
     - 0.613
     - 0.794
   * - ``_2739_`` (nand2b_1), wire
     - 0.000
     - 0.000
     - 0.000
   * - ``rebuffer7484`` (inv_4), cell
     - 0.274
     - 0.275
     - 0.342
   * - ``rebuffer7484`` (inv_4), wire
     - 0.009
     - 0.005
     - 0.006
   * - ``remap16365`` (or2_2), cell
     - 0.366
     - 0.374
     - 0.461
   * - ``remap16365`` (or2_2), wire
     - 0.025
     - 0.008
     - 0.009
   * - ``u_seq._2015_`` (or2_1), cell
     - 0.213
     - 0.212
     - 0.244
   * - ``u_seq._2015_`` (or2_1), wire
     - 0.000
     - 0.000
     - 0.000
   * - ``rebuffer7703`` (inv_2), cell
     - 0.161
     - 0.168
     - 0.223
   * - ``rebuffer7703`` (inv_2), wire
     - 0.011
     - 0.005
     - 0.005
   * - ``rebuffer7704`` (inv_2), cell
     - 0.243
     - 0.252
     - 0.337
   * - ``rebuffer7704`` (inv_2), wire
     - 0.012
     - 0.004
     - 0.004
   * - ``rebuffer7706`` (inv_2), cell
     - 0.170
     - 0.174
     - 0.212
   * - ``rebuffer7706`` (inv_2), wire
     - 0.002
     - 0.001
     - 0.001
   * - ``rebuffer7705`` (inv_1), cell
     - 0.161
     - 0.166
     - 0.200
   * - ``rebuffer7705`` (inv_1), wire
     - 0.001
     - 0.000
     - 0.000
   * - ``rebuffer7712`` (inv_2), cell
     - 0.181
     - 0.186
     - 0.241
   * - ``rebuffer7712`` (inv_2), wire
     - 0.004
     - 0.002
     - 0.002
   * - ``rebuffer7714`` (inv_1), cell
     - 0.210
     - 0.214
     - 0.280
   * - ``rebuffer7714`` (inv_1), wire
     - 0.002
     - 0.001
     - 0.001
   * - ``u_seq._3131_`` (o21ai_1), cell
     - 0.135
     - 0.138
     - 0.167
   * - ``u_seq._3131_`` (o21ai_1), wire
     - 0.000
     - 0.000
     - 0.000
   * - ``u_seq._3132_`` (a21oi_1), cell
     - 0.243
     - 0.245
     - 0.382
   * - ``u_seq._3132_`` (a21oi_1), wire
     - 0.001
     - 0.001
     - 0.117
   * - capture clock less the period
     - 2.435
     - 2.388
     - 2.388
   * - clock uncertainty
     - -0.250
     - -0.250
     - -0.250
   * - clock reconvergence pessimism
     - 0.166
     - 0.165
     - 0.165
   * - library setup time
     - -0.386
     - -0.386
     - -0.386
   * - slack
     - 1.350
     - 1.311
     - -1.194

On ``zbs_compact_eco2`` (``u_seq.issue_col[0]`` to ``u_seq.lmem_data[0]``, 23 stages) the sign-off timer reads
+1.902 ns, the matched set-up +1.857 ns and the aim -0.247 ns, with cell delays of 5.512, 5.586 and 7.553 ns. On
``zbs_150_eco2`` (``u_seq.phase[0]`` to ``u_seq.lmem_data[0]``, 19 stages) the sign-off timer reads +0.277 ns and
the grade's matched set-up +0.285 ns.

The parts of the aim on the ``zbs_eco2`` path were each read with ``tools/eco_path.tcl`` and a set-up file of one
line in place of the hook. ``tools/timing-settings.rst`` (section Set-ups of the ECO timing record) gives the line
of each set-up.

.. list-table::
   :header-rows: 1

   * - Set-up
     - Slack
     - Against the matched set-up
   * - the matched set-up (``tools/timing_matched.tcl``), share 1.0 without crosstalk terms or the term for
       stacked inputs
     - +1.311 ns
     -
   * - matched with crosstalk terms
     - -0.030 ns
     - -1.341 ns
   * - matched with crosstalk terms and stacked inputs
     - -0.047 ns
     - -1.358 ns
   * - matched with the share 1.15
     - +0.368 ns
     - -0.943 ns
   * - the aim (``tools/timing_aim.tcl``), share 1.15 chosen by the layout tool, with crosstalk terms and the
       term for stacked inputs
     - -1.194 ns
     - -2.505 ns

What was run
------------

The layouts are the three eco2 layouts of release 1.7, rebuilt by make at 8 threads from commit 0cd3acf's files
with their GDS digests equal to release 1.7's (4618d7550a21, 6d990f6430ad, 2876dc41784a; make
check-gds-digest). The sign-off readings are those of the whole sign-off runs in build/signoff/NAME made on
these layouts during release 1.7 (signoff 1.6d, SIGNOFF PASS, their report.json naming the same final.def and
final.gds digests): ``timing/func/CORNER/sta.tsv`` for the endpoints, and for the path the sign-off timer on the
run's own layout, libraries and parasitics, read as its timing script reads them, by ``tools/signoff_path.tcl``.
The layout tool's readings are the ECO stage's own (``make LEVEL=L ECO=eco2 eco-layout``, which writes
``build/L_eco2/reports/eco2_endpoints.tsv``), and, for "before" and the path, sessions of one thread on the ECO
database and its parasitics:

.. code-block:: sh

   EE_DB=build/L_eco2/eco2.odb EE_SPEF_SLOW=build/L_eco2/eco2_slow.spef EE_SPEF_FAST=build/L_eco2/eco2_fast.spef \
   EE_SUMMARY=build/L_eco2/reports/eco2_summary.txt EE_HOOK=tools/timing_aim.tcl EE_OUT=OUT/L_eco2.tsv \
   SLOW_LIBS=... FAST_LIBS=... SDC_FUNC=... $PNR_SESSION tools/eco_endpoints.tcl
   scripts/eco_timer_table.py --endpoints build/L_eco2/reports/eco2_endpoints.tsv --before OUT/L_eco2.tsv \
       --signoff build/signoff/L_eco2 --layout build/L_eco2/final.def build/L_eco2/final.gds --name L_eco2 --table
   EP_DB=... EP_SPEF_SLOW=... EP_SPEF_FAST=... EP_HOOK=tools/timing_matched.tcl EP_FROM=PIN EP_TO=PIN EP_OUT=OUT/matched.txt \
       SLOW_LIBS=... FAST_LIBS=... SDC_FUNC=... $PNR_SESSION tools/eco_path.tcl
   SP_RUN=build/signoff/zbs_eco2 SP_CORNER=slow_1p08V_125C SP_SDC=constraints/zbs_func.sdc SP_FROM=PIN SP_TO=PIN \
       SP_OUT=OUT/signoff.txt $SIGNOFF_TIMER_SESSION tools/signoff_path.tcl
   scripts/path_stages.py sign-off=OUT/signoff.txt matched=OUT/matched.txt aim=OUT/aim.txt

``$PNR_SESSION`` stands for the layout-tool session of ``tools/back.mk`` with one thread,
``$SIGNOFF_TIMER_SESSION`` for the session of the sign-off timer that the head of ``tools/signoff_path.tcl`` gives, and SLOW_LIBS,
FAST_LIBS and SDC_FUNC for the Makefile's values under ``LEVEL=L ECO=eco2``.

Not checked
-----------

- The crosstalk terms were not checked against a crosstalk analysis; the sign-off timer has none.
- The frozen levels' flows keep the aim, whose figures on their own long paths may part from the sign-off's by
  more than the recorded 1.57 ns. Their layouts are frozen, so only their reports would change.
- No repair step was written, since no changed endpoint misses; the margins named above are untried.
