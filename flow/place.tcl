set_thread_count $::env(THREADS)

read_db $::env(BUILD)/floorplan.odb
source $::env(LEVEL_SETTINGS)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC_FUNC)
source $::env(PNR_TIMING_HOOK)
source $::env(RC_SCRIPT)

# A level with a planned memory lead (flow/levels/LEVEL.tcl) times the memories' read paths with it before the
# clock tree exists: each memory's clock pin stands that far ahead of the ideal clock, as the tree will build it.
if {[info exists level(memory_lead)]} {
    set memory_clocks [get_pins -hierarchical */A_CLK -filter "direction == input"]
    set_clock_latency -$level(memory_lead) $memory_clocks
    puts "place: [llength $memory_clocks] memory clock pins timed $level(memory_lead) ns ahead of the ideal clock"
}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal Metal2-Metal5

# the level's global-route capacities, the route stage's, so that placement and its congestion report see
# the same tracks
foreach {layer adjustment} $level(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The test inputs stay free here, so that the scan paths are timed and repaired with the functional ones;
# the sign-off modes hold them by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Channels guide the global placement: each lane stays between its Z memory and the next, and may reach
# west into the spine as far as its middle. The channels go again before repair and legalisation, which
# would push the buffers and ties that belong to no lane out of them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 0] [$inst getBBox]
    }
}
set spine [expr {([[dict get $macros u_lmem] xMax] + [[dict get $macros u_zmem0] xMin]) / 2}]
set channels {}
foreach lane {0 1 2} {
    set top [expr {$lane < 2 ? [[dict get $macros u_zmem[expr {$lane + 1}]] yMin] : [$core yMax]}]
    set region [odb::dbRegion_create $block u_lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $spine [[dict get $macros u_zmem$lane] yMax] [$core xMax] $top
    set group [odb::dbGroup_create $region u_lane$lane]
    foreach inst [$block getInsts] {
        if {[string match "u_lane$lane.*" [$inst getName]]} {
            $group addInst $inst
        }
    }
    lappend channels $group $region
}

# The level's own regions (flow/levels/LEVEL.tcl): each holds its units' cells through the global placements
# as the lane channels do, and goes with them before repair and legalisation. A unit that a region names
# must have cells.
set dbu [$block getDbUnitsPerMicron]
foreach {name units box} $level(regions) {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach unit $units {
        set count 0
        foreach inst [$block getInsts] {
            if {[string match "$unit.*" [$inst getName]]} {
                $group addInst $inst
                incr count
            }
        }
        if {!$count} {
            error "place: region $name names $unit, which has no cells"
        }
    }
    puts "place: region $name, [llength [$group getInsts]] cells of $units"
    lappend channels $group $region
}

# a first placement, from which the synchronisers' stages are paired below
global_placement -skip_io -density $level(place_density)

# A level may build the reset nets and the scan-enable net once, as trees to the fanout limit, before the repairs
# would buffer them piecewise (flow/fanout_trees.tcl): the reset trees here, so that the timed placement sees
# them; the scan-enable tree, which no functional path uses, by the timed placement's locations.
if {[info exists level(fanout_trees)]} {
    source flow/fanout_trees.tcl
    set scan_enable_root [fanout_trees_before_placement $level(fanout_trees)]
}

# A macro's read data leave room for little more than a register at its pins, so each register that
# captures an output pin, directly or through a few gates, goes next to that pin beyond the halo. It is held
# there through the timed placement and then left to legalisation.
proc captures {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {$depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[captures [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

set offset [expr {round(24.0 * [$block getDbUnitsPerMicron])}]
set held {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {[$pin yMin] > [$box yMin] + [$box dy] / 2 ? [$box yMax] + $offset : [$box yMin] - $offset}]
        foreach register [lsort -unique [captures [$iterm getNet] 4]] {
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            lappend held $register
        }
    }
}
puts "place: [llength $held] capture registers held at their macro pins"

# The registers that drive a macro's inputs, directly or through buffers, go beside those pins too, so that
# the write data and masks fan out at the macro and only the registers' inputs cross the die. A register
# that drives pins of several macros (the write data of the Z memories) stays free.
proc driving_register {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            return $inst
        }
        if {![string match sg13g2_buf* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set port_pins {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set register [driving_register [$iterm getNet]]
        if {$register eq "" || [$register getPlacementStatus] eq "FIRM"} {
            continue
        }
        set pin [$iterm getBBox]
        set y [expr {[$pin yMin] > [$box yMin] + [$box dy] / 2 ? [$box yMax] + $offset : [$box yMin] - $offset}]
        dict lappend port_pins $register [list $macro [expr {([$pin xMin] + [$pin xMax]) / 2}] $y]
    }
}
set port_count 0
dict for {register pins} $port_pins {
    if {[llength [lsort -unique [lmap pin $pins {lindex $pin 0}]]] != 1} {
        continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins]))}]
    $register setLocation $x [lindex $pins 0 2]
    $register setPlacementStatus FIRM
    lappend held $register
    incr port_count
}
puts "place: $port_count port registers held at their macro pins"

# each synchroniser's second stage sits beside its first, both held through the timed placement, and the
# wire between them gets no buffer
set sync_nets {}
foreach inst [$block getInsts] {
    if {![string match *sync_meta* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    lassign [$inst getLocation] x y
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            [$iterm getInst] setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
            [$iterm getInst] setPlacementStatus FIRM
            lappend held [$iterm getInst]
        }
    }
    $inst setPlacementStatus FIRM
    lappend held $inst
    lappend sync_nets $net
}


