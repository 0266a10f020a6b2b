# Slack of each path group and of every endpoint on the final layout, for one corner and one timing
# set-up a session, to set beside the sign-off timer's sta.tsv (scripts/timer_correlation.py).
# Not run by make. Each run is a laypnr session of one thread, PNR_SESSION of tools/back.mk:
#   laypnr -threads 1 -no_splash -exit tools/timer_correlation.tcl
# with the environment below (runs/timer-correlation.rst, What was run). The options of the set-ups are
# explained in tools/timing-settings.rst.
#
# Environment: TC_CORNER (slow or fast), TC_SETUP (a name below), TC_OUT (the output), TC_DB (the
# database, build/zbs/final.odb), TC_SPEF (the corner's parasitics), TC_SCAN (free, as the flow's stages
# leave scan_en, or 0, as the sign-off's functional mode holds it), TC_ORDER (flow: the constraints, then
# the parasitics, as the flow's stages; signoff: the parasitics before and after the constraints, as the
# sign-off's timing script), TC_SESSION (one: the corner alone; two: both corners, as flow/open_stage.tcl
# loads them, with TC_SPEF_OTHER as the other corner's parasitics), and the Makefile's SLOW_LIBS,
# FAST_LIBS, SDC_FUNC and PNR_TIMING_HOOK. Exits with 1 if an input is missing, the set-up is unknown,
# a command fails or a group has no path.
#
# Output, one line a fact, tab separated:
#   setup NAME CORNER SPEF SCAN ORDER SESSION
#   group max|min GROUP SLACK_NS        worst slack of each path group
#   end max|min CHECK GROUP SLACK_NS ENDPOINT STARTPOINT
#   worst max|min SLACK_NS

# The set-ups: Tcl given after the constraints. hook is the flow's (PNR_TIMING_HOOK), hook_150 the speed
# grade's. Each set_signoff_aim replaces the last one whole, so the options that it leaves out take their
# defaults again.
set setups {
    flow            {hook}
    aim             {hook}
    aim_share_1     {hook {set_signoff_aim -share 1.0}}
    aim_share_115   {hook {set_signoff_aim -share 1.15}}
    aim_early_1     {hook {set_signoff_aim -early 1.0}}
    aim_coupling_1  {hook {set_signoff_aim -coupling 1}}
    aim_stacks_0    {hook {set_signoff_aim -stacks 0}}
    aim_pins_0      {hook {set_signoff_aim -pins 0}}
    aim_no_xtalk    {hook {set_signoff_parts -crosstalk_terms 0}}
    aim_no_fitted   {hook {set_signoff_parts -fitted_terms 0}}
    aim_no_follow   {hook {set_signoff_parts -follow_tree 0}}
    aim_placed      {hook {set_signoff_aim -placed}}
    aim_plain       {hook {set_signoff_aim -plain}}
    aim_tables      {hook {set_signoff_aim -share 1.0 -early 1.0 -coupling 1 -stacks 0}}
    grade_150       {hook_150}
    plain           {{set_signoff_aim -off} {set_signoff_parts -reset}}
    plain_noderate  {{set_signoff_aim -off} {set_signoff_parts -reset} {unset_timing_derate}}
}

# the speed grade's settings, in this folder beside the flow's hook
set grade_hook [file join [file dirname [file dirname [file normalize [info script]]]] tools timing_matched.tcl]

proc fail {message} {
    puts stderr "timer-correlation: fail, $message"
    exit 1
}

proc emit {args} {
    puts $::out [join $args \t]
}

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

proc read_parasitics {spef} {
    if {[dict size $spef] == 1} {
        read_spef [lindex [dict values $spef] 0]
        return
    }
    dict for {corner file} $spef {
        read_spef -corner $corner $file
    }
}

