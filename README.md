# Solenodon-ZBS

Solenodon-ZBS is the three-phase Z-bus feeder solver of a real-time distribution-grid simulator: a flat IHP SG13G2
block (top module `zbs_top`) that solves V = V0 + Z·I(V) for a reduced 16-bus feeder (48 complex unknowns) in
every 50 us step, with three complex multiply-accumulate lanes, a load-update unit on four shared multipliers, an
on-line checksum row, a set-point stream in, a voltage stream out and an AHB-Lite slave. It runs at 120 MHz (compute
clock `clk`) and 75 MHz (fabric clock `hclk`) with seven single-port SRAM macros (doc/spec.rst).

The block has two layout levels of the same RTL and netlist. `zbs` is the frozen outline, 2019.84 x 1262.52 um,
exactly as released in 1.2 (its GDS is byte for byte release 1.2's, c8f48905586d...). `zbs_compact`, added in
release 1.3, puts release 1.2's netlist in the outline that the freeze's rule gives for it: 314 rows of 3,975
sites, a die of 1923.36 x 1202.04 um (2,311,956 um2, 1.600:1, 9.3% less die; doc/spec.rst, Derivative
zbs_compact). Its hand-off views carry the cell name `zbs_compact`, so that both levels can sit in one library.
Both levels are signed off (SIGNOFF PASS) in release 1.3 (runs/release-1.3.rst).

Release 1.4 changes the bench alone: tests written from the interface for the surviving mutants of three
draws (runs/mutants-1.4.rst). None of the 17 survivors could be caught, and each has its argument. One new
check fails on the design: `sp_ready` rises in cycle 151 after the start edge, not in cycle 148 as the
specification gives (doc/design_review.rst, BN-1). The check stays in, listed in tb/pending, so both levels'
sign-off is SIGNOFF OPEN and release 1.4 is not tagged; the fix belongs to a release of its own.

![routed layout of zbs_compact](doc/pictures/zbs_compact_layout.png)

## Targets and measured results

The zbs column is release 1.2's layout, rebuilt byte for byte and signed off again in release 1.3; the zbs_compact
column is release 1.3's. The layout figures come from the release run of 1.3 in a clean checkout of db49c11
(runs/release-1.3.rst, `make signoff`, which signs off both levels; the group figures from the sign-off timer's
reports), unless a row says otherwise; release 1.4's run at 89016c5 rebuilt both layouts byte for byte and gave
the same figures (runs/release-1.4.rst). The rows on the bench come from release 1.4. runs/release-1.3.rst gives the whole frozen-against-derivative table.

| target | limit | zbs, measured | zbs_compact, measured |
|---|---|---|---|
| compute clock, slow corner (1.08 V, 125 C) with 5% OCV | 8.333 ns, setup slack >= 0 | +0.457 ns (worst, `hresetn` into its `clk` synchroniser); `clk` group +1.377 ns | +0.598 ns (the same path); `clk` group +1.242 ns |
| `acc_loop` path group (every path into the accumulators) | positive at both corners, no exception | setup +1.648 ns slow, +5.483 ns fast; hold +0.385 ns slow, +0.121 ns fast | setup +1.660 ns slow, +5.490 ns fast; hold +0.462 ns slow, +0.134 ns fast |
| hold, fast corner (1.32 V, -40 C) | >= 0 | +0.090 ns | +0.077 ns |
| fabric clock | 13.333 ns | +4.015 ns (`hclk` group) | +4.256 ns |
| clock gates: clock-gating setup and hold, worst gate | >= 0 | setup +1.377 ns slow; hold +0.292 ns fast | setup +1.384 ns slow; hold +0.254 ns fast |
| power, workload run, typical corner | at most 24.8 mW (`[[goal]]` of each level) | 19.72 mW | 19.99 mW |
| iteration, load update, step (bench workload run) | at most 900, 22 and 6,000 cycles | 825, 14, 5,128 | 825, 14, 5,128 (same RTL) |
| outline | 1.6:1; die area 2,550,000 to 2,550,100 um2 (zbs), 2,311,900 to 2,312,000 um2 (zbs_compact) | 2019.84 x 1262.52 um, 2,550,088 um2; 49.00% by the freeze's count | 1923.36 x 1202.04 um, 2,311,956 um2; 54.10% by the freeze's count |
| utilisation of the core, floorplan / placed / routed | .. | 49.62% / 51.11% / 52.95% | 54.78% / 56.55% / 58.88% |
| placed standard cells, cell area | about 33,000 (ceiling 66,000) | 40,620, 629,062 um2 (30,981 synthesised) | 41,877, 638,460 um2 (the same 30,981) |
| wire length | .. | 2,583,595 um | 2,651,021 um |
| static IR drop | 2% per rail | 0.069% VDD, 0.085% VSS | 0.065% VDD, 0.084% VSS |
| DRC, LVS, antennas, routing | clean | clean | clean |
| kit's extra DRC rules | clean | 0 markers, 862 rules (the same GDS in release 1.2's run, runs/release-1.2.rst) | 0 markers, 862 rules |
| bench runs | every run passes | 11 of 12; `setpoints` fails on BN-1 (release 1.4, runs/release-1.4.rst) | the same (same RTL and bench) |
| coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 100%; 29 of 30, 17 of 20; with `--seed 2` 26 of 30, 17 of 20; with `--seed 3` 26 of 30, 18 of 20 (release 1.4's bench without the BN-1 check, commit 4935217, runs/mutants-1.4.rst); with the BN-1 check the sign-off cannot run either check | the same (same RTL and bench) |
| faults of the project | each fails the bench | 4 of 4 caught | 4 of 4 caught |

Release-by-release comparisons are in the release records: 1.0 against 1.1 in runs/release-1.1.rst, 1.1 against
1.2 in runs/release-1.2.rst, zbs against zbs_compact in runs/release-1.3.rst.

## What is closed and what is open

Closed: the bit-exact model, the specification and interface documents, the RTL of every unit, the testbench
(twelve runs; eleven pass, also on both netlists from random starts, and `setpoints` fails on BN-1), constraints of both modes, synthesis, and for each level
the floorplan, grid, scan, placement, clock tree, routing, GDS and hand-off views, signed off (SIGNOFF PASS) in
its whole run and in its release run of release 1.3 (runs/release-1.3.rst). Release 1.3's derivative `zbs_compact` meets its die
goal (2,311,956 um2) and the power goal (19.99 mW against at most 24.8). The frozen level `zbs` rebuilds to
release 1.2's GDS and `zbs_compact` to release 1.3's, and both to release 1.3's hand-off views, checked by
`make check-gds-digest` and `make check-handoff-digest` in `make signoff`; CI compares the digest of its placed DEF
with release 1.2's, and that check was seen to fail on a changed setting (runs/place-digest-check.rst). Each level
has its own settings file (flow/levels/), build folder and sign-off configuration. The derivative's hand-off views
carry the cell name `zbs_compact`, checked by `make check-handoff`, which was seen to fail on bad copies
(runs/handoff-names.rst). Each level has its own cell table (runs/cells.rst, runs/cells-zbs_compact.rst). The project's own checks
pass on both levels: four-state reset, the memory-input
registers on the synchronised reset, every clock gate's test enable on the scan-enable tree, the shift of all
eight chains, and the sustained figures 825 / 14 / 5,128. CI runs the model tests, the bench with coverage and
mutants (open on BN-1, tb/pending), both levels' flows through placement with their floorplan checks and early sign-off, the placed-DEF
digest, the equivalence and the project's own checks.

Open:
- The derivative's placement regions: the plan moved the register file and the host interfaces out of the spine
  by regions; six floorplans with regions overflowed more than the one without, which was kept, and the spine's
  cells fell by 26.5% without them (runs/compact-floorplan.rst; doc/design_review.rst, CR-1).
- The derivative's wire length is 2.6% longer than the frozen level's, its clock network has 1,204 cells against
  1,005 and 0.23 mW more power, and `clk`'s insertion delay at the registers is about 0.3 ns longer; the plan
  expected a little less of each. Not looked into further (runs/release-1.3.rst).
- The sign-off reads the derivative's layout under the RTL's top name `zbs_top`, which it requires; the hand-off
  GDS is a copy with the top cell renamed, equal to the signed-off one by klayout's layout comparison, not byte
  for byte (runs/handoff-names.rst).
- The kit's density rules were not run: the block has no fill, which the chip adds; doc/integration.rst gives what
  the rules ask of each layer over the block's area.
- DRC and LVS see the SRAM macros as black boxes (the kit's layouts); chip LVS needs their netlists
  (doc/integration.rst).
- The static drop assumes that the chip feeds every TopMetal1 strap.
- BN-1: the design raises `sp_ready` three cycles later after the initial pass than the specification gives
  (cycle 151, not 148). The bench's run `setpoints` fails on it (tb/pending), and with it the sign-off's bench,
  coverage, mutants and gatesim checks are open, so neither level is SIGNOFF PASS in release 1.4
  (doc/design_review.rst, BN-1).
- 17 mutants survive over the three draws (the default draw: one over all modules and three in control logic).
  Tests were written for each from the interface; none can catch them, for the reasons given one by one in
  runs/mutants-1.4.rst (two of them show only in port cycles that the interface leaves undefined, one only with a
  compute reset shorter than its minimum). The bars absorb them. The sign-off's prover tried none, since it
  cannot model the load-update unit's operand slot arrays.
- Weaknesses found while writing the tests (runs/mutants-1.4.rst, Open): Verilator 5.046 can lose a local
  variable's update in a timed loop left by `break` (the bench's `ahb_run` is hit, with no check affected); the
  load-update unit's assertion of its entry rule fires before reset in an RTL run from a random start, which no
  sign-off run makes; the extra wait states of the first access after `hresetn`, the order of `FAULT.BADIDX`
  against beats held during the initial pass and an AHB write of a pending k's staging half are not checked.
- The layout tool's own timing, with its margins for the sign-off timer's factors, reads +0.030 ns setup (zbs) and
  +0.020 ns (zbs_compact) at the slow corner; no ECO was run.
- The load-update unit's M0 and M1 still change their operands in the first idle cycle after a step on R and S or
  on the Newton operands (runs/load-operand-hold.rst).
- The banks whose enable is high in nearly every cycle stay ungated (runs/power-1.2.rst).
- The scan-enable tree is larger than a plain fanout-8 tree (runs/scan-enable-tree.rst).
- `u_lmem` of zbs stands one cell row (7.56 um) higher than in release 1.1 (runs/release-1.2.rst, Floorplan); the
  position is now a fixed figure of flow/levels/zbs.tcl, which the floorplan check holds.
- The free registers' clock subtree of zbs spreads by 0.084 ns at the slow corner, routed; not looked into further
  (runs/clock-tree-1.2.rst).
- The digest check of the placed DEF compares bytes of one stage: a setting of flow/levels/zbs.tcl that reaches no
  placed DEF (its utilisation bounds) passes it, and a new tool version or another thread count may fail it.

## Releases

- Release 1.0: commit f2fb140; record runs/release-1.0.rst (layout of signoff-4).
- Release 1.1: commit 847733c; record runs/release-1.1.rst (layout of signoff-5; load-update area recovery).
- Release 1.2: commit a9702fd; record runs/release-1.2.rst (layout of signoff-6; register-bank clock gates,
  19.72 mW).
- Release 1.3: commit e6e927d (tag `v1.3`); record runs/release-1.3.rst; the release run at db49c11 (the derivative
  `zbs_compact` beside the unchanged `zbs`; both levels SIGNOFF PASS, release).
- Release 1.4: not tagged; record runs/release-1.4.rst; the release run at 89016c5 (the bench's answers to the
  surviving mutants, runs/mutants-1.4.rst; both layouts release 1.3's byte for byte; both levels SIGNOFF OPEN on
  BN-1, and the release runs fail on it).

Each release stays buildable from its commit. The RTL freeze and the changes after it, with their reasons, are in
doc/spec.rst, RTL freeze.

## Use

`LEVEL` chooses the level: `zbs` (the default) or `zbs_compact`. Each level reads its own settings file
(flow/levels/LEVEL.tcl) and builds into build/LEVEL/.

    make ci                              # the landing checks: model tests, bench, coverage and mutants, flow through placement, checks, equivalence
    make LEVEL=zbs_compact place         # synthesis, floorplan, grid, scan and placement into build/zbs_compact/
    make LEVEL=zbs_compact check-floorplan  # the level's die, core, macro positions, pin edges and layers, utilisation bounds
    make LEVEL=zbs_compact area-report   # after make place: cell area of the spine, channels and bands by unit (AREA_STAGE=place)
    make LEVEL=zbs_compact finish        # clock tree, routing, GDS and the hand-off views in build/zbs_compact/handoff/
    make LEVEL=zbs_compact handoff       # make finish, plus the bench's sustained-run figures
    make LEVEL=zbs_compact scan-sim      # every clock gate's test enable on the scan_en tree, then every chain flushed
    make LEVEL=zbs_compact scan-sim-bad-gate  # the same on a copy with a lane gate's test enable tied low: must fail on its chains alone
    signoff run signoff/zbs_compact.toml # the derivative's whole sign-off run, after make LEVEL=zbs_compact finish
    signoff run signoff/zbs_compact_fulldeck.toml --only drc --out build/signoff/zbs_compact-fulldeck  # the kit's whole DRC deck
    make signoff                         # both levels: the whole flow, the whole sign-off run, the project's own checks, the hand-off set and its names, each level's GDS and hand-off digests
    make check-handoff                   # the hand-off views carry the level's cell name and equal the signed-off layout apart from it
    make check-place-digest              # zbs's placed DEF against release 1.2's digest (tests/digests/)
    signoff run signoff/zbs_fulldeck.toml --only drc --out build/signoff/zbs-fulldeck   # the kit's whole DRC deck on zbs
    make power-table POWER_RUN=build/signoff/zbs  # a sign-off run's power by part, unit and flip-flop clock
    make enable-duty DUTY_GATES_ONLY=1   # each clock gate's enable duty over the bench's workload run
    make cell-table                      # runs/cells.rst from the level zbs's layout (LEVEL=zbs_compact: runs/cells-zbs_compact.rst)
    make check-handoff-digest            # the level's hand-off views against release 1.3's (tests/digests/)
    make load-stages                     # the load-update unit's register groups, worst setup path into each (LOAD_STAGE=place or final)

`make signoff` builds and signs off both levels in turn (`signoff run signoff/LEVEL.toml` on build/LEVEL/). A
`signoff run --only` gets its own `--out`, since a run empties its folder. The test command is `make ci`
(`.ci/run` installs what it needs and calls it).

## Tools

The installed sign-off command `signoff` (the project's sign-off; signoff/ holds each level's configuration and
locked limits), the IHP SG13G2 kit in `$PDK_ROOT`, gatesyn (synthesis), laypnr (placement and routing), Poppy
(simulation), eqcheck (equivalence), OpenROAD with its timer `sta` (pictures, floorplan and area reports, the
macro-reset check), Verilator, KLayout and its Python module under `$PYTHON_EXE`, Python 3 with pytest, and
ImageMagick for the layout picture only. tools/README.rst gives their versions and the steps each runs.

The repository: rtl/ (Verilog, one module per file), tb/ and tests/cases/ (the bench and its cases),
tests/ (the project's other test inputs), model/ (the bit-exact Python model), constraints/ (SDC of both modes),
flow/ (one Tcl script per stage, flow/levels/ the levels' settings, flow/zbs.pins the pin order), tools/, signoff/,
scripts/ (the project's own checks), doc/ (specification, interface, design review, integration notes) and runs/
(the run table and the records of the runs that decided something).
