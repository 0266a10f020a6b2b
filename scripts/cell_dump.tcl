# Instance list of one netlist or layout database, for scripts/cell_table.py (a layout tool script).
#
#   CELL_OUT       file to write (tab-separated)
#   CELL_DB        a layout database (.odb); or
#   CELL_NETLIST   a netlist, read with the kit's slow Liberty and LEFs as flow/floorplan.tcl reads it
#   CELL_NETS      1 also writes every signal pin with its net
#   CELL_TIMING    1 also writes the slow-corner setup and fast-corner hold slack at the output pin of each
#                  buffer, inverter and delay cell that the layout
#                  steps named (NAME followed by a number), with the parasitics CELL_SPEF_SLOW and CELL_SPEF_FAST;
#                  the session is opened as the flow's stages open it (flow/open_stage.tcl)
#
# Lines: inst NAME MASTER TYPE AREA_UM2 X_UM Y_UM; pin NET INST PIN DIRECTION; port NET PORT DIRECTION;
# slack INST SETUP_NS HOLD_NS; the last line is "end".

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "cell_dump: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {name} {
    set path [need $name]
    if {![file isfile $path]} {
        puts stderr "cell_dump: $name names $path, which does not exist"
        exit 1
    }
    return $path
}

set out_path [need CELL_OUT]
set timing [expr {[info exists ::env(CELL_TIMING)] && $::env(CELL_TIMING)}]

if {[info exists ::env(CELL_NETLIST)] && $::env(CELL_NETLIST) ne ""} {
    set netlist [need_file CELL_NETLIST]
    read_lef [need_file TECH_LEF]
    read_lef [need_file CELL_LEF]
    foreach lef [need MACRO_LEFS] {
        read_lef $lef
    }
    foreach lib [need SLOW_LIBS] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design [need TOP]
} elseif {$timing} {
    set stage_input [need_file CELL_DB]
    set ::clock_tree_built 1
    source flow/open_stage.tcl
    read_spef -corner slow [need_file CELL_SPEF_SLOW]
    read_spef -corner fast [need_file CELL_SPEF_FAST]
} else {
    read_db [need_file CELL_DB]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_path.part w]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out [join [list inst [$inst getName] [$master getName] [$master getType] [format %.4f $area] \
        [format %.3f $x] [format %.3f $y]] \t]
}

if {[info exists ::env(CELL_NETS)] && $::env(CELL_NETS)} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        foreach iterm [$net getITerms] {
            puts $out [join [list pin $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]] \t]
        }
        foreach bterm [$net getBTerms] {
            puts $out [join [list port $name [$bterm getName] [$bterm getIoType]] \t]
        }
    }
}

if {$timing} {
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] || ![regexp {^[A-Za-z_]+[0-9]+$} [$inst getName]]} {
            continue
        }
        set output [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"]
        if {![llength $output]} {
            continue
        }
        set setup [get_property $output slack_max]
        set hold [get_property $output slack_min]
        puts $out [join [list slack [$inst getName] $setup $hold] \t]
    }
}

puts $out end
close $out
file rename -force $out_path.part $out_path
