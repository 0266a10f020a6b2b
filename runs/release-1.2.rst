Release 1.2
===========

Release 1.2 is commit a9702fd, tagged ``v1.2``: power recovery by register-bank clock gates
(specification, Clock gates; design review, Review of the release 1.2 change). Everything below was
run in a clean clone of that commit, beside the locked limits, with an empty build folder (``build`` a new
link to an empty folder) and an empty ``HOME``, at 8 threads:

1. ``make signoff``: synthesis, floorplan, grid, scan, placement, clock tree, routing, GDS and the
   hand-off views (``make finish``), the whole sign-off run ``signoff run signoff/zbs.toml``, then
   ``make check-fourstate check-macro-reset scan-sim handoff``; 530 s, exit 0.
2. ``signoff run signoff/zbs.toml --release``: the release bars, with nothing open; 387 s, exit 0. It
   was given no ``--out``, so it wrote its report into ``build/signoff/zbs``, over that of step 1,
   whose verdict below is from its log.
3. ``signoff run signoff/zbs_fulldeck.toml --only drc --out build/signoff/zbs-fulldeck``: the kit's
   whole DRC deck with its extra rules, density rules left out; started beside the release run once
   ``make signoff`` had ended; 876 s, exit 0.

The layout is the one of ``signoff-6.rst``: the final DEF and GDS of the release build have the same
SHA-256 as those of ``make finish`` at bae6223 (``final.gds`` c8f48905586d..., ``final.def``
52ad8400b533...). The commits between bae6223 and a9702fd change run records, the README, the
specification's and the integration notes' text and figures, and no file that the flow reads.

A first clean clone of commit 62c5eab, made where the locked limits could not be found, gave the same GDS; there the sign-off command found no locked limits to compare
(``N/A lock``), so that run is not the release run. Its run of the whole DRC deck on the same GDS
(c8f48905586d...) passed: 862 rules, no marker, 860 s.

Releases 1.0 (commit f2fb140) and 1.1 (commit 847733c) stay buildable from their commits; no file of
theirs changed.

Verdicts
--------

The whole sign-off run in ``make signoff``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 21 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zbs: 31 passed; not applicable: frozen, rebuilt, levels

The goals include ``power_mw`` 19.721 (at most 24.8). The release run::

   PASS  lock         3 of 3 items passed, 0 s
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 19 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zbs: 31 passed; not applicable: frozen, rebuilt, levels

(``report.json``: verdict PASS, release true.)

