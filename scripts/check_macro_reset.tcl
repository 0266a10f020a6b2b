set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$::env(BUILD)/synth.v"}]

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design $::env(TOP)
puts "macro-reset: netlist $netlist"

set failures 0
set driver_cache [dict create]
set kind_cache [dict create]

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc name {object} {
    get_full_name $object
}

# the one driver of a net: an input port or a cell output pin
proc net_driver {net} {
    global driver_cache
    if {[dict exists $driver_cache $net]} {
        return [dict get $driver_cache $net]
    }
    set drivers {}
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend drivers [list port $port]
        }
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ni {input internal}} {
            lappend drivers [list pin $pin]
        }
    }
    dict set driver_cache $net $drivers
    return $drivers
}

proc cell_kind {cell} {
    global kind_cache
    if {[dict exists $kind_cache $cell]} {
        return [dict get $kind_cache $cell]
    }
    set inputs 0
    set kind logic
    if {[get_property $cell is_memory]} {
        set kind memory
    } elseif {[get_property $cell is_clock_gate]} {
        set kind clock_gate
    } else {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                set kind register
            }
            if {[get_property $pin direction] eq "input"} {
                incr inputs
            }
        }
        if {$kind eq "logic" && $inputs == 0} {
            set kind constant
        }
    }
    dict set kind_cache $cell $kind
    return $kind
}

proc combine_sense {a b} {
    if {$a eq "non_unate" || $b eq "non_unate"} {
        return non_unate
    }
    expr {$a eq $b ? "positive_unate" : "negative_unate"}
}

# startpoints of the combinational fan-in of a pin, as a dict from "kind object" to the senses of the paths
proc fanin_startpoints {pin} {
    set found [dict create]
    set seen [dict create]
    set stack [list [list $pin positive_unate]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] load sense
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen "$load $sense"]} {
            continue
        }
        dict set seen "$load $sense" 1

        set net [get_nets -quiet -of_objects $load]
        if {$net eq ""} {
            dict lappend found [list unconnected $load] $sense
            continue
        }
        set drivers [net_driver $net]
        if {[llength $drivers] != 1} {
            dict lappend found [list "[llength $drivers] drivers on" $net] $sense
            continue
        }
        lassign [lindex $drivers 0] type driver
        if {$type eq "port"} {
            dict lappend found [list port $driver] $sense
            continue
        }
        set cell [get_cells -of_objects $driver]
        set kind [cell_kind $cell]
        if {$kind ne "logic"} {
            if {[string match *_N [get_property $driver lib_pin_name]]} {
                set sense [combine_sense $sense negative_unate]
            }
            dict lappend found [list $kind $cell] $sense
            continue
        }
        set edges [concat {*}[get_timing_edges -to $driver]]
        if {[llength $edges] == 0} {
            dict lappend found [list "no timing arcs into" $driver] $sense
        }
        set arcs [dict create]
        foreach edge $edges {
            set from [get_property $edge from_pin]
            set edge_sense [get_property $edge sense]
            if {$edge_sense ni {positive_unate negative_unate}} {
                set edge_sense non_unate
            }
            if {[dict exists $arcs $from] && [dict get $arcs $from] ne $edge_sense} {
                set edge_sense non_unate
            }
            dict set arcs $from $edge_sense
        }
        dict for {from edge_sense} $arcs {
            lappend stack [list $from [combine_sense $sense $edge_sense]]
        }
    }
    return $found
}

proc describe {startpoint} {
    lassign $startpoint kind object
    if {$kind eq "constant"} {
        return "constant [name $object] ([get_property $object ref_name])"
    }
    return "$kind [name $object]"
}

proc count {number noun} {
    expr {$number == 1 ? "1 $noun" : "$number ${noun}s"}
}

# the source of a clock pin through buffers and inverters: {kind object inverted}
proc clock_source {pin} {
    set inverted 0
    set load $pin
    for {set stage 0} {$stage < 200} {incr stage} {
        set net [get_nets -quiet -of_objects $load]
        if {$net eq ""} {
            return [list unconnected $load $inverted]
        }
        set drivers [net_driver $net]
        if {[llength $drivers] != 1} {
            return [list "[llength $drivers] drivers on" $net $inverted]
        }
        lassign [lindex $drivers 0] type driver
        if {$type eq "port"} {
            return [list port $driver $inverted]
        }
        set cell [get_cells -of_objects $driver]
        set buffer [get_property $cell is_buffer]
        set inverter [get_property $cell is_inverter]
        if {!$buffer && !$inverter} {
            return [list [cell_kind $cell] $cell $inverted]
        }
        set inverted [expr {$inverted ^ $inverter}]
        set load [get_pins -of_objects $cell -filter "direction == input"]
    }
    return [list "no end after 200 stages from" $pin $inverted]
}

