# Solenodon-ZBS

Solenodon-ZBS is the three-phase Z-bus feeder solver of a real-time distribution-grid simulator: a flat IHP SG13G2
block (top module `zbs_top`) that solves V = V0 + Z·I(V) for a reduced 16-bus feeder (48 complex unknowns) in
every 50 us step, with three complex multiply-accumulate lanes, a load-update unit on four shared multipliers, an
on-line checksum row, a set-point stream in, a voltage stream out and an AHB-Lite slave. It runs at 120 MHz (compute
clock `clk`) and 75 MHz (fabric clock `hclk`) with seven single-port SRAM macros (doc/spec.rst).

The block has two layout levels of the same RTL and, from release 1.6, a speed grade. `zbs` is the frozen outline,
2019.84 x 1262.52 um, whose layout of release 1.2 make still rebuilds byte for byte (GDS c8f48905586d...);
`zbs_compact`, added in release 1.3, puts the same netlist in the outline that the freeze's rule gives for it,
1923.36 x 1202.04 um (2,311,956 um2, 9.3% less die; doc/spec.rst, Derivative zbs_compact), and rebuilds to release
1.3's GDS (6bf170b4510d...).

Release 1.5 corrects fault BN-1, which release 1.4's bench found (`sp_ready` rose in cycle 151 after a step's start
edge where the interface gives 148), by the functional ECO eco1 on both frozen layouts: a patch in eco/ to the
frozen RTL and bench, applied to a copy and synthesised by the frozen script, and flow/eco1.tcl, which puts the
netlist difference into each level's final database with every start cell locked (doc/spec.rst, RTL freeze;
runs/eco1.rst). The ECO adds 3 cells and removes 1 at `zbs`, adds 4 and removes 2 at `zbs_compact`, moves none,
and leaves timing and power as they were. The hand-off views of release 1.5 are built from the ECO layouts, with
the cell names, pins, pin order and outline of release 1.3.

Release 1.6 adds the speed grade `zbs_150`: release 1.5's function (the same patched copy) laid out anew for a
compute clock of 150 MHz (6.667 ns) in the outline of `zbs`, with its ports, pin shapes, pin order and TopMetal1
straps, so that the chip can take either grade in the same place (doc/spec.rst, Speed grade zbs_150;
runs/zbs_150.rst). Its constraints derive again every bound that was one clock period, its layout tool reads the
sign-off timer's plain timing (runs/timer-correlation.rst), and its clock tree makes each memory's clock lead its
registers by 1.10 ns. Its hand-off views carry the cell name `zbs_150`. `make signoff` judges the two ECO
configurations (signoff/zbs_eco1.toml, signoff/zbs_compact_eco1.toml) and the grade (signoff/zbs_150.toml); the
frozen configurations are no longer run by it, since their RTL keeps BN-1 (tb/pending lists it for them).

![routed layout of zbs_150](doc/pictures/zbs_150_layout.png)

## Targets and measured results

The 120 MHz figures come from the ECO configurations' whole sign-off runs `--record` at b6627fb (runs/eco1.rst); the
release run of 1.5 in a clean checkout of cc52df7 (runs/release-1.5.rst: `make signoff`, then `--release` for both,
each SIGNOFF PASS) rebuilt the same layouts byte for byte and gave the same figures. The `zbs_150` figures come
from its whole sign-off run `--record` at 0a1d2aa on the layout made with the stage inputs of 3d04e5b
(runs/zbs_150.rst, record-150), and its group figures from runs/zbs_150-tables.rst; the release run of 1.6 in a
clean checkout of a3caa7f (runs/release-1.6.rst: `make signoff`, then `--release` for all three, each SIGNOFF PASS)
rebuilt all three layouts byte for byte and recorded the same figures. Group figures are the sign-off
timer's.

