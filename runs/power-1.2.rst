Power of release 1.2
====================

Measure first
-------------

Release 1.1's power and the duty of its load enables, measured before any RTL change, to size the register-bank
clock gates of the next release against its target: 24.8 mW from release 1.1's 31.01 mW needs 6.21 mW.

Sources. The power figures come from the release 1.1 clean-checkout ``make signoff`` run (commit 847733c; power
check on the workload bench run, typical corner, 31.006 mW), through ``make power-table`` (scripts/power_table.py;
the generated table is runs/power-1.1.rst). The duty figures come from the workload bench run of ``make
enable-duty`` on release 1.1's RTL at commit 559a1bf (scripts/enable_duty.py with the probe
tests/duty/zbs_duty_probe.sv; the generated table is runs/enable-duty-1.1.rst). The estimate comes from ``make
gating-estimate`` on both (scripts/gating_estimate.py; the generated table is runs/gating-estimate-1.1.rst).

Release 1.1 by part
~~~~~~~~~~~~~~~~~~~

From the release 1.1 clean-checkout ``make signoff`` run (847733c), runs/power-1.1.rst, Table 1. The clock
network is traced in the netlist from the ports through repeaters and clock gates.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - power (mW)
     - share
   * - flip-flops
     - 4,168
     - 15.543
     - 50.1 %
   * - clock network (repeaters on the clk and hclk nets)
     - 914
     - 9.040
     - 29.2 %
   * - clock gates (sg13g2_slgcp_1)
     - 9
     - 0.023
     - 0.1 %
   * - other logic (combinational 2.536, repair, port and logic buffers 2.532, ties and fill 0.000)
     - 126,803
     - 5.068
     - 16.3 %
   * - macros (seven SRAMs)
     - 7
     - 1.332
     - 4.3 %
   * - all
     - 131,901
     - 31.006
     - 100 %

The sum of the instances equals the report's ``power_mw`` to 0.0000 %. Of the clock network, 7.787 mW is the
ungated clk tree (644 repeaters, driving 2,562 flip-flops, 7 memories and the 9 gates), 0.836 mW the trees behind
the three lanes' gates, 0.118 mW the trees behind the load unit's six gates, and 0.300 mW the hclk tree (116
flip-flops).

Release 1.1 by unit
~~~~~~~~~~~~~~~~~~~

Same run, runs/power-1.1.rst, Tables 4 and 6 (mW; the clock network and the cells without a unit prefix in rows of
their own).

.. list-table::
   :header-rows: 1

   * - unit
     - total
     - flip-flops (count, power)
     - other logic
   * - clock network
     - 9.040
     - ..
     - ..
   * - ``u_seq``
     - 6.504
     - 1,351, 6.409
     - 0.095
   * - top level, no unit (repair and port buffers, ties, fill)
     - 2.405
     - ..
     - 2.405
   * - ``u_bcast``
     - 1.510
     - 256, 1.427
     - 0.083
   * - ``u_lane0``, ``u_lane1``, ``u_lane2``
     - 1.461, 1.464, 1.492
     - 311 each, 0.787, 0.798, 0.814
     - 0.67 each, gates 0.003 to 0.004
   * - ``u_vo_out``
     - 1.322
     - 266, 1.321
     - 0.001
   * - ``u_regs``
     - 0.835
     - 170, 0.826
     - 0.009
   * - ``u_sp_in``
     - 0.827
     - 138, 0.765
     - 0.061
   * - ``u_load``
     - 0.785
     - 593, 0.480
     - 0.293, gates 0.012
   * - ``u_cdc_hs``
     - 0.700
     - 185, 0.693
     - 0.007
   * - seven SRAMs (``u_zmem0..2``, ``u_imem0..1``, ``u_vmem``, ``u_lmem``)
     - 1.332
     - ..
     - 0.000
   * - ``u_conv``, ``u_chk0..2``, ``u_rowfin0..2``, ``u_ahb_fe``, the two reset synchronisers
     - 1.327
     - 276, 1.223
     - 0.105

Power of a flip-flop by its clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mean power of a flip-flop in each class, from instances.tsv of the release 1.1 clean-checkout ``make signoff`` run
(847733c), runs/power-1.1.rst Table 5; the gate duty is from the ``make enable-duty`` run (559a1bf).