proc register_pin {cell pin_name} {
    get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"
}

proc clock_text {pin} {
    lassign [clock_source $pin] kind object inverted
    set text "[name [get_nets -quiet -of_objects $pin]] from $kind [name $object]"
    if {$inverted} {
        append text " inverted"
    }
    if {$kind ne "port" || [name $object] ne "clk" || $inverted} {
        return [list 0 $text]
    }
    return [list 1 $text]
}

# the one startpoint of a pin's fan-in, reached without inversion
proc single_source {pin} {
    set sources [fanin_startpoints $pin]
    if {[dict size $sources] != 1 || [lsort -unique [lindex [dict values $sources] 0]] ne "positive_unate"} {
        return ""
    }
    describe [lindex [dict keys $sources] 0]
}

# compute reset synchroniser: the u_rst_sync register fed by rst_n, and the one after it
set sync_registers {}
foreach cell [get_cells -quiet u_rst_sync*] {
    if {[regexp {^u_rst_sync[./]} [name $cell]] && [cell_kind $cell] eq "register"} {
        lappend sync_registers $cell
    }
}
set first_stage ""
set last_stage ""
foreach cell $sync_registers {
    if {[single_source [register_pin $cell D]] eq "port rst_n"} {
        set first_stage $cell
    }
}
foreach cell $sync_registers {
    if {$first_stage ne "" && [single_source [register_pin $cell D]] eq "register [name $first_stage]"} {
        set last_stage $cell
    }
}
if {$last_stage eq ""} {
    fail "no two-register synchroniser u_rst_sync fed by rst_n"
    puts "macro-reset: fail, the compute reset cannot be traced"
    exit 1
}
puts "macro-reset: compute reset from rst_n through [name $first_stage] and [name $last_stage]"
foreach cell [list $first_stage $last_stage] {
    lassign [clock_text [register_pin $cell CLK]] clock_ok clock_net
    puts "    [name $cell] clock $clock_net"
    if {!$clock_ok} {
        fail "[name $cell]: the synchroniser is not clocked by clk"
    }
}

# a reset pin is the compute reset if its fan-in starts at the synchroniser's output register without
# inversion, and otherwise only at the test bypass inputs rst_n and test_mode
set reset_cache [dict create]
proc reset_check {pin} {
    global reset_cache last_stage
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return [list 0 "unconnected"]
    }
    if {[dict exists $reset_cache $net]} {
        return [dict get $reset_cache $net]
    }
    set sources [fanin_startpoints $pin]
    set texts {}
    set from_sync 0
    set other 0
    dict for {source senses} $sources {
        set text [describe $source]
        set senses [lsort -unique $senses]
        if {$text eq "port test_mode"} {
            lappend texts $text
            continue
        }
        if {$senses ne "positive_unate"} {
            set other 1
            append text " ($senses)"
        } elseif {$text eq "register [name $last_stage]"} {
            set from_sync 1
        } elseif {$text ne "port rst_n"} {
            set other 1
        }
        lappend texts $text
    }
    if {$from_sync && !$other} {
        set result [list 1 "[name $net] (compute reset)"]
    } else {
        set result [list 0 "[name $net] from [join [lsort $texts] {, }]"]
    }
    dict set reset_cache $net $result
    return $result
}

