# One path in the sign-off timer, on a sign-off run's own inputs, outside make: an OpenROAD session of one thread,
#   openroad -no_splash -no_init -threads 1 -exit tools/signoff_path.tcl
# with SP_RUN (the sign-off run folder, build/signoff/NAME), SP_CORNER (slow_1p08V_125C or fast_1p32V_m40C),
# SP_SDC (the configuration's functional constraints), SP_FROM and SP_TO (the path's start and end pins) and
# SP_OUT. It reads the cell library of the corner, the run's copies of the memories' libraries, its layout
# (layout/final.odb) and its parasitics (parasitics/CORNER.spef), the parasitics before the constraints as the
# sign-off's timing does, and writes the path with its clock network expanded. runs/eco-timer.rst sets it
# beside the layout tool's reading of the same path (tools/eco_path.tcl).
proc signoff_path {} {
    foreach name {SP_RUN SP_CORNER SP_SDC SP_FROM SP_TO SP_OUT} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set run $::env(SP_RUN)
    set corner $::env(SP_CORNER)
    set libraries [concat [list /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib] \
                       [lsort [glob -nocomplain $run/liberty/opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_*_[string map {m40C m55C} $corner].lib]]]
    if {[llength $libraries] != 4} {
        error "expected the cell library and three memory libraries, found $libraries"
    }
    foreach input [concat $libraries [list $run/layout/final.odb $run/parasitics/$corner.spef $::env(SP_SDC)]] {
        if {![file exists $input]} {
            error "$input is missing"
        }
    }
    foreach lib $libraries {
        read_liberty $lib
    }
    read_db $run/layout/final.odb
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/$corner.spef] 1]
    read_spef $run/parasitics/$corner.spef
    sta::set_path_divider /
    set ::clock_tree_built 1
    read_sdc $::env(SP_SDC)
    set side [expr {[string match slow* $corner] ? "max" : "min"}]
    report_checks -path_delay $side -from [get_pins $::env(SP_FROM)] -to [get_pins $::env(SP_TO)] \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $::env(SP_OUT)
}

if {[catch signoff_path message]} {
    puts stderr "signoff-path: fail, $message ($::errorInfo)"
    exit 1
}
puts "signoff-path: written to $::env(SP_OUT)"
