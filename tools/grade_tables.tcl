# Worst setup slack of each path group and the worst endpoints of the speed grade zbs_150 at the slow corner,
# for one timing variant a session (runs/zbs_150-tables.rst), tabulated by scripts/timer_correlation.py
# --tables variants. Not run by make. Each run is a laypnr session of one thread, PNR_SESSION of
# tools/back.mk:
#   laypnr -threads 1 -no_splash -exit tools/grade_tables.tcl
# with the environment below (runs/zbs_150-tables.rst, What was run).
#
# Environment: GT_VARIANT (a name below), GT_DB (the database), GT_SPEF (the slow corner's parasitics of a
# routed database, or "placement" for estimate_parasitics -placement on a placed one with ideal clocks),
# GT_SCAN (0: scan_en and test_mode held at 0 as the constraints' functional mode holds them; free: both
# free, as flow/place.tcl leaves them), GT_OUT (the output), GT_ENDS (the number of worst endpoints, 5 if
# unset), and the Makefile's SLOW_LIBS, SDC_FUNC, PNR_TIMING_HOOK (the grade's), LEVEL_SETTINGS and
# RC_SCRIPT. Exits with 1 if an input is missing, the variant is unknown, a command fails, a group has no
# path, or the hresetn bound that the variant sets is not the one that the timer applies.
#
# Output, one line a fact, tab separated:
#   setup VARIANT DB PARASITICS SCAN LEAD_NS
#   group GROUP SLACK_NS                    worst setup slack of each path group, outputs apart
#   failing COUNT                           endpoints with negative setup slack
#   end RANK GROUP SLACK_NS ENDPOINT STARTPOINT
#   hresetn PERIODS BOUND_NS REQUIRED_NS SLACK_NS ENDPOINT   the worst path from hresetn to a clk register
#   worst SLACK_NS

# The variants: lead puts the level's memory lead on every macro clock pin as clock latency, as flow/place.tcl
# does before the clock tree (placed databases alone, since the routed tree builds the lead); hook is the grade's timing hook (PNR_TIMING_HOOK),
# hook_frozen the frozen levels' (tools/timing_aim.tcl, set_signoff_aim with its defaults); bound_1 bounds
# hresetn into the clk domain to one clk period.
set variants {
    a {hook lead}
    b {hook}
    c {hook lead bound_1}
    d {hook_frozen lead}
}

set frozen_hook [file join [file dirname [file dirname [file normalize [info script]]]] tools timing_aim.tcl]

proc fail {message} {
    puts stderr "grade-tables: fail, $message"
    exit 1
}

proc emit {args} {
    puts $::out [join $args \t]
}

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

proc group_name {end} {
    set group [$end path_group]
    if {[string match output* [$end check_role]]} {
        return "$group (outputs)"
    }
    return $group
}

