Release 1.1
===========

Release 1.1 is commit 847733c, tagged ``v1.1``: the load-update area recovery (specification,
Load-update pipeline; design review, Review of the release 1.1 change). Everything below was run in a
clean clone of that commit with an empty build folder (``build`` a new link to an empty folder) and an
empty ``HOME``, at 8 threads:

1. ``make signoff``: synthesis, floorplan, grid, scan, placement, clock tree, routing, GDS and the hand-off
   views (``make finish``), the whole sign-off run ``signoff run signoff/zbs.toml``, then
   ``make check-fourstate check-macro-reset scan-sim handoff``; 629 s, exit 0.
2. ``signoff run signoff/zbs.toml --release --out build/signoff/zbs-release``: the release bars, with
   nothing open; 503 s, exit 0.
3. ``signoff run signoff/zbs_fulldeck.toml --only drc --out build/signoff/zbs-fulldeck``: the kit's whole
   DRC deck with its extra rules, density rules left out; started when ``make signoff`` had written the
   GDS, beside the rest of its run and the release run; 1,026 s, exit 0.

The layout is the one of ``signoff-5.rst``: the final DEF and GDS of the release build have the same
SHA-256 as those of ``make finish`` at d6712b0 (``final.gds`` 81a578496b02..., ``final.def``
636289bf5353...). The commits between d6712b0 and 847733c change run records, the README, the
specification's and the integration notes' figures, and no file that the flow reads.

Release 1.0 (commit f2fb140) stays buildable from its commit; its power parts below come from a rebuild of
f2fb140 (``make finish THREADS=8`` and ``signoff run signoff/zbs.toml --only power``), whose total,
30.836 mW, is the recorded one.

Verdicts
--------

The whole sign-off run in ``make signoff``::

   PASS  faults       3 of 3 items passed, 15 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zbs: 31 passed; not applicable: frozen, rebuilt, levels

The release run::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zbs: 31 passed; not applicable: frozen, rebuilt, levels

