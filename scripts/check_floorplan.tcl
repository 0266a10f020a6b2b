read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(BUILD)/$stage.def"}]
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the level's settings (flow/levels/LEVEL.tcl): outline, macro positions, pin layers, utilisation bounds
source $::env(LEVEL_SETTINGS)

# outline: the level's figures, die and core to the nanometre
proc near {a b} {
    expr {abs($a - $b) <= 0.001}
}
set margin_x [expr {$level(margin_sites) * 0.48}]
set margin_y [expr {$level(margin_rows) * 3.78}]
set level_core [list $margin_x $margin_y [expr {$margin_x + $level(sites) * 0.48}] [expr {$margin_y + $level(rows) * 3.78}]]
set level_die [list [expr {[lindex $level_core 2] + $margin_x}] [expr {[lindex $level_core 3] + $margin_y}]]
set level_die [lmap value $level_die {format %.3f $value}]
set level_core [lmap value $level_core {format %.3f $value}]
result [expr {[near [um [$die xMin]] 0] && [near [um [$die yMin]] 0] && [near [um [$die xMax]] [lindex $level_die 0]] && [near [um [$die yMax]] [lindex $level_die 1]]}] \
    [format "die %.3f x %.3f um (level %s)" [um [$die dx]] [um [$die dy]] $level_die]
result [expr {[near [um [$core xMin]] [lindex $level_core 0]] && [near [um [$core yMin]] [lindex $level_core 1]] && [near [um [$core xMax]] [lindex $level_core 2]] && [near [um [$core yMax]] [lindex $level_core 3]]}] \
    [format "core %.3f %.3f to %.3f %.3f um (level %s)" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $level_core]

# utilisation that this netlist reaches in the outline, within the level's bounds (reasons in its settings)
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilisation [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
set allowed [dict get $level(utilisation) $stage]
result [expr {$utilisation >= [lindex $allowed 0] && $utilisation <= [lindex $allowed 1]}] \
    [format "utilisation %.2f %% of the core (%s stage, bounds %s)" $utilisation $stage $allowed]

# macros: placed, fixed, pin edge facing a channel, halo kept free
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 7}] "[llength $macros] macros (7 planned)"

proc pin_edge {inst} {
    set master [$inst getMaster]
    set low {}
    set high {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend low [$box yMin]
                lappend high [$box yMax]
            }
        }
    }
    if {[tcl::mathfunc::max {*}$high] <= [$master getHeight] / 10} {
        set edge south
    } elseif {[tcl::mathfunc::min {*}$low] >= [$master getHeight] * 9 / 10} {
        set edge north
    } else {
        return ""
    }
    if {[$inst getOrient] in {MX R180}} {
        set edge [dict get {south north north south} $edge]
    }
    return $edge
}

