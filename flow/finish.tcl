# the routed database, or the ECO's when that stage has run
set stage_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$::env(BUILD)/route.odb"}]
set ::clock_tree_built 1
source flow/open_stage.tcl
set handoff $::env(BUILD)/handoff
set name $::env(DESIGN)
file mkdir $handoff

# the layout that sign-off reads
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def

# netlist and abstract for chip integration; the fill cells have no function
write_verilog -remove_cells $fill_cells $handoff/$name.v
write_abstract_lef -bloat_occupied_layers $handoff/$name.lef

# parasitics at the typical, slow and fast corners
read_extraction $::env(BUILD)/final
file copy -force $::env(BUILD)/final.spef $handoff/${name}_typ.spef
file copy -force $::env(BUILD)/final_slow.spef $handoff/${name}_slow.spef
file copy -force $::env(BUILD)/final_fast.spef $handoff/${name}_fast.spef
file copy -force $::env(PINS) $handoff/$name.pins

report_stage final
