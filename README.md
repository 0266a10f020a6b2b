# Solenodon-ZBS

Solenodon-ZBS is the three-phase Z-bus feeder solver of a real-time distribution-grid simulator: a flat IHP SG13G2
block (`zbs`, top module `zbs_top`) that solves V = V0 + Z·I(V) for a reduced 16-bus feeder (48 complex unknowns) in
every 50 us step, with three complex multiply-accumulate lanes, a load-update unit on four shared multipliers, an
on-line checksum row, a set-point stream in, a voltage stream out and an AHB-Lite slave. It runs at 120 MHz (compute
clock `clk`) and 75 MHz (fabric clock `hclk`) with seven single-port SRAM macros.

![routed layout](doc/pictures/zbs_layout.png)

**State: release 1.2.** Release 1.2 cuts the workload power from 31.01 mW to 19.72 mW (goal: at most 24.8 mW)
by register-bank clock gates (doc/spec.rst, Clock gates): 57 gates in all, each on a bank loaded under one enable,
with nothing changed at the ports or in any register, cycle for cycle, in the same frozen outline. The locked bench
passes unchanged and catches all four sign-off faults. Its whole sign-off run, signoff-6 at bae6223, ended in
SIGNOFF PASS with 30 checks passed (runs/signoff-6.rst); the power before and after is in runs/power-1.2.rst, and
the release run from a clean checkout of commit a9702fd (tag `v1.2`) in runs/release-1.2.rst. Release 1.0 is
commit f2fb140 and release 1.1 is commit 847733c; both stay buildable from their commits.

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
- Release 1.2: commit a9702fd (tag `v1.2`). In a clean checkout of it, `make signoff` ended in SIGNOFF PASS (31
  checks passed, the lock, goal and record checks among them) with the project's own checks passing, the release
  run ended in SIGNOFF PASS, and the kit's whole DRC deck found no marker (runs/release-1.2.rst). Its layout is
  that of signoff-6, byte for byte. Between 1.1 and 1.2:
  - 48 new clock gates (57 in all; doc/spec.rst, Clock gates), chosen from each load enable's measured duty over
    the workload run (runs/enable-duty-1.1.rst): the sequencer's operand sets, results register, counters and
    step copies, the seven memories' capture registers (on their read flags), the broadcast registers, the output
    queue's entries, set-point entry 1 and the pending bits, the register file's read data, TOL, status and
    iteration counter, the handshake's data registers on both clocks, the AHB front end's address phase, row
    finalise, checksum and convergence. Each gate's enable is the bank's load condition in the same cycle, with
    the bank's reset where it has one; the registers that drive memory pins, the synchronisers, the state
    registers and the banks loaded in nearly every cycle stay on ungated clocks.
  - The load-update unit's M2 and M3 hold their operands in cycles with no step of theirs (runs/load-operand-hold.rst).
  - The clock tree gives each unit's gates a small tree of gate buffers (at most 8 gates a buffer), hangs each
    capture gate in its memory's group with the memory's lead kept, balances every gate's subtree on its own, on
    global routes (runs/clock-tree-1.2.rst).
  - The faults: the entry-rule fault derived again on the new sequencer, and a new fault, a gate whose enable
    misses one of its bank's load conditions. The scan shift simulation checks every gate's test enable and is
    seen to fail on a gate whose test enable is held low (runs/scan-gate-check.rst).
  - Measurement scripts: the power of a sign-off run by part and unit (`make power-table`), each load enable's
    duty (`make enable-duty`), the gating estimate (`make gating-estimate`).
  - The bench and its cases are unchanged (locked).

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock, slow corner (1.08 V, 125 C) with 5% OCV | 8.333 ns, setup slack >= 0 | +0.457 ns (worst, `hresetn` crossing); `clk` group +1.377 ns (the status bank's gate enable from `vo_ready`); load-update unit +1.724 ns worst | release 1.2, a9702fd (layout of signoff-6, bae6223) |
| `acc_loop` path group (every path into the accumulators) | positive at both corners, no exception | setup +1.648 ns slow, +5.483 ns fast; hold +0.385 ns slow, +0.121 ns fast | release 1.2, a9702fd (layout of signoff-6, bae6223) |
| hold, fast corner (1.32 V, -40 C) | >= 0 | +0.090 ns | release 1.2, a9702fd (layout of signoff-6, bae6223) |
| fabric clock and scan shift | 13.333 ns; 40 ns | +4.015 ns; +21.29 ns | release 1.2, a9702fd (layout of signoff-6, bae6223) |
| clock gates: clock-gating setup and hold | >= 0 | setup +1.377 ns slow (sign-off timer, worst gate); layout tool with its margins: setup +0.56 ns slow, hold +0.19 ns fast at least | release 1.2, a9702fd; `build/zbs/reports/route_clock.txt` |
| power, workload run, typical corner (release 1.2) | at most 24.8 mW (`[[goal]]`) | 19.72 mW (release 1.1: 31.01 mW) | release 1.2, a9702fd (layout of signoff-6, bae6223) |
| iteration, sustained run | at most 900 cycles | 825 | bench workload, release 1.2, a9702fd |
| load update, accumulator to current write | at most 22 cycles | 14 (lanes 1 and 2: 17 and 20 by the schedule) | bench workload, release 1.2, a9702fd |
| step at six iterations | at most 6,000 cycles | 5,128 | bench workload, release 1.2, a9702fd |
| outline | 1.6:1, frozen; die area 2,550,000 to 2,550,100 um2 | die 2019.84 x 1262.52 um (2,550,088 um2); 49.62% of the core at the floorplan, 51.11% placed (`make check-floorplan`) | `make finish` and release 1.2, a9702fd |
| placed standard cells | about 33,000 (ceiling 66,000) | 40,620 (30,981 synthesised) | release 1.2, a9702fd (layout of signoff-6, bae6223) |
| static IR drop | 2% per rail | 0.069% VDD, 0.085% VSS | release 1.2, a9702fd (layout of signoff-6, bae6223) |
| DRC, LVS, antennas, routing | clean | clean; router's checker 0 markers | release 1.2, a9702fd (layout of signoff-6, bae6223) |
| kit's extra DRC rules | clean | 0 markers (862 rules) | `signoff/zbs_fulldeck.toml`, release 1.2, a9702fd |
| coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 100%; 29 of 30, 17 of 20 | release 1.2, a9702fd (layout of signoff-6, bae6223) |
| faults of the project | each fails the bench | 4 of 4 caught | release 1.2, a9702fd (layout of signoff-6, bae6223) |

### Release 1.1 against release 1.2

| figure | release 1.1 (847733c; layout of signoff-5) | release 1.2 (layout of signoff-6, bae6223) |
|---|---|---|
| power, workload run, typical corner | 31.01 mW | 19.72 mW |
| of which flip-flops, clock network, clock gates, other logic, macros | 15.54, 9.04, 0.02, 5.07, 1.33 mW | 7.65, 5.92, 0.13, 4.70, 1.33 mW |
| clock gates; clock buffers and inverters | 9; 914 | 57; 1,005 |
| `u_seq`, `u_bcast`, `u_vo_out`, `u_regs`, `u_sp_in`, `u_cdc_hs` | 6.50, 1.51, 1.32, 0.84, 0.83, 0.70 mW | 2.68, 0.59, 0.38, 0.36, 0.53, 0.12 mW |
| block synthesised cells; placed cells, cell area | 35,067; 44,813, 659,665 um2 | 30,981; 40,620, 629,062 um2 |
| worst setup slack, slow: block, `clk` group, `acc_loop`, `hclk` | +0.754, +1.337, +1.697, +4.825 ns | +0.457, +1.377, +1.648, +4.015 ns |
| worst hold slack, fast; `acc_loop` hold, fast | +0.098 ns; +0.118 ns | +0.090 ns; +0.121 ns |
| lead of each memory's clock over its capture registers, routed, slow | 0.97 to 1.05 ns | 0.93 to 1.03 ns |
| wire length | 2,805,000 um | 2,583,595 um |
| static drop VDD, VSS | 0.076%, 0.093% | 0.069%, 0.085% |

The power by part and by unit comes from `make power-table` on each run's power check (runs/power-1.1.rst and
runs/power-1.2-signoff-6.rst; runs/power-1.2.rst sets them side by side). The clock-network count of release 1.1
is the one that the table traces in the netlist (914; the sign-off power check's own count was 912). The worst
setup path is the fabric reset's into its `clk` synchroniser, whose input budget is counted from `hclk`'s arrival,
which rose from 0.97 to about 1.15 ns once the `hclk` gates' subtrees were balanced with the free registers.

For a later derivative: at the freeze's rule (54% of the core with the macros, 1.6:1), release 1.2's netlist would
need a core of 315 rows x 3,970 sites (1905.60 x 1190.70 um) and a die of 1920.96 x 1205.82 um (2,316,332 um2),
from `build/zbs/reports/floorplan.txt` of `make finish` at bae6223.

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
`acc_loop` report and the sustained-run figures, a whole sign-off run with SIGNOFF PASS on release 1.2's layout
(signoff-6) and the release run of 1.2 from a clean checkout (runs/release-1.2.rst), release 1.2's power target
(19.72 mW against at most 24.8 mW) with the power by part and unit before and after (runs/power-1.2.rst), the
57 clock gates with their measured duty (runs/enable-duty-1.2.rst), four sign-off faults caught by the locked
bench, the scan shift simulation of all eight chains with every gate's test enable checked and a bad gate seen
to fail, the four-state reset check and the check that every register driving a memory input takes the
clock-synchronised compute reset. CI runs the model tests, the bench with coverage and mutants, the flow through
placement, the early sign-off, the equivalence and the project's own checks.

Open:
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
- Release 1.2 (commits c392bff, be5ddd1 and 963d14b to 4846955) added register-bank clock gates, for the reason
  of release 1.1's power table (runs/power-1.1.rst, from the clean-checkout `make signoff` run of 847733c): 31.01
  mW in all, of which flip-flops 15.54 mW and the clock network 9.04 mW; an ungated flip-flop drew 4.88 uW whether
  it loaded or not, and 2,562 flip-flops sat on ungated `clk`, among them banks loaded in 0.01% to 37% of the
  workload's cycles (runs/enable-duty-1.1.rst). The register values and port behaviour are unchanged, cycle for
  cycle (doc/design_review.rst, Review of the release 1.2 change).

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
    make power-table POWER_RUN=build/signoff/zbs  # a sign-off run's power by part, unit and flip-flop clock
    make enable-duty DUTY_GATES_ONLY=1  # each clock gate's enable duty over the bench's workload run
    make gating-estimate  # release 1.1's gating estimate from its power table and enable duty
    signoff run signoff/zbs_fulldeck.toml --only drc --out build/signoff/zbs-fulldeck   # the kit's whole DRC deck

The test command is `make ci` (`.ci/run` installs what it needs and calls it). The project needs the installed
sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD, KLayout and Python 3 with
pytest; the tools that synthesise, place and route, simulate and prove equivalence are named in
`tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| tb/ | the testbench (locked with tests/cases/ since release 1.1); tests/cases/ holds its generated cases, tests/fourstate/ the reset check's harness, tests/faults/ the sign-off faults' patches, tests/duty/ the enable-duty probe, tests/scan/ the scan checks' probes, tests/power_table/ the power table's bad inputs, tests/probes/ the load-update unit's operand probe |
| model/ | the bit-exact Python model, its tests and the case generator |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | one Tcl script per stage, the pin-order file `flow/zbs.pins` |
| tools/ | the tool layer: make include, synthesis script, hooks, tool notes |
| signoff/ | the sign-off configuration and the locked limits |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the run table and the records of the runs that decided something |
