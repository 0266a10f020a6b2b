# Solenodon-ZBS

Solenodon-ZBS is the three-phase Z-bus feeder solver of a real-time distribution-grid simulator: a flat IHP SG13G2
block (`zbs`, top module `zbs_top`) that solves V = V0 + Z·I(V) for a reduced 16-bus feeder (48 complex unknowns) in
every 50 us step, with three complex multiply-accumulate lanes, a pipelined load-update unit, an on-line checksum
row, a set-point stream in, a voltage stream out and an AHB-Lite slave. It runs at 120 MHz (compute clock `clk`) and
75 MHz (fabric clock `hclk`) with seven single-port SRAM macros.

![routed layout](doc/pictures/zbs_layout.png)

**State: signed off.** The whole sign-off run at commit 34b6860, on the layout that `make finish` builds from the
committed flow (unchanged since b12223d), ended in SIGNOFF PASS with every figure within 2% of the record
(runs/signoff-3.rst), and the project's own checks pass on it. The RTL is frozen at commit b12223d.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock, slow corner (1.08 V, 125 C) with 5% OCV | 8.333 ns, setup slack >= 0 | +0.666 ns (worst group, crossings); `clk` +1.330 ns | sign-off, 34b6860 |
| `acc_loop` path group, setup | positive at both corners, no exception | +1.680 ns slow, +5.511 ns fast | sign-off, 34b6860 |
| hold, fast corner (1.32 V, -40 C) | >= 0 | +0.068 ns | sign-off, 34b6860 |
| fabric clock and scan shift | 13.333 ns; 40 ns | +4.661 ns; +21.4 ns | sign-off, 34b6860 |
| iteration, sustained run | at most 900 cycles | 825 | bench workload, sign-off, 34b6860 |
| load update, accumulator to current write | at most 22 cycles | 14 | bench workload, sign-off, 34b6860 |
| step at six iterations | at most 6,000 cycles | 5,128 | bench workload, sign-off, 34b6860 |
| outline | 1.6:1, 54% utilisation | die 2019.84 x 1262.52 um, 54.93% at the floorplan | `make floorplan`, b12223d |
| placed standard cells | about 33,000 (ceiling 66,000) | 52,962 (40,781 synthesised) | sign-off, 34b6860 |
| static IR drop | 2% per rail | 0.075% VDD, 0.081% VSS | sign-off, 34b6860 |
| DRC, LVS, antennas, routing | clean | clean (kit's extra rules not run) | sign-off, 34b6860 |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.8%, 99.8%; 29 of 30, 17 of 20 | sign-off, 34b6860 |
| power, workload run, typical corner | recorded | 32.2 mW | sign-off, 34b6860 |

The placed cell count is well above the planned 33,000: the kit has no full-adder cell, so each lane takes about
4,990 cells with three multipliers (5,795 with four) and the load unit about 13,100. `LANE_MULTS` was set to 3 at
the first synthesis as the size nearest the plan (43,313 synthesised cells with four multipliers, 40,630 with
three), and the planned size is corrected to the measured one.

## What is closed and what is open

Closed: the bit-exact model, the specification and interface documents, the RTL of every unit, the testbench
(twelve runs, also on both netlists from random starts), constraints of both modes, synthesis, floorplan, grid,
scan, placement, clock tree, routing, GDS, hand-off views, and a whole sign-off run with SIGNOFF PASS; the scan
shift simulation of all eight chains, the four-state reset check and the check that every register driving a
memory input takes the clock-synchronised compute reset.

Open: the kit's extra DRC rules and the density rules were not run; DRC and LVS see the SRAM macros as black boxes;
the router's own checker still reports 6,872 Minimum Cut markers on supply Via4 cuts under the Metal5 straps,
which the kit's DRC deck and the sign-off routing check do not report; the static drop assumes the chip feeds
every TopMetal1 strap; four mutants of the default draw survive, each read against the RTL and found
unreachable by a legal input (runs/signoff-2.rst).
The load-update figure's bit 5 survivor stays: `LOAD_CYCLES` is 14 after every step, with or without contention (design review F-2).

## RTL freeze

The RTL is frozen at commit b12223d. The outline that 54% utilisation (cells, taps and macros over the core)
gives for the frozen, scan-inserted netlist at 1.6:1 is a die of 2019.84 x 1262.52 um (2.550 mm2) and a core of
2004.48 x 1247.40 um (2.500 mm2). From here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

## Use

    make ci          # the landing checks: model tests, bench and mutants, flow through placement, checks, equivalence
    make place       # synthesis, floorplan, grid, scan and placement into build/zbs/
    make finish      # clock tree, routing, GDS and the hand-off views in build/zbs/handoff/
    make signoff     # the whole flow, the whole sign-off run and the project's own checks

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
