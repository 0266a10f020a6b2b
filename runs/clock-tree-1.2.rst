Clock tree for the register-bank clock gates (release 1.2)
=========================================================

Release 1.2's RTL (commit 72ac74d) adds 45 register-bank clock gates (``zbs_icg``) to release 1.1's nine,
54 in all: 51 on ``clk`` and 3 on ``hclk``. The first ``make cts`` on it stopped at "cts: u_seq has 19 clock
gates, more than a buffer may drive". This record describes the clock tree of ``flow/cts.tcl`` that takes
the new gates, and the runs that judged it. Every run is ``make place``, ``make cts`` or ``make finish``
with ``THREADS=8`` in one build folder, on the RTL of 72ac74d; the figures are the layout tool's own timing
with the flow's margins (``tools/timing_aim.tcl``), except where a sign-off check is named. Release
1.1's figures are those of its build's reports (``cts_clock.txt``, ``cts_*.txt`` and ``final_*.txt`` of
the release 1.1 build at d6712b0's flow).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - run
     - commit
     - what it judged
   * - ``make place``
     - 72ac74d
     - placement: setup +0.50 ns slow (``acc_loop`` +0.61 ns), clocks ideal
   * - ``make cts``, ``make finish``: first tree
     - c18a142
     - builds; routed setup +0.075 ns slow, hold +0.037 ns fast; 357 pad buffers, 1,226 clock buffers
   * - ``make cts``, ``make finish``: pads shared at common buffers, balance on placement estimates
     - c18a142 with the shared pads of 3007332 (not committed alone)
     - 1,040 clock buffers; routed setup **-0.288 ns** slow (``u_load.newton_step`` to
       ``u_load.m1_product[31]``), not mended by the route stage's two repair rounds
   * - ``make cts``, ``make finish``, ``make loop-report``: the tree of this record
     - 3007332
     - all figures below
   * - ``signoff run signoff/zbs.toml --only power`` on the layout of ``make finish``
     - 3007332
     - power of the workload run (``build/signoff/power`` of that run's --out)
   * - ``make finish`` again, after the comments of ``flow/cts.tcl`` changed
     - f489238
     - the same final timing (``final_timing.txt``) and loop report as at 3007332; nothing else compared

The tree (3007332)
------------------

``clk``:

- Root buffer at the ``clk`` pin on the west edge, five repeaters on the way along x and y to the spine
  buffer, which drives the west and east memory branches and the registers' trunk (as in release 1.1).
- Each memory's clock buffer stands in the channel in front of its clock pin and drives the pin and the
  memory's group buffer. A group holds the memory's own registers: its capture registers and the registers
  that drive its pins alone. In 1.2 every capture register is behind its capture gate
  (``u_seq.u_zmem0..2_capture_icg``, ``u_seq.u_vmem_capture_icg``, ``u_seq.u_lmem_capture_icg``,
  ``u_bcast.u_imem0_capture_icg``, ``u_bcast.u_imem1_capture_icg``), and no register drives a memory's pins
  alone, so each group buffer drives one clock gate, which clocks the memory's 64 capture registers.
  ``own_registers`` puts a gate's clock pin in the group in place of its registers, and stops with an error
  if such a gate clocks a register that is not the memory's own. ``loads_below``, which the lead balance
  reads, goes through clock gates, so each group's latency is that of the registers behind its gate.
- The registers' trunk drives the tap of the 758 free registers and 4 branch buffers; the branches drive
  20 gate buffers, which drive the 44 other gates on ``clk``. A unit's gates are split into clusters by
  location, halved at the median of the longer side until a cluster has at most 8 gates within 300 um in x
  and y; each cluster has a buffer beside its gate (one gate) or at its centre. That gives: ``u_seq`` two
  clusters of 7 (the operand banks ``s0..2``, ``vy0..2`` and ``fin``; ``issue``, ``latency``,
  ``latency_result``, ``step`` and ``v_old0..2``); ``u_bcast`` three (``spine`` with ``lane0``, ``lane1``,
  ``lane2``, so that the gates of the lane copies 1 and 2 have buffers beside them); ``u_load`` one of its
  six; ``u_regs`` one of four; ``u_vo_out`` one of three; ``u_cdc_hs`` one of its two ``clk`` gates; one
  each for the three lanes, ``u_rowfin0..2``, ``u_chk0..2``, ``u_conv`` and ``u_sp_in``. The 20 gate
  buffers are too many for the trunk, so they are clustered again (at most 8 within 600 um) under branch
  buffers, whose x is held inside the spine, where a clock may run north or south.
- Each gate stands at the centre of its registers. No centre lies on a macro. The log of ``make cts``
  lists for each gate the distance from its centre to its nearest register: under 40 um for most; 48 um for
  ``seq.fin`` (135 registers); 71 to 131 um for ``seq.vy0..2``, whose 64 registers are 32 of V in the spine
  (x about 900 um) and 32 of Y in the load channel (x 100 to 500 um), so the gate stands between the two
  halves, where its leaf tree is balanced; 73 um for ``bcast.lane0``, whose copy lies in two clumps at the
  south of the spine. A first version that moved a gate with a far centre to its nearest register was
  dropped: it put the ``vy`` gates at the edge of one half.
- Leaf trees by ``clock_tree_synthesis`` under the free tap, each gate and the ``hclk`` tap, at most 8
  loads a driver.

``hclk``: root at its west pin, driving the tap of its 13 free registers and 2 gate buffers
(``u_cdc_hs.u_hold_icg`` with ``u_cdc_hs.u_answer_hclk_icg``, and ``u_ahb_fe.u_accept_icg``); the 103 other
``hclk`` registers are behind these three gates. The gated subtrees are padded to the latest ``hclk``
subtree, on their own, apart from ``clk``.

Balance. Each memory's group is padded at its input until its lead is at most 0.03 ns short of 0.95 ns (the
pad buffer adds about 0.1 ns, and a lead only grows by padding); then every ``clk`` register subtree and
each memory pair (memory and group together) are padded to the latest one, and each ``hclk`` subtree to
the latest ``hclk`` one. Each gate's subtree is padded on its own, at its buffer's input or at its clock
pin. A pad goes at the registers' trunk, or at a branch or gate buffer, once all the subtrees below it are
short of the aim, so that a chain of pads serves several gates.

The first tree (c18a142) padded each gated subtree alone and took 357 pads, 7 to 10 in front of most of
the small subtrees: the memories' leads set the aim (memory latency plus 0.95 ns, 2.9 ns at the slow
corner on placement estimates), and the small gated subtrees reach their registers in about 2 ns. The
shared pads took them to 171, and 164 in the tree of 3007332.