The run of the whole DRC deck::

   PASS  drc          3 of 3 items passed, 875 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL zbs (not signed off): 1 passed; not run: lock, design, ... (the --only run's verdict)

   deck: ran 862 KLayout rules (report.json: drc_violations 0); gds/wires and gds/cells: 0 differences

The project's own checks in ``make signoff``::

   fourstate: pass, outputs known in 400 clk and 250 hclk cycles after reset
   macro-reset: pass, 1968 memory input pins of 7 memories, 306 registers on the compute reset and ungated clk
   scan-enable: PASS, 57 clock gates on the tree of scan_en
   chain 0 on clk: 579 flip-flops, 257 bits checked, 0 wrong
   ...
   chain 6 on clk: 578 flip-flops, 258 bits checked, 0 wrong
   chain 7 on hclk: 116 flip-flops, 720 bits checked, 0 wrong
   scan shift: PASS, 8 chains

The hand-off set in ``build/zbs/handoff/`` (SHA-256, first 16 digits): ``zbs.gds`` c8f48905586df59b,
``zbs.lef`` 4c13b129a437c8f1, ``zbs.v`` f2260c3e4621e429, ``zbs.pins`` dd9eca6bb88513d7 (the same as
releases 1.0's and 1.1's), ``zbs_slow.lib`` bf231f4a3daed861, ``zbs_typ.lib`` 48aeb2d16bc517c8,
``zbs_fast.lib`` cb1503c6217de533, ``zbs_func.sdc`` ba1fa0eb9f310c39, ``zbs_shift.sdc``
66e2474f1ecf80f0, the SPEF of the three corners, ``zbs_acc_loop.txt`` ee65f52b86ab3728 and
``zbs_sustained.txt``, which names commit a9702fd and a clean tree::

   bench_cycles_per_iteration 825
   bench_load_update_cycles 14
   bench_step_cycles 5128

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (847733c)
     - release 1.2 (a9702fd)
   * - power, workload run, typical corner (goal of 1.2: at most 24.8 mW)
     - 31.01 mW
     - 19.72 mW
   * - of which flip-flops, clock network, clock gates, other logic, macros (``make power-table``)
     - 15.54, 9.04, 0.02, 5.07, 1.33 mW
     - 7.65, 5.92, 0.13, 4.70, 1.33 mW
   * - clock gates; clock buffers and inverters
     - 9; 914
     - 57; 1,005
   * - worst setup slack, func slow / typical / fast
     - +0.754 / +1.327 / +1.650 ns
     - +0.457 / +1.149 / +1.532 ns
   * - ``clk``, ``acc_loop``, ``hclk`` groups, setup slow
     - +1.337, +1.697, +4.825 ns
     - +1.377, +1.648, +4.015 ns
   * - worst hold slack, func fast; ``acc_loop`` hold fast
     - +0.098 ns; +0.118 ns
     - +0.090 ns; +0.121 ns
   * - synthesised cells; placed cells; cell area
     - 35,067; 44,813; 659,665 um2
     - 30,981; 40,620; 629,062 um2
   * - wire length
     - 2,805,000 um
     - 2,583,595 um
   * - static drop VDD, VSS
     - 0.076 %, 0.093 %
     - 0.069 %, 0.085 %
   * - coverage lines, branches; mutants all, control
     - 100 %, 100 %; 28 of 30, 15 of 20
     - 100 %, 100 %; 29 of 30, 17 of 20
   * - faults caught by the locked bench
     - 3 of 3
     - 4 of 4
   * - iteration, load update, step (bench workload run)
     - 825, 14, 5,128 cycles
     - 825, 14, 5,128 cycles

The power by part and by unit, before and after, is in ``power-1.2.rst``; the clock tree in
``clock-tree-1.2.rst`` and ``signoff-6.rst``.

Release 1.1 against release 1.2, by layout
-------------------------------------------

This table and the paragraphs under it stood in the README until release 1.3; their figures are
unchanged. The columns are release 1.1's layout (signoff-5) and release 1.2's (signoff-6).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (847733c; layout of signoff-5)
     - release 1.2 (layout of signoff-6, bae6223)
   * - power, workload run, typical corner
     - 31.01 mW
     - 19.72 mW
   * - of which flip-flops, clock network, clock gates, other logic, macros
     - 15.54, 9.04, 0.02, 5.07, 1.33 mW
     - 7.65, 5.92, 0.13, 4.70, 1.33 mW
   * - clock gates; clock buffers and inverters
     - 9; 914
     - 57; 1,005
   * - ``u_seq``, ``u_bcast``, ``u_vo_out``, ``u_regs``, ``u_sp_in``, ``u_cdc_hs``
     - 6.50, 1.51, 1.32, 0.84, 0.83, 0.70 mW
     - 2.68, 0.59, 0.38, 0.36, 0.53, 0.12 mW
   * - block synthesised cells; placed cells, cell area
     - 35,067; 44,813, 659,665 um2
     - 30,981; 40,620, 629,062 um2
   * - worst setup slack, slow: block, ``clk`` group, ``acc_loop``, ``hclk``
     - +0.754, +1.337, +1.697, +4.825 ns
     - +0.457, +1.377, +1.648, +4.015 ns
   * - worst hold slack, fast; ``acc_loop`` hold, fast
     - +0.098 ns; +0.118 ns
     - +0.090 ns; +0.121 ns
   * - lead of each memory's clock over its capture registers, routed, slow
     - 0.97 to 1.05 ns
     - 0.93 to 1.03 ns
   * - wire length
     - 2,805,000 um
     - 2,583,595 um
   * - static drop VDD, VSS
     - 0.076 %, 0.093 %
     - 0.069 %, 0.085 %

The power by part and by unit comes from ``make power-table`` on each run's power check
(``power-1.1.rst`` and ``power-1.2-signoff-6.rst``; ``power-1.2.rst`` sets them side by side). The
clock-network count of release 1.1 is the one that the table traces in the netlist (914; the sign-off
power check's own count was 912). The worst setup path is the fabric reset's into its ``clk``
synchroniser, whose input budget is counted from ``hclk``'s arrival, which rose from 0.97 to about
1.15 ns once the ``hclk`` gates' subtrees were balanced with the free registers.

For a later derivative: at the freeze's rule (54% of the core with the macros, 1.6:1), release 1.2's
netlist would need a core of 315 rows x 3,970 sites (1905.60 x 1190.70 um) and a die of 1920.96 x
1205.82 um (2,316,332 um2), from ``build/zbs/reports/floorplan.txt`` of ``make finish`` at bae6223.
That line of the floorplan report applied 1.6:1 to the core, which leaves the die at 1.593:1; from
commit 6684a61 it applies 1.6:1 to the die and gives 314 rows of 3,975 sites in a die of 1923.36 x
1202.04 um (2,311,956 um2), the outline of release 1.3's level ``zbs_compact`` (design review, CR-3;
specification, Derivative zbs_compact).

Changes from release 1.1
------------------------

This list stood in the README until release 1.3. Between 1.1 and 1.2:

- 48 new clock gates (57 in all; specification, Clock gates), chosen from each load enable's measured
  duty over the workload run (``enable-duty-1.1.rst``): the sequencer's operand sets, results
  register, counters and step copies, the seven memories' capture registers (on their read flags),
  the broadcast registers, the output queue's entries, set-point entry 1 and the pending bits, the
  register file's read data, TOL, status and iteration counter, the handshake's data registers on
  both clocks, the AHB front end's address phase, row finalise, checksum and convergence. Each gate's
  enable is the bank's load condition in the same cycle, with the bank's reset where it has one; the
  registers that drive memory pins, the synchronisers, the state registers and the banks loaded in
  nearly every cycle stay on ungated clocks.
- The load-update unit's M2 and M3 hold their operands in cycles with no step of theirs
  (``load-operand-hold.rst``).
- The clock tree gives each unit's gates a small tree of gate buffers (at most 8 gates a buffer),
  hangs each capture gate in its memory's group with the memory's lead kept, balances every gate's
  subtree on its own, on global routes (``clock-tree-1.2.rst``).
- The faults: the entry-rule fault derived again on the new sequencer, and a new fault, a gate whose
  enable misses one of its bank's load conditions. The scan shift simulation checks every gate's test
  enable and is seen to fail on a gate whose test enable is held low (``scan-gate-check.rst``).
- Measurement scripts: the power of a sign-off run by part and unit (``make power-table``), each load
  enable's duty (``make enable-duty``), the gating estimate (``make gating-estimate``).
- The bench and its cases are unchanged (locked).

Floorplan
---------

The die, the core, the seven macros' columns, orientations and pin edges, the pins and the grid's rule
are those of release 1.1, and ``make check-floorplan`` holds die and core to the frozen figures. The
floorplan script splits the height above ``u_vmem`` between the load channel and the band under the
north pins by the areas of the units planned for each, so with release 1.2's smaller netlist ``u_lmem``
stands one cell row (7.56 um) higher than in release 1.1 (y 1062.18 to 1180.96 um against 1054.62 to
1173.40 um; the band under the north pins 74.0 um against 81.6 um). The floorplan check does not hold
the macros' rows, and no check compares them with release 1.1's.
