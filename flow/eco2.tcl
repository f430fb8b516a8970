# The hold work of this ECO is timed at the fast corner alone, in both modes, since sign-off
# times each corner in a session of its own. With both corners loaded, a divided clock takes
# the slow corner's latency up to its divider at the fast corner too, and port paths of the
# divided clocks read far worse hold than sign-off gives them.
set fast_libraries {}
rename ::read_liberty ::flow_read_liberty
proc ::read_liberty {args} {
    lappend ::fast_libraries [lindex $args end]
    ::flow_read_liberty {*}$args
}
source [file join [file dirname [info script]] read.tcl]
rename ::read_liberty ""
rename ::flow_read_liberty ::read_liberty
source $::env(ECO_HOOKS)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $::env(ECO_START)
set ::clock_tree_built 1
# The first scene that is defined replaces the default one, so the functional mode gets its
# own before the shift mode's.
set_mode func
define_scene fast -mode func -liberty $fast_libraries
read_constraints
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_fast -mode shift -liberty $fast_libraries
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)
set block [ord::get_db_block]

# The released layout's extraction with the platform's rules, as sign-off extracts it. Nets
# that the ECO changes are extracted again as they are routed.
read_spef $::env(ECO_SPEF)

# Hold figures of a stage, in both modes.
proc report_hold_stage {stage} {
    set reports $::env(REPORTS_DIR)
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout} -digits 1 \
        > $reports/${stage}_hold_paths.rpt
    report_checks -path_delay min -group_path_count 100000 -slack_max 0 -format end -digits 1 \
        > $reports/${stage}_hold_endpoints.rpt
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        report_checks -scenes $scene -path_delay min -group_path_count 1 -format end -digits 1 \
            > $reports/${stage}_hold_groups_$scene.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    report_worst_slack -min -digits 1 > $reports/${stage}_summary.rpt
    report_tns -min -digits 1 >> $reports/${stage}_summary.rpt
    report_design_area >> $reports/${stage}_summary.rpt
}

# START
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}
proc plain {name} {
    return [string map {\\ ""} $name]
}
proc is_delay_cell {inst} {
    return [string match HB* [[$inst getMaster] getName]]
}
# Hold repair names its cells; the other delay cells are port buffers and setup or slew
# buffers that repair sized to the same small cells, and they stay.
proc is_hold_cell {inst} {
    if {![is_delay_cell $inst]} { return 0 }
    foreach pattern $::env(ECO_HOLD_CELL_NAMES) {
        if {[string match $pattern [plain [$inst getName]]]} { return 1 }
    }
    return 0
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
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
remove_fillers
set start [cell_states]
set start_delay_cells [llength [lsearch -all -inline [lmap inst [$block getInsts] { is_delay_cell $inst }] 1]]
report_hold_stage eco2_start

# Hold at every endpoint under 50 ps in each mode, to compare with sign-off's timing of the
# same layout.
proc write_endpoint_hold {file} {
    set stream [open $file w]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts $stream "scene $scene"
        with_output_to_variable text {
            report_checks -scenes $scene -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 50 -format end -digits 3
        }
        puts $stream $text
    }
    close $stream
}
write_endpoint_hold $reports/eco2_start_hold.rpt

# The start's cells, for the list of changes.
set stream [open $results/eco2_start_cells.tsv w]
dict for {name state} $start {
    puts $stream [join [concat [list $name] $state] "\t"]
}
close $stream
puts "eco2: start, [dict size $start] cells, $start_delay_cells delay cells, hold [sta::worst_slack -min]"

# PORT PATHS
# Pins on a path from an input or to an output keep the block's margin for the top, so delay
# cells there go only as far as that margin allows, and the ends of these paths are held to
# it after the edits.
set port_pins [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -flat] {
    dict set port_pins [get_full_name $pin] 1
}
foreach pin [get_fanin -to [all_outputs] -flat] {
    dict set port_pins [get_full_name $pin] 1
}
proc on_port_path {inst} {
    set name [get_full_name [get_cells -of_objects [get_pins "[$inst getName]/Y"]]]
    return [expr {[dict exists $::port_pins "$name/Y"] || [dict exists $::port_pins "$name/A"]}]
}
set port_ends [dict create]
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ fake*"] \
                 -filter "direction == input"] {
    set name [get_full_name $pin]
    if {![dict exists $port_pins $name] || [get_property $pin name] in {CLK clk SE}} continue
    dict set port_ends $name [get_property $pin slack_min]
}
# An output port stands as the pin that drives it, which the edits may change.
proc port_driver {name} {
    return [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == output"]
}
proc end_pin {name} {
    if {[string match port:* $name]} { return [port_driver [string range $name 5 end]] }
    return [get_pins $name]
}
foreach port [all_outputs] {
    set pin [port_driver [get_full_name $port]]
    if {[llength $pin] == 1} {
        dict set port_ends "port:[get_full_name $port]" [get_property $pin slack_min]
    }
}
puts "eco2: [dict size $port_ends] ends of port paths"

# HOLD MEASURE
# The hold slack of a delay cell's loads, and the delay that the cell adds, for the same edge.
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
proc load_slack {inst} {
    set slack 1e9
    foreach iterm [net_loads [[$inst findITerm Y] getNet]] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set value [get_property $pin slack_min]
        if {![finite $value]} { return "" }
        set slack [expr {min($slack, $value)}]
    }
    return $slack
}
proc cell_delay {inst} {
    set input [get_pins "[$inst getName]/A"]
    set output [get_pins "[$inst getName]/Y"]
    set times {}
    foreach pin [list $output $input] {
        foreach edge {rise fall} {
            set value [get_property $pin arrival_min_$edge]
            if {![finite $value]} { return "" }
            lappend times $value
        }
    }
    lassign $times output_rise output_fall input_rise input_fall
    return [expr {max($output_rise - $input_rise, $output_fall - $input_fall)}]
}