The balance is judged on global routes of the whole design (about a second each, with the route stage's
layer capacities). On placement estimates the tree with shared pads had its subtrees' mean latencies within
0.11 ns of one another (2.868 to 2.982 ns), and the routed tree spread over 0.18 ns of mean latency (2.586 to 2.765 ns at the slow
corner): the estimate made every subtree 0.17 to 0.29 ns slower than routed, the subtrees with long leaf
trees the most (``load``, ``lane2``, ``load.slot[*]``: 0.28 to 0.29 ns) and those made of pads the least
(``seq.vmem_capture`` 0.18 ns). The ``u_load`` datapath subtree came out early and the free registers late,
and the M1 product path from ``u_load.newton_step`` missed by 0.288 ns. A global route of the same
database gave latencies within 0.095 ns of the routed ones, 43 of 53 subtrees (the memories among them)
within 0.03 ns.

Size of the tree (3007332, ``build/zbs/reports/route_clock.txt`` and the final DEF):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.1
     - 3007332
   * - clock gates on ``clk``, ``hclk``
     - 9, 0
     - 51, 3
   * - clock buffers and inverters (leaf trees; pads; repeaters; hand-built)
     - 912 (sign-off power check of release 1.1; its parts not re-read here)
     - 1,033 (786; 164; 35; 48)
   * - cells of the sign-off power check's clock group (buffers and gates)
     - not re-read here
     - 1,087 (1,033 and 54)
   * - cells between the clock port and the register sinks, memories, ``hclk`` sinks (levels, with
       repeaters and pads)
     - not reported
     - 19 to 22; 13 to 14; 8 to 9
   * - largest fanout of a clock net
     - 8
     - 8

