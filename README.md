# Solenodon-ZBS

Solenodon-ZBS is the three-phase Z-bus feeder solver of a real-time distribution-grid simulator. It is a flat IHP
SG13G2 block (top module `zbs_top`) that solves V = V0 + Z·I(V) for a reduced 16-bus feeder (48 complex unknowns) in
every 50 us step. It has three complex multiply-accumulate lanes, a load-update unit, an on-line checksum row, a
set-point stream in, a voltage stream out and an AHB-Lite slave, and runs at 120 MHz (`clk`) and 75 MHz (`hclk`)
with seven SRAM macros (doc/spec.rst).

The block has two layout levels of the same RTL, `zbs` (the frozen outline) and `zbs_compact`, and the speed grade
`zbs_150` at 150 MHz in the outline of `zbs` (doc/spec.rst). Release 1.7 applied the functional ECO eco2 to the
released layouts, giving `zbs_eco2`, `zbs_compact_eco2` and `zbs_150_eco2`. Release 1.9 lays the released function
out anew at 120 MHz as the level `zbs_120`, timed at every stage as the sign-off times it, in the footprint of `zbs`
and with the cell name `zbs_top`, with 12 % fewer cells, 8 % less cell area and 0.73 mW less power than `zbs_eco2`
(doc/spec.rst, Level zbs_120). Release 1.10 applies the functional ECO eco3 to `zbs_120`, giving `zbs_120_eco3`: a
set-point beat accepted at the edge at which the compute reset takes effect now sets `FAULT.LOST` (IF-6). It is the
120 MHz hand-off (doc/spec.rst, Functional ECO eco3; doc/integration.rst, Changes in release 1.10).

![final layout of zbs_120_eco3: the seven SRAM macros in two columns, the standard cells between them](doc/pictures/zbs_120_eco3_layout.png)

## Targets and measured results

The `zbs_120_eco3` figures come from its `--record` run at commit 53c16b1 (runs/zbs_120_eco3.rst, eco3-record), the
`zbs_120` figures from its `--record` run at commit 270215a (runs/zbs_120.rst, record-120), the others from the
`--record` runs of commit 133940a (runs/eco2.rst). The release run of commit 46702bd rebuilt the ten released
layouts byte for byte and signed off these five again, each SIGNOFF PASS with the release bars
(runs/release-1.10.rst). Limits are the locked limits and goals in signoff/.

| target | limit | zbs_120_eco3 | zbs_120 | zbs_eco2 | zbs_compact_eco2 | zbs_150_eco2 |
|---|---|---|---|---|---|---|
| function | the requirements | eco3 | eco2 (keeps IF-6) | eco2 (keeps IF-6) | eco2 (keeps IF-6) | eco2 (keeps IF-6) |
| `clk` period | 8.333 ns (grade 6.667 ns) | 8.333 ns | 8.333 ns | 8.333 ns | 8.333 ns | 6.667 ns |
| setup slack, slow corner | >= 0 | +0.264 ns | +0.264 ns | +0.457 ns | +0.598 ns | +0.235 ns |
| hold slack, fast corner | >= 0 | +0.054 ns | +0.056 ns | +0.090 ns | +0.077 ns | +0.049 ns |
| power, workload run, typical | <= 24.8 mW (zbs_120 19.4 mW, grade 27.0 mW) | 18.99 mW | 18.99 mW | 19.72 mW | 19.99 mW | 22.94 mW |
| placed cells (synthesised) | ceiling 66,000 | 35,622 (30,965) | 35,617 (30,975) | 40,631 (30,975) | 41,889 (30,975) | 36,514 (31,349) |
| cell area | zbs_120 <= 600,000 um2 | 577,995 um2 | 577,932 um2 | 629,158 um2 | 638,580 um2 | 587,104 um2 |
| die area | the outline of `zbs` or its start | 2,550,088 um2 | 2,550,088 um2 | 2,550,088 um2 | 2,311,956 um2 | 2,550,088 um2 |
| static IR drop | <= 2 % | 0.081 % | 0.081 % | 0.085 % | 0.084 % | 0.105 % |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean |
| bench runs, line and branch coverage | all pass, >= 90 % | 12 of 12, 100 %, 100 % | 12 of 12, 100 %, 100 % | 12 of 12, 100 %, 100 % | 12 of 12, 100 %, 100 % | 12 of 12, 100 %, 100 % |
| mutants caught, all and control | >= 85 %, >= 70 % | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| project faults, through the patches | each caught | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 |
| iteration, load update, step (cycles) | <= 900, 22, 6,000 | 825, 14, 5,128 | 825, 14, 5,128 | 825, 14, 5,128 | 825, 14, 5,128 | 825, 14, 5,128 |
| sign-off verdict | SIGNOFF PASS | PASS, 31 passed | PASS, 31 passed | PASS, 31 passed | PASS, 31 passed | PASS, 31 passed |

`acc_loop` keeps +0.940 ns of setup (slow) and +0.114 ns of hold (fast) at `zbs_120`. The flow's final reading of
`zbs_120` lies within -0.142 to +0.071 ns of the sign-off on every setup endpoint and -0.223 to +0.070 ns on every
hold endpoint (make check-endpoints; runs/zbs_120.rst, Endpoint offsets). The coverage excludes one branch that eco2
makes unreachable (signoff/eco2.coverage.toml).

## What is closed and what is open

