source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/place.odb
read_constraints
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)
set block [ord::get_db_block]

# SCAN CLOCK
# The scan clock reaches the clock muxes as data in functional mode, so placement sized its
# buffers as data and repairs would go on doing so. They take clock cells here and are then
# held as they are.
set queue [list [[$block findBTerm scan_clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master]} continue
        if {[string match INV* $master]} {
            replace_cell [$inst getName] $::env(SCAN_CLOCK_INVERTER)
        } else {
            replace_cell [$inst getName] $::env(SCAN_CLOCK_BUFFER)
        }
        $inst setDoNotTouch 1
        lappend queue [[$inst findITerm Y] getNet]
    }
}

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# DIVIDERS
# The divider register and the inverter behind it are delay that only the divided clocks
# see, so they get fast cells and the divided trees stay short.
set dividers {}
foreach mux {u_div2_mux u_div4_mux} {
    set pin [$block findITerm "u_clock_reset/$mux/u_mux/A1"]
    for {set depth 0} {$depth < 4} {incr depth} {
        set inst [driver_of [$pin getNet]]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|BUF)} $master]} {
            replace_cell [$inst getName] $::env(DIVIDER_INVERTER)
            set pin [$inst findITerm A]
        } elseif {[string match DFFHQN* $master]} {
            replace_cell [$inst getName] $::env(DIVIDER_REGISTER)
            lappend dividers $inst
            break
        } else {
            error "unexpected cell $master between a divider and $mux"
        }
    }
}
if {[llength $dividers] != 2} {
    error "expected two divider registers, found [llength $dividers]"
}

# The dividers sit at the root, ahead of the core tree, so they come off the root net for
# the tree. The other registers on the root net stay and are balanced with the core
# registers, because the alignment sample among them captures a port.
set root_net [[$block findBTerm clk] getNet]
foreach inst $dividers { [$inst findITerm CLK] disconnect }

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers. They come off here and hang on the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}

# TREES
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_ARGS)

# A buffer of their own on the root net drives the dividers, beside them.
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DIVIDER_CLOCK_BUFFER)] clkbuf_divider]
lassign [[lindex $dividers 0] getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $root_net
set divider_net [odb::dbNet_create $block clkbuf_divider_net]
$divider_net setSigType CLOCK
[$buffer findITerm Y] connect $divider_net
foreach inst $dividers { [$inst findITerm CLK] connect $divider_net }

# Nets below a clock net, through buffers alone, that reach register clock pins.
proc leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set leaf 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set out [[$iterm getInst] findITerm Y]
                if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                set leaf 1
            }
        }
        if {$leaf} { lappend leaves $current }
    }
    return $leaves
}

proc distance {inst iterm} {
    lassign [$inst getLocation] x y
    set box [$iterm getBBox]
    return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

# Each macro gets a buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer, so that it is clocked at the registers' level of the tree.
set count 0
foreach pair $macro_pins {
    lassign $pair iterm net_name
    set net [$block findNet $net_name]
    set macro [$iterm getInst]
    set best ""
    foreach leaf [leaf_nets $net] {
        set leaf_driver [driver_of $leaf]
        if {$leaf_driver eq "" || $leaf eq $net} continue
        set gap [distance $leaf_driver $iterm]
        if {$best eq "" || $gap < $best_gap} {
            set best $leaf_driver
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        puts "[$macro getName] stays on [$net getName], which has no register tree"
        $iterm connect $net
        continue
    }
    set feed [[$best findITerm A] getNet]
    set name "clkbuf_macro_$count"
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set box [$iterm getBBox]
    set side [expr {[$box xCenter] < [[$macro getBBox] xCenter] ? -1 : 1}]
    set dbu [$block getDbUnitsPerMicron]
    $buffer setLocation [expr {[$box xCenter] + $side * 3 * $dbu}] [$box yCenter]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    incr count
}
puts "hung $count macro clock pins on the register trees"
global_connect
detailed_placement
check_placement -verbose

# TIMING REPAIR
# The port budgets count from the mean arrival at the registers, so the constraints are
# read again now that the tree stands.
read_modes
estimate_parasitics -placement
report_stage cts_built
repair_design_and_scan_enable
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
check_supplies

# RESULTS
estimate_parasitics -placement
report_stage cts
write_db $results/cts.odb
