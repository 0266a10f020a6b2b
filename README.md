# Solenodon-ZBS

Solenodon-ZBS is the three-phase Z-bus feeder solver of a real-time distribution-grid simulator: a flat IHP SG13G2
block (top module `zbs_top`) that solves V = V0 + Z·I(V) for a reduced 16-bus feeder (48 complex unknowns) in
every 50 us step, with three complex multiply-accumulate lanes, a load-update unit on four shared multipliers, an
on-line checksum row, a set-point stream in, a voltage stream out and an AHB-Lite slave. It runs at 120 MHz (compute
clock `clk`) and 75 MHz (fabric clock `hclk`) with seven single-port SRAM macros (doc/spec.rst).

The block has two layout levels of the same RTL and netlist. `zbs` is the frozen outline, 2019.84 x 1262.52 um,
exactly as released in 1.2 (GDS c8f48905586d...). `zbs_compact`, added in release 1.3, puts release 1.2's netlist
in the outline that the freeze's rule gives for it: 314 rows of 3,975 sites, a die of 1923.36 x 1202.04 um
(2,311,956 um2, 1.600:1; doc/spec.rst, Derivative zbs_compact). Release 1.3 is in progress: the derivative's
floorplan, layout and sign-off are being made, and its figures are not known yet.

![routed layout of zbs](doc/pictures/zbs_layout.png)

## Targets and measured results

The zbs column is release 1.2's; every row of the zbs_compact column is open until its layout is signed off.

| target | limit | zbs, measured | zbs: run, commit | zbs_compact, measured |
|---|---|---|---|---|
| compute clock, slow corner (1.08 V, 125 C) with 5% OCV | 8.333 ns, setup slack >= 0 | +0.457 ns (worst, `hresetn` crossing); `clk` group +1.377 ns (the status bank's gate enable from `vo_ready`); load-update unit +1.724 ns worst | release 1.2, a9702fd (layout of signoff-6, bae6223) | open |
| `acc_loop` path group (every path into the accumulators) | positive at both corners, no exception | setup +1.648 ns slow, +5.483 ns fast; hold +0.385 ns slow, +0.121 ns fast | release 1.2, a9702fd (layout of signoff-6, bae6223) | open |
| hold, fast corner (1.32 V, -40 C) | >= 0 | +0.090 ns | release 1.2, a9702fd (layout of signoff-6, bae6223) | open |
| fabric clock and scan shift | 13.333 ns; 40 ns | +4.015 ns; +21.29 ns | release 1.2, a9702fd (layout of signoff-6, bae6223) | open |
| clock gates: clock-gating setup and hold | >= 0 | setup +1.377 ns slow (sign-off timer, worst gate); layout tool with its margins: setup +0.56 ns slow, hold +0.19 ns fast at least | release 1.2, a9702fd; `build/zbs/reports/route_clock.txt` | open |
| power, workload run, typical corner | at most 24.8 mW (`[[goal]]` of each level) | 19.72 mW (release 1.1: 31.01 mW) | release 1.2, a9702fd (layout of signoff-6, bae6223) | open |
| iteration, sustained run | at most 900 cycles | 825 | bench workload, release 1.2, a9702fd | open |
| load update, accumulator to current write | at most 22 cycles | 14 (lanes 1 and 2: 17 and 20 by the schedule) | bench workload, release 1.2, a9702fd | open |
| step at six iterations | at most 6,000 cycles | 5,128 | bench workload, release 1.2, a9702fd | open |
| outline | 1.6:1; die area 2,550,000 to 2,550,100 um2 (zbs, frozen), 2,311,900 to 2,312,000 um2 (zbs_compact) | die 2019.84 x 1262.52 um (2,550,088 um2); 49.62% of the core at the floorplan, 51.11% placed (`make check-floorplan`) | `make finish` and release 1.2, a9702fd | open |
| placed standard cells | about 33,000 (ceiling 66,000) | 40,620 (30,981 synthesised; runs/cells.rst counts them by unit and kind) | release 1.2, a9702fd (layout of signoff-6, bae6223) | open |
| static IR drop | 2% per rail | 0.069% VDD, 0.085% VSS | release 1.2, a9702fd (layout of signoff-6, bae6223) | open |
| DRC, LVS, antennas, routing | clean | clean; router's checker 0 markers | release 1.2, a9702fd (layout of signoff-6, bae6223) | open |
| kit's extra DRC rules | clean | 0 markers (862 rules) | `signoff/zbs_fulldeck.toml`, release 1.2, a9702fd | open |
| coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 100%; 29 of 30, 17 of 20 | release 1.2, a9702fd (layout of signoff-6, bae6223) | open |
| faults of the project | each fails the bench | 4 of 4 caught | release 1.2, a9702fd (layout of signoff-6, bae6223) | open |

Release-by-release comparisons are in the release records: 1.0 against 1.1 in runs/release-1.1.rst, 1.1 against
1.2 in runs/release-1.2.rst.

## What is closed and what is open

Closed: the bit-exact model, the specification and interface documents, the RTL of every unit, the testbench
(twelve runs, also on both netlists from random starts), constraints of both modes, synthesis, floorplan with the
frozen outline, grid (no router marker), scan, placement, clock tree, routing, GDS, the hand-off views with the
`acc_loop` report and the sustained-run figures, a whole sign-off run with SIGNOFF PASS on release 1.2's layout
(signoff-6) and the release run of 1.2 from a clean checkout (runs/release-1.2.rst), release 1.2's power target
(19.72 mW against at most 24.8 mW) with the power by part and unit before and after (runs/power-1.2.rst), the
57 clock gates with their measured duty (runs/enable-duty-1.2.rst), four sign-off faults caught by the locked
bench, the scan shift simulation of all eight chains with every gate's test enable checked and a bad gate seen
to fail, the four-state reset check and the check that every register driving a memory input takes the
clock-synchronised compute reset. CI runs the model tests, the bench with coverage and mutants, the flow through
placement, the early sign-off, the equivalence and the project's own checks.
For release 1.3, committed but not yet run to a recorded result: each level's settings file (flow/levels/zbs.tcl,
flow/levels/zbs_compact.tcl), its build folder and its sign-off configuration (signoff/zbs_compact.toml with the
locked signoff/zbs_compact.limits.toml), and the floorplan report's outline for this netlist, which now applies
1.6:1 to the die (commit 6684a61; doc/design_review.rst, CR-3).