(``report.json``: verdict PASS, release true, nothing left out.) The run of the whole DRC deck::

   PASS  drc          3 of 3 items passed, 1023 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL zbs (not signed off): 1 passed; not run: lock, design, ... (the --only run's verdict)

   deck: ran 862 KLayout rules (report.json: drc_violations 0); gds/wires and gds/cells: 0 differences

The project's own checks in ``make signoff``::

   fourstate: pass, outputs known in 400 clk and 250 hclk cycles after reset
   macro-reset: pass, 1968 memory input pins of 7 memories, 306 registers on the compute reset and ungated clk
   chain 0 on clk: 579 flip-flops, 257 bits checked, 0 wrong
   ...
   chain 6 on clk: 578 flip-flops, 258 bits checked, 0 wrong
   chain 7 on hclk: 116 flip-flops, 720 bits checked, 0 wrong
   scan shift: PASS, 8 chains

The hand-off set in ``build/zbs/handoff/`` (SHA-256, first 16 digits): ``zbs.gds`` 81a578496b02bbfa,
``zbs.lef`` fefe4df2054e0964, ``zbs.v`` 33ab86b54b1aa91e, ``zbs.pins`` dd9eca6bb88513d7 (the same as
release 1.0's), ``zbs_slow.lib`` 037a58d35eca4ba0, ``zbs_typ.lib`` b04625fc206d8bd9, ``zbs_fast.lib``
7f2f67a258f4e8a8, ``zbs_func.sdc`` ce696c8209eb48a6, ``zbs_shift.sdc`` ccd21ca15fba7e8e, the SPEF of the
three corners, ``zbs_acc_loop.txt`` f20f7e17a943ac87 and ``zbs_sustained.txt``, which names commit
847733c and a clean tree::

   bench_cycles_per_iteration 825
   bench_load_update_cycles 14
   bench_step_cycles 5128

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (f2fb140)
     - release 1.1 (847733c)
   * - ``u_load`` synthesised cells, of these flip-flops (target of 1.1: at most 7,500 cells)
     - 13,086, 1,290
     - 7,368, 593
   * - block synthesised cells; placed cells, cell area
     - 40,635; 52,005, 763,884 um2
     - 35,067; 44,813, 659,665 um2
   * - power, workload run, typical corner: total; clock network, sequential, combinational, macros
     - 30.84 mW; 9.01, 15.81, 4.68, 1.33 mW
     - 31.01 mW; 9.06, 15.54, 5.07, 1.33 mW
   * - worst setup slack, slow: block; ``clk``; ``acc_loop``; ``hclk``; load-update unit
     - +0.765; +1.375; +1.742; +4.866; +1.768 ns
     - +0.754; +1.337; +1.697; +4.825; +1.608 ns
   * - worst hold slack, fast; ``acc_loop`` hold, fast
     - +0.107; +0.136 ns
     - +0.098; +0.118 ns
   * - iteration, load update (lane 0), step
     - 825, 14, 5,128 cycles
     - 825, 14, 5,128 cycles
   * - utilisation of the frozen core: netlist at the floorplan; routed, macros included
     - 54.10 %; 58.3 %
     - 50.46 %; 54.2 %
   * - coverage; mutants, all and control
     - 100 %, 100 %; 29 of 30, 17 of 20
     - 100 %, 100 %; 28 of 30, 15 of 20
   * - faults of the project
     - none listed
     - 3 of 3 caught by the bench

The cell counts are those of ``runs/cells.rst`` (generated by ``make cell-table``) at each release; the
slacks are the sign-off timer's (signoff-4 and signoff-5, equal to the release runs' figures within the
record check's 2 %). The outline that 54 % would give this netlist at 1.6:1, for a later derivative: a core
of 320 rows x 4,025 sites (1932.00 x 1209.60 um) and a die of 1947.36 x 1224.72 um (2,384,971 um2).

Release 1.0 against release 1.1, by layout
------------------------------------------

This table and the paragraphs under it stood in the README until release 1.3; their figures are
unchanged. The columns are release 1.0's layout (signoff-4) and release 1.1's (signoff-5).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (f2fb140; layout of signoff-4)
     - release 1.1 (847733c; layout of signoff-5)
   * - ``u_load`` synthesised cells, of these flip-flops
     - 13,086, 1,290
     - 7,368, 593
   * - ``u_load`` synthesised area
     - 177,283 um2
     - 95,782 um2
   * - block synthesised cells
     - 40,635
     - 35,067
   * - block placed cells, cell area
     - 52,005, 763,884 um2
     - 44,813, 659,665 um2
   * - utilisation of the frozen core at the floorplan; placed, macros included
     - 54.10 %; 58.3 %
     - 50.46 %; 54.2 %
   * - power, workload run, typical corner: total
     - 30.84 mW
     - 31.01 mW
   * - of which clock network, sequential, combinational, macros
     - 9.01, 15.81, 4.68, 1.33 mW
     - 9.06, 15.54, 5.07, 1.33 mW
   * - worst setup slack, slow: block, ``clk`` group, ``acc_loop``, ``hclk``
     - +0.765, +1.375, +1.742, +4.866 ns
     - +0.754, +1.337, +1.697, +4.825 ns
   * - worst setup slack, slow, in the load-update unit
     - +1.768 ns (``u_recip.refined[27]``)
     - +1.608 ns (``u_recip.magnitude[31]``)
   * - worst hold slack, fast; ``acc_loop`` hold, fast
     - +0.107 ns; +0.136 ns
     - +0.098 ns; +0.118 ns
   * - wire length
     - 3,030,900 um
     - 2,805,000 um

Release 1.0's power parts come from ``signoff run signoff/zbs.toml --only power`` on a rebuild of
f2fb140 (total 30.836 mW, as recorded). Power did not fall with the cells: sequential power fell by
0.27 mW, but combinational power rose by 0.39 mW. The unit's datapath clock is open 17 cycles a row
instead of 13 (the requests are three cycles apart), and in those cycles each multiplier forms a
product in every cycle, also in the residues where nothing reads it; this cause is read from the
schedule, not measured per unit.

For a later derivative: at the freeze's rule (54% of the core with the macros, 1.6:1), this netlist
would need a core of 320 rows x 4,025 sites (1932.00 x 1209.60 um) and a die of 1947.36 x 1224.72 um
(2,384,971 um2), from ``build/zbs/reports/floorplan.txt`` of ``make floorplan`` at d6712b0 and in the
release build. That line of the floorplan report applied 1.6:1 to the core; from commit 6684a61 it
applies 1.6:1 to the die (design review, CR-3).

The placed cell count is above the planned 33,000: the kit has no full-adder cell, so each lane takes
about 5,000 cells with three multipliers; release 1.1's layout adds 13,296 cells after synthesis and
takes 3,550 out (clock tree, scan-enable tree, timing, design and hold repair, ties, port buffers), so
that 35,067 synthesised cells become 44,813 placed ones; ``cells.rst`` of d7deb56 (signoff-5) counts
them by unit and by kind. The README gave this paragraph with release 1.2's figures beside it; the
cell table of release 1.2's layout (``cells.rst`` at bae6223) gives 11,873 added and 2,234 taken out.

Changes from release 1.0
------------------------

This list stood in the README until release 1.3. Between 1.0 and 1.1:

- The load-update unit (``zbs_load``, ``zbs_recip``) takes a request every third cycle; lanes 1 and 2
  are presented three and six cycles after lane 0 (17 and 20 cycles to their current writes), lane 0
  keeps its 14.
- Four Booth multipliers (25 x 16, 17 x 17, two 16 x 16) serve product steps of different residues
  modulo 3; slot register sets (three of V and Y, two of S) replace the operand delay lines; each set
  and the datapath have their own clock gate, and the clock tree balances each gate on its own.
- The RTL asserts the entry rule; three sign-off faults (a slot read one request late, two products on
  swapped multiplier phases, a break of the entry rule) each make the locked bench fail.
- The floorplan check holds the frozen die and core and reports the utilisation; the floorplan
  reports the outline that 54% would need for the current netlist.
- The bench and its cases are unchanged (locked).
