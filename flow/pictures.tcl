set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def $::env(BUILD)/$stage.def

set folder $::env(BUILD)/pictures

# the viewer only draws inside its own window, so the pictures are taken there
proc save_pictures {folder stage} {
    set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]] / 1000.0}]
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    # cells and macros, then with the power grid
    save_image -resolution $resolution $folder/${stage}_layout.png
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    save_image -resolution $resolution $folder/${stage}_grid.png
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false

    # placement density, and congestion as the wires of this placement estimate it
    foreach {control map name} {
        "Heat Maps/Placement Density" Placement density
        "Heat Maps/Estimated Congestion (RUDY)" RUDY congestion
    } {
        gui::set_display_controls $control visible true
        gui::set_heatmap $map ShowLegend 1
        save_image -resolution $resolution $folder/${stage}_$name.png
        gui::set_display_controls $control visible false
    }
}
gui::show "save_pictures $folder $stage" false