set planned_macros {}
foreach {unit master x y orient pins} $level(macros) {
    lappend planned_macros [list $unit $master $x $y $orient $pins]
}
result [expr {[llength $planned_macros] == [llength $macros]}] "[llength $planned_macros] macros in the level's settings, [llength $macros] in the layout"
set pin_halo [expr {20 * $dbu}]
set back_halo [expr {10 * $dbu}]
set channel [expr {100 * $dbu}]
set halos {}
foreach inst $macros {
    set name [$inst getName]
    set box [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    result [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
    result [expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}] "$name lies inside the core"
    result [expr {[$inst getOrient] in {R0 MX}}] "$name orientation [$inst getOrient] keeps its long pin edge horizontal and unmirrored in x"

    set edge [pin_edge $inst]
    set unit [lindex [split $name .] 0]
    set planned [lsearch -exact -inline -all -index 0 $planned_macros $unit]
    if {[llength $planned] != 1} {
        result 0 "$name: the level's settings place [llength $planned] macros of $unit"
    } else {
        lassign [lindex $planned 0] unit master px py porient pedge
        result [expr {[[$inst getMaster] getName] eq $master && [near [um $x0] $px] && [near [um $y0] $py] && [$inst getOrient] eq [dict get {R0 R0 MX MX} $porient] && $edge eq $pedge}] \
            [format "%s %s at %.3f %.3f, %s, pins %s (level: %s at %.3f %.3f, %s, pins %s)" $name [[$inst getMaster] getName] [um $x0] [um $y0] [$inst getOrient] $edge $master $px $py $porient $pedge]
    }
    if {$edge eq ""} {
        result 0 "$name has its signal pins on no single long edge"
        continue
    }
    set reach [expr {$edge eq "north" ? [$core yMax] - $y1 : $y0 - [$core yMin]}]
    foreach other $macros {
        lassign [box_list [$other getBBox]] ox0 oy0 ox1 oy1
        if {$other eq $inst || $ox1 <= $x0 || $ox0 >= $x1} {
            continue
        }
        if {$edge eq "north" && $oy0 >= $y1} {
            set reach [expr {min($reach, $oy0 - $y1)}]
        } elseif {$edge eq "south" && $oy1 <= $y0} {
            set reach [expr {min($reach, $y0 - $oy1)}]
        }
    }
    result [expr {$reach >= $channel}] [format "%s pins face %s into a channel of %.1f um (100 um or more)" $name $edge [um $reach]]

    set below [expr {$edge eq "south" ? $pin_halo : $back_halo}]
    set above [expr {$edge eq "north" ? $pin_halo : $back_halo}]
    set halo [list [expr {max([$core xMin], $x0 - $back_halo)}] [expr {max([$core yMin], $y0 - $below)}] \
                   [expr {min([$core xMax], $x1 + $back_halo)}] [expr {min([$core yMax], $y1 + $above)}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        lassign [box_list [$blockage getBBox]] bx0 by0 bx1 by1
        if {![$blockage isSoft] && $bx0 <= [lindex $halo 0] && $by0 <= [lindex $halo 1] && $bx1 >= [lindex $halo 2] && $by1 >= [lindex $halo 3]} {
            set covered 1
        }
    }
    result $covered "$name has a placement blockage over its halo (20 um on the pin edge and the ends, 10 um on the back edge)"
    lappend halos $name $halo
}

# cells have their places only after placement
if {$stage eq "place"} {
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [box_list [$inst getBBox]]
        foreach {name halo} $halos {
            if {[overlaps $box $halo]} {
                lappend intruders "[$inst getName] in the halo of $name"
            }
        }
    }
    result [expr {![llength $intruders]}] "no cell inside a macro halo ([llength $intruders] found[expr {[llength $intruders] ? ": [lrange $intruders 0 2]" : ""}])"
}

# macro supplies: every Metal4 supply pin column of every macro takes vias from the Metal5 straps
set vias {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] && [$shape getBlockVia] ne "NULL" && [[[$shape getBlockVia] getBottomLayer] getName] eq "Metal4"} {
                lappend vias [list [$net getName] [box_list $shape]]
            }
        }
    }
}
foreach inst $macros {
    set master [$inst getMaster]
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    foreach pin {VDD! VDDARRAY! VSS!} {
        set columns 0
        set fed 0
        set count 0
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "Metal4"} {
                    continue
                }
                incr columns
                set bx0 [expr {$x0 + [$box xMin]}]
                set bx1 [expr {$x0 + [$box xMax]}]
                if {[$inst getOrient] eq "MX"} {
                    set by0 [expr {$y1 - [$box yMax]}]
                    set by1 [expr {$y1 - [$box yMin]}]
                } else {
                    set by0 [expr {$y0 + [$box yMin]}]
                    set by1 [expr {$y0 + [$box yMax]}]
                }
                set hits 0
                foreach via $vias {
                    if {[overlaps [lindex $via 1] [list $bx0 $by0 $bx1 $by1]]} {
                        incr hits
                    }
                }
                incr count $hits
                if {$hits} {
                    incr fed
                }
            }
        }
        result [expr {$columns && $fed == $columns}] "[$inst getName] $pin: $fed of $columns pin columns reached, $count vias from Metal5"
    }
}

# ports on the edges and in the order of the pin-order file
set order {north {} west {}}
set pin_file [open $::env(PINS)]
foreach line [split [read $pin_file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line edge port
    dict lappend order $edge $port
}
close $pin_file

set listed [concat [dict get $order north] [dict get $order west]]
set unlisted {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $listed} {
        lappend unlisted [$bterm getName]
    }
}
result [expr {![llength $unlisted]}] "every signal port is in the pin-order file ([llength $unlisted] missing: [lrange $unlisted 0 4])"

dict for {edge ports} $order {
    set misplaced {}
    set last ""
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            lappend misplaced "$port (no such port)"
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes $box
            }
        }
        if {[llength $boxes] != 1} {
            lappend misplaced "$port ([llength $boxes] shapes)"
            continue
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        if {$edge eq "north"} {
            set on_edge [expr {[$box yMax] == [$die yMax]}]
            set place [$box xMin]
            set in_order [expr {$last eq "" || $place > $last}]
        } else {
            set on_edge [expr {[$box xMin] == [$die xMin]}]
            set place [$box yMin]
            set in_order [expr {$last eq "" || $place < $last}]
        }
        if {!$on_edge || !$in_order || $layer ne [dict get $level(pin_layers) $edge]} {
            lappend misplaced "$port ($layer at [um [$box xMin]] [um [$box yMin]])"
        }
        set last $place
    }
    result [expr {![llength $misplaced]}] "[llength $ports] ports on the $edge edge in file order on [dict get $level(pin_layers) $edge] ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 2]" : ""}])"
}

