# Settings of the level zbs_120: the released function (the eco2 copy) laid out anew at 120 MHz in the frozen
# outline of zbs, with its macro places, pin sides, pin order and supply straps, so that it can take the place of
# zbs_eco2 in the chip (specification, Level zbs_120). Only this level's stages read this file (make LEVEL=zbs_120).
# Its stages time with the matched set-up (tools/timing_matched.tcl) and keep the margins below.

# outline: whole rows of 3.78 um and sites of 0.48 um, margins of 16 sites and 2 rows round the core
# (specification, Floorplan: 1.6:1 and 54 % with the macros for the netlist frozen at b12223d)
set level(rows) 330
set level(sites) 4176
set level(margin_sites) 16
set level(margin_rows) 2
# the outline's name in the floorplan report
set level(outline) "frozen outline"

# Macro arrangement (specification, Floorplan). East column: the Z memories, pins north, at the core's east
# edge on the site grid, each under the channel of its lane; the three lane channels are equally high.
# West column, from the south edge: the current buffers round their capture channel (140 um), then the
# voltages and the loads round the load-update channel, and a band above the load memory for the ports. The
# load memory's pins face south, so every unit above it reaches them only round its east end. The column
# stands a pin halo off the west edge: its macros block Metal2 to Metal4 over the whole column, so this
# corridor is the only north-south way west of the spine, for the west pins' nets and for links between the
# channels (half as wide, it overflowed beside the load and current memories).
# macros: unit, master, lower-left corner of the placed macro in um, orientation, the edge that its pins
# face; the positions of release 1.2 (a9702fd, build/zbs/reports/floorplan.txt), which its floorplan script
# derived from the outline and the units' areas
set level(macros) {
    u_zmem0 RM_IHPSG13_1P_512x64_c2_bm_bist 1227.360    7.560 MX north
    u_zmem1 RM_IHPSG13_1P_512x64_c2_bm_bist 1227.360  423.360 MX north
    u_zmem2 RM_IHPSG13_1P_512x64_c2_bm_bist 1227.360  839.160 MX north
    u_imem0 RM_IHPSG13_1P_64x64_c2_bm_bist    27.840    7.560 MX north
    u_imem1 RM_IHPSG13_1P_64x64_c2_bm_bist    27.840  215.460 R0 south
    u_vmem  RM_IHPSG13_1P_64x64_c2_bm_bist    27.840  302.400 MX north
    u_lmem  RM_IHPSG13_1P_256x64_c2_bm_bist   27.840 1062.180 R0 south
}

# layers of the ports on each edge, in the order of the pin-order file (flow/zbs.pins)
set level(pin_layers) {north Metal4 west Metal3}

# placement regions beyond the lane channels (flow/place.tcl): none at this level
set level(regions) {}

# global-route capacity cut by layer, for the congestion estimate at placement, the clock tree's balance and
# routing: Metal2 gives most of the pin access under the rows, so its capacity is cut hardest
set level(layer_adjustment) {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}

# target density of both global placements
set level(place_density) 0.6

# bounds of the floorplan check on the utilisation of the core by cells and macros, by stage:
# - lower: release 1.1's load-update unit takes about 4 points off release 1.0's 54.10 % at the floorplan; below
#   46 % the netlist has lost more logic than that change explains
# - upper: release 1.0 placed 58.34 % in this outline and routed clean; a floorplan above 56 % or a placement
#   above 60 % would pass what has been routed here
set level(utilisation) {floorplan {46.0 56.0} place {46.0 60.0}}

# Memory lead (specification, Level zbs_120): at 8.333 ns the 512x64 read with its derate, the capture setup and
# the uncertainty take 7.32 ns, so the read needs no lead with no wire. The lead serves the memories' input hold,
# up to 1.38 ns at the slow corner and 0.64 ns at the fast corner (address pins), which the registers' clock
# otherwise meets with hold cells; the paths into the memories pay it. The lead of zbs is kept.
set level(memory_lead) 0.95

# Extraction as the sign-off extracts (flow/open_stage.tcl): the cut layers take the resistance of the tech LEF.
set level(extraction) tech_lef

# Margins of the flow's reading on its own extraction of the routed layout (specification, Level zbs_120): the
# largest offsets recorded for the matched set-up, flow slack less sign-off slack, are +0.074 ns (setup, slow
# corner), +0.072 ns (hold, slow corner, over every endpoint of the speed grade) and +0.037 ns (hold, fast corner,
# by endpoint), each rounded up to 10 ps.
set level(margins) {setup 0.08 hold_slow 0.08 hold_fast 0.04}

# Hold is repaired only on the extracted wires of the route stage, not on the placement estimates of the
# clock-tree stage nor on the global routes.
set level(hold_repair_stages) {extracted}

# The scan-enable net and the reset nets that reach more than reset_loads reset pins are built once at placement
# as trees of buffers by location, at most fanout loads a driver (the constraints' fanout limit), and kept from
# the later repairs (flow/fanout_trees.tcl).
set level(fanout_trees) {fanout 8 reset_loads 64}

# After placement, tie cells of one value with loads to spare are merged into a neighbour within this span (um),
# up to the fanout limit.
set level(tie_share_span) 150.0