.. list-table::
   :header-rows: 1

   * - class
     - flip-flops
     - mean power (uW)
     - gate duty
   * - clk, ungated
     - 2,562
     - 4.882
     - ..
   * - hclk, ungated
     - 116
     - 2.916
     - ..
   * - clk behind a lane's gate (``u_lane0..2.u_icg``)
     - 3 x 308
     - 2.513, 2.546, 2.599
     - 35.33 %
   * - clk behind the load unit's datapath gate (``u_load.u_icg``)
     - 310
     - 0.995
     - 12.87 %
   * - clk behind a V and Y slot gate (``u_load.slot[0..2].u_icg``)
     - 3 x 64
     - 0.100, 0.161, 0.102
     - 0.81 %
   * - clk behind an S slot gate (``u_load.power_slot[0..1].u_icg``)
     - 2 x 32
     - 0.118, 0.124
     - 1.21 %

An ungated clk flip-flop whose bank kept its value in more than 99.9 % of the cycles draws 5.009 uW (mean of 288
such flip-flops): almost all of an ungated flip-flop's power is its clock pin.

Gateable flip-flops, their duty, and the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

How a gated flip-flop's power is estimated from its duty d (runs/gating-estimate-1.1.rst): it keeps its data
power (its measured power less the clock-pin power P_pin = 5.009 uW) and pays P_pin x d for the clock pin. The
leaf clock network behind a gate costs P_leaf x d per flip-flop, where P_leaf = 2.584 uW is the power of the
repeaters behind the nine existing gates over (flip-flops behind them x the gate's duty); gate by gate it lies
between 2.30 and 3.25 uW. A bank's saving is its flip-flops x (min(P_pin, bank mean) + P_leaf) x (1 - d), less
one gate at 2.506 uW (the mean of the nine existing gates); hclk banks are scaled by 75/120. Check on the existing
gated flip-flops: their measured power is above P_pin x d for every gate (lanes 2.51 to 2.60 uW against 1.77; the
load unit's datapath 0.995 against 0.645; slots 0.100 to 0.161 against 0.040 to 0.061), the rest being data
power, which gating leaves as it is. Left out: the enable logic of each new gate (the enables exist in the RTL
already), the hold multiplexers that gating makes redundant (a further saving), and the rebalancing of the clock
tree.

Under the rule (8 or more flip-flops, a load enable on an ungated clock, duty below 50 %, not exempt), 46 banks
with 1,943 flip-flops qualify. The count per enable, grouped (duty from the ``make enable-duty`` run at 559a1bf;
saving less the gates, summed from runs/gating-estimate-1.1.rst):

.. list-table::
   :header-rows: 1

   * - banks
     - flip-flops
     - duty
     - estimated saving (mW)
   * - ``u_seq`` operand sets: V0 and Y (3 x 64), S (3 x 32), V old (3 x 32), each on its own take_* enable
     - 384
     - 0.69 % to 1.04 %
     - 2.69
   * - ``u_seq`` results register fin_* (135)
     - 135
     - 2.42 %
     - 0.93
   * - ``u_seq`` capture registers: zmem0..2 (17.66 % each), vmem (2.70 %), lmem (4.85 %)
     - 320
     - 2.70 % to 17.66 %
     - 2.09
   * - ``u_seq`` counters and step copies: tol_step with flat_step (17), issue_zword (9), issue_row with
       issue_kbase (11), pass_k with pass_has_k and pass_has_previous (8), latency_count (8), load_latency (8)
     - 61
     - 0.01 % to 17.66 %
     - 0.42
   * - ``u_bcast`` imem0/1 captures (2 x 64, 8.90 %), spine (32, 35.32 %), lane copies (96, 35.32 %)
     - 256
     - 8.90 % to 35.32 %
     - 1.49
   * - ``u_vo_out`` entries (3 x 64; entry 0 at 0.35 %, entries 1 and 2 never loaded in this run)
     - 192
     - 0 % to 0.35 %
     - 1.43
   * - ``u_regs`` c_rdata (32), status (45), tol (16), iteration_count0 (16, 36.99 %)
     - 109
     - 0.01 % to 36.99 %
     - 0.75
   * - ``u_sp_in`` entry 1 (40), pending (48)
     - 88
     - 0.07 %, 0.28 %
     - 0.63
   * - ``u_cdc_hs`` hold (51, hclk), access (51), answer (33), read data (33, hclk); ``u_ahb_fe`` address
       phase (19, hclk)
     - 187
     - 3.92 % to 6.28 %
     - 1.00
   * - ``u_rowfin0..2`` (3 x 33), ``u_chk0..2`` totals (3 x 32), ``u_conv`` largest (16)
     - 211
     - 0.69 % to 2.08 %
     - 1.46
   * - all
     - 1,943
     - ..
     - 12.88 (flip-flops 8.38, clock network 4.61, less 0.12 for 46 gates)

Exempt from gating and listed apart (runs/gating-estimate-1.1.rst, second table, and runs/enable-duty-1.1.rst):

- registers that drive memory pins, 306 flip-flops (``u_seq`` zmem addresses 27 and controls 21, loaded every
  cycle; zmem data and byte enables 40, 3.74 %; imem0/1 addresses 2 x 6, about 10 %; imem0/1 data and byte enables
  2 x 40, 1.38 % and 1.04 %; vmem address 6, 4.85 %; vmem data and byte enables 72, 2.15 %; lmem address 8,
  5.33 %; lmem data and byte enables 40, 0.48 %);
- the reset and crossing synchronisers (``u_rst_sync``, ``u_frst_sync``, the three ``zbs_sync2`` of ``u_cdc_hs``,
  ``c_sync_valid``, ``h_sync_valid``, ``ready_shift``);
- the sequencer's step state (phase, step_busy, step_done, step_converged, sp_hold, wait_count, the column
  pipeline pipe_* and fin_go) and both handshake sides' state registers (h_req, h_done, h_abort, c_req, c_busy,
  c_armed, c_ack; the AHB front end's dp_cross, dp_started, hreadyout, hresp);
- registers whose enable is high in nearly every cycle: ``u_vo_out`` vo_data with vo_valid (65, port_load,
  100.00 %; the value changes in 2.80 % of the cycles), ``u_sp_in`` entry 0 (40, sp_ready and write slot 0,
  98.83 %), ``u_seq`` out_read_k, out_push_k, out_pop_count (3 x 6, 99.89 %, cleared at every edge outside the
  output phase; they change in 0.35 %), ``u_regs`` iteration_longest and load_longest (16 and 8, 63.02 %, cleared at
  every idle edge; they change in 0.02 %);
- registers with no load enable in the RTL: ``u_seq`` pipe_zword1/2 (18), ``u_regs`` step_count (16), ``u_conv``
  delta_re/im (32); and the banks under 8 flip-flops (issue_col, iteration, done_kbase, final_*, latency_k).
  The load unit's recip (24, recip_load) is already behind the unit's datapath gate.

The enables of the nearly-always-high banks are high because the RTL reloads a value that does not change (a
cleared counter, an empty port register, an input slot that loads the port whether or not a beat is valid); the
share of cycles in which their value changes (runs/enable-duty-1.1.rst, column "changed") shows what an enable
written as the load condition would give. They are not counted in the estimate.

Verdict on the plan. The plan's estimate of 6.6 to 8.5 mW is corrected by the count: gating the 46 banks of 8 or
more flip-flops whose enable duty is below 50 % saves an estimated 12.88 mW under the model above, of which 8.38 mW
is flip-flop clock-pin power alone, at the top of the plan's range, and 4.61 mW is the ungated tree's leaves that
move behind the gates. Either part against the 6.21 mW that 24.8 mW needs leaves margin; with a 20 % duty limit
instead of 50 % (43 banks, 1,799 flip-flops) the estimate is 12.18 mW (``scripts/gating_estimate.py --limit
0.2`` on the same inputs). The estimate is a model, not a layout: the sign-off power of a gated RTL is the check.

Limits of these figures
~~~~~~~~~~~~~~~~~~~~~~~

- The duty comes from the RTL workload run in the simulator (seed 1, hclk phase 0.303 ns: 69,318 clk and 43,325
  hclk cycles); the power check's activity comes from the gate-level run of the sign-off (hclk phase 8.327 ns, 69,326
  clk and 43,330 hclk cycles). Both run the same five steps; the clk counts differ by 8 cycles and the hclk
  banks' duty may differ a little between the two phases.
- The duty counts the edges at which the enable is 1 before the sampling edge, as the clock gate's latch sees it
  in a zero-delay run; the two edges before the resets settle have an unknown enable and count as low.
- The flip-flop counts are the RTL widths; the netlist holds the same count for every listed bank.
- The bank list was checked against the RTL and against a Yosys ``opt_dff`` extraction of the enables (read only,
  not committed): corrections to the list given for this measurement are that ``u_sp_in``'s entries are two banks
  of 40 on ``sp_ready & (write_slot == i)``, not one of 80 on ``sp_ready``, and that ``u_vo_out``'s port bank holds
  vo_valid with vo_data (65). The banks added beyond that list are tol_step with flat_step, issue_zword,
  issue_row with issue_kbase, pass_k with its flags, latency_count and load_latency (``u_seq``), iteration_count0,
  iteration_longest, load_longest and tol (``u_regs``), and the AHB front end's address phase.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- ``make power-table-bad-inputs POWER_RUN=<the release 1.1 run folder> POWER_COMMIT=847733c``
  (tests/power_table/bad_inputs.sh): scripts/power_table.py exited 1 on each bad copy: instances.tsv missing;
  instances.tsv cut at 5,000,000 bytes ("line 96493 has no line end"); a cell renamed to one the kit lacks
  ("can't be classified"); 0.2 mW added to one clock buffer ("+0.645 % from report.json's figures.power_mw, limit
  0.5 %"); the run named as made from f2fb140 ("input rtl/zbs_cmul_cs.v of report.json differs").
- ``make enable-duty-bad-inputs`` (tests/duty/bad_inputs.sh): scripts/enable_duty.py exited 1 on a run that never
  ends ("the run took more than 20 s"), a probe that prints no count for the results register ("no count for
  u_seq.fin"), and a run stopped at 20 us ("the bench did not print BENCH PASS").

After: release 1.2's layout
---------------------------

The whole sign-off run signoff-6 (``signoff run signoff/zbs.toml --record`` at bae6223, runs/signoff-6.rst), on
the layout of ``make finish THREADS=8`` at the same commit, with the 57 clock gates of the specification's Clock
gates: SIGNOFF PASS, 30 passed, and the goal ``power_mw`` at most 24.8 met with **19.72 mW**, 11.28 mW (36.4 %)
below release 1.1's 31.01 mW. The tables below are from runs/power-1.1.rst (release 1.1, clean-checkout ``make
signoff`` run of 847733c) and runs/power-1.2-signoff-6.rst (signoff-6), both generated by ``make power-table``.
The first attempt met the target, so no further attempt was needed.

By part (mW):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1 (847733c)
     - release 1.2 (signoff-6, bae6223)
     - change
   * - flip-flops (4,168 in both)
     - 15.543
     - 7.646
     - -7.897
   * - clock network (buffers and inverters: 914, then 1,005)
     - 9.040
     - 5.919
     - -3.121
   * - clock gates (9, then 57)
     - 0.023
     - 0.129
     - +0.106
   * - other logic
     - 5.068
     - 4.701
     - -0.367
   * - macros
     - 1.332
     - 1.326
     - -0.006
   * - all
     - 31.006
     - 19.721
     - -11.285

The 57 gates draw 0.129 mW, 2.3 uW each. The clock network has 91 more buffers and inverters (the gate buffers,
the branch buffers over them, the pads that balance each gate's subtree and the leaf trees under 47 new gates),
but most of its cells are now behind gates that are closed in most cycles. Other logic fell by 0.37 mW: the
enable multiplexers of the gated banks are gone (cell area 659,665 to 629,062 um2, placed cells 44,813 to 40,620,
synthesised 35,067 to 30,981) and the load-update unit's M2 and M3 hold their operands in idle cycles
(runs/load-operand-hold.rst).

By unit (mW; total and flip-flops):

.. list-table::
   :header-rows: 1

   * - unit
     - total, 1.1
     - total, 1.2
     - flip-flops, 1.1
     - flip-flops, 1.2
   * - ``u_seq``
     - 6.504
     - 2.682
     - 6.409
     - 2.583
   * - ``u_bcast``
     - 1.510
     - 0.592
     - 1.427
     - 0.548
   * - ``u_vo_out``
     - 1.322
     - 0.376
     - 1.321
     - 0.370
   * - ``u_regs``
     - 0.835
     - 0.356
     - 0.826
     - 0.339
   * - ``u_sp_in``
     - 0.827
     - 0.534
     - 0.765
     - 0.473
   * - ``u_cdc_hs``
     - 0.700
     - 0.121
     - 0.693
     - 0.112
   * - ``u_ahb_fe``
     - 0.069
     - 0.020
     - 0.067
     - 0.018
   * - ``u_load``
     - 0.785
     - 0.726
     - 0.480
     - 0.445
   * - ``u_lane0``
     - 1.461
     - 1.461
     - 0.787
     - 0.810
   * - ``u_lane1``
     - 1.464
     - 1.460
     - 0.798
     - 0.798
   * - ``u_lane2``
     - 1.492
     - 1.512
     - 0.814
     - 0.819
   * - ``u_conv``
     - 0.256
     - 0.181
     - 0.253
     - 0.177
   * - ``u_rowfin0..2``, ``u_chk0..2``
     - 0.982
     - 0.258
     - 0.881
     - 0.136
   * - seven SRAMs
     - 1.332
     - 1.325
     - ..
     - ..
   * - clock network
     - 9.040
     - 5.919
     - ..
     - ..
   * - top level, no unit (repair and port buffers, ties)
     - 2.405
     - 2.176
     - ..
     - ..

Against the estimate of the measurement above (12.88 mW, of which 8.38 mW in flip-flops and 4.61 mW in the
clock network): the flip-flops gave 7.90 mW and the clock network 3.12 mW, with 0.37 mW more from other logic and
0.11 mW spent in the gates. The clock network gave less than estimated because the gates' subtrees needed their
own buffers and pads (1,005 cells against 914).

Timing, cells and checks, before and after (runs/signoff-5.rst for release 1.1's layout, runs/signoff-6.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-5)
     - release 1.2 (signoff-6)
   * - setup slack, func slow / typical / fast
     - +0.754 / +1.327 / +1.650 ns
     - +0.457 / +1.149 / +1.532 ns
   * - ``clk``, ``acc_loop``, ``hclk`` groups, setup slow
     - +1.337, +1.697, +4.825 ns
     - +1.377, +1.648, +4.015 ns
   * - hold slack, func slow / typical / fast
     - +0.318 / +0.184 / +0.098 ns
     - +0.311 / +0.183 / +0.090 ns
   * - ``acc_loop`` hold slow / fast
     - +0.396 / +0.118 ns
     - +0.385 / +0.121 ns
   * - clock-gating setup, worst gate (sign-off timer, slow)
     - not reported
     - +1.377 ns, ``u_regs.u_status_icg`` from ``vo_ready`` (PW-2)
   * - clock skew; port skew ``clk``, ``hclk`` (sign-off clocks check, slow)
     - not recorded
     - 0.147 ns; 0.069, 0.035 ns
   * - lead of each memory's clock over its capture registers, routed, slow / fast
     - 0.97 to 1.05 / 0.40 to 0.43 ns
     - 0.93 to 1.03 / 0.39 to 0.43 ns
   * - placed cells, cell area, wire length
     - 44,813, 659,665 um2, 2,805,000 um
     - 40,620, 629,062 um2, 2,583,595 um
   * - static drop VDD, VSS
     - 0.076 %, 0.093 %
     - 0.069 %, 0.085 %
   * - coverage lines, branches; mutants all, control
     - 100 %, 100 %; 28 of 30, 15 of 20
     - 100 %, 100 %; 29 of 30, 17 of 20
   * - faults caught by the locked bench
     - 3 of 3
     - 4 of 4

The worst setup path moved from +0.754 to +0.457 ns. It is the fabric reset's path into its ``clk``
synchroniser, a fixed bound of 8.333 ns from an input budget counted from ``hclk``'s arrival, which grew from
0.97 to 0.98 ns to 1.14 to 1.19 ns at the slow corner once the three ``hclk`` gates' subtrees were balanced with
the free registers (runs/signoff-6.rst). The ``clk`` and ``acc_loop`` groups kept their slack; the ``hclk``
group fell from +4.825 to +4.015 ns (from ``ahb_haddr[13]`` into ``ahb_hresp``), a path not read in detail.
