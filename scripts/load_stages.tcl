# The worst setup path into each register group of the load-update unit's schedule (specification,
# Load-update pipeline), at the slow corner with the flow's margins (the timing hook), on one stage's
# database: placement by its estimated wires, later stages by their extracted slow-corner parasitics.
#
# Environment: LOAD_DB (the database), LOAD_SPEF (slow-corner parasitics, or empty for placement wires),
# LOAD_OUT (the report), CLOCKS_BUILT (1 behind the clock tree), and the Makefile's SLOW_LIBS, SDC_FUNC,
# PNR_TIMING_HOOK and RC_SCRIPT. Exits with 1 if a group has no cell or no setup path.
proc load_stages {} {
    foreach input [list $::env(LOAD_DB) $::env(SDC_FUNC) $::env(PNR_TIMING_HOOK)] {
        if {![file exists $input]} {
            error "$input is missing"
        }
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(LOAD_DB)
    set ::clock_tree_built $::env(CLOCKS_BUILT)
    read_sdc $::env(SDC_FUNC)
    source $::env(PNR_TIMING_HOOK)
    source $::env(RC_SCRIPT)
    if {$::env(LOAD_SPEF) eq ""} {
        estimate_parasitics -placement
    } else {
        read_spef $::env(LOAD_SPEF)
    }

    # register groups in schedule order: the stages that load them, and the cell names
    set groups {
        {"M0 product" "1, 8, 9" {u_load.m0_product*}}
        {"M1 product" "1, 5, 6" {u_load.m1_product*}}
        {"m = Vr^2 + Vi^2" "2" {u_load.u_recip.magnitude*}}
        {"mantissa, lead" "3" {u_load.u_recip.mantissa\[* u_load.u_recip.lead3*}}
        {"slot sets" "3" {u_load.slot_*}}
        {"seed, copy of lead" "4" {u_load.u_recip.seed4* u_load.u_recip.lead4*}}
        {"M1's first operand, copies" "4, 5, 6" {u_load.u_recip.newton* u_load.u_recip.lead5* u_load.u_recip.lead6*}}
        {"R" "7" {u_load.u_recip.recip*}}
        {"Yeff" "9, 10" {u_load.yeff*}}
        {"V held" "9, 10" {u_load.v_word*}}
        {"M2 and M3 products" "10, 11" {u_load.m2_product* u_load.m3_product*}}
        {"current buffers' port data" "port register" {u_seq.imem0_data* u_seq.imem1_data*}}
    }
    set report [open $::env(LOAD_OUT) w]
    puts $report "load-update unit: worst setup path into each register group, slow corner, flow's margins"
    puts $report "database $::env(LOAD_DB), parasitics [expr {$::env(LOAD_SPEF) eq {} ? {placement estimate} : $::env(LOAD_SPEF)}]"
    puts $report ""
    puts $report [format "%-28s %-14s %9s  %s" group stages slack_ns "from"]
    foreach group $groups {
        lassign $group name stages patterns
        set pins {}
        foreach pattern $patterns {
            set cells [get_cells -quiet $pattern]
            if {![llength $cells]} {
                error "no cell matches $pattern"
            }
            foreach cell $cells {
                lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
            }
        }
        if {![llength $pins]} {
            error "$name has no data pin"
        }
        # one path for each path group that ends there; the worst of them
        set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            error "$name has no setup path"
        }
        set path [lindex [lsort -real -index 0 [lmap p $paths {list [get_property $p slack] $p}]] 0 1]
        set from [get_full_name [get_property $path startpoint]]
        puts $report [format "%-28s %-14s %9.3f  %s" $name $stages [get_property $path slack] $from]
    }
    close $report
}

if {[catch load_stages message]} {
    puts stderr "load-stages: $message"
    exit 1
}
exit 0
