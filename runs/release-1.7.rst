Release 1.7: functional ECO eco2
================================

Release 1.7 corrects the design faults IF-1 and IF-2 by the functional ECO eco2 on release 1.5's layouts
``zbs_eco1`` and ``zbs_compact_eco1`` and on release 1.6's speed grade ``zbs_150`` (doc/spec.rst, Functional
ECO eco2; runs/eco2.rst). The configurations ``zbs_eco2``, ``zbs_compact_eco2`` and ``zbs_150_eco2`` are signed
off; the eco1 configurations and ``zbs_150`` carry IF-1 and IF-2 and are no longer run by ``make signoff``.

What changed from release 1.6 (commits 61307e0 to d9614d2):

- the locked limits of the three eco2 configurations; ``eco/eco2.patch`` (RTL of IF-1 and IF-2, the bench's
  new tasks and monitor rules, the mended ``ahb`` run), applied after ``eco/eco1.patch``;
- the ECO flow for stacked ECOs (``ECO=eco2`` at all three levels, the grade's ECO synthesis at its own
  constraints), ``flow/functional_eco.tcl`` in place of ``flow/eco1.tcl``, the netlist step's corrections, its
  strict copy of a named endpoint and the ECO script's buffers of long new nets;
- ``signoff/zbs_eco2.toml``, ``zbs_compact_eco2.toml``, ``zbs_150_eco2.toml`` with their design files, the
  grade's shared modes file, the faults through both patches and the coverage exclusion; the digests of the
  three further starts; ``make signoff`` and CI for eco2;
- ``scripts/enable_duty.py`` and its two records; the summaries at the head of ``constraints/zbs_150_func.sdc``
  and ``flow/levels/zbs_150.tcl`` dropped (the grade's GDS is unchanged);
- documents: doc/interface.rst, doc/spec.rst, doc/integration.rst, doc/design_review.rst, README.

The release run
---------------

A clean clone of commit d9614d2, beside the locked limits that ``signoff lock`` compares (LOCK PASS; copying
them in changed nothing), with ``build/`` a link to an empty folder, ``HOME`` an empty folder and 8 threads.
The commits after d9614d2 change documents and records only.

1. ``make signoff`` (45 min 26 s, exit 0): the five released layouts from synthesis to GDS, each checked
   against its release's digest; eco2 on each start, its final layout and views, its whole sign-off run, its
   own checks and, for the grade, ``make check-footprint``.
2. ``make LEVEL=zbs_150 ECO=eco2 check-footprint-probe``: the footprint check fails on the copy with one pin
   moved, and on that pin alone. ``make eco-fanout-probe``: the netlist step's fanout check fails the bad pair,
   passes the good one and passes the bad one with its buffers.
3. ``signoff run signoff/NAME.toml --release --out build/signoff/NAME-release2`` for ``zbs_eco2``,
   ``zbs_compact_eco2`` and ``zbs_150_eco2``, side by side: each SIGNOFF PASS, 32 passed, with the release bars
   (911 s, 890 s and 882 s).
4. ``signoff run signoff/NAME.toml --record`` for the three, each in a run of its own, since the sign-off
   refuses ``--record`` beside ``--release``: each SIGNOFF PASS, 31 passed, record not applicable (901 s, 859 s
   and 806 s). ``runs/signoff.csv`` was unchanged after the three runs.

Lines of ``make signoff``::

   gds-digest: PASS, build/zbs/final.gds sha256 c8f48905586d... equals the recorded ...
   gds-digest: PASS, build/zbs_compact/final.gds sha256 6bf170b4510d... equals the recorded ...
   gds-digest: PASS, build/zbs_eco1/final.gds sha256 d8b45308c337... equals the recorded ...
   gds-digest: PASS, build/zbs_compact_eco1/final.gds sha256 b2c7029da827... equals the recorded ...
   gds-digest: PASS, build/zbs_150/final.gds sha256 0aa05146e0b1... equals the recorded ...
   PASS  frozen       7 of 7 items passed, 175 s
   PASS  coverage     4 of 4 items passed, 192 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 64 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zbs_eco2: 32 passed; not applicable: rebuilt, levels
   fourstate: pass, outputs known in 400 clk and 250 hclk cycles after reset
   macro-reset: pass, 1968 memory input pins of 7 memories, 306 registers on the compute reset and ungated clk
   scan-enable: PASS, 57 clock gates on the tree of scan_en
   scan shift: PASS, 8 chains
   bench_cycles_per_iteration 825 / bench_load_update_cycles 14 / bench_step_cycles 5128
   check-handoff: PASS
   SIGNOFF PASS zbs_compact_eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS zbs_150_eco2: 32 passed; not applicable: rebuilt, levels
   footprint: PASS, build/zbs_150_eco2/handoff/zbs_150.lef against build/zbs/handoff/zbs.lef

The own checks passed in the same words on all three eco2 layouts, and the hand-off views carry the cell names
``zbs_top``, ``zbs_compact`` and ``zbs_150``. Coverage is 100 % of 1011 lines and of 492 branches at each
(with signoff/eco2.coverage.toml); 29 of 30 mutants and 17 of 20 in the control logic are caught. The three
eco2 GDS files are those of the record runs of runs/eco2.rst byte for byte (SHA-256 4618d7550a21... for
``zbs_eco2``, 6d990f6430ad... for ``zbs_compact_eco2`` and 2876dc41784a... for ``zbs_150_eco2``).

Earlier release runs of this release:

- Of f96f7ec: ``make signoff`` checked the five digests and signed off ``zbs_eco2`` (SIGNOFF PASS), then
  stopped at its scan shift check: under ``ECO=eco2`` make had no rule for ``build/zbs_eco1/scan_chains.txt``,
  which the working build held from an earlier eco1 run. Since d9614d2 an ECO build takes the chains from its
  level's own build, as eco1 did.
- The ``--release`` runs of that first run went on in the background after the second run of d9614d2 had
  emptied the clone; they were stopped, and the files they left made the second run's ``--release`` runs
  refuse their folders (``SIGNOFF ERROR``: the folder holds files that the sign-off did not write). The
  ``--release`` runs were made again in the same clone with folders of their own (step 3).

CI
--

``.ci/run`` on a clean clone of d9614d2 with an empty ``HOME``: 26 passed, 0 failed, 11 min 48 s. The same on
f96f7ec: 26 passed, 14 min 57 s, beside a release run.
