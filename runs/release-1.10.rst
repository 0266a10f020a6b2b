Release 1.10: the functional ECO eco3 on zbs_120
================================================

Release 1.10 corrects IF-6 (doc/design_review.rst): a set-point beat accepted at the edge at which the compute
reset takes effect now sets ``FAULT.LOST``. The correction is the functional ECO eco3 on release 1.9's layout
``zbs_120``, giving ``zbs_120_eco3``, the 120 MHz hand-off from this release on (doc/spec.rst, Functional ECO
eco3; runs/zbs_120_eco3.rst). The interface description and the specification also state nine points as the
function behaves, with no change of function. The nine layouts released before are unchanged; ``zbs_120``,
``zbs_eco2``, ``zbs_compact_eco2`` and ``zbs_150_eco2`` keep IF-6 and are signed off again as released.

What changed from release 1.9 (commits c979de9 to 46702bd):

- the nine points of the interface and specification (c979de9, documents alone);
- eco3: ``eco/eco3.patch`` with the RTL change and the bench test reset_accept, ``make eco3-bench-probe``, the ECO
  at the level ``zbs_120`` in the Makefile (68dbae9);
- the sign-off configuration ``zbs_120_eco3``, with the locked limits copied in, its whole-deck file, eco3's
  shared file and faults (831272e);
- eco3 in ``make signoff`` and CI (53c16b1);
- the records: runs/zbs_120_eco3.rst, the GDS digest of ``zbs_120_eco3``, the specification, design review,
  integration notes and README (eb5ae26, 46702bd).

The release run
---------------

A clean clone of commit 46702bd, beside the locked limits that ``signoff lock`` compares (LOCK PASS, 65 locked
files, none missing or changed), with ``build/`` a link to an empty folder, ``HOME`` an empty folder and 8
threads.

1. ``make signoff`` (72 min 7 s, exit 0): the five released starts from synthesis to GDS, each checked against
   its release's digest; the unit simulation and its probe; eco2 on each start with its whole sign-off run, own
   checks, GDS digest and ECO timing check (its probe once); ``zbs_120`` from synthesis to GDS with its whole
   sign-off run, the own checks, its footprint against ``zbs``, its GDS digest, the endpoint check and its probe;
   ``make eco3-bench-probe``; eco3 on ``zbs_120`` with its whole sign-off run, the own checks, its footprint
   against ``zbs``, its GDS digest and the ECO timing check.
2. ``signoff run signoff/NAME.toml --release --out build/signoff/NAME-release`` for the five configurations,
   side by side (see Release bars).

``runs/signoff.csv`` and every committed file were unchanged after ``make signoff``; its ``zbs_120_eco3`` rows
are those of eco3-record (runs/zbs_120_eco3.rst), which the run's ``record`` check compared.

Lines of ``make signoff``::

   gds-digest: PASS, build/zbs/final.gds sha256 c8f48905586d... equals the recorded ...
   gds-digest: PASS, build/zbs_compact/final.gds sha256 6bf170b4510d... equals the recorded ...
   gds-digest: PASS, build/zbs_eco1/final.gds sha256 d8b45308c337... equals the recorded ...
   gds-digest: PASS, build/zbs_compact_eco1/final.gds sha256 b2c7029da827... equals the recorded ...
   gds-digest: PASS, build/zbs_150/final.gds sha256 0aa05146e0b1... equals the recorded ...
   handshake: pass, 32 runs, 3.6 s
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
   endpoints: PASS, zbs_120: 44332 endpoint slacks within the recorded maximum, 166 below the recorded minimum listed
   endpoints-probe: PASS, the shifted slacks fail
   eco3-bench-probe: eco3's copy passes reset_accept, 6 trials
   eco3-bench-probe: eco2's RTL fails reset_accept, FAULT read 0 in the 4 trials at the reset's edge
   eco3-bench-probe: PASS
   SIGNOFF PASS zbs_120_eco3: 32 passed; not applicable: rebuilt, levels
   footprint: PASS, build/zbs_120_eco3/handoff/zbs_120.lef against build/zbs/handoff/zbs.lef
   gds-digest: PASS, build/zbs_120_eco3/final.gds sha256 ce45dd1757ca... equals the recorded ...
   eco-timer: zbs_120_eco3 setup 39 endpoints, offset -0.056 to -0.022 ns (allowed -0.102 to +0.074), ...
   eco-timer: zbs_120_eco3 hold 39 endpoints, offset -0.001 to +0.005 ns (allowed -0.169 to +0.060), ...
   eco-timer: PASS, zbs_120_eco3

The own checks passed on all five layouts: four-state from reset, macro reset (306 registers), scan enable (57
clock gates), scan shift (8 chains), the sustained figures 825, 14 and 5,128 cycles, and the hand-off names
(``zbs_top``, ``zbs_compact``, ``zbs_150``, ``zbs_top``, ``zbs_top``). The sign-off figures of the four layouts
of earlier releases equal their records; those of ``zbs_120_eco3`` equal eco3-record's: 35,622 placed cells,
577,995 um2, 18.99 mW, setup +0.264 ns, hold +0.054 ns. Every file of ``zbs_120_eco3``'s hand-off folder equals
that of the build of eco3-record but the sustained-run file, which names its commit.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/signoff/NAME-release`` in the release clone, after
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``zbs_120_eco3``
     - SIGNOFF PASS, 32 passed, release bars
     - 1,750 s (four side by side)
   * - ``zbs_120``
     - SIGNOFF PASS, 32 passed, release bars
     - 1,755 s (four side by side)
   * - ``zbs_compact_eco2``
     - SIGNOFF PASS, 32 passed, release bars
     - 1,765 s (four side by side)
   * - ``zbs_150_eco2``
     - SIGNOFF PASS, 32 passed, release bars
     - 1,769 s (four side by side)
   * - ``zbs_eco2``
     - SIGNOFF PASS, 32 passed, release bars
     - 741 s (alone)

The five were started side by side first. The kernel ended ``zbs_eco2``'s run for lack of memory after 761 s (exit
137, with 47 GB for five runs), and it was run again alone; the other four went on. A first start of all five
had been ended after about 10 minutes with the session that started them, before any verdict; those runs were
made again as above. No committed file changed.

CI
--

``.ci/run`` on a clean clone of 46702bd, with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``
and ``PYTHON_EXE`` in the environment, beside the release run: 37 passed, 0 failed, 15 min 32 s. The same on a
clean clone of 7057b95, which adds this record: 37 passed, 0 failed, 20 min 7 s.
