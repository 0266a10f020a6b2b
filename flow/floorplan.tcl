set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(BUILD)/synth.v
link_design $::env(TOP)

source flow/scan.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of cells and macros, each flip-flop counted as its scan twin, for the utilisation in the frozen outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set area [expr {double([[$db findMaster $twin] getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# each tie cell serves up to eight nearby pins after placement, the kit's fanout limit, so those count too
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set tie_area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
            set cell_area [expr {$cell_area + (($loads + 7) / 8 - 1) * $tie_area}]
        }
    }
}

# outline and macro positions: the level's settings file (flow/levels/LEVEL.tcl), read by no other level
source $::env(LEVEL_SETTINGS)

# outline in whole rows and sites; the margins leave the edge pins room and keep rows and tracks on the
# cells' grid. The report below gives the utilisation that this netlist reaches in the outline.
set row_height 3.78
set site_width 0.48
set rows $level(rows)
set sites $level(sites)
set margin_y [expr {$level(margin_rows) * $row_height}]
set margin_x [expr {$level(margin_sites) * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
    -core_area [list [format %.3f $core_left] [format %.3f $core_bottom] [format %.3f $core_right] [format %.3f $core_top]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros, each found by its master and the unit that holds it
proc macro_instance {master_name unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match "$unit.*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name in $unit"
    }
    return [lindex $found 0]
}

set pin_halo 20.0
set back_halo 10.0

# Every macro has its pins along the south edge of its R0 view; MX turns them to the north. The settings give
# each macro's place as fixed figures; each is found by its master and its unit.
set placements {}
foreach {unit master x y orient pins} $level(macros) {
    lappend placements [macro_instance $master $unit] $x $y $orient $pins
}

# halos: placement blockages around each macro, wider on its pin edge and at its ends, none past the core
# The wires into a channel turn round the macro's end in the spine; cells up to that end left them too
# few vertical tracks there.
set report [open $::env(BUILD)/reports/floorplan.txt w]
foreach {name x y orient pins} $placements {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    set box [[$block findInst $name] getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    set below [expr {$pins eq "south" ? $pin_halo : $back_halo}]
    set above [expr {$pins eq "north" ? $pin_halo : $back_halo}]
    set region [list [expr {max($core_left, $x0 - $pin_halo)}] [expr {max($core_bottom, $y0 - $below)}] \
                     [expr {min($core_right, $x1 + $pin_halo)}] [expr {min($core_top, $y1 + $above)}]]
    create_blockage -region $region -inst $name
    puts $report [format "%-24s %-4s pins %-5s at %9.3f %9.3f to %9.3f %9.3f" $name $orient $pins $x0 $y0 $x1 $y1]
}
# rows that touch a macro go, so that no rail lies on its edge, and so do the rows in the west corridor,
# whose rails no strap would feed; the corridor's width is the west column's distance from the core's edge
set west_column $core_right
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set west_column [expr {min($west_column, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
cut_rows -halo_width_x [expr {$west_column - $core_left}] -halo_width_y 1

# ports in the order of the pin-order file: north from west to east, west from north to south
set north {}
set west {}
set pin_file [open $::env(PINS)]
foreach line [split [read $pin_file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line edge port
    lappend $edge $port
}
close $pin_file

set pitch [expr {($core_width - 80.0) / ([llength $north] - 1)}]
set x [expr {$core_left + 40.0}]
foreach port $north {
    place_pin -pin_name $port -layer [dict get $level(pin_layers) north] -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# west pins above the load memory and its halo
set lmem_top [expr {double([[[$block findInst [macro_instance RM_IHPSG13_1P_256x64_c2_bm_bist u_lmem]] getBBox] yMax]) / $dbu}]
set pitch [expr {min(10.0, ($core_top - $lmem_top - $back_halo - 8.0) / ([llength $west] - 1))}]
set y [expr {$core_top - 4.0}]
foreach port $west {
    place_pin -pin_name $port -layer [dict get $level(pin_layers) west] -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# one tie cell for each tied pin, next to it; the repair after global placement merges those of nearby
# pins up to the fanout limit
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]


scan_swap

source flow/pdn.tcl

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um at %.3f %.3f" $die_width $die_height $core_width $core_height $core_left $core_bottom]
puts $report [format "netlist in the %s: cells %.0f um2 (flip-flops as their scan twins, ties at eight pins each), macros %.0f um2, utilisation %.2f %%" \
    $level(outline) $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "cells %.0f um2, macros %.0f um2, utilisation %.2f %%" [expr {$placed_area - $macro_area}] $macro_area \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# The outline that this netlist would get by the freeze's rule (specification, Floorplan): the core area is the
# count above over 54 %; the rows follow from that area with the die (not the core) 1.6 times as wide as high,
# rounded to whole rows; the sites follow from the rows with the die at 1.6:1, rounded to whole sites. With the
# core h high and 1.6 (h + 2 margin_y) - 2 margin_x wide, h solves 1.6 h^2 + (3.2 margin_y - 2 margin_x) h = area.
set needed [expr {($cell_area + $macro_area) / 0.54}]
set linear [expr {3.2 * $margin_y - 2 * $margin_x}]
set height_54 [expr {(-$linear + sqrt($linear * $linear + 6.4 * $needed)) / 3.2}]
set rows_exact [expr {$height_54 / $row_height}]
set rows_54 [expr {int(round($rows_exact))}]
set core_h_54 [expr {$rows_54 * $row_height}]
set sites_exact [expr {(1.6 * ($core_h_54 + 2 * $margin_y) - 2 * $margin_x) / $site_width}]
set sites_54 [expr {int(round($sites_exact))}]
set core_w_54 [expr {$sites_54 * $site_width}]
set die_w_54 [expr {$core_w_54 + 2 * $margin_x}]
set die_h_54 [expr {$core_h_54 + 2 * $margin_y}]
puts $report [format "outline at 54 %% for this netlist: core %d rows (%.1f) x %d sites (%.1f), %.2f x %.2f um, die %.2f x %.2f um (%.0f um2, %.3f:1)" \
    $rows_54 $rows_exact $sites_54 $sites_exact $core_w_54 $core_h_54 $die_w_54 $die_h_54 [expr {$die_w_54 * $die_h_54}] [expr {$die_w_54 / $die_h_54}]]
close $report

write_db $::env(BUILD)/floorplan.odb
write_def $::env(BUILD)/floorplan.def
