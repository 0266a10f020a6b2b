# Nets of high fanout built once as trees of buffers by location (flow/place.tcl, for a level that sets
# level(fanout_trees)): the scan-enable net and the reset nets. The functional constraints give scan_en no input
# delay, so its net was repaired for its limits alone, a part at a time: 832 cells up to 27 deep where a tree of
# fanout 8 needs 608 (runs/cells.rst); the compute reset reached its 1,741 loads through 464 repair cells up to
# 37 deep (runs/zbs_120.rst). The buffers that synthesis put on these nets are taken out; the loads (for a reset
# net its reset pins alone, so that a synchroniser's data input keeps its direct path) are split into clusters of
# at most the fanout limit by location, each cluster gets a buffer at its centre, and the buffers are clustered
# again up to a single buffer below the net's driver. The reset trees are built before the timed placement, which
# then times the recovery paths through them; the scan-enable net, untimed, is kept from the placement's own
# buffering and gets its tree by the placement's locations. The buffers grow with the span of their cluster. The tree's own nets are kept
# from the later repairs, which would otherwise grow it again; its cells may still be resized.

proc tree_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# loads split in two along the longer side until each part has at most limit loads and spans at most span dbu in
# x and y; a load is {x y name}. The first part takes a whole number of clusters of limit loads, so that all
# clusters but one are full where the span allows.
proc tree_clusters {loads limit span} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $limit && $width <= $span && $height <= $span} {
        return [list $loads]
    }
    set ranked [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set count [llength $ranked]
    set half [expr {$count > $limit ? max(1, round($count / (2.0 * $limit))) * $limit : $count / 2}]
    concat [tree_clusters [lrange $ranked 0 [expr {$half - 1}]] $limit $span] [tree_clusters [lrange $ranked $half end] $limit $span]
}

# the buffer for a cluster by the half perimeter of its loads' box, in um
proc tree_buffer_cell {loads dbu} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$perimeter < 150} {
        return sg13g2_buf_2
    } elseif {$perimeter < 500} {
        return sg13g2_buf_4
    } elseif {$perimeter < 1200} {
        return sg13g2_buf_8
    }
    return sg13g2_buf_16
}

# The loads of a net through the buffers that synthesis put on it: the buffers are taken out and their loads
# joined to the net. An inverter is a load like any other gate.
proc tree_flatten {net} {
    set block [ord::get_db_block]
    set front [list $net]
    set removed 0
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf* $master]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        foreach below $next {
            set buffer [[$below getFirstOutput] getInst]
            foreach iterm [$below getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $below
            incr removed
        }
        set front [expr {[llength $next] ? [list $net] : {}}]
    }
    return $removed
}

# builds the tree below a net, with buffers named after it, over the loads whose pin name matches pins (the other
# loads stay on the net); returns the tree's buffers
proc fanout_tree {net fanout name {pins *}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set removed [tree_flatten $net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pins [[$iterm getMTerm] getName]]} {
            lassign [tree_location $iterm] x y
            lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    puts "fanout tree $name: $removed buffers taken out, [llength $loads] loads on [$net getName]"
    set buffers {}
    set level 0
    # leaves first: clusters within 150 um; then each level's buffers clustered with no span limit, up to a single
    # buffer below the driver
    set span [expr {150 * $dbu}]
    while {[llength $loads] > 1} {
        incr level
        set next {}
        foreach cluster [tree_clusters $loads $fanout $span] {
            set cx [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 0}]] / double([llength $cluster]))}]
            set cy [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / double([llength $cluster]))}]
            set cell [tree_buffer_cell $cluster $dbu]
            set pins [get_pins [lmap load $cluster {lindex $load 2}]]
            set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
                          -buffer_name $name -net_name $name]
            set inst_name [get_full_name $inst]
            lappend buffers $inst_name
            lappend next [list $cx $cy "$inst_name/A"]
        }
        puts "fanout tree $name: level $level, [llength $next] buffers for [llength $loads] loads"
        set loads $next
        set span [expr {1e9}]
    }
    set kept {}
    foreach inst_name $buffers {
        lappend kept [[[$block findInst $inst_name] findITerm X] getNet]
    }
    foreach kept_net $kept {
        $kept_net setDoNotTouch 1
    }
    puts "fanout tree $name: [llength $buffers] buffers in $level levels"
    return $buffers
}

# The reset nets: each net, not driven by a tie cell, from which more than min_loads asynchronous reset pins
# (RESET_B) are reached through buffers alone.
proc reset_roots {min_loads} {
    set block [ord::get_db_block]
    set count {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        dict incr count [$net getName]
    }
    set roots {}
    dict for {name loads} $count {
        if {$loads > $min_loads} {
            lappend roots [$block findNet $name]
        }
    }
    return $roots
}

# Before the timed placement (settings {fanout N reset_loads M} of the level): each reset net gets its tree over
# its reset pins, so that the placement times the recovery paths through it; the scan-enable net, which the
# functional constraints do not time, loses the buffers of synthesis and is kept from the placement's own
# buffering. Returns the scan-enable net's name for scan_enable_tree.
proc fanout_trees_before_placement {settings} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set roots [reset_roots [dict get $settings reset_loads]]
    set removed [tree_flatten $scan_enable]
    $scan_enable setDoNotTouch 1
    puts "fanout tree: [$scan_enable getName] kept for its tree, $removed buffers of synthesis taken out"
    set built 0
    set index 0
    foreach net $roots {
        incr built [llength [fanout_tree $net [dict get $settings fanout] reset_tree$index RESET_B]]
        incr index
    }
    puts "fanout tree: $built buffers in $index reset trees"
    return [$scan_enable getName]
}

# after the timed placement, the scan-enable tree by its locations
proc scan_enable_tree {settings name} {
    set net [[ord::get_db_block] findNet $name]
    $net setDoNotTouch 0
    llength [fanout_tree $net [dict get $settings fanout] scan_enable_tree]
}
