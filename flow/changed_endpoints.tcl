# The endpoints that an ECO's changed nets reach, with the worst setup slack at the slow corner and the worst
# hold slack at the fast corner of each, as the session's timing set-up reads them: one line an endpoint and
# side, tab separated (side, corner, slack in ns, endpoint pin, startpoint). scripts/eco_timer_table.py sets
# them beside the sign-off timer's. Fails if a net is missing or no endpoint is found.
proc write_changed_endpoints {net_names file} {
    set drivers {}
    foreach name [lsort $net_names] {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            error "changed net $name is not in the design"
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers $pin
        }
    }
    set ends {}
    foreach pin [get_fanout -from $drivers -endpoints_only -flat] {
        lappend ends [get_full_name $pin]
    }
    set channel [open $file w]
    set timed 0
    foreach name [lsort -unique $ends] {
        foreach {side corner} {max slow min fast} {
            foreach path [find_timing_paths -path_delay $side -corner $corner -to [get_pins $name] -group_path_count 1] {
                puts $channel [join [list $side $corner [format %.4f [expr {[$path slack] * 1e9}]] [string map {\\ {}} $name] \
                                         [string map {\\ {}} [get_full_name [get_property $path startpoint]]]] \t]
                incr timed
            }
        }
    }
    close $channel
    if {!$timed} {
        error "no timed endpoint behind the changed nets"
    }
    return $timed
}
