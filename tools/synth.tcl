set_thread_count $::env(THREADS)

# slow corner: the first library sets the units, the macros come last
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(CELL_LEF) $::env(MACRO_LEFS)]

# scan twins come in after the floorplan; delay cells are left to hold repair
set_dont_use [concat $::env(DONT_USE) sg13g2_sdf* sg13g2_dlygate*]

# registers as written, so that the sign-off register check can pair them with the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off
set_tie_cells -per_port

# units keep their names on every cell of the flat netlist
set_keep_hierarchy -all -across

read_rtl -top $::env(TOP) $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# the instantiated clock gates stay as placed
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

synthesize -effort high
report_results
write_netlist -flat -paths $::env(BUILD)/synth.v

# cells and area by unit of the top level
set count {}
set area {}
foreach cell [get_cells *] {
    set unit [lindex [split [get_full_name $cell] /.] 0]
    if {![string match u_* $unit]} {
        set unit zbs_top
    }
    dict incr count $unit
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + [get_property $cell area]}]
}
set report [open $::env(BUILD)/reports/synth_units.txt w]
puts $report [format "%-12s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $count]] {
    puts $report [format "%-12s %8d %12.1f" $unit [dict get $count $unit] [dict get $area $unit]]
}
close $report
