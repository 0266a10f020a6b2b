read_db $::env(EQCHECK_DATABASE)

# The scan outputs carry the stitched chains, which the RTL ties to zero. They leave this copy of the
# netlist only; the chains themselves are checked by the scan shift simulation.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(EQCHECK_NETLIST)
