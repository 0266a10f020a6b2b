# Solenodon-ZBS

Solenodon-ZBS is the three-phase Z-bus feeder solver of a real-time distribution-grid simulator: a flat IHP SG13G2
block (`zbs`, top module `zbs_top`) that solves V = V0 + Z·I(V) for a reduced 16-bus feeder (48 complex unknowns) in
every 50 us step, with three complex multiply-accumulate lanes, a pipelined load-update unit, an on-line checksum
row, a set-point stream in, a voltage stream out and an AHB-Lite slave. It runs at 120 MHz (compute clock `clk`) and
75 MHz (fabric clock `hclk`) with seven single-port SRAM macros.

![routed layout](doc/pictures/zbs_layout.png)

**State: released as 1.0.** Release 1.0 is commit f2fb140 (tag `v1.0`). In a clean checkout of it, `make signoff`
built the layout and ended in SIGNOFF PASS (30 checks passed, every main figure within 2% of the record), the
release run `signoff run signoff/zbs.toml --release` ended in SIGNOFF PASS with nothing open, the kit's whole DRC
deck with its extra rules found no marker, and the project's own checks passed (runs/release-1.0.rst). The layout
is the one of the whole sign-off run signoff-4 at 1b5a202 (runs/signoff-4.rst): the same DEF and GDS. The RTL was
frozen at commit b12223d; one change followed, with its reason (see RTL freeze).

## Release 1.0

- Commit f2fb140, tag `v1.0`; the hand-off set is `build/zbs/handoff/` of `make signoff` (doc/integration.rst
  lists each view, what built it and what judged it).
- Verdicts: whole sign-off run SIGNOFF PASS, 30 passed; release run SIGNOFF PASS (release, nothing left out);
  the kit's whole DRC deck, 862 rules, no marker.
- Targets against the release run's figures: the table below.
- Closed and open: the section after the table.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock, slow corner (1.08 V, 125 C) with 5% OCV | 8.333 ns, setup slack >= 0 | +0.765 ns (worst, `hresetn` crossing); `clk` group +1.375 ns | release 1.0, f2fb140 |
| `acc_loop` path group (every path into the accumulators) | positive at both corners, no exception | setup +1.742 ns slow, +5.495 ns fast; hold +0.465 ns slow, +0.136 ns fast | release 1.0, f2fb140 |
| hold, fast corner (1.32 V, -40 C) | >= 0 | +0.107 ns | release 1.0, f2fb140 |
| fabric clock and scan shift | 13.333 ns; 40 ns | +4.866 ns; +21.33 ns | release 1.0, f2fb140 |
| iteration, sustained run | at most 900 cycles | 825 | bench workload, release 1.0, f2fb140 |
| load update, accumulator to current write | at most 22 cycles | 14 | bench workload, release 1.0, f2fb140 |
| step at six iterations | at most 6,000 cycles | 5,128 | bench workload, release 1.0, f2fb140 |
| outline | 1.6:1, 54% utilisation; die area 2,550,000 to 2,550,100 um2 | die 2019.84 x 1262.52 um (2,550,088 um2), frozen; 54.10% for the current netlist | `make floorplan` and release 1.0, f2fb140 |
| placed standard cells | about 33,000 (ceiling 66,000) | 52,005 (40,635 synthesised) | release 1.0, f2fb140 |
| static IR drop | 2% per rail | 0.074% VDD, 0.084% VSS | release 1.0, f2fb140 |
| DRC, LVS, antennas, routing | clean | clean; router's checker 0 markers | release 1.0, f2fb140 |
| kit's extra DRC rules | clean | 0 markers (862 rules) | `signoff/zbs_fulldeck.toml`, release 1.0, f2fb140 |
| coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 100%; 29 of 30, 17 of 20 | release 1.0, f2fb140 |
| power, workload run, typical corner | recorded | 30.84 mW | release 1.0, f2fb140 |