# signal layers: Metal1 to Metal5 in the flow's settings and in any signal wiring, nothing on TopMetal2
set settings {}
foreach script [concat [glob flow/*.tcl] [glob tools/*.tcl]] {
    set script_file [open $script]
    set text [read $script_file]
    close $script_file
    foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\S+-(\S+)} $text] {
        lappend settings "$script:$top"
    }
}
set above {}
foreach setting $settings {
    if {[lindex [split $setting :] end] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend above $setting
    }
}
result [expr {[llength $settings] && ![llength $above]}] "signal routing layers end at Metal5 in the flow ([llength $settings] settings: $settings)"

set def_channel [open $def_file]
set def_text [read $def_channel]
close $def_channel
set nets_section [string range $def_text [string first "\nNETS " $def_text] end]
set wired {}
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $nets_section] {
    dict incr wired $layer
}
set high {}
dict for {layer count} $wired {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend high "$layer $count"
    }
}
result [expr {![llength $high]}] "signal wiring only on Metal1 to Metal5 (segments by layer: [expr {[dict size $wired] ? $wired : "none yet"}])"

set top_metal 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal
            }
        }
    }
}
result [expr {!$top_metal}] "nothing of the block on TopMetal2 ($top_metal supply shapes)"

# scan chains: seven on clk and one on hclk, each in one clock domain, none ending on a synchroniser's first stage
proc is_scan_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc passes_signal {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {[$cell findITerm CLK] ne "NULL"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[passes_signal $cell]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the scan inputs and scan-out ports that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[passes_signal $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
result [expr {![llength $plain]}] "every flip-flop is a scan flip-flop ([llength $plain] plain: [lrange $plain 0 2])"

if {$stage eq "place"} {
    set chains {}
    foreach bterm [$block getBTerms] {
        if {[string match {scan_in\[*\]} [$bterm getName]]} {
            lappend chains [$bterm getName]
        }
    }
    set domains {}
    foreach start [lsort -dictionary $chains] {
        set index [string range $start 8 end-1]
        set net [[$block findBTerm $start] getNet]
        set flops {}
        set fault ""
        while {$fault eq ""} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set fault "a scan net reaches [llength $loads] scan inputs or ports"
                break
            }
            lassign [lindex $loads 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$index\]"} {
                    set fault "ends at $target"
                }
                break
            }
            if {[dict get $scan_flops [$target getName]]} {
                set fault "[$target getName] is in a chain twice"
                break
            }
            dict set scan_flops [$target getName] 1
            lappend flops $target
            set net [[$target findITerm Q] getNet]
        }
        set clocks {}
        foreach inst $flops {
            dict set clocks [clock_port $inst] 1
        }
        set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
        if {$fault eq "" && [string match *sync_meta* $last]} {
            set fault "ends on the synchroniser first stage $last"
        }
        for {set i 0} {$fault eq "" && $i < [llength $flops] - 1} {incr i} {
            set flop [lindex $flops $i]
            if {[string match *sync_meta* [$flop getName]]} {
                set second [lindex $flops [expr {$i + 1}]]
                if {[[$second findITerm D] getNet] ne [[$flop findITerm Q] getNet]} {
                    set fault "synchroniser first stage [$flop getName] is not followed by its second stage"
                }
            }
        }
        set clock [join [dict keys $clocks] ,]
        dict lappend domains $clock $start
        result [expr {$fault eq "" && [dict size $clocks] == 1 && [llength $flops]}] \
            "chain $start: [llength $flops] flip-flops on $clock[expr {$fault ne "" ? ", $fault" : ""}]"
    }
    set unchained {}
    dict for {name chained} $scan_flops {
        if {!$chained} {
            lappend unchained $name
        }
    }
    result [expr {![llength $unchained]}] "every scan flip-flop is in a chain ([llength $unchained] left out: [lrange $unchained 0 2])"
    set clk_chains [expr {[dict exists $domains clk] ? [llength [dict get $domains clk]] : 0}]
    set hclk_chains [expr {[dict exists $domains hclk] ? [llength [dict get $domains hclk]] : 0}]
    result [expr {$clk_chains == 7 && $hclk_chains == 1 && [dict size $domains] == 2}] \
        "[llength $chains] chains: $clk_chains on clk (7), $hclk_chains on hclk (1)"
}

puts [expr {$failures ? "floorplan check FAILED: $failures items" : "floorplan check passed"}]
exit [expr {$failures ? 1 : 0}]
