set_thread_count $::env(THREADS)

# both corners in one session; the caller names stage_input and sets ::clock_tree_built
# the level's settings (flow/levels/LEVEL.tcl): global-route capacities
source $::env(LEVEL_SETTINGS)
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $stage_input

# The scan enable stays free, so that shift paths are repaired with the functional ones. The test mode
# stays 0: with it at 1 the reset synchronisers are bypassed, and rst_n and hresetn then are constant.
proc read_constraints {} {
    read_sdc $::env(SDC_FUNC)
    source $::env(PNR_TIMING_HOOK)
    unset_case_analysis [get_ports scan_en]
}
read_constraints
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal Metal2-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file mkdir $reports

# The resistance of each cut layer as the kit's tech LEF states it (RESISTANCE, ohms a cut).
proc tech_lef_cut_resistances {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set found {}
    foreach {match layer body} [regexp -all -inline -line {^LAYER (\S+)\n((?:(?!^END ).*\n)*?)END \1} $text] {
        if {[regexp -line {^\s*TYPE\s+CUT\s*;} $body] && [regexp -line {^\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
            dict set found $layer $ohms
        }
    }
    if {![dict size $found]} {
        error "$path states no cut layer's resistance"
    }
    return $found
}

# Extracted parasitics at both corners. The kit's rules are nominal; slow and fast take the capacitance
# 12 % up and down, the spread of the kit's maximum and minimum rule sets. A level that extracts as the sign-off
# does (level(extraction) tech_lef) gives the cut layers the resistance that the tech LEF states, in place of the
# values that RC_SCRIPT sets for its estimates (a tenth of them and less); the estimates' values are put back
# afterwards.
# A trial route past overflow can leave shorts, which extraction refuses; it is then timed on its global routes.
proc read_extraction {stem} {
    set matched [expr {[info exists ::level(extraction)] && $::level(extraction) eq "tech_lef"}]
    set restore {}
    if {$matched} {
        dict for {name ohms} [tech_lef_cut_resistances $::env(TECH_LEF)] {
            set layer [[ord::get_db_tech] findLayer $name]
            lappend restore $layer [$layer getResistance]
            $layer setResistance $ohms
        }
    }
    set refused [catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]
    foreach {layer ohms} $restore {
        $layer setResistance $ohms
    }
    if {$refused} {
        if {![info exists ::allowance] || $::allowance eq ""} {
            error $message
        }
        puts "extraction refused the trial layout ($message); timing goes by the global routes"
        estimate_parasitics -global_routing
        return
    }
    write_spef $stem.spef
    set channel [open $stem.spef]
    set nominal [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
            error "$stem.spef has no capacitance unit of 1 PF to scale"
        }
        set channel [open ${stem}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# worst slack of each path group at each corner, and the limits
proc report_stage {name} {
    set report [open $::reports/${name}_timing.txt w]
    foreach corner {slow fast} {
        puts $report "corner $corner"
        puts $report [format "  setup %.3f ns, total %.3f ns" [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
        puts $report [format "  hold  %.3f ns, total %.3f ns" [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $report
    report_checks -path_delay max -group_path_count 1 -format end >> $::reports/${name}_timing.txt
    report_checks -path_delay min -group_path_count 1 -format end >> $::reports/${name}_timing.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::reports/${name}_timing.txt
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew capacitance fanout} > $::reports/${name}_setup_$corner.txt
        report_checks -path_delay min -corner $corner -group_path_count 3 -fields {slew capacitance fanout} > $::reports/${name}_hold_$corner.txt
    }
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# A routed database is written before each extraction, which drops the router's patches.
proc write_routed {} {
    write_db $::stage_output.odb
    write_def $::stage_output.def
}

# One round of repair on a routed design with the parasitics read: the fill makes way for new and
# resized cells, and the nets that they touch are routed again.
proc repair_routed {setup_margin hold_margin} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    filler_placement $::fill_cells
    check_placement
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $::reports/[file tail $::stage_output]_drc.rpt -verbose 1
    write_routed
}