The placed cell count is well above the planned 33,000: the kit has no full-adder cell, so each lane takes about
4,990 cells with three multipliers (5,795 with four) and the load unit about 13,100. `LANE_MULTS` was set to 3 at
the first synthesis as the size nearest the plan (43,313 synthesised cells with four multipliers, 40,630 with
three), and the planned size is corrected to the measured one. The layout adds 11,370 cells net after synthesis
(clock tree, scan-enable tree, timing, design and hold repair, ties, port buffers); runs/cells.rst counts them by
unit and by kind, from the signed-off layout, with the causes of the large classes.

## What is closed and what is open

Closed: the bit-exact model, the specification and interface documents, the RTL of every unit, the testbench
(twelve runs, also on both netlists from random starts), constraints of both modes, synthesis, floorplan with the
frozen outline, grid (no router marker), scan, placement, clock tree, routing, GDS, the hand-off views with the
`acc_loop` report and the sustained-run figures, a whole sign-off run with SIGNOFF PASS, and the kit's whole DRC
deck with its extra rules on the same layout; the scan shift simulation of all eight chains, the four-state reset
check and the check that every register driving a memory input takes the clock-synchronised compute reset. CI runs
the model tests, the bench with coverage and mutants, the flow through placement, the early sign-off, the
equivalence and the project's own checks.

Open:
- The kit's density rules were not run: the block has no fill, which the chip adds; doc/integration.rst gives what
  the rules ask of each layer over the block's area.
- DRC and LVS see the SRAM macros as black boxes (the kit's layouts); chip LVS needs their netlists
  (doc/integration.rst).
- The static drop assumes that the chip feeds every TopMetal1 strap.
- Four mutants of the default draw survive, each read against the RTL and found unreachable by a legal input
  (runs/signoff-2.rst); the load-update figure's bit 5 survivor stays because `LOAD_CYCLES` is 14 after every
  step, with or without contention (doc/design_review.rst, F-2).
- The `rtl` check rests 208 of 16,655 compare points on 20,000 random cycles rather than a proof.
- The layout tool's own timing, which adds margins for the sign-off timer's factors, reads -0.005 ns in the `clk`
  group at the slow corner; the sign-off timer gives +1.375 ns there. No ECO was run.
- The scan-enable tree has 278 cells over a plain fanout-8 tree; a hand-built tree placed more cells and was not
  kept (runs/scan-enable-tree.rst).

## RTL freeze

The RTL was frozen at commit b12223d. The outline that 54% utilisation (cells, taps and macros over the core)
gives for the frozen, scan-inserted netlist at 1.6:1 is a die of 2019.84 x 1262.52 um (2.550 mm2) and a core of
2004.48 x 1247.40 um (2.500 mm2) at 7.68, 7.56 um; `flow/floorplan.tcl` holds these figures fixed and reports the
utilisation that a later netlist reaches in them. One RTL change followed the freeze: commit 343be1b removed the
longest-iteration update from the second iteration counter of the register file, which no legal input reaches,
since every iteration has the same length (doc/design_review.rst, F-1). Any further change needs a reason from a
report, a review or a failing test, named in its commit.

## Use

    make ci          # the landing checks: model tests, bench, coverage and mutants, flow through placement, checks, equivalence
    make place       # synthesis, floorplan, grid, scan and placement into build/zbs/
    make finish      # clock tree, routing, GDS and the hand-off views in build/zbs/handoff/
    make signoff     # the whole flow, the whole sign-off run, the project's own checks and the hand-off set
    make handoff     # make finish, plus the bench's sustained-run figures in build/zbs/handoff/
    make cell-table  # runs/cells.rst: the cells of the final layout by unit and by kind
    signoff run signoff/zbs_fulldeck.toml --only drc --out build/signoff/zbs-fulldeck   # the kit's whole DRC deck

The test command is `make ci` (`.ci/run` installs what it needs and calls it). The project needs the installed
sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD, KLayout and Python 3 with
pytest; the tools that synthesise, place and route, simulate and prove equivalence are named in
`tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| tb/ | the testbench; tests/cases/ holds its generated cases, tests/fourstate/ the reset check's harness |
| model/ | the bit-exact Python model, its tests and the case generator |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | one Tcl script per stage, the pin-order file `flow/zbs.pins` |
| tools/ | the tool layer: make include, synthesis script, hooks, tool notes |
| signoff/ | the sign-off configuration and the locked limits |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the run table and the records of the runs that decided something |