Clock report
------------

``build/zbs/reports/cts_clock.txt`` (at the tree, on global routes) and ``route_clock.txt`` (routed,
extracted), 3007332. Mean latency of the 52 register subtrees of ``clk`` (free registers, 44 gates, 7 capture
gates), slow corner: 2.615 to 2.743 ns at the tree, 2.577 to 2.695 ns routed; fast corner routed 1.085 to 1.133 ns. The skew inside a subtree (its
sinks' spread), routed, slow corner: 0.125 ns for the 758 free registers (release 1.1 at its tree: 0.063
ns), 0.042 to 0.057 ns for the lanes and ``load`` (308 and 310 registers), at most 0.017 ns for every other
gated subtree, 0.003 to 0.012 ns for the capture subtrees. ``hclk``'s four subtrees, routed: 1.073 to
1.149 ns slow, each within 0.004 ns.

Lead of each memory's clock over its registers (``regs``: those that drive its pins or capture its outputs)
and over its group (the capture registers behind its gate), in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - memory
     - 1.1, tree, slow
     - 1.1, tree, fast
     - tree, slow regs / group
     - tree, fast regs / group
     - routed, slow regs / group
     - routed, fast regs / group
   * - ``u_imem0``
     - 1.011
     - 0.419
     - 1.034 / 1.024
     - 0.452 / 0.440
     - 1.002 / 1.007
     - 0.415 / 0.422
   * - ``u_imem1``
     - 1.011
     - 0.421
     - 1.025 / 1.031
     - 0.447 / 0.444
     - 1.008 / 1.023
     - 0.416 / 0.426
   * - ``u_lmem``
     - 1.007
     - 0.413
     - 0.984 / 1.005
     - 0.418 / 0.432
     - 1.004 / 1.031
     - 0.413 / 0.429
   * - ``u_vmem``
     - 0.998
     - 0.428
     - 0.941 / 0.937
     - 0.414 / 0.403
     - 0.921 / 0.951
     - 0.379 / 0.392
   * - ``u_zmem0``
     - 0.935
     - 0.390
     - 0.918 / 0.935
     - 0.397 / 0.402
     - 0.912 / 0.921
     - 0.376 / 0.384
   * - ``u_zmem1``
     - 1.009
     - 0.431
     - 0.942 / 0.959
     - 0.410 / 0.414
     - 0.935 / 0.942
     - 0.385 / 0.390
   * - ``u_zmem2``
     - 0.930
     - 0.388
     - 0.917 / 0.948
     - 0.395 / 0.407
     - 0.910 / 0.928
     - 0.374 / 0.386

