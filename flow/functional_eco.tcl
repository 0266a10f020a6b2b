# A functional ECO (ECO, the ECO's name) on its start's final database: the netlist difference to the
# synthesis of the patched RTL goes into the database, only the new cells are placed, with every start cell
# locked, and only the changed nets are routed again. A database is written after each step, and nothing
# outside the ECO's build folder.
set eco $::env(ECO)
set stage_input $::env(ECO_START)
set stage_output $::env(BUILD)/$eco
set ::clock_tree_built 1
source flow/open_stage.tcl
source $::env(PNR_ECO_HOOK)

set eco_prefix ${eco}_
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# the level's global-route capacities, as the frozen route had them
foreach {layer adjustment} $level(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# objects by name; the netlist writer's escapes are taken off in the difference, so brackets may need them
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "$::eco: no cell $name in the database"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        if {![string match $::eco_prefix* $name]} {
            error "$::eco: no net $name in the database"
        }
        set net [odb::dbNet_create $::block $name]
        lappend ::new_nets $name
    }
    return $net
}

set new_nets {}
set changed_nets {}
set new_cells {}
set removed_cells {}

proc touch_net {net} {
    dict set ::changed_nets [$net getName] 1
}

proc eco_add_cell {name master_name connections} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "$::eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net_name} $connections {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        touch_net $net
    }
    lappend ::new_cells $name
}

proc eco_rewire {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch_net $old
    }
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch_net $net
}

proc eco_remove_cell {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            touch_net $net
        }
    }
    lappend ::removed_cells [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

# 1. the netlist difference: registers, clock gates, memories and ports by name, other nets by function
set start_netlist $::env(BUILD)/${eco}_start.v
write_verilog -remove_cells $fill_cells $start_netlist
set positions $::env(BUILD)/${eco}_positions.txt
set channel [open $positions w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $channel [format "%s %.2f %.2f" [string map {\\ {}} [$inst getName]] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $channel
exec $::env(PYTHON_EXE) flow/eco_netlist.py --layout $start_netlist --synth $::env(ECO_SYNTH) \
    --liberty [lindex $::env(SLOW_LIBS) 0] --prefix $eco_prefix --inserted-port {scan_out*} --buffer-new-nets \
    {*}$::env(ECO_NETLIST_OPTIONS) \
    --positions $positions --edits $::env(BUILD)/${eco}_edits.tcl --report $reports/${eco}_netlist.txt >@ stdout 2>@ stderr

global_route -start_incremental
source $::env(BUILD)/${eco}_edits.tcl
global_connect
write_db $::env(BUILD)/${eco}_netlist.odb

# 2. placement of the new cells: each goes to the middle of the cells that it connects to, the fill
# under it gives way, and the legaliser moves it alone, with every start cell locked
# (start cells only; a new cell that connects to none takes the new cells already placed)
proc neighbours_centre {inst} {
    set xs {}
    set ys {}
    set new_xs {}
    set new_ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            set box [$cell getBBox]
            if {[lsearch -exact $::new_cells [$cell getName]] < 0} {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[dict exists $::placed [$cell getName]]} {
                lappend new_xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend new_ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {$xs eq ""} {
        set xs $new_xs
        set ys $new_ys
    }
    if {$xs eq ""} {
        error "$::eco: new cell [$inst getName] connects to no placed cell"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# a new cell that drives only new cells goes after them, so that chains of new cells stay together
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach name $new_cells {
        set inst [$block findInst $name]
        if {[catch {neighbours_centre $inst} centre]} {
            if {$pass < 3} continue
            error $centre
        }
        if {[dict exists $placed $name]} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed $name 1
    }
}

# a net that a new cell drives and whose pins span more than ECO_BUFFER_SPAN um (empty: none) gets a buffer
# beside its driver, which drives the net's loads: a small new cell would drive the long wire slowly
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

set buffered_nets {}
if {$::env(ECO_BUFFER_SPAN) ne ""} {
    set span_limit [expr {$::env(ECO_BUFFER_SPAN) * $dbu}]
    set buffer_master [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)]
    foreach name $new_cells {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [net_span $net] <= $span_limit} continue
            set index [expr {[llength $buffered_nets] + 1}]
            set buffer [odb::dbInst_create $block $buffer_master ${eco_prefix}buffer$index]
            set output [odb::dbNet_create $block ${eco_prefix}buffered$index]
            set loads {}
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst} {
                    lappend loads $load
                }
            }
            foreach load $loads {
                $load disconnect
                $load connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            dict set placed [$buffer getName] 1
            lappend new_cells [$buffer getName]
            lappend new_nets [$output getName]
            touch_net $net
            touch_net $output
            lappend buffered_nets [$net getName]
        }
    }
}

foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells [$inst getName]] < 0 && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

# fill cells near a new cell's first place are taken out; those that the legal place leaves free are put
# back as they were
set window [expr {20 * $dbu}]
set taken_fill {}
foreach name $new_cells {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $window}]
    set y0 [expr {[$box yMin] - $window}]
    set x1 [expr {[$box xMax] + $window}]
    set y1 [expr {[$box yMax] + $window}]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
        set fill_box [$inst getBBox]
        if {[$fill_box xMax] <= $x0 || [$fill_box xMin] >= $x1 || [$fill_box yMax] <= $y0 || [$fill_box yMin] >= $y1} continue
        lappend taken_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
detailed_placement
check_placement

set removed_fill {}
foreach fill $taken_fill {
    lassign $fill name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set height [$master getHeight]
    set free 1
    foreach new $new_cells {
        set box [[$block findInst $new] getBBox]
        if {$x < [$box xMax] && [$box xMin] < $x + $width && $y < [$box yMax] && [$box yMin] < $y + $height} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
    } else {
        lappend removed_fill $name
    }
}
# the gaps left beside the new cells and where swept cells stood
filler_placement -prefix ${eco_prefix}fill_ $fill_cells
global_connect
check_placement
write_db $::env(BUILD)/${eco}_place.odb

# 3. routing of the changed nets alone: their wires are taken off, the global route updates their guides,
# and the detailed router routes them on from what is left; antennas by metal bridges, so that no cell is
# added (the layout tool's own option, from the ECO hook)
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/${eco}_congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 {*}$eco_route_antenna_options \
    -output_drc $reports/${eco}_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/${eco}_antenna.rpt]

# start cells as they were
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [dict get $start_cells $name]
    }
}
write_routed

# 4. timing on the ECO's own extracted wires, in the set-up that reads as the sign-off timer (PNR_REPORT_HOOK),
# with the endpoints that the changed nets reach; the database is written, so the set-up changes no layout
source $::env(PNR_REPORT_HOOK)
read_extraction $stage_output
report_stage $eco
source flow/changed_endpoints.tcl
write_changed_endpoints [dict keys $changed_nets] $reports/${eco}_endpoints.tsv

set summary [open $reports/${eco}_summary.txt w]
puts $summary "cells added [llength $new_cells]: $new_cells"
puts $summary "cells removed [llength $removed_cells]: $removed_cells"
puts $summary "fill cells removed under new cells [llength $removed_fill]: $removed_fill"
puts $summary "nets changed [dict size $changed_nets]: [dict keys $changed_nets]"
puts $summary "long nets buffered [llength $buffered_nets]: $buffered_nets"
puts $summary "router markers [detailed_route_num_drvs]"
puts $summary "antenna violations $antennas"
close $summary
