# Solenodon-ZBS

Solenodon-ZBS is the three-phase Z-bus feeder solver of a real-time distribution-grid simulator: a flat IHP SG13G2
block (`zbs`, top module `zbs_top`) that solves V = V0 + Z·I(V) for a reduced 16-bus feeder (48 complex unknowns) in
every 50 us step, with three complex multiply-accumulate lanes, a load-update unit on four shared multipliers, an
on-line checksum row, a set-point stream in, a voltage stream out and an AHB-Lite slave. It runs at 120 MHz (compute
clock `clk`) and 75 MHz (fabric clock `hclk`) with seven single-port SRAM macros.

![routed layout](doc/pictures/zbs_layout.png)

**State: release 1.1.** Release 1.1 is the commit tagged `v1.1`; release 1.0 is commit f2fb140 and stays
buildable from it. Release 1.1 replaces the load-update unit by one on four shared multipliers (doc/spec.rst,
Load-update pipeline) in the same frozen outline, with nothing changed at the ports and registers: the locked bench
passes unchanged. Its whole sign-off run, signoff-5 at d6712b0, ended in SIGNOFF PASS with 30 checks passed
(runs/signoff-5.rst); the release run from a clean checkout is runs/release-1.1.rst.

## Releases

- Release 1.0: commit f2fb140. Its release run (`make signoff`, `signoff run signoff/zbs.toml --release`, the
  kit's whole DRC deck) is runs/release-1.0.rst; its layout is that of signoff-4 (runs/signoff-4.rst).
- Release 1.1: commit 847733c (tag `v1.1`). In a clean checkout of it, `make signoff` ended in SIGNOFF PASS (31
  checks passed, the record check among them) with the project's own checks passing, the release run ended in
  SIGNOFF PASS with nothing open, and the kit's whole DRC deck found no marker (runs/release-1.1.rst). Its layout
  is that of signoff-5, byte for byte. Between 1.0 and 1.1:
  - The load-update unit (`zbs_load`, `zbs_recip`) takes a request every third cycle; lanes 1 and 2 are presented
    three and six cycles after lane 0 (17 and 20 cycles to their current writes), lane 0 keeps its 14.
  - Four Booth multipliers (25 x 16, 17 x 17, two 16 x 16) serve product steps of different residues modulo 3;
    slot register sets (three of V and Y, two of S) replace the operand delay lines; each set and the datapath
    have their own clock gate, and the clock tree balances each gate on its own.
  - The RTL asserts the entry rule; three sign-off faults (a slot read one request late, two products on swapped
    multiplier phases, a break of the entry rule) each make the locked bench fail.
  - The floorplan check holds the frozen die and core and reports the utilisation; the floorplan reports the
    outline that 54% would need for the current netlist.
  - The bench and its cases are unchanged (locked).

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock, slow corner (1.08 V, 125 C) with 5% OCV | 8.333 ns, setup slack >= 0 | +0.754 ns (worst, `hresetn` crossing); `clk` group +1.337 ns; load-update stages +1.608 ns worst | release 1.1, 847733c |
| `acc_loop` path group (every path into the accumulators) | positive at both corners, no exception | setup +1.697 ns slow, +5.480 ns fast; hold +0.396 ns slow, +0.118 ns fast | release 1.1, 847733c |
| hold, fast corner (1.32 V, -40 C) | >= 0 | +0.098 ns | release 1.1, 847733c |
| fabric clock and scan shift | 13.333 ns; 40 ns | +4.825 ns; +21.15 ns | release 1.1, 847733c |
| iteration, sustained run | at most 900 cycles | 825 | bench workload, release 1.1, 847733c |
| load update, accumulator to current write | at most 22 cycles | 14 (lanes 1 and 2: 17 and 20 by the schedule) | bench workload, release 1.1, 847733c |
| step at six iterations | at most 6,000 cycles | 5,128 | bench workload, release 1.1, 847733c |
| outline | 1.6:1, frozen; die area 2,550,000 to 2,550,100 um2 | die 2019.84 x 1262.52 um (2,550,088 um2); 50.46% for the current netlist at the floorplan | `make floorplan` and release 1.1, 847733c |
| `u_load` synthesised cells (release 1.1) | at most 7,500 | 7,368 (593 flip-flops) | `make synth`, release 1.1, 847733c |
| placed standard cells | about 33,000 (ceiling 66,000) | 44,813 (35,067 synthesised) | release 1.1, 847733c |
| static IR drop | 2% per rail | 0.076% VDD, 0.093% VSS | release 1.1, 847733c |
| DRC, LVS, antennas, routing | clean | clean; router's checker 0 markers | release 1.1, 847733c |
| kit's extra DRC rules | clean | 0 markers (862 rules) | `signoff/zbs_fulldeck.toml`, release 1.1, 847733c |
| coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 100%; 28 of 30, 15 of 20 | release 1.1, 847733c |
| faults of the shared datapath | each fails the bench | 3 of 3 caught | release 1.1, 847733c |
| power, workload run, typical corner | recorded | 31.01 mW | release 1.1, 847733c |

### Release 1.0 against release 1.1

| figure | release 1.0 (f2fb140; layout of signoff-4) | release 1.1 (847733c; layout of signoff-5) |
|---|---|---|
| `u_load` synthesised cells, of these flip-flops | 13,086, 1,290 | 7,368, 593 |
| `u_load` synthesised area | 177,283 um2 | 95,782 um2 |
| block synthesised cells | 40,635 | 35,067 |
| block placed cells, cell area | 52,005, 763,884 um2 | 44,813, 659,665 um2 |
| utilisation of the frozen core at the floorplan; placed, macros included | 54.10%; 58.3% | 50.46%; 54.2% |
| power, workload run, typical corner: total | 30.84 mW | 31.01 mW |
| of which clock network, sequential, combinational, macros | 9.01, 15.81, 4.68, 1.33 mW | 9.06, 15.54, 5.07, 1.33 mW |
| worst setup slack, slow: block, `clk` group, `acc_loop`, `hclk` | +0.765, +1.375, +1.742, +4.866 ns | +0.754, +1.337, +1.697, +4.825 ns |
| worst setup slack, slow, in the load-update unit | +1.768 ns (`u_recip.refined[27]`) | +1.608 ns (`u_recip.magnitude[31]`) |
| worst hold slack, fast; `acc_loop` hold, fast | +0.107 ns; +0.136 ns | +0.098 ns; +0.118 ns |
| wire length | 3,030,900 um | 2,805,000 um |

Release 1.0's power parts come from `signoff run signoff/zbs.toml --only power` on a rebuild of f2fb140 (total
30.836 mW, as recorded). Power did not fall with the cells: sequential power fell by 0.27 mW, but combinational power
rose by 0.39 mW. The unit's datapath clock is open 17 cycles a row instead of 13 (the requests are three cycles
apart), and in those cycles each multiplier forms a product in every cycle, also in the residues where nothing reads
it; this cause is read from the schedule, not measured per unit.

