# Solenodon-ZBS

Solenodon-ZBS is the three-phase Z-bus feeder solver of a real-time distribution-grid simulator. It is a flat IHP
SG13G2 block (top module `zbs_top`) that solves V = V0 + Z·I(V) for a reduced 16-bus feeder (48 complex unknowns) in
every 50 us step. It has three complex multiply-accumulate lanes, a load-update unit, an on-line checksum row, a
set-point stream in, a voltage stream out and an AHB-Lite slave, and runs at 120 MHz (`clk`) and 75 MHz (`hclk`)
with seven SRAM macros (doc/spec.rst).

The block has two layout levels of the same RTL, `zbs` (the frozen outline) and `zbs_compact`, and the speed grade
`zbs_150` at 150 MHz in the outline of `zbs` (doc/spec.rst, Derivative zbs_compact and Speed grade zbs_150).
Release 1.7 applies the functional ECO eco2 (eco/eco2.patch, after eco/eco1.patch) to release 1.5's layouts
`zbs_eco1` and `zbs_compact_eco1` and to release 1.6's `zbs_150`. It gives the configurations `zbs_eco2`,
`zbs_compact_eco2` and `zbs_150_eco2` and corrects the design faults IF-1 and IF-2 (doc/design_review.rst).
Release 1.8 changes no function and no layout: it states the AHB refusal timing and the crossing's wait states
from a unit simulation of the front end and the handshake (make check-handshake), corrects the compute reset's
description, and makes the ECO stage report its timing as the sign-off timer reads it (R7-1 to R7-5).

![final layout of zbs_eco2: the seven SRAM macros in two columns, the standard cells between them](doc/pictures/zbs_eco2_layout.png)

## Targets and measured results

Every figure comes from the `--record` run of its configuration at commit 133940a (runs/eco2.rst), whose layouts
the release runs of commits d9614d2 and df1eb5f rebuilt byte for byte and signed off again (runs/release-1.7.rst,
runs/release-1.8.rst); coverage comes from release 1.7's run, with signoff/eco2.coverage.toml. Limits are the locked limits and goals
in signoff/.

| target | limit | zbs_eco2 | zbs_compact_eco2 | zbs_150_eco2 |
|---|---|---|---|---|
| `clk` period | 8.333 ns (grade 6.667 ns) | 8.333 ns | 8.333 ns | 6.667 ns |
| setup slack, slow corner | >= 0 | +0.457 ns | +0.598 ns | +0.235 ns |
| hold slack, fast corner | >= 0 | +0.090 ns | +0.077 ns | +0.049 ns |
| power, workload run, typical | <= 24.8 mW (grade 27.0 mW) | 19.72 mW | 19.99 mW | 22.94 mW |
| placed cells (synthesised) | ceiling 66,000 | 40,631 (30,975) | 41,889 (30,975) | 36,514 (31,349) |
| die area | the outline of its start | 2,550,088 um2 | 2,311,956 um2 | 2,550,088 um2 |
| static IR drop | <= 2 % | 0.085 % | 0.084 % | 0.105 % |
| DRC, LVS, antennas | clean | clean | clean | clean |
| bench runs, line and branch coverage | all pass, >= 90 % | 12 of 12, 100 %, 100 % | 12 of 12, 100 %, 100 % | 12 of 12, 100 %, 100 % |
| mutants caught, all and control | >= 85 %, >= 70 % | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| project faults, through both patches | each caught | 4 of 4 | 4 of 4 | 4 of 4 |
| iteration, load update, step (cycles) | <= 900, 22, 6,000 | 825, 14, 5,128 | 825, 14, 5,128 | 825, 14, 5,128 |
| ECO cells added, removed, moved | <= 100, 100, 0 | 16, 7, 0 | 18, 8, 0 | 20, 7, 0 |
| sign-off verdict | SIGNOFF PASS | PASS, 31 passed | PASS, 31 passed | PASS, 31 passed |

Setup and hold slack equal their starts' (zbs_eco1, zbs_compact_eco1, zbs_150) to the picosecond but the grade's
hold (+0.048 ns before), and power is within 0.002 mW of theirs. The changed paths keep at least +1.35 ns (zbs), +1.89 ns (zbs_compact) and
+0.277 ns (grade) of setup slack. The coverage excludes one branch that eco2 makes unreachable
(signoff/eco2.coverage.toml).

## What is closed and what is open

Closed:
- IF-1 and IF-2, corrected by eco2 on all three starts, each SIGNOFF PASS (runs/eco2.rst, runs/release-1.7.rst).
- IF-3 to IF-5 and the outcomes open since release 1.4 are checked by the bench (doc/design_review.rst).
- The bench's `ahb +seed=4` time-out in the four-state simulator was a bench fault, mended in eco/eco2.patch (runs/eco2.rst).
- The eight released layouts, the five starts and the three eco2 layouts, rebuild to their releases' GDS digests (tests/digests/, make check-gds-digest).
- The kit's whole DRC deck finds no marker on the three eco2 layouts (runs/eco2.rst, Whole DRC deck).
- The grade's footprint equals that of `zbs` (runs/zbs_150.rst; make check-footprint on zbs_150_eco2).
- BN-1, corrected by eco1 and kept by eco2 (doc/design_review.rst; runs/eco1.rst).
- R7-1 and R7-3: the refusal timing and the wait states of a crossing access (7 to 11 at 120 MHz, 6 to 10 at 150 MHz) are derived in doc/spec.rst and checked by make check-handshake, which fails on the old statements (runs/handshake-unit.rst).
- R7-2: the compute reset's description gives the request's withdrawal up to 6.7 ns after the reset ends (doc/spec.rst, Compute reset).
- R7-4: the ECO stage's timing reads within -0.085 to +0.068 ns of the sign-off's on every changed endpoint; the -1.194 ns of release 1.7 came from the frozen levels' timing set-up (runs/eco-timer.rst; make check-eco-timer).
- R7-5: no file in tools/ cited from outside it names a tool; the eight GDS digests hold (tests/digests/).

