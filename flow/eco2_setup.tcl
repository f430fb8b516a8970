source [file join [file dirname [info script]] corners.tcl]
source $::env(ECO_HOOKS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/eco_hold.odb
read_modes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)
set block [ord::get_db_block]
# The extraction is timed only once it is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_hold.spef
read_spef $results/eco_hold.spef

# START OF THE ECO
# The cells of the released layout, which the hold stage wrote before its edits.
set start [dict create]
set stream [open $results/eco2_start_cells.tsv]
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name master location orient status
    dict set start $name [list $master $location $orient $status]
}
close $stream
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}
proc released {inst} {
    set name [$inst getName]
    if {![dict exists $::start $name]} { return 0 }
    lassign [dict get $::start $name] master location
    return [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
}
proc hold_released {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[released $inst]} { $inst setPlacementStatus LOCKED }
    }
}
proc free_released {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[released $inst]} { $inst setPlacementStatus [lindex [dict get $::start [$inst getName]] 3] }
    }
}

# SETUP AND LIMITS
# Setup at the slow corner, with no cell moved and the clock trees as they are. Hold is not
# repaired here, because this session mixes the corners' clock latencies.
report_stage eco2_setup_check
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set limits [string trim $limits]
puts "eco2: setup [sta::worst_slack -max] at the hold stage's end"
if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN) || $limits ne ""} {
    eco_begin
    repair_design_and_scan_enable
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves -skip_last_gasp
    hold_released
    detailed_placement
    free_released
    check_placement -verbose
    eco_follow
    eco_end
    report_stage eco2_setup_repaired
    puts "eco2: setup [sta::worst_slack -max] after repair"
}

# CHANGES
set now [cell_states]
set changes [open $reports/eco_changes.tsv w]
set counts {added 0 removed 0 resized 0 moved 0}
dict for {name state} $now {
    lassign $state master location orient
    if {![dict exists $start $name]} {
        puts $changes "added\t$name\t$master"
        dict incr counts added
        continue
    }
    lassign [dict get $start $name] old_master old_location old_orient
    if {$old_master ne $master} {
        puts $changes "resized\t$name\t$old_master\t$master"
        dict incr counts resized
    }
    if {$old_location ne $location || $old_orient ne $orient} {
        puts $changes "moved\t$name\t$old_location\t$location"
        dict incr counts moved
    }
}
dict for {name state} $start {
    if {![dict exists $now $name]} {
        puts $changes "removed\t$name\t[lindex $state 0]"
        dict incr counts removed
    }
}
# Scan flops whose scan input now comes from another flop, for the frozen check's logic item.
set stream [open $results/eco2_relinked.tsv]
set relinked 0
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name master
    puts $changes "relinked\t$name\t$master"
    incr relinked
}
close $stream
# Every register, for the frozen exceptions' patterns, which may name a hierarchy only where
# all of its registers are relinked.
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        puts $changes "register\t[string map {\\ ""} [$inst getName]]\t[[$inst getMaster] getName]"
    }
}
close $changes
puts "eco2: scan flops with a new scan source $relinked"
puts "eco2: cells [join [lmap {kind count} $counts {string cat $kind " " $count}] {, }]"

set antenna_count [check_antennas -report_file $reports/route_antenna.rpt]
puts "antenna violations after the ECO route: $antenna_count"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
write_db $results/route.odb
