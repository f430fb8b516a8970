read_db $::env(RESULTS_DIR)/place.odb
set block [ord::get_db_block]

# SCAN OUTPUTS
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        $term disconnect
        odb::dbBTerm_destroy $term
    }
}

# NETLIST WITHOUT TAPS
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} \
    $::env(EQ_DIR)/in/net.v