For a later derivative: at the freeze's rule (54% of the core with the macros, 1.6:1), this netlist would need a
core of 320 rows x 4,025 sites (1932.00 x 1209.60 um) and a die of 1947.36 x 1224.72 um (2,384,971 um2), from
`build/zbs/reports/floorplan.txt` of `make floorplan` at d6712b0 and in the release build.

The placed cell count is still above the planned 33,000: the kit has no full-adder cell, so each lane takes about
5,000 cells with three multipliers; the layout adds 13,296 cells after synthesis and takes 3,550 out (clock tree,
scan-enable tree, timing, design and hold repair, ties, port buffers); runs/cells.rst counts them by unit and by
kind, from the signed-off layout.

## What is closed and what is open

Closed: the bit-exact model, the specification and interface documents, the RTL of every unit, the testbench
(twelve runs, also on both netlists from random starts), constraints of both modes, synthesis, floorplan with the
frozen outline, grid (no router marker), scan, placement, clock tree, routing, GDS, the hand-off views with the
`acc_loop` report and the sustained-run figures, a whole sign-off run with SIGNOFF PASS on release 1.1's layout
and the release run of 1.1 from a clean checkout, the kit's whole DRC deck with its extra rules on that layout,
the load-update unit at 7,368 cells, and the scan shift simulation of all eight chains, the four-state reset check
and the check that every register driving a memory input takes the clock-synchronised compute reset. CI runs the
model tests, the bench with coverage and mutants, the flow through placement, the early sign-off, the equivalence
and the project's own checks.