Release 1.1's column is its report at the tree (placement estimates); its routed leads were 0.97 to 1.05
ns slow and 0.40 to 0.43 ns fast (the specification's clock tree table, finish-d6712b0). The routed
leads of the east column (``u_zmem0..2``) and of ``u_vmem`` are 0.03 to 0.06 ns below release 1.1's.

Timing
------

Worst slack by path group, ns (``build/zbs/reports/{cts,final}_{setup,hold}_{slow,fast}.txt``):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - group
     - 1.1 tree
     - 3007332 tree
     - 1.1 final
     - 3007332 final
     - 3007332 final
     - 3007332 final
   * -
     - setup slow
     - setup slow
     - setup slow
     - setup slow
     - hold slow
     - hold fast
   * - ``clk``
     - +0.09
     - +0.28
     - +0.08
     - +0.08
     - +0.11
     - +0.03
   * - ``acc_loop``
     - +0.11
     - +0.40
     - +0.18
     - +0.46
     - +0.36
     - +0.12
   * - ``hclk``
     - +3.64
     - +3.29
     - +3.80
     - +3.39
     - +0.18
     - +0.05
   * - asynchronous
     - +2.11
     - +1.34
     - +2.55
     - +1.19
     - +0.82
     - +0.29
   * - path delay
     - +0.36
     - +0.14
     - +0.59
     - +0.44
     - no path
     - no path

Block at the tree (3007332, ``cts_timing.txt``, placement estimates after the stage's repair): setup +0.141
ns slow, +1.328 ns fast; hold +0.105 ns slow, +0.030 ns fast. Routed (``final_timing.txt``): setup +0.079
ns slow, +1.563 ns fast; hold +0.108 ns slow, +0.030 ns fast; no repair round on extracted wires was
needed, 0 router markers, 0 antenna violations. The worst routed setup path is the load-update unit's M3
product (``u_load.v_word[1]`` to ``u_load.m3_product[23]``); the worst fast hold paths are scan inputs
(``scan_in[2]``) and port inputs (``sp_data``). The loop report (``build/zbs/handoff/zbs_acc_loop.txt``,
one corner a session): ``acc_loop`` setup +1.205 ns and hold +0.367 ns slow, setup +5.082 ns and hold
+0.127 ns fast.

Hold into and out of the memories, routed, both corners in one session (a probe script on
``final.odb`` with ``final_{slow,fast}.spef``, not part of the flow): into the memory pins at least
+0.108 ns slow and +0.035 ns fast (``u_vmem``), out of the memories at least +1.352 ns fast; the read
paths (memory to capture register) keep at least +0.625 ns of setup slow (``u_zmem0``).

Clock-gating checks at each gate's enable (section of the clock reports; worst of the 54 gates):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - tree (global routes)
     - +1.29 (``regs.status``)
     - +0.54 (``ahb_fe.accept``)
     - +2.79 (``seq.step``)
     - +0.18 (``ahb_fe.accept``)
   * - routed
     - +1.25 (``seq.step``)
     - +0.48 (``ahb_fe.accept``)
     - +2.89 (``seq.step``)
     - +0.14 (``ahb_fe.accept``)

The two tightest enables come from ports: ``u_regs.u_status_icg`` from ``vo_ready`` (input budget 3.8
ns) through the last output beat, +1.27 ns routed at the slow corner, and ``u_seq.u_step_icg`` from
``step_start`` (4.2 ns), +1.25 ns. A gate's clock pin is ahead of its registers by the gate and its leaf tree, which takes
that much from each enable's setup and adds it to its hold. The capture gates' enables (the read flags)
keep +6.06 ns or more of setup slow routed, and the ``hclk`` gates +4.91 ns or more.

Power
-----

``signoff run signoff/zbs.toml --only power`` on the layout of ``make finish`` at 3007332 (the sign-off
power check, workload run at the typical corner): 19.99 mW in all, of which 6.06 mW in the clock network,
7.80 mW sequential, 4.80 mW combinational and 1.33 mW in the macros. Release 1.1: 31.01 mW; 9.06, 15.54,
5.07 and 1.33 mW (``release-1.1.rst``). Only the power check ran: the run is not a sign-off.

Open
----

- No whole sign-off run on this layout: the sign-off timer's slack, clock, electrical and function checks,
  and equivalence, are not run.
- The free registers' subtree spreads by 0.125 ns routed at the slow corner, twice release 1.1's 0.063 ns
  at its tree (release 1.1's routed figure for it is not in its report). Not studied.
- The routed subtree means spread over 0.12 ns at the slow corner: the pads add about 0.1 ns each, and
  placement legalisation and the stage's repair after the balance move the latencies by up to 0.05 ns.
- The routed leads of ``u_zmem0..2`` and ``u_vmem`` (0.91 to 0.95 ns slow, 0.37 to 0.39 ns fast) are 0.03 to
  0.06 ns below release 1.1's; hold into ``u_vmem`` is +0.035 ns at the fast corner.
- The specification's sections on clock gates and the clock tree (``doc/spec.rst``, Modes, scan and clock
  gates; Clock tree) still describe release 1.1's gates and tree.
- 1,033 clock buffers against 912: the 45 new gates each need a subtree and a pad chain to the common
  latency; the clock network's power fell all the same (6.06 against 9.06 mW).
