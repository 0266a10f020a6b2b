Release 1.4: the bench answers its surviving mutants (not tagged)
==================================================================

Release 1.4 changes the bench alone: tests written from doc/interface.rst and doc/spec.rst for the surviving
mutants of the default draw and of the draws ``--seed 2`` and ``--seed 3`` (runs/mutants-1.4.rst). The RTL, the
constraints, the flow and both layouts are those of release 1.3. One new check fails on the design, which raises
``sp_ready`` in cycle 151 after the start edge where the specification gives cycle 148 (doc/design_review.rst,
BN-1). The check stays in and is listed in ``tb/pending``, the RTL is not changed, and so neither level is
SIGNOFF PASS: release 1.4 is not tagged. The fix is a functional ECO on the frozen database, or a corrected
specification, in a release of its own.

What changed from release 1.3 (commits 40cfb30 to a8e1c35):

- the bench: new tasks in the runs reset_fabric, reset_sweep, reset_both, saturate, fault, setpoints and
  converge, and three module-scope monitors (``tb/zbs_tb_host_reset*.svh``, ``tb/zbs_tb_lmem_flags*.svh``,
  ``tb/zbs_tb_vmem_pending.svh``, ``tb/zbs_tb_stream_rows.svh``, ``tb/zbs_tb_pass_ready_mon.svh``); still twelve
  runs; ``tb/pending`` for BN-1;
- doc/interface.rst: ``vo_data`` is not defined while ``vo_valid`` is low; an AHB read beside a set point's
  write of the same lmem half returns the old or the new value; an abandoned write that takes effect does so
  before the first access after ``hresetn``'s release; the resets' minimum low times are durations; BN-1 where
  the initial pass and ``sp_ready``'s rise are given (also in doc/spec.rst, Initial pass);
- doc/design_review.rst: BN-1;
- ``make signoff`` checks each level's final GDS against its last release's (``zbs_compact``'s against release
  1.3's, ``tests/digests/zbs_compact_final_gds.sha256``) and each level's hand-off views against release 1.3's
  (``make check-handoff-digest``, ``tests/digests/LEVEL_handoff.sha256``); the latter was seen to fail on a copy
  of the derivative's views with one view changed (``zbs_compact.pins: FAILED``), then with one removed and one
  added (``views not listed (>) or not present (<)``); ``make LEVEL=zbs_compact check-gds-digest
  GDS_DIGEST=tests/digests/zbs_final_gds.sha256`` fails, since that file names another level's GDS;
- ``make cell-table LEVEL=zbs_compact`` writes the derivative's own table, runs/cells-zbs_compact.rst (from
  release 1.3's build: 30,981 synthesised, 2,908 taken out, 13,804 added, 41,877 placed, equal to its sign-off
  placement count);
- the run records name a clean clone by its commit and build settings, and no folder of the machine.

The release run
---------------