Open:
- Release 1.3's derivative `zbs_compact`: its floorplan, placement, layout and sign-off, and so every figure of
  its column above (doc/design_review.rst, CR-1 to CR-4). Its macro table and regions come from its accepted
  floorplan, to be recorded in runs/compact-floorplan.rst; the spine is 27% smaller than in the frozen outline
  with the same content (CR-1). The sign-off goal on its die area (2,311,900 to 2,312,000 um2) has not run.
- The frozen level's guard (CR-2): the CI check of the sha256 of zbs's placed DEF against tests/digests/
  zbs_place_def.sha256, seen to fail once on a changed setting (runs/place-digest-check.rst), and the release's
  comparison of zbs's GDS with release 1.2's (c8f48905586d); neither is in the repository yet.
- The derivative's hand-off views under the cell name `zbs_compact` and their check, `make check-handoff` (CR-4);
  the target is not in the Makefile yet.
- `make signoff` builds the level that `LEVEL` names but runs `signoff run signoff/zbs.toml` in every case
  (mk/ci.mk); signing off both levels in one call is open. Until then the derivative is signed off as in Use.
- flow/levels/zbs_compact.tcl is not consistent in itself: its comment puts `u_lmem` at row 258 (y 982.80 um,
  a band of 92.90 um and a load channel of 616.04 um), while its macro list places `u_lmem` at y 933.66 um
  (row 245: a band of 142.04 um, a load channel of 566.90 um), and its region `host` starts at 1052.44 um, the top
  of `u_lmem` at 933.66. The derivative's floorplan settles which holds (doc/spec.rst, Derivative zbs_compact).
- `make doc-picture` writes doc/pictures/zbs_layout.png and `make cell-table` writes runs/cells.rst whatever
  the level; they are for the level zbs only until each level has its own file.
- The kit's density rules were not run: the block has no fill, which the chip adds; doc/integration.rst gives what
  the rules ask of each layer over the block's area.