# The cell's loads move to its input net, and the cell and its output net go.
proc bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [net_loads $output] {
        $iterm disconnect
        $iterm connect $input
    }
    foreach term [$output getBTerms] {
        $term disconnect
        $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Delay cells whose output nothing reads, and nets that only a driver holds, are removed.
proc sweep_unread {} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![is_delay_cell $inst]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [net_loads $output]] || [llength [$output getBTerms]])} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
            set changed 1
        }
    }
    return $removed
}

# FUNCTIONAL DELAY CELLS
# A delay cell off the port paths goes where its loads keep the internal margin without it.
# Cells are taken from the load end of each string, as far as the string's slack allows. The
# choice is made on the released layout's timing, before any edit, and every string is
# judged alone; the repair below mends a path that two strings shared.
set margin $::env(ECO_HOLD_MARGIN)
set port_margin $::env(ECO_PORT_HOLD_MARGIN)
set guard $::env(ECO_REMOVAL_GUARD)
set port_strings 0
set removable {}
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    set output [[$inst findITerm Y] getNet]
    set feeds_delay_cell 0
    set feeds_scan 0
    foreach iterm [net_loads $output] {
        if {[is_hold_cell [$iterm getInst]]} { set feeds_delay_cell 1 }
        if {[[$iterm getMTerm] getName] eq "SI"} { set feeds_scan 1 }
    }
    # Scan links are judged by the new chain order below.
    if {$feeds_delay_cell || $feeds_scan} continue
    set string_margin $margin
    if {[on_port_path $inst]} {
        set string_margin $port_margin
        incr port_strings
    }
    # A cell whose loads or arrivals are untimed stays.
    set slack [load_slack $inst]
    if {$slack eq ""} continue
    set spare [expr {$slack - $string_margin - $guard}]
    while {$inst ne "NULL" && [is_hold_cell $inst]} {
        set delay [cell_delay $inst]
        if {$delay eq "" || $delay > $spare} break
        set spare [expr {$spare - $delay}]
        lappend removable $inst
        set input [[$inst findITerm A] getNet]
        if {[llength [net_loads $input]] != 1} break
        set inst "NULL"
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
        }
    }
}

eco_begin

# SCAN CHAINS
# scripts/scan_order.py gives every chain in shift order. Each scan input, but for the first
# flop of a chain, whose link from the scan port stays, is taken from the flop ahead of it, and
# the delay cells that served only the old links go.
set order [dict create]
set stream [open $::env(ECO_SCAN_ORDER)]
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    lassign [split $line "\t"] chain position flop
    dict lappend order $chain $flop
}
close $stream
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set ordered [concat {*}[dict values $order]]
if {[llength $ordered] != $scan_flops || [llength [lsort -unique $ordered]] != $scan_flops} {
    error "the scan order lists [llength $ordered] flops, [llength [lsort -unique $ordered]] of them once, of $scan_flops"
}
proc find_flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {/ \\/} $name]]
    }
    if {$inst eq "NULL"} { error "no scan flop $name" }
    return $inst
}
# The logical source of a scan input: the first driver ahead of it that is not a buffer, a
# delay cell or an inverter, with the number of inversions on the way, as the frozen check's
# logic item follows it.
proc scan_source {inst} {
    set net [[$inst findITerm SI] getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return "[plain [$net getName]] [expr {$inversions % 2}]" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![regexp {^(HB|BUF)} $master]} {
            return "[plain [$cell getName]]/[[$driver getMTerm] getName] [expr {$inversions % 2}]"
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}
set old_sources [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set old_sources [$inst getName] [scan_source $inst]
    }
}

