Release 1.5: functional ECO eco1 corrects BN-1 at both levels
=============================================================

Release 1.5 corrects fault BN-1 (doc/design_review.rst) by the functional ECO eco1 on release 1.3's final
databases of both levels (runs/eco1.rst). ``rtl/``, ``tb/``, ``tests/cases/`` and the flow's frozen scripts and
settings are those of release 1.4; the RTL and bench change is ``eco/eco1.patch``, applied to a copy.

What changed from release 1.4 (commits f539758 to cc52df7):

- ``eco/eco1.patch``: in ``rtl/zbs_seq.v`` the hold on ``sp_ready`` and on late beats ends with the pass's last
  read group (end of cycle 146) and each pending bit is cleared two cycles after the pass reads it; in the bench
  the rise of ``sp_ready`` in cycle 148 is judged in every step of every run, and the task
  ``late_beats_at_pass_end`` (run setpoints) covers a full input buffer at the start edge and late beats for
  k = 47 and another k written in cycles 147 and 148, with ``PENDING0`` and ``PENDING1`` checked;
- ``mk/eco.mk``, ``flow/eco_netlist.py``, ``flow/eco1.tcl``: the patched copy and its synthesis, the netlist
  difference and the ECO stage; ``make LEVEL=L ECO=eco1 finish`` builds the ECO layout and hand-off views in
  ``build/L_eco1``, whose loop report is the sign-off timer's (``scripts/loop_report_signoff.py``);
- sign-off configurations ``signoff/zbs_eco1.toml`` and ``signoff/zbs_compact_eco1.toml`` with the locked
  limits of their names, ``[frozen]``, the ECO's goals and the four faults rebuilt through the patch
  (``signoff/eco1.common.toml``); the parts that the frozen and ECO configurations share moved from
  ``signoff/common.toml`` to ``signoff/implementation.toml``, which ``common.toml`` includes, so the frozen
  configurations read the same settings as before; the BN-1 rows of ``tb/pending`` name the frozen levels only;
- ``make signoff`` rebuilds both frozen levels and checks their GDS digests, then signs off the two ECO layouts
  and runs the project's own checks on them; it no longer runs the frozen configurations;
- CI runs the bench, coverage and mutants of both ECO configurations and their early runs on the ECO's
  synthesis, beside the frozen flow through placement as before;
- documents: doc/spec.rst (Initial pass as built, RTL freeze with the ECO), doc/interface.rst (BN-1 deviation
  dropped, when ``PENDING0`` and ``PENDING1`` show the clear), doc/integration.rst (changes of release 1.5 and
  the ECO layouts' figures), doc/design_review.rst (EC-1 to EC-3).

The release run
---------------

A clean clone of commit cc52df7, beside the locked limits that ``signoff lock`` compares (copying them in
changed nothing), with ``build/`` a link to an empty folder, ``HOME`` an empty folder and 8 threads
(``THREADS=8``). The commits after cc52df7 change documents and records only.

1. ``make signoff`` (03:10 to 03:37 UTC, 26 min 41 s; exit 0): both frozen levels from synthesis to GDS, each
   checked against its digest; then for each level the ECO, its final layout and views,
   ``signoff run signoff/LEVEL_eco1.toml``, and ``make check-fourstate check-macro-reset scan-sim handoff
   check-handoff``.
2. Then ``signoff run signoff/zbs_eco1.toml --release --out build/signoff/zbs_eco1-release`` and
   ``signoff run signoff/zbs_compact_eco1.toml --release --out build/signoff/zbs_compact_eco1-release``:
   each ``SIGNOFF PASS ...: 32 passed; not applicable: rebuilt, levels`` with the release bars (exit 0; 9 min 31 s
   and 9 min 27 s, one after the other).

Lines of ``make signoff``::

   gds-digest: PASS, build/zbs/final.gds sha256 c8f48905586df59bfe834e9c0e7f96f3b46a3f3a1b465e79a4b0104a150e06f5 equals the recorded ...
   gds-digest: PASS, build/zbs_compact/final.gds sha256 6bf170b4510dfbe39eca01ddc7399be24fac626d4d0ddd3ab65c6379ffdde653 equals the recorded ...
   PASS  frozen       7 of 7 items passed, 177 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 50 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zbs_eco1: 32 passed; not applicable: rebuilt, levels
   fourstate: pass, outputs known in 400 clk and 250 hclk cycles after reset
   macro-reset: pass, 1968 memory input pins of 7 memories, 306 registers on the compute reset and ungated clk
   scan-enable: PASS, 57 clock gates on the tree of scan_en
   scan shift: PASS, 8 chains
   bench_cycles_per_iteration 825 / bench_load_update_cycles 14 / bench_step_cycles 5128
   check-handoff: PASS
   PASS  frozen       7 of 7 items passed, 166 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 54 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zbs_compact_eco1: 32 passed; not applicable: rebuilt, levels
   fourstate: pass, outputs known in 400 clk and 250 hclk cycles after reset
   macro-reset: pass, 1968 memory input pins of 7 memories, 306 registers on the compute reset and ungated clk
   scan-enable: PASS, 57 clock gates on the tree of scan_en
   scan shift: PASS, 8 chains
   check-handoff: PASS

The ECO layouts of the release run are those of the record runs in runs/eco1.rst byte for byte (GDS SHA-256
d8b45308c337... for ``zbs``, b2c7029da827... for ``zbs_compact``), and the figures are those of
runs/eco1.rst and the README.

CI
--

``.ci/run`` on a clean clone of cc52df7 with an empty ``HOME``: 19 passed, 0 failed, 418 s, beside the release
run on the same machine.

Not run
-------

The kit's extra DRC rules on the ECO layouts (``decks.extra_rules = false``, as in every release run; release
1.3 ran them on the frozen layouts), the kit's density rules (the block has no metal fill), and the frozen
configurations, whose RTL keeps BN-1.
