# a gated subtree takes the name of the unit that holds its gate
# a gated subtree is named after the gate's unit, and after the gate's place in the unit where the unit has
# more than its own gate: lane0, load, load.slot[1]
proc subtree_label {gate} {
    regsub {^u_} [regsub {[./]u_icg[./]u_cell$} [get_full_name $gate] {}] {}
}

proc output_net {inst} {
    get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]
}

# Clock sinks grouped by subtree: one per clock gate, one per memory's own registers, the memories, the
# free registers of clk and hclk.
# The walk goes through buffers, inverters and gates; the largest fanout met goes to ::clock_fanout.
proc clock_subtrees {} {
    set groups {}
    set ::clock_fanout 0
    foreach clock {clk hclk} {
        set label [expr {$clock eq "clk" ? "ungated" : "hclk"}]
        set front [list [list [get_nets -of_objects [get_ports $clock]] $label]]
        while {[llength $front]} {
            set next {}
            foreach item $front {
                lassign $item net label
                set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
                set ::clock_fanout [expr {max($::clock_fanout, [llength $loads])}]
                foreach pin $loads {
                    set inst [$pin instance]
                    set cell [get_lib_cells -of_objects $inst]
                    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                        # a memory's own registers hang on a group buffer named after it
                        set below $label
                        if {[regexp {^clk_group_(.+)_\d+$} [get_full_name $inst] -> memory]} {
                            set below ${memory}_registers
                        }
                        lappend next [list [output_net $inst] $below]
                    } elseif {[get_property $inst is_clock_gate]} {
                        lappend next [list [output_net $inst] [subtree_label $inst]]
                    } elseif {[get_property $inst is_memory] || [get_property $inst is_macro]} {
                        dict lappend groups memories $pin
                    } else {
                        dict lappend groups $label $pin
                    }
                }
            }
            set front $next
        }
    }
    return $groups
}

# early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\((?:clk|hclk) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] ($corner)"
    }
    list $early $late
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# clock pins of the registers that drive a memory's inputs or capture its outputs
proc memory_registers {macro} {
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set registers {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
        if {[get_property $pin is_port]} continue
        set inst [$pin instance]
        if {[get_property $inst is_memory] || [get_property $inst is_macro]} continue
        foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock"] {
            dict set registers [get_full_name $clock_pin] $clock_pin
        }
    }
    dict values $registers
}

# Latency and spread of each subtree, and the lead of each memory's clock on its own registers,
# each arrival taken midway between early and late.
proc clock_report {corners} {
    set groups [clock_subtrees]
    set lines [list [format "%-16s %-6s %6s %8s %8s %8s %8s" subtree corner sinks min_ns mean_ns max_ns skew_ns]]
    foreach corner $corners {
        dict for {label pins} $groups {
            set arrivals [lmap pin $pins { mean [clock_arrival $pin $corner] }]
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            lappend lines [format "%-16s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $label $corner [llength $pins] $low [mean $arrivals] $high [expr {$high - $low}]]
        }
    }
    lappend lines "" [format "%-28s %-6s %9s %9s %8s" memory corner clock_ns regs_ns lead_ns]
    foreach corner $corners {
        foreach pin [dict get $groups memories] {
            set macro [$pin instance]
            set own [mean [clock_arrival $pin $corner]]
            set registers [mean [lmap register [memory_registers $macro] { mean [clock_arrival $register $corner] }]]
            lappend lines [format "%-28s %-6s %9.3f %9.3f %8.3f" [get_full_name $macro] $corner $own $registers [expr {$registers - $own}]]
        }
    }
    lappend lines "" "largest fanout in the clock networks: $::clock_fanout"
    join $lines \n
}

# sourced with clock_report_file set, it writes the report there
if {[info exists clock_report_file]} {
    set channel [open $clock_report_file w]
    puts $channel [clock_report {slow fast}]
    close $channel
}
