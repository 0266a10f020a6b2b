# the ECO's new cells in the final layout: a window round them, with their nets, new cells marked
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(BUILD)/final.def
set block [ord::get_db_block]

set new_cells {}
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_PREFIX)g* [$inst getName]]} {
        lappend new_cells $inst
    }
}
if {$new_cells eq ""} {
    error "eco-picture: no cell named $::env(ECO_PREFIX)g* in $::env(BUILD)/final.def"
}

# the window: the new cells' box, widened by MARGIN um on each side
set margin [ord::microns_to_dbu $::env(ECO_PICTURE_MARGIN)]
set box [[lindex $new_cells 0] getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
foreach inst $new_cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
              [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]]

proc save_picture {new_cells area out} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach inst $new_cells {
        gui::highlight_inst [$inst getName] 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                gui::highlight_net [$net getName] 1
            }
        }
    }
    save_image -area $area -width 900 $out
}
gui::show "save_picture [list $new_cells] [list $area] $::env(ECO_PICTURE)" false
