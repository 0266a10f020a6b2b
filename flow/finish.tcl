# the routed database, or the ECO's when that stage has run
set stage_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$::env(BUILD)/route.odb"}]
set ::clock_tree_built 1
source flow/open_stage.tcl
set name $::env(DESIGN)
# The tools' own views, named after the RTL's top, go to views/; flow/back.mk copies them into the
# hand-off folder under the hand-off cell name (scripts/handoff_names.py), and make check-handoff
# compares the two.
set views $::env(BUILD)/views
file mkdir $views

# the layout that sign-off reads
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def

# netlist and abstract for chip integration; the fill cells have no function
write_verilog -remove_cells $fill_cells $views/$name.v
write_abstract_lef -bloat_occupied_layers $views/$name.lef

# parasitics at the typical, slow and fast corners: final.spef, final_slow.spef and final_fast.spef
read_extraction $::env(BUILD)/final

# the report's timing set-up, where it is not the stages' (an ECO build's; the database is written)
if {$::env(PNR_REPORT_HOOK) ne $::env(PNR_TIMING_HOOK)} {
    source $::env(PNR_REPORT_HOOK)
}
report_stage final
