source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/route.odb
read_modes

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# CHECKS
drt::check_drc -output_file $reports/final_drc.rpt
set antenna_count [check_antennas -report_file $reports/final_antenna.rpt]
puts "antenna violations: $antenna_count"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# RESULTS
# The database and the DEF are written ahead of the extraction, which drops the router's
# patches from the database.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_stage final
