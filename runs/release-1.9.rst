Release 1.9: the level zbs_120, area and power recovery at 120 MHz
==================================================================

Release 1.9 adds the level ``zbs_120``: release 1.7's function laid out anew at 120 MHz in the footprint of
``zbs``, with the cell name ``zbs_top``, timed at every stage as the sign-off times it (doc/spec.rst, Level
zbs_120; runs/zbs_120.rst). It becomes the 120 MHz hand-off in the place of ``zbs_eco2``. The eight released
layouts are unchanged and are signed off again, and the findings RC-1 to RC-5 and R8-1 are answered
(doc/design_review.rst).

What changed from release 1.8 (commits 8930c3b to 4a063a4):

- R8-1: the layout tool's commands, options and messages of the ECO timing record moved to
  tools/timing-settings.rst (8930c3b, a commit of tools/ alone), and runs/eco-timer.rst names the set-ups in
  the project's words (5441010);
- the locked limits of ``zbs_120`` and the power check of the speed grade's layout on the 120 MHz workload
  (4e3f6e0);
- the level ``zbs_120``: its settings, the fanout trees of flow/fanout_trees.tcl, hold repair on extracted wires
  alone, tie sharing, the route stage's repair below the margins, its sign-off configuration (220eeb1); its
  extraction with the tech LEF's cut resistance and its margins (36fc826);
- ``make check-endpoints`` and its probe, ``zbs_120`` in ``make signoff`` and CI, its GDS digest, its whole-deck
  configuration (02dacb6, 270215a);
- the generators of the records and the records themselves (5035115, 4a063a4).

The release run
---------------

A clean clone of commit 4a063a4, beside the locked limits that ``signoff lock`` compares (LOCK PASS; copying
them in changed nothing), with ``build/`` a link to an empty folder, ``HOME`` an empty folder and 8 threads.
The commits after 4a063a4 change documents and records only.

1. ``make signoff`` (55 min 49 s, exit 0): the five released starts from synthesis to GDS, each checked against
   its release's digest; the unit simulation and its probe; eco2 on each start with its whole sign-off run, own
   checks, GDS digest and ECO timing check (its probe once); ``zbs_120`` from synthesis to GDS with its whole
   sign-off run, the own checks, its footprint against ``zbs``, its GDS digest, the endpoint check and its probe.
2. ``make LEVEL=zbs_150 ECO=eco2 check-footprint-probe`` and ``make eco-fanout-probe`` fail their bad inputs as
   they must. ``make LEVEL=zbs check-handoff-digest`` and ``LEVEL=zbs_compact``: PASS.
3. ``signoff run signoff/NAME.toml --release --out build/signoff/NAME-release`` for the four, side by side: each
   SIGNOFF PASS, 32 passed, with the release bars (``zbs_eco2`` 1,147 s, ``zbs_compact_eco2`` 1,109 s,
   ``zbs_150_eco2`` 1,095 s, ``zbs_120`` 1,075 s).

``runs/signoff.csv`` and every committed file were unchanged after the run. Its ``zbs_120`` rows are those of
record-120 (runs/zbs_120.rst), which the run's ``record`` check compared.

Lines of ``make signoff``::

   gds-digest: PASS, build/zbs/final.gds sha256 c8f48905586d... equals the recorded ...
   gds-digest: PASS, build/zbs_compact/final.gds sha256 6bf170b4510d... equals the recorded ...
   gds-digest: PASS, build/zbs_eco1/final.gds sha256 d8b45308c337... equals the recorded ...
   gds-digest: PASS, build/zbs_compact_eco1/final.gds sha256 b2c7029da827... equals the recorded ...
   gds-digest: PASS, build/zbs_150/final.gds sha256 0aa05146e0b1... equals the recorded ...
   handshake: pass, 32 runs, 4.2 s
   handshake-probe: pass, both bad inputs fail
   SIGNOFF PASS zbs_eco2: 32 passed; not applicable: rebuilt, levels
   gds-digest: PASS, build/zbs_eco2/final.gds sha256 4618d7550a21... equals the recorded ...
   eco-timer: PASS, zbs_eco2
   eco-timer-probe: PASS, the shifted slacks fail
   SIGNOFF PASS zbs_compact_eco2: 32 passed; not applicable: rebuilt, levels
   gds-digest: PASS, build/zbs_compact_eco2/final.gds sha256 6d990f6430ad... equals the recorded ...
   eco-timer: PASS, zbs_compact_eco2
   SIGNOFF PASS zbs_150_eco2: 32 passed; not applicable: rebuilt, levels
   footprint: PASS, build/zbs_150_eco2/handoff/zbs_150.lef against build/zbs/handoff/zbs.lef
   gds-digest: PASS, build/zbs_150_eco2/final.gds sha256 2876dc41784a... equals the recorded ...
   eco-timer: PASS, zbs_150_eco2
   SIGNOFF PASS zbs_120: 32 passed; not applicable: rebuilt, levels
   footprint: PASS, build/zbs_120/handoff/zbs_120.lef against build/zbs/handoff/zbs.lef
   gds-digest: PASS, build/zbs_120/final.gds sha256 6e560ca81576... equals the recorded ...
   endpoints: setup slow, 11128 compared ..., offset -0.142 to +0.071 ns, 0 above the recorded maximum +0.074, ...
   endpoints: hold slow, 11038 compared ..., offset -0.223 to +0.070 ns, 0 above the recorded maximum +0.072, ...
   endpoints: hold fast, 11038 compared ..., offset -0.086 to +0.025 ns, 0 above the recorded maximum +0.037, ...
   endpoints: setup fast, 11128 compared ..., offset -0.068 to +0.018 ns, 0 above the recorded maximum +0.091, ...
   endpoints: PASS, zbs_120: 44332 endpoint slacks within the recorded maximum, 166 below the recorded minimum listed
   endpoints-probe: PASS, the shifted slacks fail

The own checks passed on all four layouts: four-state from reset, macro reset (306 registers), scan enable (57
clock gates), scan shift (8 chains), the sustained figures 825, 14 and 5,128 cycles, and the hand-off names
(``zbs_top``, ``zbs_compact``, ``zbs_150``, ``zbs_top``). The sign-off figures of the eco2 layouts equal release
1.7's; those of ``zbs_120`` equal record-120's: 35,617 placed cells, 577,932 um2, 18.99 mW, setup +0.264 ns,
hold +0.056 ns. Every file of ``zbs_120``'s hand-off folder equals that of the build of record-120 but the
sustained-run file, which names its commit.

CI
--

``.ci/run`` on a clean clone of 270215a with an empty ``HOME``: 32 passed, 0 failed, 16 min 51 s, beside the
sign-off runs of layout-6x; on a clean clone of 4051970 (the commits after it change records and documents
only), after the release run: 32 passed, 0 failed, 14 min 16 s.