set relinked 0
dict for {chain members} $order {
    set ahead ""
    foreach name $members {
        set inst [find_flop $name]
        if {$ahead ne ""} {
            set source [[$ahead findITerm QN] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "[$ahead getName]_scan"]
                [$ahead findITerm QN] connect $source
            }
            set si [$inst findITerm SI]
            if {[$si getNet] ne $source} {
                $si disconnect
                $si connect $source
                incr relinked
            }
        }
        set ahead $inst
    }
}
set swept [sweep_unread]

# LONG LINKS
# A link longer than this keeps its wire off the flop's output: a buffer beside the flop ahead
# drives it, so that the functional paths and the ports that the flop serves see only the
# buffer's input.
set dbu [$block getDbUnitsPerMicron]
set link_buffers 0
dict for {chain members} $order {
    set ahead ""
    foreach name $members {
        set inst [find_flop $name]
        if {$ahead ne ""} {
            lassign [$ahead getLocation] ahead_x ahead_y
            lassign [$inst getLocation] x y
            set length [expr {double(abs($x - $ahead_x) + abs($y - $ahead_y)) / $dbu}]
            if {$length > $::env(ECO_LINK_BUFFER_UM)} {
                insert_buffer -buffer_cell $::env(ECO_LINK_BUFFER) -load_pins [get_pins "[$inst getName]/SI"] \
                    -location [list [expr {double($ahead_x) / $dbu}] [expr {double($ahead_y) / $dbu}]] \
                    -buffer_name eco2_link -net_name eco2_link
                incr link_buffers
            }
        }
        set ahead $inst
    }
}
puts "eco2: $link_buffers buffers on scan links over $::env(ECO_LINK_BUFFER_UM) um"
set stream [open $results/eco2_relinked.tsv w]
set new_sources 0
dict for {name source} $old_sources {
    set inst [$block findInst $name]
    if {[scan_source $inst] ne $source} {
        puts $stream "[plain $name]\t[[$inst getMaster] getName]"
        incr new_sources
    }
}
close $stream
puts "eco2: $relinked scan inputs relinked, $new_sources of them to another flop, $swept delay cells of old links removed"

foreach inst $removable {
    bypass $inst
}
puts "eco2: [llength $removable] functional delay cells removed; $port_strings strings on port paths judged at the port margin"

# ROUTE AND REPAIR
# Changed nets are routed and extracted; then hold is repaired where an internal path is now
# under its margin. Setup follows at the slow corner in the next stage. The link buffers are
# legalized around the released cells first.
hold_released
detailed_placement
free_released
check_placement -verbose
eco_follow
report_hold_stage eco2_edited
puts "eco2: edited, hold [sta::worst_slack -min]"
if {[sta::worst_slack -min] < $margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
    hold_released
    detailed_placement
    free_released
    check_placement -verbose
    eco_follow
    report_hold_stage eco2_repaired
    puts "eco2: repaired, hold [sta::worst_slack -min]"
}

# PORT PATHS KEPT
# An end of a port path that the edits took under the port margin, and below its released
# slack, gets delay cells at its pin until it keeps the margin again.
set mended 0
dict for {name released_slack} $port_ends {
    set pin [end_pin $name]
    set load $pin
    if {[string match port:* $name]} {
        # An output's cells go ahead of the buffer that drives the port.
        set load [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/A]
        if {[llength $load] != 1} {
            error "the driver of [string range $name 5 end] is no buffer"
        }
    }
    for {set cells 0} {$cells < 4} {incr cells} {
        set slack [get_property $pin slack_min]
        if {![finite $slack] || $slack >= $port_margin || $slack >= $released_slack - 0.5} break
        insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $load -buffer_name eco2_hold -net_name eco2_hold
        incr mended
    }
}
puts "eco2: $mended delay cells on ends of port paths"
if {$mended} {
    hold_released
    detailed_placement
    free_released
    check_placement -verbose
    eco_follow
    report_hold_stage eco2_ports
}
set short_ports 0
set worst_port ""
dict for {name released_slack} $port_ends {
    set slack [get_property [end_pin $name] slack_min]
    if {![finite $slack]} continue
    if {$worst_port eq "" || $slack < [lindex $worst_port 0]} { set worst_port [list $slack $name] }
    if {$slack < $port_margin && $slack < $released_slack - 0.5} {
        incr short_ports
        puts "eco2: port path end $name hold $slack, released $released_slack"
    }
}
puts "eco2: worst port path end [lindex $worst_port 1] hold [lindex $worst_port 0]; $short_ports under the port margin and worse than released"
if {$short_ports} {
    error "$short_ports ends of port paths are under the port margin"
}

eco_end

write_endpoint_hold $reports/eco2_end_hold.rpt
set delay_cells [llength [lsearch -all -inline [lmap inst [$block getInsts] { is_delay_cell $inst }] 1]]
puts "eco2: delay cells $start_delay_cells at the start, $delay_cells after the hold work"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
write_db $results/eco_hold.odb
