Release 1.3: the derivative zbs_compact beside the unchanged zbs
=================================================================

Release 1.3 adds the level ``zbs_compact``: release 1.2's RTL and netlist in the outline that the freeze's rule
gives for that netlist, 1923.36 x 1202.04 um (2,311,956 um2; specification, Derivative zbs_compact). The level
``zbs`` stays as released in 1.2. The release is commit e6e927d (tag ``v1.3``), the commit that adds this record; its flow, RTL,
constraints, settings and sign-off configuration are those of commit db49c11, on which the release run below was
made (the commits between change documents and run records only, and add ``scripts/compare_levels.py``, which
writes the table of this record and is read by no stage of the flow).

What changed from release 1.2 (commits 6684a61 to db49c11):

- each level's settings file, ``flow/levels/zbs.tcl`` and ``flow/levels/zbs_compact.tcl`` (outline in rows and
  sites, macro positions as fixed figures, pin layers, regions, global-route capacities, placement density,
  utilisation bounds), read by that level's stages alone; ``make LEVEL=zbs_compact`` builds into
  ``build/zbs_compact/``;
- the floorplan report's outline for the netlist by the freeze's rule applied to the die (design review, CR-3);
- the floorplan check holds each level's die, core, macro positions and orientations, pin edges and layers;
- sign-off by level: ``signoff/common.toml``, ``signoff/zbs.common.toml``, ``signoff/zbs_compact.common.toml``,
  ``signoff/zbs_compact.toml`` (the locked ``signoff/zbs_compact.limits.toml`` and release 1.2's power goal) and
  ``signoff/zbs_compact_fulldeck.toml``; ``make signoff`` signs off both levels;
- the hand-off views of a level carry its cell name (``scripts/handoff_names.py``, ``make check-handoff``;
  runs/handoff-names.rst);
- CI checks the digest of ``zbs``'s placed DEF against release 1.2's (``make check-place-digest``,
  ``tests/digests/zbs_place_def.sha256`` from ``scripts/record_place_digest.sh a9702fd``; runs/place-digest-check.rst)
  and runs the derivative through placement, its floorplan check and its early sign-off; ``make signoff`` checks
  ``zbs``'s final GDS against release 1.2's (``make check-gds-digest``);
- the derivative's floorplan, chosen at placement and global route among seven (runs/compact-floorplan.rst).

The RTL, the bench, the constraints and the limits of ``zbs`` did not change.

The release run
---------------

A clean clone of commit db49c11, beside the locked limits that ``signoff lock`` compares, with
``build/`` a link to an empty folder and ``HOME`` an empty temporary folder, 8 threads
(``THREADS=8``), one command after the other:

1. ``make signoff`` (18:05 to 18:28 UTC, 22 min 23 s): for each level the whole flow from synthesis, then
   ``signoff run signoff/LEVEL.toml``, ``make check-fourstate check-macro-reset scan-sim handoff check-handoff`` and,
   for ``zbs``, ``make check-gds-digest``; exit 0.
2. ``signoff run signoff/zbs.toml --release --out build/signoff/zbs-release``: ``SIGNOFF PASS zbs: 31 passed``, release (``report.json``: verdict PASS, release true), 8 min 58 s.
3. ``signoff run signoff/zbs_compact.toml --release --out build/signoff/zbs_compact-release``: ``SIGNOFF PASS zbs_compact: 31 passed``, release (verdict PASS, release true), 9 min 6 s.
4. beside 2 and 3, ``signoff run signoff/zbs_compact_fulldeck.toml --only drc --out
   build/signoff/zbs_compact-fulldeck`` (the kit's whole DRC deck with its extra rules, density aside):
   ``PASS drc 3 of 3 items passed``: the GDS is the database's (no shape missing, no cell
   different) and the deck ran 862 KLayout rules with no marker, 18 min 16 s; its verdict is SIGNOFF PARTIAL, as
   for any ``--only`` run.

Then in the same checkout, for this record: ``make LEVEL=L check-floorplan``, ``make LEVEL=L area-report
AREA_STAGE=place`` and ``AREA_STAGE=final``, ``make LEVEL=L power-table POWER_COMMIT=db49c11
POWER_TABLE=runs/power-1.3-L.rst`` for both levels (runs/power-1.3-zbs.rst and runs/power-1.3-zbs_compact.rst,
generated), and ``scripts/compare_levels.py`` (the table below, ``runs/levels-1.3.rst``, generated; the script
was committed after db49c11 and run from the later checkout on this one's files). The script stops on any figure
that it cannot find: given the whole-deck run's folder (verdict PARTIAL) as a whole run, it stopped with
"report.json has the verdict PARTIAL, not PASS", and given a missing power table, with "missing runs/nothing.rst".

Lines of ``make signoff``::

   SIGNOFF PASS zbs: 31 passed; not applicable: frozen, rebuilt, levels
   fourstate: pass, outputs known in 400 clk and 250 hclk cycles after reset
   macro-reset: pass, 1968 memory input pins of 7 memories, 306 registers on the compute reset and ungated clk
   scan-enable: PASS, 57 clock gates on the tree of scan_en
   scan shift: PASS, 8 chains
   bench_cycles_per_iteration 825 / bench_load_update_cycles 14 / bench_step_cycles 5128
   PASS zbs.gds top cell: one top cell, zbs_top, among 344 cells
   check-handoff: PASS
   gds-digest: PASS, build/zbs/final.gds sha256 c8f48905586df59bfe834e9c0e7f96f3b46a3f3a1b465e79a4b0104a150e06f5
               equals the recorded c8f48905586df59bfe834e9c0e7f96f3b46a3f3a1b465e79a4b0104a150e06f5
   SIGNOFF PASS zbs_compact: 31 passed; not applicable: frozen, rebuilt, levels
   fourstate: pass, outputs known in 400 clk and 250 hclk cycles after reset
   macro-reset: pass, 1968 memory input pins of 7 memories, 306 registers on the compute reset and ungated clk
   scan-enable: PASS, 57 clock gates on the tree of scan_en
   scan shift: PASS, 8 chains
   bench_cycles_per_iteration 825 / bench_load_update_cycles 14 / bench_step_cycles 5128
   PASS zbs_compact.gds top cell: one top cell, zbs_compact, among 347 cells
   PASS zbs_compact.gds geometry: equal to build/zbs_compact/final.gds with the top cell mapped back to zbs_top
        (LayoutDiff: database unit, 33 layers, 347 cells, their instances and 454145 shapes)
   check-handoff: PASS

Both whole runs passed every check, the lock (the project's copies equal the locked files; ``tb/`` and
``tests/cases/`` unchanged), the goals (``zbs_compact``: die 2,311,956 um2 within 2,311,900 to 2,312,000, power
19.986 mW at most 24.8, the bench's three figures) and the record (each level's figures within 2 % of its rows in
``runs/signoff.csv``: ``zbs`` against signoff-6's, ``zbs_compact`` against those of its first whole run with
``--record`` at commit 52d752e, on the same layout).

The frozen level
----------------

``zbs`` rebuilt byte for byte: ``place.def`` dd8747875a7d... (the digest of ``tests/digests/zbs_place_def.sha256``),
``final.gds`` c8f48905586d... (release 1.2's). Its hand-off views equal release 1.2's file by file (``cmp``
against the hand-off set of release 1.2's release run), but for ``zbs_sustained.txt``, whose commit line names the
commit that made it. Its floorplan report equals release 1.2's but for the corrected line of the outline for this
netlist (CR-3). The kit's whole DRC deck was not run on ``zbs`` again: its GDS is the one that passed it in
release 1.2 (862 rules, no marker; runs/release-1.2.rst).

The derivative
--------------

``build/zbs_compact``: ``synth.v`` equal to ``build/zbs/synth.v``; ``place.def`` 9cc8f0d9ac7e..., ``final.def``
14b4c781afa4..., ``final.gds`` 6bf170b4510d..., each equal to the build of commit 52d752e that the first whole run
judged. The hand-off views, read for their cell name:

=============================  ==========================================
view                           cell name as it stands
=============================  ==========================================
``zbs_compact.gds``            top cell ``zbs_compact`` (sha256 4cac5ea42d0ccb4e...)
``zbs_compact.lef``            ``MACRO zbs_compact``
``zbs_compact.v``              ``module zbs_compact``
``zbs_compact_*.lib``          ``cell ("zbs_compact")``, slow, typical and fast
``zbs_compact_*.spef``         ``*DESIGN "zbs_compact"``, slow, typical and fast
``zbs_compact_func.sdc``,      ``current_design zbs_compact``
``zbs_compact_shift.sdc``
``zbs_compact.pins``           first line ``# cell zbs_compact``
``zbs_compact_acc_loop.txt``   first line ``cell zbs_compact``
=============================  ==========================================

Frozen level against derivative
-------------------------------

From the two whole sign-off runs of ``make signoff`` above (``build/signoff/zbs``, ``build/signoff/zbs_compact``)
and the builds they judged. Slack is the sign-off timer's, mode ``func``: the first path of each path group in its
reports (``timing/func/CORNER/setup.rpt`` and ``hold.rpt``); the clock-gating checks are the worst of every
clock-gate endpoint in its full endpoint list (``sta.tsv``); insertion delays are the clock arrivals at every
register clock pin in that list. Utilisation counts cells and macros over the core: at the floorplan from the
floorplan report, placed from the floorplan check, routed from the sign-off placement check's cell area. The spine
is the area between the macro columns over the core's height (``scripts/area_report.tcl``).

.. include:: levels-1.3.rst

Reading the table:

- The derivative's die is 9.3 % smaller and meets its goal; its core is filled to 58.88 % routed (zbs 52.95 %).
- The spine did not overflow: at 31.6 % placed (zbs 31.3 %) and 34.4 % routed (33.8 %) its density stayed near the
  frozen level's, since its cells fell from 162,305 to 119,339 um2 placed (runs/compact-floorplan.rst).
- Timing: every group has positive slack at every corner at both levels. The worst setup path is the same at both
  (``hresetn`` into its ``clk`` synchroniser, the ``path delay`` group), 0.141 ns better in the derivative; the
  ``clk`` group is 0.135 ns worse at the slow corner (+1.242 ns), its worst path from ``vo_ready`` into the
  sequencer's ``u_seq.phase[2]`` (zbs: from ``vo_ready`` into the status bank's gate enable, +1.377 ns; that gate is
  the derivative's worst clock-gating setup check, +1.384 ns); hold at the fast corner is 0.013 ns lower (+0.077 ns).
- The plan expected a few percent less wire and a little less clock power. The derivative's wire is 2.6 % longer
  (2,651,021 um against 2,583,595 um), its clock network has 1,204 cells against 1,005 and draws 0.226 mW more, and
  ``clk`` reaches its registers about 0.32 ns later at the slow corner; power is 0.27 mW higher in all (19.99 mW,
  within the goal of 24.8). The cause was not looked into further: the placement packs the channels denser (the
  current channel at 45 % against 21 %, after part of the load-update unit moved there), and the tree builder
  balances the same 57 gated subtrees over that placement.
- Static drop, DRC, LVS, antennas and routing are clean at both levels.

Releases 1.0, 1.1 and 1.2
-------------------------

Each was cloned at its commit into a folder of its own with an empty build folder and ``HOME`` and built through
placement (``make place THREADS=8``), after the release run above:

- release 1.0, f2fb140: exit 0, 79 s; ``build/zbs/place.def`` sha256 a932a109181a..., equal to the placed DEF of
  release 1.0's release run (runs/release-1.0.rst);
- release 1.1, 847733c: exit 0, 43 s; ``build/zbs/place.def`` sha256 b0adaa24aead..., equal to the placed DEF of
  release 1.1's release run (runs/release-1.1.rst);
- release 1.2, a9702fd: its placed DEF is the digest that CI checks (dd8747875a7d..., from
  ``scripts/record_place_digest.sh a9702fd``), and this release's ``zbs`` rebuilds its GDS.

Their later stages were not run again here.