# every register checked once, its line kept for each pin group it drives
set register_cache [dict create]
proc register_check {cell} {
    global register_cache
    if {[dict exists $register_cache $cell]} {
        return [dict get $register_cache $cell]
    }
    set ok 1
    set reset_pin [register_pin $cell RESET_B]
    if {$reset_pin eq ""} {
        set ok 0
        set reset_text "none"
    } else {
        lassign [reset_check $reset_pin] reset_ok reset_text
        set ok [expr {$ok && $reset_ok}]
    }
    set set_pin [register_pin $cell SET_B]
    if {$set_pin ne ""} {
        set set_sources [dict keys [fanin_startpoints $set_pin]]
        set tied_high [expr {[llength $set_sources] == 1 && [lindex $set_sources 0 0] eq "constant"
                             && [string match *tiehi* [get_property [lindex $set_sources 0 1] ref_name]]}]
        if {!$tied_high} {
            set ok 0
            append reset_text ", set input not tied inactive"
        }
    }
    lassign [clock_text [register_pin $cell CLK]] clock_ok clock_text
    set ok [expr {$ok && $clock_ok}]
    set line "[name $cell] ([get_property $cell ref_name]) reset $reset_text, clock $clock_text"
    dict set register_cache $cell [list $ok $line]
    return [list $ok $line]
}

proc bit_range {bits} {
    if {"" in $bits} {
        return ""
    }
    set bits [lsort -integer $bits]
    return "\[[lindex $bits end]:[lindex $bits 0]\]"
}

# the memories
set memories {u_zmem0 u_zmem1 u_zmem2 u_imem0 u_imem1 u_vmem u_lmem}
set memory_cells [get_cells -quiet -filter "is_memory" *]
set checked_pins 0
set checked_registers [dict create]
foreach memory $memories {
    set cell ""
    foreach candidate $memory_cells {
        if {[regexp "^${memory}\[./\]u_macro\$" [name $candidate]]} {
            lappend cell $candidate
        }
    }
    if {[llength $cell] != 1} {
        fail "$memory: [llength $cell] memory instances named ${memory}/u_macro"
        continue
    }
    puts ""
    puts "[name $cell] ([get_property $cell ref_name])"

    set groups [dict create]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set pin_name [get_property $pin lib_pin_name]
        set bit ""
        regexp {^(.*)\[([0-9]+)\]$} $pin_name -> pin_name bit
        dict lappend groups $pin_name [list $bit $pin]
    }

    foreach group [lsort [dict keys $groups]] {
        set bits {}
        set registers [dict create]
        set constants 0
        set clocks {}
        set problems {}
        foreach entry [dict get $groups $group] {
            lassign $entry bit pin
            lappend bits $bit
            incr checked_pins
            if {[get_property $pin is_clock]} {
                lassign [clock_source $pin] kind object inverted
                if {$kind eq "constant"} {
                    incr constants
                    continue
                }
                lassign [clock_text $pin] clock_ok text
                if {!$clock_ok} {
                    lappend problems "[name $pin]: clock $text"
                }
                lappend clocks "clock $text"
                continue
            }
            set sources [dict keys [fanin_startpoints $pin]]
            if {[llength $sources] == 0} {
                lappend problems "[name $pin]: no fan-in found"
            }
            set pin_constant 1
            foreach source $sources {
                lassign $source kind object
                if {$kind eq "register"} {
                    dict set registers $object 1
                    set pin_constant 0
                } elseif {$kind ne "constant"} {
                    lappend problems "[name $pin]: driven from [describe $source]"
                    set pin_constant 0
                }
            }
            if {$pin_constant && [llength $sources] > 0} {
                incr constants
            }
        }

        set lines {}
        foreach object [dict keys $registers] {
            dict set checked_registers $object 1
            lassign [register_check $object] ok line
            if {$ok} {
                lappend lines "    $line"
            } else {
                lappend lines "    VIOLATION $line"
                lappend problems "[name $object] drives $group and is not on the compute reset and ungated clk"
            }
        }
        set summary {}
        if {[dict size $registers] > 0} {
            lappend summary [count [dict size $registers] register]
        }
        if {$constants > 0} {
            lappend summary "[count $constants bit] tied off"
        }
        puts "  $group[bit_range $bits]: [join [concat $summary $clocks] {, }]"
        foreach line [lsort -dictionary $lines] {
            puts $line
        }
        foreach problem $problems {
            fail "[name $cell] $problem"
        }
    }
}

puts ""
if {$failures > 0} {
    puts "macro-reset: fail, [count $failures finding] on $checked_pins memory input pins and [dict size $checked_registers] registers"
    exit 1
}
puts "macro-reset: pass, $checked_pins memory input pins of [llength $memories] memories, [dict size $checked_registers] registers on the compute reset and ungated clk"
