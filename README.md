# Solenodon-ZBS

Solenodon-ZBS is the three-phase Z-bus feeder solver of a real-time distribution-grid simulator: a flat IHP SG13G2
block (`zbs`, top module `zbs_top`) that solves V = V0 + Z·I(V) for a reduced 16-bus feeder (48 complex unknowns) in
every 50 us step, with three complex multiply-accumulate lanes, a pipelined load-update unit, an on-line checksum
row, a set-point stream in, a voltage stream out and an AHB-Lite slave. It runs at 120 MHz (compute clock `clk`) and
75 MHz (fabric clock `hclk`) with seven single-port SRAM macros.

![placed layout](doc/pictures/zbs_layout.png)

**State: not signed off.** The RTL, the bench, the constraints and the flow through placement are in place; the
clock tree, routing, the GDS and the whole sign-off run are open (see below).

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock, slow corner with OCV | 8.333 ns | placement: worst setup slack +0.20 ns, acc_loop +0.43 ns (ideal clocks, estimated wires) | `make place`, b0f84e4 |
| iteration, sustained run | at most 900 cycles | 825 | bench workload, 1bde1bd |
| load update, accumulator to current write | at most 22 cycles | 14 | bench workload, 1bde1bd |
| step at six iterations | at most 6,000 cycles | 5,128 | bench workload, 1bde1bd |
| outline | 1.6:1, 54% utilisation | 2038.08 x 1273.86 um, 54.8% at the floorplan | `make floorplan`, b0f84e4 |
| placed standard cells | about 33,000 (ceiling 66,000) | 51,536 with four multipliers per lane; three from commit after b0f84e4 | `make place`, b0f84e4 |
| static IR drop | 2% per rail | not measured yet | |
| hold at the fast corner, DRC, LVS | clean | not run yet | |

## What is closed and what is open

Closed: the bit-exact model and its tests, the specification and interface documents, the RTL of every unit, a
testbench whose eleven runs pass on the RTL, the constraints of both modes (the early sign-off run passes its
sdc, constrained and exceptions checks), synthesis, floorplan, grid, scan insertion and placement with positive
setup slack, equivalence of the placed netlist with the RTL.

Open: global routing of the placement still overflows (runs/place-congestion.rst); the clock tree, detailed
routing, GDS and hand-off views have not been run on the design; coverage and mutants are not yet recorded; no
whole sign-off run has been made.

## Use

    make ci          # the landing checks: model tests, bench and mutants, flow through placement, checks, equivalence
    make place       # synthesis, floorplan, grid, scan and placement into build/zbs/
    make finish      # clock tree, routing, GDS and the hand-off views in build/zbs/handoff/
    make signoff     # the whole sign-off run

The test command is `make ci` (`.ci/run` installs what it needs and calls it). The project needs the installed
sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, OpenROAD, KLayout and Python 3 with pytest;
the tools that synthesise, place and route, simulate and prove equivalence are named in `tools/README.rst`.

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