global_placement -timing_driven -density $level(place_density)
if {[info exists level(fanout_trees)]} {
    puts "place: [scan_enable_tree $level(fanout_trees) $scan_enable_root] buffers in the scan-enable tree"
}
foreach register $held {
    $register setPlacementStatus PLACED
}
foreach {group region} $channels {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# Scan chains are stitched by the locations of the timed placement, which repair and legalisation
# change little; stitched earlier, half the links ran several hundred microns.
source flow/scan.tcl
scan_stitch {clk {0 1 2 3 4 5 6} hclk {7}} 40.0 $::env(BUILD)/scan_chains.txt
foreach net $sync_nets {
    $net setDoNotTouch 1
}

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_cell_moves
detailed_placement

# Legalisation moves a few of the repair's new cells far from their nets (up to 100 um), so their
# nets are repaired once more and the changed cells legalised again.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_cell_moves
detailed_placement

# The wrappers tie off each memory's test inputs (BIST data, masks, address and enables) and its delay
# select: some 140 pins a memory, 5.6 um apart along its pin edge. Synthesis drives them through buffers,
# and the repair above removes those and gives each memory pin a tie cell of its own (about 1,050 ties of
# one load each), where it merges the ties of nearby cell pins up to the fanout limit. Here neighbouring
# memory pins of one value share the tie cell of the middle one, up to the fanout limit of eight; the
# others' tie cells go, and the placement stays legal. The shared nets are kept from the later repairs, which
# would give each pin its own tie cell again.
proc tie_driver {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc share_macro_ties {fanout} {
    set block [ord::get_db_block]
    set removed 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        foreach kind {sg13g2_tiehi sg13g2_tielo} {
            set pins {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                set tie [tie_driver $net]
                if {$tie eq "" || [[$tie getMaster] getName] ne $kind} {
                    continue
                }
                set box [$iterm getBBox]
                lappend pins [list [expr {[$box xMin] + [$box xMax]}] $iterm $tie]
            }
            set pins [lsort -integer -index 0 $pins]
            for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
                set group [lrange $pins $first [expr {$first + $fanout - 1}]]
                set middle [expr {[llength $group] / 2}]
                set kept [[lindex $group $middle 1] getNet]
                foreach pin [lreplace $group $middle $middle] {
                    lassign $pin x iterm tie
                    set net [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $kept
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $net
                    incr removed
                }
                $kept setDoNotTouch 1
            }
        }
    }
    return $removed
}
set shared_ties [share_macro_ties 8]
puts "place: $shared_ties tie cells of memory pins merged into their neighbours'"

# A level may merge the other tie cells too (level(tie_share_span)): the repair leaves ties of one value with a
# few loads each beside one another. Taking the ties with fewest loads first, each goes into the nearest tie of
# its value within the span whose loads then stay within the fanout limit; the merged nets are kept from the
# later repairs, which would split them again.
proc tie_loads {inst} {
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    return $net
}

proc share_ties {fanout span} {
    set block [ord::get_db_block]
    set span [expr {$span * [$block getDbUnitsPerMicron]}]
    set ties {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        set net [tie_loads $inst]
        if {$net eq "" || [$net isDoNotTouch]} {
            continue
        }
        set count [expr {[llength [$net getITerms]] - 1}]
        lassign [$inst getLocation] x y
        dict set ties [$inst getName] [list $count $x $y [[$inst getMaster] getName]]
    }
    set removed 0
    set merged {}
    foreach name [lsort -command {apply {{a b} {
        upvar 1 ties ties
        expr {[lindex [dict get $ties $a] 0] - [lindex [dict get $ties $b] 0]}
    }}} [dict keys $ties]] {
        if {![dict exists $ties $name]} {
            continue
        }
        lassign [dict get $ties $name] count x y kind
        if {$count >= $fanout} {
            continue
        }
        set best ""
        dict for {other entry} $ties {
            lassign $entry other_count ox oy other_kind
            if {$other eq $name || $other_kind ne $kind || $count + $other_count > $fanout} {
                continue
            }
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance <= $span && ($best eq "" || $distance < [lindex $best 1])} {
                set best [list $other $distance]
            }
        }
        if {$best eq ""} {
            continue
        }
        set other [lindex $best 0]
        set inst [$block findInst $name]
        set net [tie_loads $inst]
        set kept [tie_loads [$block findInst $other]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $kept
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend merged $other
        dict set ties $other [lreplace [dict get $ties $other] 0 0 [expr {[lindex [dict get $ties $other] 0] + $count}]]
        dict unset ties $name
        incr removed
    }
    foreach name [lsort -unique $merged] {
        if {[dict exists $ties $name]} {
            [tie_loads [$block findInst $name]] setDoNotTouch 1
        }
    }
    return $removed
}
if {[info exists level(tie_share_span)]} {
    set merged_ties [share_ties 8 $level(tie_share_span)]
    puts "place: $merged_ties tie cells merged into a neighbour within $level(tie_share_span) um"
}
check_placement

# slow corner timing at placement, worst slack of each path group
estimate_parasitics -placement
set report $::env(BUILD)/reports/place_timing.txt
report_design_area > $report
set report_file [open $report a]
puts $report_file "tie cells of memory pins merged into their neighbours': $shared_ties"
close $report_file
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay max -path_group acc_loop -fields {slew capacitance fanout} >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(BUILD)/place.odb
write_def $::env(BUILD)/place.def

# congestion of a global route of the placed design, to judge it by; the saved database has no routes
global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD)/reports/place_congestion.rpt