proc grade_tables {} {
    foreach name {GT_VARIANT GT_DB GT_SPEF GT_SCAN GT_OUT SLOW_LIBS SDC_FUNC PNR_TIMING_HOOK LEVEL_SETTINGS RC_SCRIPT} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set variant $::env(GT_VARIANT)
    if {![dict exists $::variants $variant]} {
        error "variant '$variant' is not one of [dict keys $::variants]"
    }
    if {$::env(GT_SCAN) ni {free 0}} {
        error "GT_SCAN '$::env(GT_SCAN)' is not free or 0"
    }
    set count [expr {[info exists ::env(GT_ENDS)] ? $::env(GT_ENDS) : 5}]
    set placed [expr {$::env(GT_SPEF) eq "placement"}]
    set inputs [concat $::env(SLOW_LIBS) [list $::env(GT_DB) $::env(SDC_FUNC) $::env(PNR_TIMING_HOOK) \
        $::env(LEVEL_SETTINGS) $::env(RC_SCRIPT) $::frozen_hook]]
    if {!$placed} {
        lappend inputs $::env(GT_SPEF)
    }
    foreach input $inputs {
        if {![file exists $input]} {
            error "$input is missing"
        }
    }
    # behind the clock tree the tree holds the memory lead, so no latency is set there
    set steps [dict get $::variants $variant]
    if {!$placed} {
        set steps [lsearch -all -inline -not -exact $steps lead]
    }

    # the level's settings give the memory lead
    uplevel #0 [list source $::env(LEVEL_SETTINGS)]
    if {![info exists ::level(memory_lead)]} {
        error "$::env(LEVEL_SETTINGS) sets no level(memory_lead)"
    }
    set lead $::level(memory_lead)

    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_db $::env(GT_DB)
    # ideal clocks on the placed database, propagated ones behind the tree
    set ::clock_tree_built [expr {!$placed}]
    read_sdc $::env(SDC_FUNC)
    set lead_ns 0
    foreach step $steps {
        switch $step {
            hook {
                source $::env(PNR_TIMING_HOOK)
            }
            hook_frozen {
                source $::frozen_hook
            }
            lead {
                set pins [get_pins -hierarchical */A_CLK -filter "direction == input"]
                if {[llength $pins] != 7} {
                    error "[llength $pins] macro clock pins, not 7"
                }
                set_clock_latency -$lead $pins
                set lead_ns $lead
            }
            bound_1 {
                set period [get_property [get_clocks clk] period]
                set_max_delay $period -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
            }
        }
    }
    if {$::env(GT_SCAN) eq "free"} {
        unset_case_analysis [get_ports scan_en]
        unset_case_analysis [get_ports test_mode]
    }
    if {$placed} {
        source $::env(RC_SCRIPT)
        estimate_parasitics -placement
    } else {
        read_spef $::env(GT_SPEF)
    }

    set ::out [open $::env(GT_OUT) w]
    emit setup $variant $::env(GT_DB) $::env(GT_SPEF) $::env(GT_SCAN) $lead_ns
    set worst {}
    set ends {}
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
        set group [group_name $end]
        set slack [ns [$end slack]]
        lappend ends [list $slack $group [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
    }
    if {![dict size $worst]} {
        error "no setup path"
    }
    dict for {group slack} $worst {
        emit group $group $slack
    }
    set failing 0
    foreach end $ends {
        if {[lindex $end 0] < 0} {
            incr failing
        }
    }
    emit failing $failing
    set rank 0
    foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
        lassign $end slack group pin start
        emit end [incr rank] $group $slack $pin $start
    }

    # the hresetn path into the clk synchroniser, with the bound that the timer applies to it
    set paths {}
    foreach path [find_timing_paths -path_delay max -from [get_ports hresetn] -to [get_clocks clk] -group_path_count 1 -endpoint_path_count 1] {
        if {[$path path_group] eq "path delay"} {
            lappend paths $path
        }
    }
    if {[llength $paths] != 1} {
        error "[llength $paths] paths from hresetn to clk in the group path delay, not 1"
    }
    set path [lindex $paths 0]
    # its required time is the bound less the register's setup time, which is under 1 ns
    set required [expr {[$path required] * 1e9}]
    set periods [expr {"bound_1" in $steps ? 1 : 2}]
    set wanted [expr {$periods * [get_property [get_clocks clk] period]}]
    if {$required > $wanted + 0.001 || $required < $wanted - 1.0} {
        error "the hresetn path is required at [format %.3f $required] ns, not within 1 ns under $wanted ns"
    }
    emit hresetn $periods [format %.3f $wanted] [format %.6f $required] [ns [$path slack]] [get_full_name [$path pin]]
    emit worst [tcl::mathfunc::min {*}[dict values $worst]]
    close $::out
}

if {[catch grade_tables message]} {
    fail "$message ($::errorInfo)"
}
puts "grade-tables: variant $::env(GT_VARIANT) written to $::env(GT_OUT)"
