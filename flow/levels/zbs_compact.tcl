# Settings of the level zbs_compact: release 1.2's netlist in the outline that the freeze's rule gives for it
# (specification, Derivative zbs_compact). Only this level's stages read this file (make LEVEL=zbs_compact);
# the level zbs has its own.

# outline: the freeze's rule on release 1.2's count (cells with flip-flops as scan twins and ties at eight pins,
# 530,133 um2, and the macros, 694,955 um2, over 54 %): 314.3 rows, then 3,974.8 sites at a die of 1.6:1
set level(rows) 314
set level(sites) 3975
set level(margin_sites) 16
set level(margin_rows) 2
# the outline's name in the floorplan report
set level(outline) "derivative's outline"

# Macro arrangement: the frozen level's (flow/levels/zbs.tcl) on this core of 1908.00 x 1186.92 um from
# 7.68 7.56. East column: the Z memories at the core's east edge on the site grid (x = 7.68 + 2340 sites),
# pins north; the lane channels equal, (1186.92 - 3 x 191.34) / 3 = 204.30 um, each memory's foot rounded up
# to a row: 205.56, 205.56 and 201.78 um. West column 20.16 um (42 sites) off the west edge, as before:
# u_imem0, the current channel of 140 um, u_imem1, a 20 um gap, u_vmem, at the frozen level's places. The
# load channel and the band above u_lmem share 708.94 um (769.42 in the frozen outline); the band keeps the
# frozen level's 74.00 um (u_lmem's top at the core's top less 74.00 um, its foot on row 263), and the load
# channel gets 634.94 um (695.42 before). The spine between the columns is 318.56 um wide (415.04 before).
# macros: unit, master, lower-left corner of the placed macro in um, orientation, the edge that its pins face
set level(macros) {
    u_zmem0 RM_IHPSG13_1P_512x64_c2_bm_bist 1130.880    7.560 MX north
    u_zmem1 RM_IHPSG13_1P_512x64_c2_bm_bist 1130.880  404.460 MX north
    u_zmem2 RM_IHPSG13_1P_512x64_c2_bm_bist 1130.880  801.360 MX north
    u_imem0 RM_IHPSG13_1P_64x64_c2_bm_bist    27.840    7.560 MX north
    u_imem1 RM_IHPSG13_1P_64x64_c2_bm_bist    27.840  215.460 R0 south
    u_vmem  RM_IHPSG13_1P_64x64_c2_bm_bist    27.840  302.400 MX north
    u_lmem  RM_IHPSG13_1P_256x64_c2_bm_bist   27.840 1001.700 R0 south
}

# layers of the ports on each edge, in the order of the pin-order file (flow/zbs.pins), as in the frozen level
set level(pin_layers) {north Metal4 west Metal3}

# Regions (flow/place.tcl): none. Six placements tried regions that take the register file and the host
# interfaces out of the spine, into the band above u_lmem, into the top of the load channel, or both, with and
# without a region that holds the load-update unit in its channel; each overflowed more at the congestion
# estimate after placement (297 to 12,433 tracks) than the placement without regions (4 tracks), whose spine
# holds 119,300 um2 of cells (31.6 % of its area, 26 % less than release 1.2's 162,300 um2 in the frozen
# spine). The band is reached only round u_lmem's east end, and units forced into the load channel push the
# load-update unit out into the spine and the current channel (runs/compact-floorplan.rst).
set level(regions) {}

# global-route capacity cut by layer, as in the frozen level
set level(layer_adjustment) {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}

# target density of both global placements
set level(place_density) 0.6

# bounds of the floorplan check on the utilisation of the core by cells and macros, by stage: release 1.2's
# netlist fills this core to 54.78 % at the floorplan (54.1 % by the freeze's count); below 52 % it has lost
# logic, and a placement above 60 % would pass what has been routed in the frozen outline (58.34 %)
set level(utilisation) {floorplan {52.0 57.0} place {52.0 60.0}}
