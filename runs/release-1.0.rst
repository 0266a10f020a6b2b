Release 1.0
===========

Release 1.0 is commit f2fb140, tagged ``v1.0``. Everything below was run in a clean clone of that commit
with an empty build folder (``build`` a new link to an empty folder) and an empty ``HOME``, at 8 threads:

1. ``make signoff``: synthesis, floorplan, grid, scan, placement, clock tree, routing, GDS and the hand-off
   views (``make finish``), the whole sign-off run ``signoff run signoff/zbs.toml``, then
   ``make check-fourstate check-macro-reset scan-sim handoff``; 11 min 47 s, exit 0.
2. ``signoff run signoff/zbs.toml --release --out build/signoff/zbs-release``: the release bars, with
   nothing open; 7 min 59 s, exit 0.
3. ``signoff run signoff/zbs_fulldeck.toml --only drc --out build/signoff/zbs-fulldeck``: the kit's whole
   DRC deck with its extra rules, density rules left out; 16 min 35 s, exit 0.

The layout is the one of ``signoff-4.rst``: the final DEF and GDS of the release build have the same
SHA-256 as those of ``make finish`` at 1b5a202 (``final.gds`` c998dbe68b26...,
``final.def`` 83a7eeefd314...). The commits between 1b5a202 and f2fb140 change documents, run records,
a comment in ``flow/pdn.tcl``, the ``doc-picture`` target and the tool notes.

Verdicts
--------

The whole sign-off run in ``make signoff``::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zbs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zbs: 30 passed; not applicable: frozen, rebuilt, levels, faults

(``report.json``: verdict PASS, release true, nothing left out.) The run of the whole DRC deck::

   PASS  drc          3 of 3 items passed, 994 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL zbs (not signed off): 1 passed; not run: lock, design, ... (the --only run's verdict)

   deck: ran 862 KLayout rules (report.json: drc_violations 0); gds/wires and gds/cells: 0 differences

The project's own checks in ``make signoff``::

   fourstate: pass, outputs known in 400 clk and 250 hclk cycles after reset
   macro-reset: pass, 1968 memory input pins of 7 memories, 306 registers on the compute reset and ungated clk
   chain 0 on clk: 678 flip-flops, 257 bits checked, 0 wrong
   ...
   chain 7 on hclk: 116 flip-flops, 819 bits checked, 0 wrong
   scan shift: PASS, 8 chains

The hand-off set in ``build/zbs/handoff/`` (SHA-256, first 16 digits): ``zbs.gds`` c998dbe68b26a358,
``zbs.lef`` 4f7e2293f9246f42, ``zbs.v`` 9a53770a4bc21a1a, ``zbs.pins`` dd9eca6bb88513d7, ``zbs_slow.lib``
fc6417e0e6d852b3, ``zbs_typ.lib`` a1d408a82aa59c82, ``zbs_fast.lib`` 1787f9afa8671066, ``zbs_func.sdc``
91a5656ac821b8b5, ``zbs_shift.sdc`` 3970808afcdb329b, the SPEF of the three corners, ``zbs_acc_loop.txt``
f4cc295cdd085bc7 and ``zbs_sustained.txt``, which names commit f2fb140 and a clean tree::

   bench_cycles_per_iteration 825
   bench_load_update_cycles 14
   bench_step_cycles 5128

The loop report (``zbs_acc_loop.txt``, the layout tool's timer with the flow's margins)::

   corner slow: path group acc_loop, worst setup path (max) and worst hold path (min)
                                        0.972   slack (MET)
                                        0.408   slack (MET)
   corner fast: path group acc_loop, worst setup path (max) and worst hold path (min)
                                        4.928   slack (MET)
                                        0.120   slack (MET)

Targets against the release run
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - target
     - limit
     - release run
   * - setup, ``clk`` at 8.333 ns, slow corner
     - slack >= 0
     - +0.765 ns worst (``hresetn`` into its ``clk`` synchroniser); ``clk`` group +1.375 ns
   * - ``acc_loop``, every path into the accumulators
     - positive at both corners, no exception
     - setup +1.742 ns slow, +5.495 ns fast; hold +0.465 ns slow, +0.136 ns fast
   * - hold, fast corner
     - >= 0
     - +0.107 ns
   * - ``hclk`` at 13.333 ns; scan shift at 40 ns
     - slack >= 0
     - +4.866 ns; +21.33 ns
   * - iteration, load update, step at six iterations
     - 900, 22, 6,000 cycles at most
     - 825, 14, 5,128
   * - die area
     - 2,550,000 to 2,550,100 um2
     - 2,550,088 um2 (2019.84 x 1262.52 um)
   * - placed cells
     - about 33,000 planned, 66,000 ceiling
     - 52,005 (40,635 synthesised)
   * - static drop
     - 2 % per rail
     - 0.074 % VDD, 0.084 % VSS
   * - DRC (main deck; whole deck), LVS, antennas, routing
     - clean
     - clean; 862 rules of the whole deck, no marker
   * - coverage; mutants
     - 90 % lines and branches; 85 % and 70 %
     - 100 %, 100 %; 29 of 30, 17 of 20
   * - power, workload run, typical corner
     - recorded
     - 30.84 mW

Open at this release
--------------------

- The kit's density rules were not run: the block has no fill, which the chip adds
  (``doc/integration.rst`` gives what the rules ask).
- DRC and LVS treat the SRAM macros as black boxes (the kit's layouts).
- The static drop assumes that the chip feeds every TopMetal1 strap.
- Four mutants survive, each read against the RTL and found unreachable by a legal input.
- 208 of 16,655 compare points of the ``rtl`` check rest on random cycles rather than a proof.
- The layout tool's own timing with its margins reads -0.005 ns at the slow corner in the ``clk`` group,
  where the sign-off timer gives +1.375 ns; no ECO was run.

Run table row
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 11 11 10 7 11 10 13 13

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - release run: ``make signoff``, ``signoff run --release`` and the whole DRC deck in a clean
       checkout
     - f2fb140 (``v1.0``)
     - SIGNOFF PASS, release
     - +0.765 ns
     - 0.00 ns
     - +0.107 ns fast
     - 0
     - 0 (the kit's whole deck); LVS clean
     - 2019.84 × 1262.52 um, 52,005 cells, 58.3%
