source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/cts.odb
read_modes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage groute_built

# TIMING REPAIR
# Setup repair runs only where the routes took the slack below the margin, because even a
# pass that changes nothing resizes cells on paths that meet and adds hold work.
repair_design_and_scan_enable
if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose
global_connect
check_supplies

# ANTENNAS
# ASAP7 has no antenna rules, so this only proves that the check runs clean.
set antenna_count [check_antennas -report_file $reports/groute_antenna.rpt]
puts "antenna violations after global route: $antenna_count"

# RESULTS
estimate_parasitics -global_routing
report_stage groute
write_db $results/groute.odb