| target | limit | zbs with eco1 | zbs_compact with eco1 | zbs_150 |
|---|---|---|---|---|
| compute clock, slow corner (1.08 V, 125 C) with 5% OCV | 8.333 ns (zbs_150: 6.667 ns), setup slack >= 0 | +0.457 ns (worst, `hresetn` into its `clk` synchroniser) | +0.598 ns (the same path) | +0.235 ns (`u_load.m3_product[32]`) |
| `acc_loop` path group (every path into the accumulators) | positive at both corners, no exception | setup +1.648 ns slow, +5.483 ns fast; hold +0.385 ns slow, +0.121 ns fast | setup +1.660 ns slow, +5.490 ns fast; hold +0.462 ns slow, +0.134 ns fast | setup +0.293 ns slow, +3.939 ns fast; hold +0.394 ns slow, +0.117 ns fast |
| hold, fast corner (1.32 V, -40 C) | >= 0 | +0.090 ns | +0.077 ns | +0.048 ns |
| power, workload run, typical corner | at most 24.8 mW; zbs_150 at most 27.0 mW (`[[goal]]`) | 19.72 mW | 19.99 mW | 22.94 mW |
| iteration, load update, step (bench workload run) | at most 900, 22 and 6,000 cycles | 825, 14, 5,128 | 825, 14, 5,128 | 825, 14, 5,128 (34.2 us a step) |
| outline | 1.6:1; die area 2,550,000 to 2,550,100 um2 (zbs, zbs_150), 2,311,900 to 2,312,000 um2 (zbs_compact) | 2019.84 x 1262.52 um, 2,550,088 um2 | 1923.36 x 1202.04 um, 2,311,956 um2 | that of zbs, with its ports, pins, pin order (`[frozen]`) and straps (`make check-footprint`) |
| placed standard cells | about 33,000 (ceiling 66,000) | 40,622 (30,939 synthesised) | 41,879 (the same 30,939) | 36,501 (31,439 synthesised) |
| memory clock lead over its registers, slow corner | about 0.6 ns and a margin (zbs_150) | 0.94 to 1.05 ns (flow's clock report) | not tabulated | 1.11 to 1.16 ns (flow's clock report); Z memory reads +0.371 ns |
| ECO: cells added, removed, start cells moved | at most 100, 100, 0 (`[[goal]]`) | 3, 1, 0 (17 nets rerouted) | 4, 2, 0 (17 nets rerouted) | not an ECO |
| ECO: ports, pins, pin order, outline, placement, clock tree | unchanged (`[frozen]`) | unchanged, the swept cell excepted | unchanged, the two swept cells excepted | not an ECO |
| static IR drop | 2% per rail | 0.085% | 0.084% | 0.105% |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| the kit's whole DRC deck, extra rules included (862 rules) | no marker | no marker (runs/eco1.rst, at c0ab091) | no marker (the same) | no marker (runs/zbs_150.rst, fulldeck-150) |
| bench runs, with `sp_ready` judged in cycle 148 in every step | every run passes | 12 of 12 on the RTL, and on both netlists from random starts (24 of 24) | the same | the same at 6.667 ns |
| coverage, mutants (default draw) | 90% lines and branches; 85% and 70% | 100%, 100%; 29 of 30, 17 of 20 (runs/mutants-1.5.rst) | the same | the same |
| faults of the project, rebuilt through the ECO's patch | each fails the bench | 4 of 4 caught | 4 of 4 caught | 4 of 4 caught |

Release-by-release comparisons are in the release records: 1.0 against 1.1 in runs/release-1.1.rst, 1.1 against
1.2 in runs/release-1.2.rst, zbs against zbs_compact in runs/release-1.3.rst, each level before and after the ECO
in runs/eco1.rst, zbs against zbs_150 in runs/zbs_150.rst.

## What is closed and what is open

Closed: the bit-exact model, the specification and interface documents, the RTL of every unit, the testbench
(twelve runs), constraints of both modes, synthesis, and for each level the floorplan, grid, scan, placement,
clock tree, routing and GDS, and the functional ECO eco1 on both levels with its hand-off views, signed off
(SIGNOFF PASS) in both ECO configurations' whole runs (runs/eco1.rst). BN-1 is corrected: `sp_ready` rises in
cycle 148 in every step, also with the input buffer full at the start edge, and a late set point written in
cycles 147 and 148 keeps its pending bit (doc/design_review.rst, BN-1 and EC-1 to EC-3). The speed grade
`zbs_150` is signed off (SIGNOFF PASS, runs/zbs_150.rst) at 150 MHz in the outline of `zbs`, with the footprint
check of its LEF against `zbs`'s passing; the bench's compute reset driver no longer waits for hundreds of cycles
at an exact 2:1 clock ratio (runs/bench-zbs_150.rst), and the timer correlation's causes are removed from the
grade's timing set-up (doc/design_review.rst, SG-1 to SG-7). The frozen levels rebuild to their releases' GDS,
checked by `make check-gds-digest` in `make signoff`. The project's own checks pass on both ECO layouts and on the
grade: four-state reset, the memory-input registers on the synchronised reset, every clock gate's test enable on
the scan-enable tree, the shift of all eight chains, the sustained figures 825 / 14 / 5,128 and the hand-off
names. The kit's whole DRC deck (862 rules) found no marker on either ECO layout (runs/eco1.rst) nor on the
grade's (runs/zbs_150.rst), and the fanout
check of flow/eco_netlist.py fails on a bad input (`make eco-fanout-probe`). CI runs the model tests, the bench
with coverage and mutants of both ECO configurations, their early sign-off on the ECO's synthesis, both frozen
levels' flows through placement with their floorplan checks and early sign-off, the placed-DEF digest, the
equivalence and the project's own checks, and the grade's bench with coverage at 6.667 ns, placement, floorplan
check, early sign-off and equivalence.

