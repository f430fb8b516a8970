source [file join [file dirname [info script]] read.tcl]
source [file join [file dirname [info script]] scan.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/floorplan.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend options -routability_driven }
global_placement {*}$options

# SCAN CHAINS
scan_stitch $::env(SCAN_CHAIN_COUNT)

# REPAIR AND LEGALIZATION
# The scan enable and the new chain nets get their buffers here.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supplies

# TIMING
estimate_parasitics -placement
check_constraints
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout} -digits 1 \
    > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end -digits 1 \
    > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $reports/place_groups.rpt
report_wns -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
