source [file join [file dirname [info script]] corners.tcl]
source $::env(ECO_HOOKS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $::env(ECO_START)
read_modes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)
set block [ord::get_db_block]

# START
# Every cell of the released layout, its master, place and status, and each net's pins.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}
remove_fillers
set start [cell_states]

# NETLIST
eco_begin
eco_read_netlist $::env(ECO_NETLIST)

# PLACEMENT
# The new and resized cells are legalized around the released ones, which are locked
# meanwhile. A cell counts as released where its name, master and place are unchanged, since
# new cells can take the names of removed ones.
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
hold_released
detailed_placement
free_released
check_placement -verbose
global_connect
check_supplies

# CLOCKS OF NEW FLOPS
# The netlist step hangs a new flop on a net that carries its clock, which may be a branch
# that feeds clock gates: two new flops on such a net came 57 ps ahead of every other
# register of clk. Each new flop moves to the leaf net, below the net it was given and reached
# through clock buffers alone, that has the released flop nearest to it. The tree's cells stay
# as they are.
proc clock_sink {iterm} {
    return [expr {[[$iterm getMTerm] getName] in {CLK clk}}]
}
proc clock_leaves {net} {
    set leaves {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            if {[dict exists $seen [$current getName]]} continue
            dict set seen [$current getName] 1
            set sinks 0
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match clkbuf* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[clock_sink $iterm]} {
                    incr sinks
                }
            }
            if {$sinks} { lappend leaves $current }
        }
        set nets $next
    }
    return $leaves
}
set moved_sinks 0
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set given [$pin getNet]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf [clock_leaves $given] {
        foreach iterm [$leaf getITerms] {
            if {![clock_sink $iterm] || ![released [$iterm getInst]]} continue
            if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $nearest} {
                set best $leaf
                set nearest $distance
            }
        }
    }
    if {$best eq ""} { error "no clock leaf with a released sink below [$given getName] for [$inst getName]" }
    if {$best ne $given} {
        $pin disconnect
        $pin connect $best
        incr moved_sinks
    }
}
puts "eco: $moved_sinks new flops moved to the nearest leaf of their clock"

# ROUTE AND REPAIR
# The new logic comes at synthesis sizes without buffers. Repairs follow the extracted routes
# and act only where a path or a limit now fails. Setup is repaired to the flow's margin,
# which only the new paths miss, with no cell moved and the clock trees as they are, which the
# frozen check holds.
eco_follow
report_stage eco_routed
for {set round 1} {$round <= 2} {incr round} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    if {$setup >= $::env(SETUP_SLACK_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} break
    repair_design_and_scan_enable
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves -skip_last_gasp
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
    hold_released
    detailed_placement
    free_released
    check_placement -verbose
    eco_follow
    report_stage eco_repaired_$round
}
# NEW SCAN LINKS
# A new flop's scan input comes straight from the flop ahead of it in the chain. The flow
# times these core-clock links no more pessimistically than sign-off (the first one read
# 5.4 ps here and 3.6 ps there), so each input of a new flop gets hold cells until it keeps
# the block's 10 ps with 5 ps in hand. Only these pins are mended, not the released paths.
set mended 0
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    foreach pin_name {SI D} {
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {![llength $pin]} { error "no pin $pin_name on new flop [$inst getName]" }
        for {set cells 0} {$cells < 4 && [get_property $pin slack_min] < $::env(ECO_LINK_HOLD_MARGIN)} {incr cells} {
            insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name eco_hold -net_name eco_hold
            incr mended
        }
    }
}
puts "eco: $mended hold cells on the inputs of new flops"
if {$mended} {
    hold_released
    detailed_placement
    free_released
    check_placement -verbose
    eco_follow
    report_stage eco_links
}
eco_end

# CHANGES
# Each cell that the ECO added, removed, resized or moved, for the frozen check's exceptions
# and the run record.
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
close $changes
puts "eco: cells [join [lmap {kind count} $counts {string cat $kind " " $count}] {, }]"

set antenna_count [check_antennas -report_file $reports/route_antenna.rpt]
puts "antenna violations after the ECO route: $antenna_count"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
write_db $results/route.odb
