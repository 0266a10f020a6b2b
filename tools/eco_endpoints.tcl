# The ECO's changed endpoints (flow/changed_endpoints.tcl) on its database and parasitics under a given timing
# set-up, outside the stages: a layout-tool session of one thread (PNR_SESSION of back.mk),
#   laypnr -threads 1 -no_splash -exit tools/eco_endpoints.tcl
# with EE_DB (the ECO database, build/L_ECO/ECO.odb), EE_SPEF_SLOW and EE_SPEF_FAST (its parasitics,
# build/L_ECO/ECO_slow.spef and _fast.spef), EE_SUMMARY (the stage's summary, whose line 'nets changed' names the
# nets), EE_HOOK (the set-up sourced after the constraints), EE_OUT, and the Makefile's SLOW_LIBS, FAST_LIBS and
# SDC_FUNC. Both corners are loaded and scan_en is left free, as the flow's stages do (flow/open_stage.tcl).
# runs/eco-timer.rst reads the ECO layouts of release 1.7 with the frozen levels' set-up (timing_aim.tcl) this way.
proc eco_endpoints {} {
    foreach name {EE_DB EE_SPEF_SLOW EE_SPEF_FAST EE_SUMMARY EE_HOOK EE_OUT SLOW_LIBS FAST_LIBS SDC_FUNC} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    foreach input [concat $::env(SLOW_LIBS) $::env(FAST_LIBS) [list $::env(EE_DB) $::env(EE_SPEF_SLOW) $::env(EE_SPEF_FAST) \
                                                                   $::env(EE_SUMMARY) $::env(EE_HOOK) $::env(SDC_FUNC)]] {
        if {![file exists $input]} {
            error "$input is missing"
        }
    }
    set channel [open $::env(EE_SUMMARY)]
    set nets {}
    while {[gets $channel line] >= 0} {
        regexp {^nets changed [0-9]+: (.*)$} $line -> nets
    }
    close $channel
    if {![llength $nets]} {
        error "$::env(EE_SUMMARY) names no changed net"
    }
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $::env(EE_DB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    source $::env(EE_HOOK)
    unset_case_analysis [get_ports scan_en]
    read_spef -corner slow $::env(EE_SPEF_SLOW)
    read_spef -corner fast $::env(EE_SPEF_FAST)
    source [file join [file dirname [file dirname [file normalize [info script]]]] flow changed_endpoints.tcl]
    return [write_changed_endpoints $nets $::env(EE_OUT)]
}

if {[catch eco_endpoints message]} {
    puts stderr "eco-endpoints: fail, $message ($::errorInfo)"
    exit 1
}
puts "eco-endpoints: $message endpoint slacks written to $::env(EE_OUT)"
