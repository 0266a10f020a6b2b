# One path in the layout tool's timer, as the flow's stages load a layout (both corners, the constraints, a
# timing set-up, scan_en free, then the layout tool's parasitics), outside make: a session of one thread
# (PNR_SESSION of back.mk),
#   laypnr -threads 1 -no_splash -exit tools/eco_path.tcl
# with EP_DB, EP_SPEF_SLOW, EP_SPEF_FAST, EP_HOOK (the set-up sourced after the constraints), EP_FROM and EP_TO
# (the path's start and end pins), EP_OUT, and the Makefile's SLOW_LIBS, FAST_LIBS and SDC_FUNC. It writes the
# path's setup check at the slow corner with its clock network expanded (runs/eco-timer.rst).
proc eco_path {} {
    foreach name {EP_DB EP_SPEF_SLOW EP_SPEF_FAST EP_HOOK EP_FROM EP_TO EP_OUT SLOW_LIBS FAST_LIBS SDC_FUNC} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    foreach input [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) [list $::env(EP_DB) $::env(EP_SPEF_SLOW) $::env(EP_SPEF_FAST) \
                                                                   $::env(EP_HOOK) $::env(SDC_FUNC)]] {
        if {![file exists $input]} {
            error "$input is missing"
        }
    }
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $::env(EP_DB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    source $::env(EP_HOOK)
    unset_case_analysis [get_ports scan_en]
    read_spef -corner slow $::env(EP_SPEF_SLOW)
    read_spef -corner fast $::env(EP_SPEF_FAST)
    report_checks -path_delay max -corner slow -from [get_pins $::env(EP_FROM)] -to [get_pins $::env(EP_TO)] \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $::env(EP_OUT)
}

if {[catch eco_path message]} {
    puts stderr "eco-path: fail, $message ($::errorInfo)"
    exit 1
}
puts "eco-path: written to $::env(EP_OUT)"
