# supply nets: cells, and the macros' periphery and array supplies
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails under TopMetal1 straps, which are the block's supply pins
# TopMetal1 at a 75.6 um pitch per net keeps each rail's run between via stacks under 38 um. A pair of
# Metal5 straps every 18 rows, each over a rail of its own net, joins the TopMetal1 straps across the logic,
# so a strap that the chip feeds at a few points still holds its voltage. The Metal5 straps are 1.2 um wide:
# the technology LEF asks for two cuts in any via to a wire of 1.4 um or more, and a Via4 of two cuts needs a
# Metal4 landing across two vertical tracks. At 1.2 um and 68.04 um (18 rows) a pair, they hold the same
# Metal5 width per unit of height as 2.0 um straps every 30 rows did.
# Each strap reaches its rail by single via stacks 7.2 um (15 vertical tracks) apart: one via array along
# the whole strap would lay a supply line on Metal2 to Metal4 across the die and close every vertical track
# at that row. At 7.2 um the stacks of the 18-row pitch close about as many vertical tracks (a tenth more) as
# those of the 30-row pitch at 4.8 um did.
set rail_pitch 3.78
set m5_width 1.2
set m5_pair_rows 18
set m5_first_rail 15
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing [format %.2f [expr {$rail_pitch - $m5_width}]] \
    -pitch [format %.2f [expr {$m5_pair_rows * $rail_pitch}]] \
    -offset [format %.2f [expr {$m5_first_rail * $rail_pitch - $m5_width / 2}]]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 18.0
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 7.2 Metal3 7.2 Metal4 7.2}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grids: Metal5 straps over the Metal4 supply pins, placed from each master's pin bands
# The array supply (VDDARRAY!) runs in a band over the bit cells and the periphery supply (VDD!) partly in a band
# below it; each band gets its own pairs of VDD and VSS straps, so every pin column is crossed by both nets.
proc supply_band {master pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set low {}
    set high {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "Metal4" && [$box yMax] - [$box yMin] < [$master getHeight]} {
                lappend low [expr {double([$box yMin]) / $dbu}]
                lappend high [expr {double([$box yMax]) / $dbu}]
            }
        }
    }
    if {![llength $low]} {
        error "pdn: [$master getName] has no $pin band on Metal4"
    }
    list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

set strap_width 3.0
set strap_spacing 2.0
set pair_pitch 60.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set height [expr {double([$master getHeight]) / [$block getDbUnitsPerMicron]}]
    set bands [list [supply_band $master VDDARRAY!] [supply_band $master VDD!]]
    define_pdn_grid -macro -name $name -instances "^[string map {. \\.} $name]\$" -grid_over_boundary -halo 0 \
        -voltage_domains CORE -starts_with POWER
    foreach band $bands {
        lassign $band low high
        switch [$inst getOrient] {
            R0 {}
            MX {
                lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
            }
            default {
                error "pdn: $name has orientation [$inst getOrient], which the straps do not follow"
            }
        }
        set count [expr {max(1, int(($high - $low) / $pair_pitch))}]
        set pitch [expr {($high - $low) / $count}]
        set offset [expr {$low + ($pitch - 2 * $strap_width - $strap_spacing) / 2}]
        add_pdn_stripe -grid $name -layer Metal5 -width $strap_width -spacing $strap_spacing \
            -pitch [format %.2f $pitch] -offset [format %.2f $offset] -number_of_straps [expr {2 * $count}]
    }
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen
