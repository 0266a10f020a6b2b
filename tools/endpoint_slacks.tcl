# The worst slack of every timed endpoint of a final layout, as the flow's last reading times it, outside make: a
# layout-tool session (PNR_SESSION of back.mk),
#   laypnr -threads 4 -no_splash -exit tools/endpoint_slacks.tcl
# with ES_DB (the final database, build/L/final.odb), ES_SPEF_SLOW and ES_SPEF_FAST (its parasitics,
# build/L/final_slow.spef and _fast.spef), ES_HOOK (the level's timing set-up, PNR_TIMING_HOOK), ES_OUT, and the
# Makefile's SLOW_LIBS, FAST_LIBS and SDC_FUNC. Both corners are loaded, the constraints and the set-up are read
# before the parasitics, scan_en is left free and the clocks are propagated, as flow/finish.tcl loads the layout
# (flow/open_stage.tcl). It writes one line an endpoint, side and corner, tab separated: side (max for setup,
# recovery and output setup, min for hold, removal and output hold), corner (slow or fast), worst slack in ns,
# endpoint pin or port. scripts/endpoint_offsets.py sets them beside the sign-off timer's. Fails on a missing
# input or when a side and corner has no endpoint.
proc endpoint_slacks {} {
    foreach name {ES_DB ES_SPEF_SLOW ES_SPEF_FAST ES_HOOK ES_OUT SLOW_LIBS FAST_LIBS SDC_FUNC} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    foreach input [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) [list $::env(ES_DB) $::env(ES_SPEF_SLOW) $::env(ES_SPEF_FAST) \
                                                                   $::env(ES_HOOK) $::env(SDC_FUNC)]] {
        if {![file exists $input]} {
            error "$input is missing"
        }
    }
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $::env(ES_DB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    source $::env(ES_HOOK)
    unset_case_analysis [get_ports scan_en]
    read_spef -corner slow $::env(ES_SPEF_SLOW)
    read_spef -corner fast $::env(ES_SPEF_FAST)

    # one path an endpoint in every group; an endpoint in several groups keeps its worst
    set lines {}
    foreach {side corner} {max slow min slow max fast min fast} {
        set worst [dict create]
        foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set name [string map {\\ {}} [get_full_name [$path pin]]]
            set slack [expr {[$path slack] * 1e9}]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                dict set worst $name $slack
            }
        }
        if {![dict size $worst]} {
            error "no timed endpoint for $side at the $corner corner"
        }
        puts "endpoint-slacks: $side $corner [dict size $worst] endpoints"
        foreach name [lsort [dict keys $worst]] {
            lappend lines [join [list $side $corner [format %.4f [dict get $worst $name]] $name] \t]
        }
    }
    set channel [open $::env(ES_OUT) w]
    puts $channel [join $lines \n]
    close $channel
    return [llength $lines]
}

if {[catch endpoint_slacks message]} {
    puts stderr "endpoint-slacks: fail, $message ($::errorInfo)"
    exit 1
}
puts "endpoint-slacks: $message endpoint slacks written to $::env(ES_OUT)"
