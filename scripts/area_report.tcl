# Cell area of a placed or later layout by area of the floorplan and by unit: the spine between the macro
# columns, the west column's channels and bands, and the lane channels east of the spine. The areas are found
# from the macros' placed boxes. Run in openroad: BUILD, the DEF's stage (AREA_STAGE, default place) and
# AREA_OUT (the report file) from the environment.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
set stage [expr {[info exists ::env(AREA_STAGE)] ? $::env(AREA_STAGE) : "place"}]
read_def $::env(BUILD)/$stage.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    expr {double($value) / $::dbu}
}

# macro boxes by unit
set box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set b [$inst getBBox]
        dict set box [lindex [split [$inst getName] .] 0] [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
}
foreach unit {u_zmem0 u_zmem1 u_zmem2 u_imem0 u_imem1 u_vmem u_lmem} {
    if {![dict exists $box $unit]} {
        error "area_report: no macro of $unit"
    }
}
proc edge {unit side} {
    lindex [dict get $::box $unit] [dict get {x0 0 y0 1 x1 2 y1 3} $side]
}

set west_edge [edge u_lmem x1]
set east_edge [edge u_zmem0 x0]
set areas [list \
    spine [list $west_edge [$core yMin] $east_edge [$core yMax]] \
    current_channel [list [$core xMin] [edge u_imem0 y1] $west_edge [edge u_imem1 y0]] \
    load_channel [list [$core xMin] [edge u_vmem y1] $west_edge [edge u_lmem y0]] \
    north_band [list [$core xMin] [edge u_lmem y1] $west_edge [$core yMax]] \
    lane0_channel [list $east_edge [edge u_zmem0 y1] [$core xMax] [edge u_zmem1 y0]] \
    lane1_channel [list $east_edge [edge u_zmem1 y1] [$core xMax] [edge u_zmem2 y0]] \
    lane2_channel [list $east_edge [edge u_zmem2 y1] [$core xMax] [$core yMax]]]

# each standard cell counts in the area that holds its centre; fill cells do not count
set totals {}
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set b [$inst getBBox]
    set cx [expr {([$b xMin] + [$b xMax]) / 2}]
    set cy [expr {([$b yMin] + [$b yMax]) / 2}]
    set where other
    foreach {name area} $areas {
        lassign $area x0 y0 x1 y1
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set where $name
            break
        }
    }
    set cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$inst getName]
    set unit [expr {[string match u_*.* $name] ? [lindex [split $name .] 0] : "top"}]
    dict set totals $where [expr {[dict exists $totals $where] ? [dict get $totals $where] + $cell : $cell}]
    dict set units $where $unit [expr {[dict exists $units $where $unit] ? [dict get $units $where $unit] + $cell : $cell}]
}

set out [open $::env(AREA_OUT) w]
puts $out "cell area by area of the floorplan, $::env(BUILD)/$stage.def (scripts/area_report.tcl)"
puts $out [format "%-16s %10s %12s %12s %8s" area "size (um)" "area (um2)" "cells (um2)" density]
foreach {name area} [concat $areas [list other {0 0 0 0}]] {
    lassign $area x0 y0 x1 y1
    set size [expr {$name eq "other" ? "" : [format "%.2fx%.2f" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]}]
    set space [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    set cells [expr {[dict exists $totals $name] ? [dict get $totals $name] : 0.0}]
    puts $out [format "%-16s %10s %12.0f %12.0f %8s" $name $size $space $cells \
        [expr {$space > 0 ? [format "%.1f %%" [expr {100.0 * $cells / $space}]] : ""}]]
}
puts $out ""
puts $out "units in each area, cell area in um2 (units of 1,000 um2 or more)"
foreach {name area} [concat $areas [list other {0 0 0 0}]] {
    if {![dict exists $units $name]} {
        continue
    }
    set list {}
    dict for {unit cells} [dict get $units $name] {
        lappend list [list $unit $cells]
    }
    set line {}
    foreach item [lsort -real -decreasing -index 1 $list] {
        if {[lindex $item 1] >= 1000} {
            lappend line [format "%s %.0f" {*}$item]
        }
    }
    puts $out [format "%-16s %s" $name [join $line ", "]]
}
close $out