proc timer_correlation {} {
    foreach name {TC_CORNER TC_SETUP TC_OUT TC_DB TC_SPEF TC_SCAN TC_ORDER TC_SESSION SLOW_LIBS FAST_LIBS SDC_FUNC PNR_TIMING_HOOK} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set corner $::env(TC_CORNER)
    set setup $::env(TC_SETUP)
    set libraries [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)]
    if {![dict exists $libraries $corner]} {
        error "corner '$corner' is not slow or fast"
    }
    if {![dict exists $::setups $setup]} {
        error "set-up '$setup' is not one of [dict keys $::setups]"
    }
    if {$::env(TC_SCAN) ni {free 0}} {
        error "TC_SCAN '$::env(TC_SCAN)' is not free or 0"
    }
    if {$::env(TC_ORDER) ni {flow signoff}} {
        error "TC_ORDER '$::env(TC_ORDER)' is not flow or signoff"
    }
    if {$::env(TC_SESSION) ni {one two}} {
        error "TC_SESSION '$::env(TC_SESSION)' is not one or two"
    }
    set spef [dict create $corner $::env(TC_SPEF)]
    if {$::env(TC_SESSION) eq "two"} {
        if {![info exists ::env(TC_SPEF_OTHER)]} {
            error "TC_SPEF_OTHER is not set"
        }
        dict set spef [expr {$corner eq "slow" ? "fast" : "slow"}] $::env(TC_SPEF_OTHER)
    }
    foreach input [concat {*}[dict values $libraries] [dict values $spef] [list $::env(TC_DB) $::env(SDC_FUNC) $::env(PNR_TIMING_HOOK)]] {
        if {![file exists $input]} {
            error "$input is missing"
        }
    }
    # the timer reads hierarchy dividers of / alone
    foreach file [dict values $spef] {
        set divider [lindex [exec grep -m1 DIVIDER $file] 1]
        if {$divider ne "/"} {
            error "$file has the divider '$divider', not /"
        }
    }

    # behind the clock tree; one corner a session, or both as the flow's stages load them
    if {$::env(TC_SESSION) eq "two"} {
        define_corners slow fast
        foreach c {slow fast} {
            foreach lib [dict get $libraries $c] {
                read_liberty -corner $c $lib
            }
        }
        set scope [list -corner $corner]
    } else {
        foreach lib [dict get $libraries $corner] {
            read_liberty $lib
        }
        set scope {}
    }
    read_db $::env(TC_DB)
    set ::clock_tree_built 1
    if {$::env(TC_ORDER) eq "signoff"} {
        read_parasitics $spef
    }
    read_sdc $::env(SDC_FUNC)
    foreach step [dict get $::setups $setup] {
        if {$step eq "hook"} {
            source $::env(PNR_TIMING_HOOK)
        } elseif {$step eq "hook_150"} {
            source $::grade_hook
        } else {
            uplevel #0 $step
        }
    }
    if {$::env(TC_SCAN) eq "free"} {
        unset_case_analysis [get_ports scan_en]
    }
    read_parasitics $spef

    set ::out [open $::env(TC_OUT) w]
    emit setup $setup $corner $::env(TC_SPEF) $::env(TC_SCAN) $::env(TC_ORDER) $::env(TC_SESSION)
    foreach side {max min} {
        set worst {}
        foreach end [find_timing_paths -path_delay $side {*}$scope -group_path_count 10000000 -endpoint_path_count 1] {
            set group [$end path_group]
            set slack [ns [$end slack]]
            emit end $side [$end check_role] $group $slack [get_full_name [$end pin]] \
                [get_full_name [get_property $end startpoint]]
            if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
                dict set worst $group $slack
            }
        }
        if {![dict size $worst]} {
            error "no $side path at the $corner corner"
        }
        dict for {group slack} $worst {
            emit group $side $group $slack
        }
        emit worst $side [tcl::mathfunc::min {*}[dict values $worst]]
    }
    close $::out
}

if {[catch timer_correlation message]} {
    fail "$message ($::errorInfo)"
}
puts "timer-correlation: $::env(TC_SETUP) at the $::env(TC_CORNER) corner written to $::env(TC_OUT)"
