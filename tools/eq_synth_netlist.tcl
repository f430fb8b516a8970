source [file join [file dirname [info script]] .. flow read.tcl]
read_verilog $::env(SYNTH_NETLIST)
link_design erx

# SCAN OUTPUTS
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        $term disconnect
        odb::dbBTerm_destroy $term
    }
}

write_verilog $::env(EQ_DIR)/in/synth.v