Closed:
- IF-6 on `zbs_120_eco3`: a set-point beat accepted at the edge at which the compute reset takes effect sets
  `FAULT.LOST`; SIGNOFF PASS with the own checks, 9 cells added and 4 removed, none moved; the bench test
  reset_accept fails on release 1.9's function and passes on eco3 (make eco3-bench-probe; runs/zbs_120_eco3.rst).
- The interface and specification state nine points as the function behaves (doc/integration.rst, Changes in
  release 1.10).
- `zbs_120`: SIGNOFF PASS with the own checks, the footprint of `zbs`, the cell name `zbs_top` (RC-1) and the goals of
  19.4 mW and 600,000 um2; the kit's whole DRC deck finds no marker (runs/zbs_120.rst).
- RC-2: the speed grade's layout draws 19.24 mW on the 120 MHz workload (runs/zbs_120.rst, power-150-at-120).
- RC-3 to RC-5: margins per corner on the flow's extraction, which now gives the cuts the tech LEF's resistance, the
  route stage repairs below them, and make check-endpoints compares every endpoint with the sign-off and fails on
  its shifted input (doc/spec.rst, Level zbs_120).
- R8-1: the layout tool's commands, options and messages of the ECO timing record are in tools/timing-settings.rst.
- The ten released layouts rebuild to their releases' GDS digests (tests/digests/, make check-gds-digest), as
  the release run of release 1.10 shows (runs/release-1.10.rst).
- Earlier: IF-1 to IF-5, BN-1, R7-1 to R7-5, the grade's footprint, the whole DRC deck on the eco2 layouts
  (doc/design_review.rst, runs/eco2.rst, runs/release-1.8.rst).

Open:
- IF-6 stays in `zbs_120`, `zbs_eco2`, `zbs_compact_eco2` and `zbs_150_eco2`, which keep release 1.9's function
  and are signed off as released: eco3 is made on `zbs_120` alone (doc/design_review.rst, IF-6).
- `zbs_120_eco3`'s worst hold path (`sp_data[31]` into the input buffer, none of whose cells or nets the ECO
  changed) lost 0.002 ns against `zbs_120`; the cause was not traced (runs/zbs_120_eco3.rst).
- The clock network's power differs by up to 0.26 mW between layouts of the one `zbs_120` flow (runs/zbs_120.rst).
- `zbs_120`'s scan-enable tree has 656 cells where 608 suffice; its global-route repair added 2 hold cells; its
  placement and clock-tree estimates keep the estimate script's cut resistance (runs/zbs_120.rst).
- The recorded maximum of hold offsets at the slow corner comes from every endpoint of the grade's layout; the
  register data pins' low setup offsets were traced on the grade only (runs/zbs_120.rst, Endpoint offsets).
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
- The frozen levels' scan-enable tree is larger than a plain fanout-8 tree (runs/scan-enable-tree.rst).
- The free registers' clock subtree of `zbs` spreads by 0.084 ns (runs/clock-tree-1.2.rst).
- The place digest compares the bytes of one stage only (runs/place-digest-check.rst).
- make power-table-bad-inputs passes where no run folder of `zbs` exists, since each bad input then fails for its missing files, not for its planted fault (mk/power.mk).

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
- 1.9: commit 4a063a4 (tag `v1.9`), runs/release-1.9.rst (the level `zbs_120`, the 120 MHz hand-off).
- 1.10: commit 46702bd (tag `v1.10`), runs/release-1.10.rst (the functional ECO eco3 on `zbs_120`, correcting IF-6).

Each release stays buildable from its commit. The RTL freeze and the changes after it are in doc/spec.rst, RTL
freeze.

## Use

`LEVEL` chooses `zbs` (the default), `zbs_compact`, `zbs_150` or `zbs_120`, and `ECO` chooses `eco1`, `eco2` or
`eco3` (`zbs_150` takes `eco2` alone, `zbs_120` `eco3` alone). An ECO's patched sources go to build/ECO/src and a level's ECO layout
to build/LEVEL_ECO/.

    make signoff                         # the starts against their digests, the handshake's unit simulation, eco2 on each start, zbs_120 and eco3 on it, each with its whole sign-off run and own checks
    make LEVEL=zbs_120 ECO=eco3 finish   # zbs_120, eco3 on it, the GDS and hand-off views of zbs_120_eco3
    make eco3-bench-probe                # eco3's bench test on eco3's copy (must pass) and on eco2's RTL (must fail)
    make LEVEL=zbs_120 finish            # zbs_120 from synthesis to the GDS and hand-off views (about 7 minutes)
    make LEVEL=zbs_120 check-endpoints   # every endpoint's slack in the flow against the last sign-off run
    make LEVEL=zbs ECO=eco2 finish       # eco1's layout of zbs, eco2 on it, the GDS and hand-off views
    signoff run signoff/zbs_120.toml     # one configuration's whole sign-off run, after its finish
    signoff run signoff/zbs_120_fulldeck.toml --only drc --out build/signoff/zbs_120-fulldeck  # the kit's whole DRC deck
    .ci/run                              # the CI, which installs what it needs and runs make ci (scripts/ci.sh)

A `signoff run --only` gets its own `--out`, since a run empties its folder. The other targets are in the Makefile
and mk/.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed
off. It also needs the IHP SG13G2 kit in `$PDK_ROOT`, the tools for synthesis, layout, simulation and
equivalence, Python 3 with pytest, the Python module that flow/stream.py imports under `$PYTHON_EXE`, and
ImageMagick for the layout picture.
tools/README.rst names each tool with its version and the steps it runs.
