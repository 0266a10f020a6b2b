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

# Memory lead: each memory's clock ahead of its registers at the slow corner, which placement and repair take
# as the memories' clock latency before the tree and the clock tree then builds (flow/place.tcl, flow/cts.tcl).
# The 512x64 read takes 6.42 to 6.67 ns at the slow corner, 6.74 ns with the 5 % derate; with the capture
# register's setup (0.33 ns) and the 0.25 ns uncertainty it needs 7.32 ns against the period of 6.667 ns, so a
# lead of at least 0.65 ns with no wire. The lead of 1.10 ns leaves 0.45 ns for the wire to the capture register
# and the tree's spread; the paths into the memories, with about 5.7 ns to spare at the floorplan, pay it.
# zbs keeps release 1.2's 0.95 ns.
set level(memory_lead) 1.10
