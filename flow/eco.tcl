set stage_input $::env(BUILD)/final.odb
set stage_output $::env(BUILD)/eco
set ::clock_tree_built 1
source flow/open_stage.tcl

# the parasitics that sign-off extracted from this layout
foreach {corner spef} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
    read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/$spef
}
report_stage eco_signoff
write_routed

# Rounds of repair until setup, hold and the limits are met, at most three. After the first round the
# changed nets have no parasitics from sign-off, so the layout is extracted again.
proc limits_met {} {
    expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 && [sta::max_fanout_violation_count] == 0}
}
for {set round 1} {$round <= 3} {incr round} {
    if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && [limits_met]} break
    repair_routed 0.02 0.02
    read_extraction $stage_output
}
set summary [open $reports/eco_summary.txt w]
puts $summary "repair rounds [expr {$round - 1}]"
if {$round > 1} {
    puts $summary "router markers [detailed_route_num_drvs]"
} else {
    puts $summary "router markers: not counted, nothing was routed again"
}
puts $summary "antenna violations [check_antennas -report_file $reports/eco_antenna.rpt]"
close $summary

report_stage eco
