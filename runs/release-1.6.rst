Release 1.6: speed grade zbs_150
================================

Release 1.6 adds the speed grade ``zbs_150``, release 1.5's function laid out anew for a compute clock of
150 MHz in the outline of ``zbs`` (doc/spec.rst, Speed grade zbs_150; runs/zbs_150.rst). No RTL changes. The
two ECO configurations of release 1.5 are signed off again unchanged.

What changed from release 1.5 (commits 54b89eb to a3caa7f):

- the level ``zbs_150`` (``make LEVEL=zbs_150``): its settings ``flow/levels/zbs_150.tcl`` (``zbs``'s outline,
  macros, pins and a planned memory lead of 1.10 ns), its functional constraints
  ``constraints/zbs_150_func.sdc`` with the bounds derived for its clock, its timing settings of the layout tool
  (``tools/timing_matched.tcl``, from the timer correlation in runs/timer-correlation.rst), its design file
  ``eco/zbs_150_design.json`` and its sign-off configuration ``signoff/zbs_150.toml`` (power goal 27.0 mW, the
  four faults, ``zbs``'s ports, pins, pin order and outline under ``[frozen]``);
- ``flow/place.tcl`` and ``flow/cts.tcl`` take a level's planned memory lead; levels that plan none are
  unchanged, as the digests show;
- the bench's compute reset driver no longer waits for hundreds of ``hclk`` cycles at an exact 2:1 clock
  ratio (``tb/zbs_tb_drive.svh``, runs/bench-zbs_150.rst); no check changed;
- ``scripts/check_footprint.py`` with ``make check-footprint`` and ``check-footprint-probe``; ``make signoff``
  adds the grade; CI adds the grade's bench with coverage, placement, floorplan check, early sign-off and
  equivalence;
- the tools' names, commands and options moved into ``tools/``; ``make eco-fanout-probe``; the kit's whole DRC
  deck on both ECO layouts and on the grade's;
- documents: doc/spec.rst, doc/interface.rst, doc/integration.rst, doc/design_review.rst (SG-1 to SG-7), README.

The release run
---------------

A clean clone of commit a3caa7f, beside the locked limits that ``signoff lock`` compares (LOCK PASS; copying
them in changed nothing), with ``build/`` a link to an empty folder, ``HOME`` an empty folder and 8 threads.
The commits after a3caa7f change documents and records only.

1. ``make signoff`` (06:45 to 07:30 UTC, 44 min 42 s; exit 0): both frozen levels from synthesis to GDS, each
   checked against its digest; the ECO on each, its final layout and views, its whole sign-off run and own
   checks; then the grade from synthesis to GDS, ``signoff run signoff/zbs_150.toml``, its own checks and
   ``make check-footprint``.
2. ``make LEVEL=zbs_150 check-footprint-probe``: the footprint check fails on the copy with one pin moved, and
   on that pin alone.
3. ``signoff run signoff/NAME.toml --release`` for ``zbs_eco1``, ``zbs_compact_eco1`` and ``zbs_150``, one
   after the other: each SIGNOFF PASS, 32 passed, with the release bars (600 s, 554 s and 488 s).
4. ``signoff run signoff/NAME.toml --record`` for the three, each in a run of its own, since the sign-off
   refuses ``--record`` beside ``--release``: each SIGNOFF PASS, 31 passed, record not
   applicable (532 s, 545 s and 562 s). The figures that they wrote to ``runs/signoff.csv`` equal the committed
   rows: the file was unchanged after the three runs.

Lines of ``make signoff``::

   gds-digest: PASS, build/zbs/final.gds sha256 c8f48905586df59bfe834e9c0e7f96f3b46a3f3a1b465e79a4b0104a150e06f5 equals the recorded ...
   gds-digest: PASS, build/zbs_compact/final.gds sha256 6bf170b4510dfbe39eca01ddc7399be24fac626d4d0ddd3ab65c6379ffdde653 equals the recorded ...
   SIGNOFF PASS zbs_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS zbs_compact_eco1: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       4 of 4 items passed, 172 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 52 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zbs_150: 32 passed; not applicable: rebuilt, levels
   fourstate: pass, outputs known in 400 clk and 250 hclk cycles after reset
   macro-reset: pass, 1968 memory input pins of 7 memories, 306 registers on the compute reset and ungated clk
   scan-enable: PASS, 57 clock gates on the tree of scan_en
   scan shift: PASS, 8 chains
   bench_cycles_per_iteration 825 / bench_load_update_cycles 14 / bench_step_cycles 5128
   check-handoff: PASS
   footprint: PASS, build/zbs_150/handoff/zbs_150.lef against build/zbs/handoff/zbs.lef

The own checks passed in the same words on both ECO layouts. The layouts are those of the record runs byte for
byte (GDS SHA-256 d8b45308c337... for ``zbs_eco1``, b2c7029da827... for ``zbs_compact_eco1``, and
0aa05146e0b1... for ``zbs_150``, layout-2 of runs/zbs_150.rst), and every hand-off view of the grade equals
layout-2's but the loop report and the sustained figures, whose files name the run and the commit that made
them.

A first release run, of commit 74fb4ef, failed: ``make signoff`` stopped at the grade with ``SIGNOFF FAIL
zbs_150 ... failed: faults`` (0 of 4, "the fault's build failed"). Started by make, the sign-off run passed
``LEVEL=zbs_150`` down to each fault's build ``make ECO=eco1 eco-source``, which refuses an ECO on the grade.
The builds name the level since a3caa7f (``make LEVEL=zbs ECO=eco1 eco-source``); the grade's own runs had
passed 4 of 4 because they were started outside make. The ECO configurations and the grade's 31 other checks,
``record`` among them, had passed in that run.

CI
--

``.ci/run`` on a clean clone of a3caa7f with an empty ``HOME``: 24 passed, 0 failed, 11 min 57 s, beside the
release run on the same machine.

Not run
-------

The kit's density rules (the block has no metal fill), DRC and LVS inside the SRAM macros, and the frozen
configurations, whose RTL keeps BN-1. The kit's extra DRC rules are left out of these whole runs, as in every
release run; they ran in runs of their own on all three layouts (runs/eco1.rst, runs/zbs_150.rst).