Open:
- The frozen configurations (signoff/zbs.toml, signoff/zbs_compact.toml) stay open on BN-1 (tb/pending), since
  their RTL is frozen; they are not run by `make signoff`.
- The ECO's netlist difference matches nets by simulation on random patterns, not by proof; its result is proved
  only by the sign-off's `equiv` and `rtl` checks (they caught the first, wrong, `zbs_compact` ECO). A new gate's
  output that a rectification moves many loads to gets no buffer, so such a case stops at the fanout check; no
  timing repair step was written into flow/eco1.tcl, since neither level's timing called for one (runs/eco1.rst).
- The grade's flow reads up to 0.070 ns more setup slack than sign-off in one group (hclk outputs) and up to
  0.060 ns more hold in another (asynchronous), against a fast-corner hold margin of 0.048 ns in `clk`; the cause
  of the offsets on the output ports was not traced (runs/zbs_150.rst). The memory leads are the flow's figures;
  the sign-off's reports hold no path from a memory.
- The two-period bound of `hresetn` into its `clk` synchroniser rests on the interface's minimum low time; the
  bench applies `hresetn` at its minimum length at 6.667 ns only in RTL and zero-delay gate simulation.
- In the simulator used for the sustained figures (not the sign-off's), the bench's run `ahb +seed=4` ends at its
  watchdog at both 6.667 and 8.333 ns, before and after the reset driver's correction; it passes in the sign-off's
  simulator. Its cause was not traced (runs/bench-zbs_150.rst).
- The grade has 10% fewer placed cells than `zbs`, where the plan expected 5 to 15% more: the frozen levels' flow
  repaired against its own timing set-up's larger delays (runs/zbs_150.rst). The frozen levels keep that set-up,
  whose own reading is +0.029 ns (zbs) and +0.020 ns (zbs_compact) at the slow corner.
- The derivative's placement regions: six floorplans with regions overflowed more than the one without, which
  was kept (runs/compact-floorplan.rst; doc/design_review.rst, CR-1).
- The derivative's wire is 2.6% longer than the frozen level's and its clock network larger (1,204 cells against
  1,005, 0.23 mW more); not looked into further (runs/release-1.3.rst).
- The sign-off reads the derivative's and the grade's layouts under the RTL's top name `zbs_top`; their hand-off
  GDS are copies with the top cell renamed, equal to the signed-off one by klayout's layout comparison, not byte
  for byte (runs/handoff-names.rst).
- The kit's density rules were not run: the block has no metal fill, which the chip adds (doc/integration.rst).
- DRC and LVS see the SRAM macros as black boxes; the static drop assumes that the chip feeds every TopMetal1 strap.
- Four mutants of the default draw survive (17 over release 1.4's three draws), each with its argument in
  runs/mutants-1.5.rst and runs/mutants-1.4.rst; the sign-off's prover tried none. The late-beat task's step D
  catches no planted fault on its own, and an index above 47 among held late beats and the order of
  `FAULT.BADIDX` against them are not checked.
- Weaknesses found in release 1.4 (runs/mutants-1.4.rst, Open): Verilator 5.046 can lose a local variable's update
  in a timed loop left by `break`; the load unit's entry-rule assertion fires before reset in an RTL run from a
  random start; the extra wait states after `hresetn` and an AHB write of a pending k's staging half are not
  checked.
- The load-update unit's M0 and M1 still change their operands in the first idle cycle after a step
  (runs/load-operand-hold.rst); the banks whose enable is high in nearly every cycle stay ungated
  (runs/power-1.2.rst); the scan-enable tree is larger than a plain fanout-8 tree (runs/scan-enable-tree.rst); the
  free registers' clock subtree of zbs spreads by 0.084 ns (runs/clock-tree-1.2.rst).
- The digest check of the placed DEF compares bytes of one stage only.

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
- Release 1.5: commit cc52df7 (tag `v1.5`); record runs/release-1.5.rst; the release run at cc52df7 (the functional
  ECO eco1 on both levels, correcting BN-1, runs/eco1.rst; both ECO configurations SIGNOFF PASS, release).
- Release 1.6: commit a3caa7f (tag `v1.6`); record runs/release-1.6.rst; the release run at a3caa7f (the speed
  grade `zbs_150` at 150 MHz beside both ECO configurations, runs/zbs_150.rst; all three SIGNOFF PASS, release).

Each release stays buildable from its commit. The RTL freeze and the changes after it, with their reasons, are in
doc/spec.rst, RTL freeze.

## Use

`LEVEL` chooses the level: `zbs` (the default), `zbs_compact` or the speed grade `zbs_150`. Each level reads its
own settings file (flow/levels/LEVEL.tcl) and builds into build/LEVEL/; the grade's sources are the ECO's patched
copy, which make brings up to date first. `ECO=eco1` chooses the functional ECO: its patched copy of
the sources and their synthesis go to build/eco1/, and a level's ECO layout and hand-off views to
build/LEVEL_eco1/.

    make ECO=eco1 eco-source             # rtl/, tb/ and tests/cases/ copied to build/eco1/src with eco/eco1.patch applied
    make ECO=eco1 eco-synth              # the patched copy synthesised by the frozen script into build/eco1/synth.v
    make LEVEL=zbs ECO=eco1 finish       # the frozen level rebuilt, the ECO on its final database, the GDS and hand-off views
    signoff run signoff/zbs_eco1.toml    # the ECO's whole sign-off run, after the line above
    make LEVEL=zbs ECO=eco1 handoff check-handoff  # after that run: the loop report from it, the sustained figures, the names
    make LEVEL=zbs ECO=eco1 eco-picture  # a picture of the new cells in the final layout

    make LEVEL=zbs_150 finish            # the speed grade from synthesis to its GDS and hand-off views in build/zbs_150/
    signoff run signoff/zbs_150.toml     # the grade's whole sign-off run, after the line above
    make LEVEL=zbs_150 handoff check-handoff check-footprint  # after that run: the loop report from it, the sustained figures, the names, the footprint against zbs's
    make LEVEL=zbs_150 check-footprint-probe  # the footprint check on a copy of the LEF with one pin moved: must fail on that pin
    signoff run signoff/zbs_150_fulldeck.toml --only drc --out build/signoff/zbs_150-fulldeck  # the kit's whole DRC deck on the grade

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
    make signoff                         # both frozen levels to their GDS digests, eco1 on each, and the grade zbs_150: the whole sign-off runs, the own checks, the hand-off set and its names
    make check-handoff                   # the hand-off views carry the level's cell name and equal the signed-off layout apart from it
    make check-place-digest              # zbs's placed DEF against release 1.2's digest (tests/digests/)
    signoff run signoff/zbs_fulldeck.toml --only drc --out build/signoff/zbs-fulldeck   # the kit's whole DRC deck on zbs
    make power-table POWER_RUN=build/signoff/zbs  # a sign-off run's power by part, unit and flip-flop clock
    make enable-duty DUTY_GATES_ONLY=1   # each clock gate's enable duty over the bench's workload run
    make cell-table                      # runs/cells.rst from the level zbs's layout (LEVEL=zbs_compact: runs/cells-zbs_compact.rst)
    make check-handoff-digest            # the level's hand-off views against release 1.3's (tests/digests/)
    make load-stages                     # the load-update unit's register groups, worst setup path into each (LOAD_STAGE=place or final)

`make signoff` rebuilds both frozen levels and checks their GDS digests, then runs eco1 on each and signs off the ECO
layouts (`signoff run signoff/LEVEL_eco1.toml` on build/LEVEL_eco1/), then builds and signs off the grade
(`signoff run signoff/zbs_150.toml` on build/zbs_150/) with its footprint check. A
`signoff run --only` gets its own `--out`, since a run empties its folder. The test command is `make ci`
(`.ci/run` installs what it needs and calls it).

## Tools

The installed sign-off command `signoff` (the project's sign-off; signoff/ holds each level's configuration and
locked limits), the IHP SG13G2 kit in `$PDK_ROOT`, the tools for synthesis, layout (placement and routing),
simulation and equivalence, OpenROAD with its timer `sta` (pictures, floorplan and area reports, the
macro-reset check), Verilator, KLayout and its Python module under `$PYTHON_EXE`, Python 3 with pytest, and
ImageMagick for the layout picture only. tools/README.rst names each tool and gives its version and the steps it
runs.

The repository: rtl/ (Verilog, one module per file), tb/ and tests/cases/ (the bench and its cases),
tests/ (the project's other test inputs), model/ (the bit-exact Python model), constraints/ (SDC of both modes, and the speed grade's functional SDC),
flow/ (one Tcl script per stage, flow/levels/ the levels' settings, flow/zbs.pins the pin order), tools/, signoff/,
scripts/ (the project's own checks), doc/ (specification, interface, design review, integration notes) and runs/
(the run table and the records of the runs that decided something).