A clean clone of commit 89016c5, beside the locked limits that ``signoff lock`` compares, with ``build/`` a link
to an empty folder, ``HOME`` an empty temporary folder and 8 threads (``THREADS=8``). The commits after 89016c5
(a8e1c35 and this record's) change documents only.

1. ``make signoff`` (22:17 to 22:42 UTC, 24 min 49 s; exit 0): for each level the whole flow from synthesis,
   ``signoff run signoff/LEVEL.toml``, then ``make check-fourstate check-macro-reset scan-sim handoff
   check-handoff check-gds-digest check-handoff-digest``.
2. Then side by side, ``signoff run signoff/zbs.toml --release --out build/signoff/zbs-release`` (9 min 59 s)
   and ``signoff run signoff/zbs_compact.toml --release --out build/signoff/zbs_compact-release`` (9 min 55 s):
   each ``SIGNOFF FAIL ... 27 passed; failed: bench, coverage, mutants, gatesim`` (exit 1), since the release
   bars allow no open item.

Lines of ``make signoff``::

   SIGNOFF OPEN zbs (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels
   fourstate: pass, outputs known in 400 clk and 250 hclk cycles after reset
   macro-reset: pass, 1968 memory input pins of 7 memories, 306 registers on the compute reset and ungated clk
   scan-enable: PASS, 57 clock gates on the tree of scan_en
   scan shift: PASS, 8 chains
   bench_cycles_per_iteration 825 / bench_load_update_cycles 14 / bench_step_cycles 5128
   check-handoff: PASS
   gds-digest: PASS, build/zbs/final.gds sha256 c8f48905586df59bfe834e9c0e7f96f3b46a3f3a1b465e79a4b0104a150e06f5 equals the recorded ...
   handoff-digest: PASS, build/zbs/handoff equals tests/digests/zbs_handoff.sha256
   SIGNOFF OPEN zbs_compact (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels
   fourstate: pass, outputs known in 400 clk and 250 hclk cycles after reset
   macro-reset: pass, 1968 memory input pins of 7 memories, 306 registers on the compute reset and ungated clk
   scan-enable: PASS, 57 clock gates on the tree of scan_en
   scan shift: PASS, 8 chains
   bench_cycles_per_iteration 825 / bench_load_update_cycles 14 / bench_step_cycles 5128
   check-handoff: PASS
   gds-digest: PASS, build/zbs_compact/final.gds sha256 6bf170b4510dfbe39eca01ddc7399be24fac626d4d0ddd3ab65c6379ffdde653 equals the recorded ...
   handoff-digest: PASS, build/zbs_compact/handoff equals tests/digests/zbs_compact_handoff.sha256

The open items, the same at both levels, each under its ``tb/pending`` row (BN-1)::

   OPEN  bench        15 of 16 items passed
         fail run/test=setpoints,seed=2: BENCH FAIL 33 checks failed (at 1360373.178 ns), after: 347398.623 ns
         ERROR sp_ready low in cycle 148 after the start edge, the second after the initial pass (miss 1, design review BN-1)
   OPEN  coverage     1 of 2 items passed   (error run: run test=setpoints,seed=2 of zbs_tb does not pass)
   OPEN  mutants      0 of 1 items passed   (error run: with no mutant on, run test=setpoints,seed=2 ... does not pass)
   OPEN  gatesim      22 of 24 items passed (synth/ and final/test=setpoints,seed=2 fail from seed1, seed2, seed3, ones)

Every other check passed at both levels: the lock (the project's two limits files equal the locked ones), the
design, size, equivalence (the sign-off's equiv and rtl checks), structure, crossings, placement, macros, grid,
routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC, constrained,
exceptions, goals, faults (4 of 4 caught) and record (18 of 18 items within 2 % of ``runs/signoff.csv``).

Both layouts are release 1.3's byte for byte: ``zbs``'s final GDS is c8f48905586d... (release 1.2's) and
``zbs_compact``'s 6bf170b4510d... (release 1.3's), and every hand-off view of both levels equals release 1.3's
but for the sustained-run file, which names its commit. The sign-off figures are those of release 1.3: setup at
the slow corner +0.457 ns (``zbs``) and +0.598 ns (``zbs_compact``), hold at the fast corner +0.090 and +0.077 ns,
power 19.72 and 19.99 mW, wire 2,583,595 and 2,651,021 um, cell area 629,062 and 638,460 um2.

No recorded figure moved: the bench's three recorded figures come from the workload run, which is unchanged (825,
14, 5,128 cycles), and the layouts are the same, so ``runs/signoff.csv`` is unchanged and no ``--record`` run was
made. The kit's whole DRC deck was not run again: both GDS files are those that passed it (862 rules, no marker;
runs/release-1.2.rst, runs/release-1.3.rst).

Releases 1.0 to 1.3 stay buildable from their commits, which this release does not change; it was not rebuilt
from them again here.

The bench's figures
-------------------

From runs/mutants-1.4.rst, on commit 4935217, whose bench differs from the release's only by the BN-1 check:

- mutants: default draw 29 of 30 and 17 of 20; ``--seed 2`` 26 of 30 and 17 of 20; ``--seed 3`` 26 of 30 and 18
  of 20; every verdict as with release 1.3's bench; 17 survivors, each with its argument;
- coverage 100 % of lines (1013 of 1013) and branches (492 of 492);
- gatesim 24 of 24 items at both levels; faults 4 of 4;
- the twelve runs one after another 9.53 s (release 1.3's bench 7.95 s).

CI
--

``.ci/run`` on a clean clone of a8e1c35 with an empty ``HOME`` (beside the release run): ``14 passed, 0 failed``
in 5 min 48 s. Its function step reads ``SIGNOFF PARTIAL zbs (not signed off): 2 passed; open: bench, coverage,
mutants``, exit 0, under the rows of ``tb/pending``. Again on a clean clone of 3d09572, the last commit with a change
besides this line (machine otherwise idle): ``14 passed, 0 failed`` in 4 min 1 s.