Open:
- The frozen configurations keep BN-1, and the eco1 configurations and `zbs_150` keep IF-1 and IF-2: make signoff signs off none of them (doc/spec.rst, RTL freeze).
- The ECO's netlist difference matches nets by random patterns; the LOST change had to be named for a copy, and only the sign-off's equiv and rtl checks prove the result (runs/eco2.rst).
- The frozen levels' flows keep the timing set-up whose reports read below the sign-off (1.57 ns on release 1.3's zbs, 2.5 ns on an eco2 path); their layouts are frozen, so only their reports are affected (runs/eco-timer.rst).
- The handshake's unit simulation models the compute side, has no metastability, and catches two planted faults only in part (runs/handshake-unit.rst).
- The grade's flow reads up to 0.070 ns more setup and 0.060 ns more hold than sign-off in some groups (runs/zbs_150.rst).
- The two-period bound of `hresetn` rests on its minimum low time, with no delay simulation (runs/zbs_150.rst).
- The monitor's branches for a pending bit that may be set at the start edge run in no run (runs/eco2.rst, Not checked).
- Surviving mutants (runs/mutants-1.5.rst, runs/mutants-1.4.rst).
- The derivative's wire is longer and its clock network larger than the frozen level's (runs/release-1.3.rst).
- The hand-off GDS of zbs_compact and zbs_150 equal the signed-off ones by layout comparison, not byte for byte (runs/handoff-names.rst).
- Density rules are not run, since the chip adds the fill; DRC and LVS see the SRAM macros as black boxes (doc/integration.rst).
- The load-update unit's M0 and M1 change their operands after a step (runs/load-operand-hold.rst).
- Banks whose enable is high in nearly every cycle stay ungated (runs/power-1.2.rst).
- The scan-enable tree is larger than a plain fanout-8 tree (runs/scan-enable-tree.rst).
- The free registers' clock subtree of `zbs` spreads by 0.084 ns (runs/clock-tree-1.2.rst).
- The place digest compares the bytes of one stage only (runs/place-digest-check.rst).

## Releases

- 1.0: commit f2fb140, runs/release-1.0.rst (first release).
- 1.1: commit 847733c, runs/release-1.1.rst (load-update area recovery).
- 1.2: commit a9702fd, runs/release-1.2.rst (register-bank clock gates).
- 1.3: commit e6e927d (tag `v1.3`), runs/release-1.3.rst (the derivative `zbs_compact`).
- 1.4: not tagged, runs/release-1.4.rst (the bench's answers to surviving mutants; SIGNOFF OPEN on BN-1).
- 1.5: commit cc52df7 (tag `v1.5`), runs/release-1.5.rst (the functional ECO eco1, correcting BN-1).
- 1.6: commit a3caa7f (tag `v1.6`), runs/release-1.6.rst (the speed grade `zbs_150`).
- 1.7: commit d9614d2 (tag `v1.7`), runs/release-1.7.rst (the functional ECO eco2, correcting IF-1 and IF-2).
- 1.8: commit df1eb5f (tag `v1.8`), runs/release-1.8.rst (R7-1 to R7-5; no layout change).

Each release stays buildable from its commit. The RTL freeze and the changes after it are in doc/spec.rst, RTL
freeze.

## Use

`LEVEL` chooses `zbs` (the default), `zbs_compact` or `zbs_150`, and `ECO` chooses `eco1` or `eco2` (`zbs_150`
takes `eco2` alone). An ECO's patched sources go to build/ECO/src and a level's ECO layout to build/LEVEL_ECO/.

    make signoff                         # the five starts against their digests, the handshake's unit simulation, then eco2 on each start with its whole sign-off run, the own checks, its GDS digest and the ECO timing check
    make check-handshake                 # the unit simulation of the AHB front end and the handshake (5 s)
    make LEVEL=zbs ECO=eco2 finish       # eco1's layout of zbs, eco2 on it, the GDS and hand-off views
    make LEVEL=zbs_150 ECO=eco2 finish   # the same on the speed grade
    signoff run signoff/zbs_eco2.toml    # one configuration's whole sign-off run, after its finish
    signoff run signoff/zbs_eco2_fulldeck.toml --only drc --out build/signoff/zbs_eco2-fulldeck  # the kit's whole DRC deck
    .ci/run                              # the CI, which installs what it needs and runs make ci (scripts/ci.sh)

A `signoff run --only` gets its own `--out`, since a run empties its folder. The other targets are in the Makefile
and mk/.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed
off. It also needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools for synthesis, layout, simulation and
equivalence, Python 3 with pytest, the Python module that flow/stream.py imports under `$PYTHON_EXE`, and
ImageMagick for the layout picture.
tools/README.rst names each tool with its version and the steps it runs.