- DRC and LVS see the SRAM macros as black boxes (the kit's layouts); chip LVS needs their netlists
  (doc/integration.rst).
- The static drop assumes that the chip feeds every TopMetal1 strap.
- Four mutants of the default draw survive, one in the draw over all modules and three in control logic, each read
  against the RTL (runs/signoff-6.rst); the bars absorb them, and the bench is locked, so none got a new test.
- The layout tool's own timing, with its margins for the sign-off timer's factors, reads +0.030 ns setup at the
  slow corner and +0.049 ns hold at the fast corner; no ECO was run.
- The load-update unit's M0 and M1 still change their operands in the first idle cycle after a step on R and S or
  on the Newton operands; holding them would put the sequencer's valid into their operand selects, the path that
  release 1.1 took out for timing (runs/load-operand-hold.rst).
- The banks whose enable is high in nearly every cycle (the voltage port register, set-point entry 0, the output
  counters, the longest-iteration and longest-load registers) stay ungated: their enables reload values that do
  not change, and a gate on the load condition as written gains nothing (runs/power-1.2.rst).
- The scan-enable tree is larger than a plain fanout-8 tree; a hand-built tree placed more cells in release 1.0
  and was not kept (runs/scan-enable-tree.rst).
- `u_lmem` stands one cell row (7.56 um) higher than in release 1.1: the floorplan script splits the height above
  `u_vmem` by the units' planned areas, which the smaller netlist changed. Die, core, the macros' columns,
  orientations and pin edges, the pins and the grid's rule are unchanged; the floorplan check does not hold the
  macros' rows (runs/release-1.2.rst, Floorplan).
- The free registers' clock subtree spreads by 0.084 ns at the slow corner, routed (release 1.1: 0.063 ns at the
  tree); not looked into further (runs/clock-tree-1.2.rst).

## Releases

- Release 1.0: commit f2fb140; record runs/release-1.0.rst (layout of signoff-4).
- Release 1.1: commit 847733c (tag `v1.1`); record runs/release-1.1.rst (layout of signoff-5; load-update area
  recovery).
- Release 1.2: commit a9702fd (tag `v1.2`); record runs/release-1.2.rst (layout of signoff-6; register-bank clock
  gates, 19.72 mW).
- Release 1.3: in progress; the level `zbs_compact` beside the unchanged `zbs`; its record will be
  runs/release-1.3.rst, which is not written yet.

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
    make signoff                         # zbs: the whole flow, signoff run signoff/zbs.toml, the project's own checks, the hand-off set
    signoff run signoff/zbs_fulldeck.toml --only drc --out build/signoff/zbs-fulldeck   # the kit's whole DRC deck on zbs
    make power-table POWER_RUN=build/signoff/zbs  # a sign-off run's power by part, unit and flip-flop clock
    make enable-duty DUTY_GATES_ONLY=1   # each clock gate's enable duty over the bench's workload run
    make cell-table                      # runs/cells.rst from the level zbs's layout
    make load-stages                     # the load-update unit's register groups, worst setup path into each (LOAD_STAGE=place or final)

`make signoff` is to build and sign off both levels; at this commit it runs the flow of `LEVEL` and then
`signoff run signoff/zbs.toml`, which reads build/zbs/ (What is closed and what is open). A `signoff run --only`
gets its own `--out`, since a run empties its folder. The test command is `make ci` (`.ci/run` installs what it
needs and calls it).

## Tools

The installed sign-off command `signoff` (the project's sign-off; signoff/ holds each level's configuration and
locked limits), the IHP SG13G2 kit in `$PDK_ROOT`, gatesyn (synthesis), laypnr (placement and routing), Poppy
(simulation), eqcheck (equivalence), OpenROAD with its timer `sta` (pictures, floorplan and area reports, the
macro-reset check), Verilator, KLayout and its Python module under `$PYTHON_EXE`, Python 3 with pytest, and
ImageMagick for the layout picture only. tools/README.rst gives their versions and the steps each runs.

The repository: rtl/ (Verilog, one module per file), tb/ and tests/cases/ (the bench and its cases, locked),
tests/ (the project's other test inputs), model/ (the bit-exact Python model), constraints/ (SDC of both modes),
flow/ (one Tcl script per stage, flow/levels/ the levels' settings, flow/zbs.pins the pin order), tools/, signoff/,
scripts/ (the project's own checks), doc/ (specification, interface, design review, integration notes) and runs/
(the run table and the records of the runs that decided something).