Open:
- The kit's density rules were not run: the block has no fill, which the chip adds; doc/integration.rst gives what
  the rules ask of each layer over the block's area.
- DRC and LVS see the SRAM macros as black boxes (the kit's layouts); chip LVS needs their netlists
  (doc/integration.rst).
- The static drop assumes that the chip feeds every TopMetal1 strap.
- Seven mutants of the default draw survive, two in the draw over all modules and five in control logic, each read
  against the RTL (runs/signoff-5.rst); the bars absorb them, and the bench is locked in this release, so none got
  a new test.
- The layout tool's own timing, with its margins for the sign-off timer's factors, reads +0.081 ns at the slow
  corner; no ECO was run.
- The scan-enable tree is larger than a plain fanout-8 tree; a hand-built tree placed more cells in release 1.0
  and was not kept (runs/scan-enable-tree.rst).
- The workload power rose by 0.17 mW against release 1.0 (above).

## RTL freeze

The RTL was frozen at commit b12223d. The outline that 54% utilisation (cells, taps and macros over the core)
gives for the frozen, scan-inserted netlist at 1.6:1 is a die of 2019.84 x 1262.52 um (2.550 mm2) and a core of
2004.48 x 1247.40 um (2.500 mm2) at 7.68, 7.56 um; `flow/floorplan.tcl` holds these figures fixed and reports the
utilisation that a later netlist reaches in them. Two changes followed the freeze, each with its reason:
- Commit 343be1b removed the longest-iteration update from the second iteration counter of the register file,
  which no legal input reaches, since every iteration has the same length (doc/design_review.rst, F-1).
- Release 1.1 (commits f874f8b to b10a90c) rewrote the load-update unit, for the reason of release 1.0's cell
  table (runs/cells.rst of f2fb140): 13,086 synthesised cells, 32% of the block, in a unit busy 3 cycles in 48
  during the iterations (doc/design_review.rst, Review of the release 1.1 change).

## Use

    make ci          # the landing checks: model tests, bench, coverage and mutants, flow through placement, checks, equivalence
    make place       # synthesis, floorplan, grid, scan and placement into build/zbs/
    make finish      # clock tree, routing, GDS and the hand-off views in build/zbs/handoff/
    make signoff     # the whole flow, the whole sign-off run, the project's own checks and the hand-off set
    make handoff     # make finish, plus the bench's sustained-run figures in build/zbs/handoff/
    make scan-sim    # every clock gate's test enable on the scan_en tree, then every chain flushed, on the hand-off netlist
    make scan-sim-bad-gate  # the same on a copy with a lane clock gate's test enable tied low: must fail on its chains alone
    make cell-table  # runs/cells.rst: the cells of the final layout by unit and by kind
    make load-stages # the load-update unit's register groups, worst setup path into each (LOAD_STAGE=place or final)
    signoff run signoff/zbs_fulldeck.toml --only drc --out build/signoff/zbs-fulldeck   # the kit's whole DRC deck

The test command is `make ci` (`.ci/run` installs what it needs and calls it). The project needs the installed
sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD, KLayout and Python 3 with
pytest; the tools that synthesise, place and route, simulate and prove equivalence are named in
`tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| tb/ | the testbench (locked with tests/cases/ in release 1.1); tests/cases/ holds its generated cases, tests/fourstate/ the reset check's harness, tests/faults/ the sign-off faults' patches |
| model/ | the bit-exact Python model, its tests and the case generator |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | one Tcl script per stage, the pin-order file `flow/zbs.pins` |
| tools/ | the tool layer: make include, synthesis script, hooks, tool notes |
| signoff/ | the sign-off configuration and the locked limits |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the run table and the records of the runs that decided something |
