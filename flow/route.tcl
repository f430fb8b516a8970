source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/groute.odb
read_modes

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# CHECKS
set antenna_count [check_antennas -report_file $reports/route_antenna.rpt]
puts "antenna violations after detailed route: $antenna_count"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

write_db $results/route.odb
