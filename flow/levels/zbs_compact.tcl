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
# load channel and the band above u_lmem share 708.94 um (769.42 in the frozen outline). The band is made
# 92.90 um high (74.00 before) to take the host interfaces out of the spine with the region below: u_lmem at
# row 258, and a load channel of 616.04 um (695.42 before).
# macros: unit, master, lower-left corner of the placed macro in um, orientation, the edge that its pins face
set level(macros) {
    u_zmem0 RM_IHPSG13_1P_512x64_c2_bm_bist 1130.880    7.560 MX north
    u_zmem1 RM_IHPSG13_1P_512x64_c2_bm_bist 1130.880  404.460 MX north
    u_zmem2 RM_IHPSG13_1P_512x64_c2_bm_bist 1130.880  801.360 MX north
    u_imem0 RM_IHPSG13_1P_64x64_c2_bm_bist    27.840    7.560 MX north
    u_imem1 RM_IHPSG13_1P_64x64_c2_bm_bist    27.840  215.460 R0 south
    u_vmem  RM_IHPSG13_1P_64x64_c2_bm_bist    27.840  302.400 MX north
    u_lmem  RM_IHPSG13_1P_256x64_c2_bm_bist   27.840  933.660 R0 south
}

# layers of the ports on each edge, in the order of the pin-order file (flow/zbs.pins), as in the frozen level
set level(pin_layers) {north Metal4 west Metal3}

# Regions (flow/place.tcl): the spine keeps 27 % less area than in the frozen outline (318.56 um wide
# against 415.04) and all its content. The register file and the host interfaces have no reason to sit
# between the columns: the set-point and voltage streams' pins lie over the west column's half of the north
# edge, the register file talks to the sequencer and the handshake only. In release 1.2's placement they held
# 46,600 um2 of the spine's 162,300 um2 of cells (build/zbs/reports/area_place.txt). The region takes them
# into the north band and the top of the load channel, west of the spine.
# name, units, box in um (x0 y0 x1 y1)
set level(regions) {
    host {u_regs u_cdc_hs u_ahb_fe u_sp_in u_vo_out} {7.68 1052.44 812.32 1194.48}
}

# global-route capacity cut by layer, as in the frozen level
set level(layer_adjustment) {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}

# target density of both global placements
set level(place_density) 0.6

# bounds of the floorplan check on the utilisation of the core by cells and macros, by stage: release 1.2's
# netlist fills this core to 54.78 % at the floorplan (54.1 % by the freeze's count); below 52 % it has lost
# logic, and a placement above 60 % would pass what has been routed in the frozen outline (58.34 %)
set level(utilisation) {floorplan {52.0 57.0} place {52.0 60.0}}
