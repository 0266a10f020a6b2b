Release 1.8: refusal timing, wait-state bound, ECO timing report
================================================================

Release 1.8 answers the findings R7-1 to R7-5 of the review after release 1.7 (doc/design_review.rst). It
changes no function and no layout: ``zbs_eco2``, ``zbs_compact_eco2`` and ``zbs_150_eco2`` are those of release
1.7, byte for byte, and are signed off again.

What changed from release 1.7 (commits 8b4e94d to df1eb5f):

- tools/: the two timing set-ups renamed ``timing_aim.tcl`` and ``timing_matched.tcl`` (8b4e94d), and the
  citations after them (5e7a30f);
- the ECO stage and an ECO build's finish report their timing with the matched set-up after their database is
  written, the ECO stage writes its changed endpoints' slacks, and ``make check-eco-timer`` sets them beside the
  sign-off run's, with its probe (0cd3acf; runs/eco-timer.rst);
- the unit simulation of the AHB front end and the handshake, ``make check-handshake`` and its probe, with the
  interface's refusal timing and wait-state bound and the specification's derivation and compute reset passages
  (2def90c; runs/handshake-unit.rst);
- the three eco2 GDS digests in tests/digests/, ``make signoff`` with eight digests, the unit simulation and the
  ECO timing check, CI with the unit simulation, and the frozen levels' hand-off digests for the hook's new path
  (df1eb5f).

The release run
---------------

A clean clone of commit df1eb5f, beside the locked limits that ``signoff lock`` compares (LOCK PASS; copying
them in changed nothing), with ``build/`` a link to an empty folder, ``HOME`` an empty folder and 8 threads.
The commits after df1eb5f change documents and records only.

1. ``make signoff`` (47 min 30 s, exit 0): the five released starts from synthesis to GDS, each checked against
   its release's digest; the unit simulation and its probe; eco2 on each start, its final layout and views, its
   whole sign-off run, its own checks, its GDS against release 1.7's digest, the ECO timing check and, for the
   grade, ``make check-footprint``; the ECO timing check's probe on ``zbs_eco2``.
2. ``make LEVEL=zbs_150 ECO=eco2 check-footprint-probe`` and ``make eco-fanout-probe`` fail their bad inputs as
   they must. ``make LEVEL=zbs check-handoff-digest`` and ``LEVEL=zbs_compact``: PASS.
3. ``signoff run signoff/NAME.toml --release --out build/signoff/NAME-release`` for the three, side by side:
   each SIGNOFF PASS, 32 passed, with the release bars (990 s, 964 s and 933 s).

No ``--record`` run was made, since no recorded figure can move with the layouts unchanged.

Lines of ``make signoff``::

   gds-digest: PASS, build/zbs/final.gds sha256 c8f48905586d... equals the recorded ...
   gds-digest: PASS, build/zbs_compact/final.gds sha256 6bf170b4510d... equals the recorded ...
   gds-digest: PASS, build/zbs_eco1/final.gds sha256 d8b45308c337... equals the recorded ...
   gds-digest: PASS, build/zbs_compact_eco1/final.gds sha256 b2c7029da827... equals the recorded ...
   gds-digest: PASS, build/zbs_150/final.gds sha256 0aa05146e0b1... equals the recorded ...
   handshake: pass, 32 runs, 4.4 s
   handshake-probe: pass, both bad inputs fail
   SIGNOFF PASS zbs_eco2: 32 passed; not applicable: rebuilt, levels
   gds-digest: PASS, build/zbs_eco2/final.gds sha256 4618d7550a21... equals the recorded ...
   eco-timer: zbs_eco2 setup 414 endpoints, offset -0.061 to +0.022 ns (allowed -0.102 to +0.074), ...
   eco-timer: zbs_eco2 hold 414 endpoints, offset -0.022 to +0.023 ns (allowed -0.169 to +0.060), ...
   eco-timer: PASS, zbs_eco2
   eco-timer: FAIL, 593 endpoint offsets outside the recorded ones, e.g. max u_seq.zmem_data[31]$_DFFE_PP0P_/D +0.074 ns
   eco-timer-probe: PASS, the shifted slacks fail
   SIGNOFF PASS zbs_compact_eco2: 32 passed; not applicable: rebuilt, levels
   gds-digest: PASS, build/zbs_compact_eco2/final.gds sha256 6d990f6430ad... equals the recorded ...
   eco-timer: zbs_compact_eco2 setup 387 endpoints, offset -0.085 to +0.007 ns (allowed -0.102 to +0.074), ...
   eco-timer: zbs_compact_eco2 hold 387 endpoints, offset -0.021 to +0.041 ns (allowed -0.169 to +0.060), ...
   SIGNOFF PASS zbs_150_eco2: 32 passed; not applicable: rebuilt, levels
   footprint: PASS, build/zbs_150_eco2/handoff/zbs_150.lef against build/zbs/handoff/zbs.lef
   gds-digest: PASS, build/zbs_150_eco2/final.gds sha256 2876dc41784a... equals the recorded ...
   eco-timer: zbs_150_eco2 setup 390 endpoints, offset -0.056 to +0.068 ns (allowed -0.102 to +0.074), ...
   eco-timer: zbs_150_eco2 hold 390 endpoints, offset -0.015 to +0.039 ns (allowed -0.169 to +0.060), ...

The own checks passed in the same words as in release 1.7 on all three eco2 layouts (fourstate; macro-reset, 306
registers; scan-enable, 57 clock gates; scan shift, 8 chains; 825, 14 and 5,128 cycles; check-handoff with
``zbs_top``, ``zbs_compact`` and ``zbs_150``). The unit simulation's lines equal those of runs/handshake-unit.rst.
The sign-off figures equal release 1.7's: setup +0.457, +0.598 and +0.235 ns, hold +0.090, +0.077 and +0.049 ns,
19.723, 19.989 and 22.939 mW, coverage 100 % of lines and branches, 29 of 30 mutants and 17 of 20 in the control
logic. Every file of the three hand-off folders equals release 1.7's run but the sustained-run file, which names
its commit.

CI
--

``.ci/run`` on a clean clone of df1eb5f with an empty ``HOME``, beside the release run: 28 passed, 0 failed,
12 min 15 s.
