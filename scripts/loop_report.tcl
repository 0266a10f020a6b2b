# The worst setup and hold path of one path group at one corner, timed on the final layout with the
# parasitics that the finish stage extracted for that corner. One corner a session: with both corners
# loaded in one session the fast corner's paths would take the slow corner's delays.
#
# Environment: LOOP_CORNER (slow or fast), LOOP_GROUP (the path group), LOOP_DB (the database),
# LOOP_SPEF (that corner's parasitics), LOOP_OUT (the report), and the Makefile's SLOW_LIBS, FAST_LIBS,
# SDC_FUNC and PNR_TIMING_HOOK. Exits with 1 if the timer fails or the group has no setup or no hold path.
proc loop_report {} {
    set corner $::env(LOOP_CORNER)
    set group $::env(LOOP_GROUP)
    set libraries [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)]
    if {![dict exists $libraries $corner]} {
        error "corner '$corner' is not slow or fast"
    }
    foreach input [list $::env(LOOP_DB) $::env(LOOP_SPEF) $::env(SDC_FUNC) $::env(PNR_TIMING_HOOK)] {
        if {![file exists $input]} {
            error "$input is missing"
        }
    }

    # loaded as the flow's stages load a corner, behind the clock tree
    foreach lib [dict get $libraries $corner] {
        read_liberty $lib
    }
    read_db $::env(LOOP_DB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    source $::env(PNR_TIMING_HOOK)
    read_spef $::env(LOOP_SPEF)

    # The group must hold a setup and a hold path. The timer only warns of a group that the constraints
    # do not define and then returns the paths of every group, so each path's own group is compared.
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1]
        set own [lsearch -all -inline -exact [lmap end $ends {$end path_group}] $group]
        if {[llength $own] != 1 || [llength $ends] != 1} {
            error "path group '$group' has no $delay path of its own at the $corner corner ([llength $ends] paths found)"
        }
    }

    set report [open $::env(LOOP_OUT) w]
    puts $report "corner $corner: path group $group, worst setup path (max) and worst hold path (min)"
    puts $report "database $::env(LOOP_DB), parasitics $::env(LOOP_SPEF)"
    puts $report "constraints $::env(SDC_FUNC) (mode func), libraries [join [dict get $libraries $corner] {, }]"
    puts $report ""
    close $report
    foreach delay {max min} {
        report_checks -path_delay $delay -path_group $group -group_path_count 1 \
            -fields {slew capacitance fanout} -digits 3 >> $::env(LOOP_OUT)
    }
}

if {[catch loop_report message]} {
    puts stderr "loop-report: fail, $message"
    exit 1
}
puts "loop-report: $::env(LOOP_CORNER) corner written to $::env(LOOP_OUT)"
