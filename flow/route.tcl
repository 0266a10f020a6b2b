set stage_input $::env(BUILD)/cts.odb
set stage_output $::env(BUILD)/route
set ::clock_tree_built 1
source flow/open_stage.tcl
source scripts/clock_report.tcl

# the level's global-route capacities
foreach {layer adjustment} $level(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Detailed routing starts only from a global route without overflow. A trial run with
# ROUTE_ALLOW_CONGESTION=1 goes on with overflow, to see whether the detailed router still converges.
set allowance [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
proc route_globally {} {
    if {[catch {global_route {*}$::allowance -congestion_report_file $::reports/route_congestion.rpt} message]} {
        puts "global route ends with overflow, see $::reports/route_congestion.rpt: $message"
        write_db $::env(BUILD)/route_overflow.odb
        exit 1
    }
}
route_globally
estimate_parasitics -global_routing
report_stage global_route

# The level's margins (level(margins), specification): setup at the slow corner, hold at the slow and at the fast
# corner. A level without them repairs to 0.03 ns of setup and 0.02 ns of hold, and on the extracted wires only
# where a slack is negative.
if {[info exists level(margins)]} {
    set setup_margin [dict get $level(margins) setup]
    set hold_margin [dict get $level(margins) hold_fast]
} else {
    set setup_margin 0.03
    set hold_margin 0.02
}

# repair on the global routes, then route the changed nets again
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![info exists level(hold_repair_stages)] || "global_route" in $level(hold_repair_stages)} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement
route_globally

repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement

# fill the rows before detailed routing; fill cells only, since the decap cells break Metal1 spacing
filler_placement $fill_cells
check_placement

# signals on Metal1 to Metal5 only
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $reports/route_drc.rpt -verbose 1
write_routed

# Repair on the extracted wires, at most two rounds; with the level's margins, at most three, whenever a slack
# is below its margin (hold to the slow corner's margin where the slow corner is short of it).
proc margins_short {} {
    if {![info exists ::level(margins)]} {
        return [expr {[worst_slack -max] < 0 || [worst_slack -min] < 0}]
    }
    expr {[worst_slack -max -corner slow] < [dict get $::level(margins) setup]
          || [worst_slack -min -corner slow] < [dict get $::level(margins) hold_slow]
          || [worst_slack -min -corner fast] < [dict get $::level(margins) hold_fast]}
}
read_extraction $stage_output
report_stage route_first
set rounds [expr {[info exists level(margins)] ? 3 : 2}]
for {set round 1} {$round <= $rounds} {incr round} {
    if {![margins_short]} break
    if {[info exists level(margins)] && [worst_slack -min -corner slow] < [dict get $level(margins) hold_slow]} {
        set hold_margin [dict get $level(margins) hold_slow]
    }
    repair_routed $setup_margin $hold_margin
    read_extraction $stage_output
}
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
set summary [open $reports/route_summary.txt w]
puts $summary "router markers $markers"
puts $summary "antenna violations $antennas"
puts $summary "repair rounds on extracted wires [expr {$round - 1}]"
close $summary

report_stage route
set clock_report_file $reports/route_clock.txt
source scripts/clock_report.tcl

