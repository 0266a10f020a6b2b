# A gated subtree is named after the gate's unit and, where the unit has more than its own gate, after
# the gate's bank: lane0 (u_lane0.u_icg), load.slot[1] (u_load.slot[1].u_icg), seq.fin (u_seq.u_fin_icg),
# seq.zmem0_capture, bcast.lane1, rowfin0.
proc subtree_label {gate} {
    set name [regsub {[./]u_cell$} [get_full_name $gate] {}]
    set name [regsub {([./]u_icg|_icg)$} $name {}]
    join [lmap part [split $name {./}] {regsub {^u_} $part {}}] .
}

proc output_net {inst} {
    get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]
}

# Clock sinks grouped by subtree: one per clock gate, one per memory's own registers, the memories, the
# free registers of clk and hclk.
# The walk goes through buffers, inverters and gates. ::subtree_kind gives each subtree's kind: clk or hclk
# for register subtrees balanced on that clock, group for those in a memory's group (its own registers and a
# capture gate's), memories; ::subtree_memory names the memory of each group subtree. The largest fanout met
# goes to ::clock_fanout, and its net to ::clock_fanout_net; ::clock_cells counts the buffers, inverters and
# gates of each clock network, and ::subtree_levels gives the fewest and most of them between a subtree's
# port and its sinks.
proc clock_subtrees {} {
    set groups {}
    set ::subtree_kind [dict create memories memories]
    set ::subtree_memory {}
    set ::clock_fanout 0
    set ::clock_fanout_net ""
    set ::clock_cells [dict create clk {buffers 0 gates 0} hclk {buffers 0 gates 0}]
    set ::subtree_levels {}
    foreach clock {clk hclk} {
        set label [expr {$clock eq "clk" ? "ungated" : "hclk"}]
        set front [list [list [get_nets -of_objects [get_ports $clock]] $label $clock "" 0]]
        while {[llength $front]} {
            set next {}
            foreach item $front {
                lassign $item net label kind memory depth
                set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
                if {[llength $loads] > $::clock_fanout} {
                    set ::clock_fanout [llength $loads]
                    set ::clock_fanout_net [get_full_name $net]
                }
                foreach pin $loads {
                    set inst [$pin instance]
                    set cell [get_lib_cells -of_objects $inst]
                    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                        dict with ::clock_cells $clock { incr buffers }
                        # a memory's own registers hang on a group buffer named after it
                        if {[regexp {^clk_group_(.+)_\d+$} [get_full_name $inst] -> group_memory]} {
                            lappend next [list [output_net $inst] ${group_memory}_registers group $group_memory [expr {$depth + 1}]]
                        } else {
                            lappend next [list [output_net $inst] $label $kind $memory [expr {$depth + 1}]]
                        }
                        continue
                    } elseif {[get_property $inst is_clock_gate]} {
                        dict with ::clock_cells $clock { incr gates }
                        lappend next [list [output_net $inst] [subtree_label $inst] $kind $memory [expr {$depth + 1}]]
                        continue
                    }
                    set sink_label [expr {[get_property $inst is_memory] || [get_property $inst is_macro] ? "memories" : $label}]
                    if {[dict exists $::subtree_levels $sink_label]} {
                        lassign [dict get $::subtree_levels $sink_label] fewest most
                        dict set ::subtree_levels $sink_label [list [expr {min($fewest, $depth)}] [expr {max($most, $depth)}]]
                    } else {
                        dict set ::subtree_levels $sink_label [list $depth $depth]
                    }
                    if {$sink_label eq "memories"} {
                        dict lappend groups memories $pin
                    } else {
                        dict lappend groups $label $pin
                        dict set ::subtree_kind $label $kind
                        if {$memory ne ""} {
                            dict set ::subtree_memory $label $memory
                        }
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

# the clock-gating checks at each gate's enable: worst setup and hold slack at each corner
proc gate_checks {groups corners} {
    set lines [list [format "%-24s %-5s %6s %-40s %s" subtree clock sinks gate [join [lmap corner $corners {format "%9s %9s" "setup_$corner" "hold_$corner"}] " "]]]
    set gates {}
    foreach gate [get_cells -filter "is_clock_gate" *] {
        dict set gates [get_full_name $gate] $gate
    }
    foreach name [lsort [dict keys $gates]] {
        set gate [dict get $gates $name]
        set pin [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
        set clock [get_full_name [lindex [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] 0]]
        set sinks [llength [dict get $groups [subtree_label $gate]]]
        set slacks {}
        foreach corner $corners {
            foreach delay {max min} {
                with_output_to_variable text {report_checks -to $pin -corner $corner -path_delay $delay -format end}
                if {![regexp -line {/GATE \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text -> slack]} {
                    error "no clock-gating check at $name/GATE ($corner, $delay)"
                }
                lappend slacks [format %9.3f $slack]
            }
        }
        lappend lines [format "%-24s %-5s %6d %-40s %s" [subtree_label $gate] $clock $sinks $name [join $slacks " "]]
    }
    join $lines \n
}

# Latency and spread of each subtree, and the lead of each memory's clock on its registers (those that drive
# its pins or capture its outputs) and on its group (its own registers, a capture gate's among them), each
# arrival taken midway between early and late.
proc clock_report {corners} {
    set groups [clock_subtrees]
    set lines [list [format "%-22s %-8s %-6s %6s %6s %8s %8s %8s %8s" subtree kind corner sinks levels min_ns mean_ns max_ns skew_ns]]
    foreach corner $corners {
        dict for {label pins} $groups {
            set arrivals [lmap pin $pins { mean [clock_arrival $pin $corner] }]
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            lappend lines [format "%-22s %-8s %-6s %6d %6s %8.3f %8.3f %8.3f %8.3f" $label [dict get $::subtree_kind $label] $corner [llength $pins] [join [lsort -unique [dict get $::subtree_levels $label]] -] $low [mean $arrivals] $high [expr {$high - $low}]]
        }
    }
    lappend lines "" [format "%-28s %-6s %9s %9s %8s %9s %8s %8s" memory corner clock_ns regs_ns lead_ns group_ns lead_ns skew_ns]
    foreach corner $corners {
        foreach pin [dict get $groups memories] {
            set macro [$pin instance]
            set name [get_full_name $macro]
            set memory [regsub {^u_} [lindex [split $name {/.}] 0] {}]
            set own [mean [clock_arrival $pin $corner]]
            set registers [mean [lmap register [memory_registers $macro] { mean [clock_arrival $register $corner] }]]
            set members {}
            dict for {label pins} $groups {
                if {[dict exists $::subtree_memory $label] && [dict get $::subtree_memory $label] eq $memory} {
                    lappend members {*}$pins
                }
            }
            if {![llength $members]} {
                error "clock report: $name has no group of registers"
            }
            set arrivals [lmap register $members { mean [clock_arrival $register $corner] }]
            set group [mean $arrivals]
            set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            lappend lines [format "%-28s %-6s %9.3f %9.3f %8.3f %9.3f %8.3f %8.3f" $name $corner $own $registers [expr {$registers - $own}] $group [expr {$group - $own}] $spread]
        }
    }
    lappend lines "" "largest fanout in the clock networks: $::clock_fanout (net $::clock_fanout_net)"
    dict for {clock count} $::clock_cells {
        lappend lines "clock network $clock: [dict get $count buffers] buffers and inverters, [dict get $count gates] clock gates"
    }
    lappend lines "(levels: buffers, inverters and gates between the clock port and a subtree's sinks)"
    lappend lines "" "clock-gating checks (slack in ns at the enable pin GATE of each gate)" [gate_checks $groups $corners]
    join $lines \n
}

# sourced with clock_report_file set, it writes the report there
if {[info exists clock_report_file]} {
    set channel [open $clock_report_file w]
    if {[info exists clock_report_note]} {
        puts $channel "$clock_report_note\n"
    }
    puts $channel [clock_report {slow fast}]
    close $channel
}
