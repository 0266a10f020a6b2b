set_thread_count $::env(THREADS)

# one view a session: liberty_CORNER, the functional timing model at that corner, or sdc_MODE
lassign [split $::env(VIEW) _] kind view
set handoff $::env(BUILD)/handoff
set views $::env(BUILD)/views
set name $::env(DESIGN)
set libraries [dict create slow $::env(SLOW_LIBS) typ $::env(TYP_LIBS) fast $::env(FAST_LIBS)]
set parasitics [dict create slow final_slow.spef typ final.spef fast final_fast.spef]

set corner [expr {$kind eq "liberty" ? $view : "slow"}]
foreach lib [dict get $libraries $corner] {
    read_liberty $lib
}
read_db $::env(BUILD)/final.odb
set ::clock_tree_built 1

if {$kind eq "sdc"} {
    read_sdc $::env(SDC_[string toupper $view])
    # write_sdc names the RTL's top; flow/back.mk copies the file into the hand-off folder under the
    # hand-off cell name
    file mkdir $views
    write_sdc $views/${name}_$view.sdc
    exit
}

# A driving cell on the inputs would be counted into every arc of the model, so the model is
# written from a copy of the functional constraints without it.
file mkdir $views
set source [open $::env(SDC_FUNC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set copy [open $views/model_$corner.sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $views/model_$corner.sdc
read_spef $::env(BUILD)/[dict get $parasitics $corner]
# the model's cell takes the hand-off cell name directly
write_timing_model -library_name ${name}_$corner -cell_name $::env(HANDOFF_CELL) $handoff/${name}_$corner.lib
