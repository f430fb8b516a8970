# Clock mux instances that start the three functional clock trees.
set scan_trees {
    core u_clock_reset/u_core_mux/u_mux
    div2 u_clock_reset/u_div2_mux/u_mux
    div4 u_clock_reset/u_div4_mux/u_mux
}

proc net_driver {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    return {}
}

# The clock tree (core, div2 or div4) of a flop, through clock gates, buffers and inverters;
# empty for a flop on the root clock or a port.
proc clock_tree_of {inst} {
    set pin [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        lassign [net_driver $net] kind driver
        if {$kind ne "inst"} { return "" }
        set name [string map {\\ ""} [$driver getName]]
        dict for {tree mux} $::scan_trees {
            if {$name eq $mux} { return $tree }
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set pin [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set pin [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Whether a flop's output reaches a clock mux through buffers and inverters: a divider.
proc drives_clock_mux {inst} {
    set muxes [dict values $::scan_trees]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set load [$sink getInst]
                if {[string map {\\ ""} [$load getName]] in $muxes} { return 1 }
                if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# SWAP
# Each plain flop on a functional clock tree becomes the scan flop of the same drive and
# threshold. Reset synchronizers (asynchronous flops) and the dividers on the root clock stay.
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regsub {^DFF([HL])QN(x[0-9])} $master {SDF\1\2} scan_master]} continue
        if {[clock_tree_of $inst] eq "" || [drives_clock_mux $inst]} {
            incr kept
            continue
        }
        set new [$db findMaster $scan_master]
        if {$new eq "NULL"} { error "no scan twin $scan_master for $master" }
        # The scan twin has two more pins, so a new instance takes the flop's nets and name.
        set name [$inst getName]
        set scan [odb::dbInst_create $block $new "${name}_scan"]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "swapped $swapped flops for scan flops; $kept flops off the functional clock trees stay"
    if {$swapped == 0} { error "no flop was swapped" }
}

# STITCH
# Chains are shared among the trees by flop count. Each tree's flops are ordered along a
# serpentine through the placement, in bands of rows, and cut into equal chains. SDFH has
# only QN, so the data inverts at every stage of a chain.
proc scan_stitch {chain_count} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {core {} div2 {} div4 {}}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set tree [clock_tree_of $inst]
        if {$tree eq ""} { error "scan flop [$inst getName] is on no functional clock tree" }
        dict lappend flops $tree $inst
    }

    # Each tree with flops gets one chain, and each further chain goes to the tree whose
    # chains are longest, so that chain lengths come out even.
    set chains {}
    dict for {tree list} $flops {
        if {[llength $list]} { dict set chains $tree 1 }
    }
    if {[dict size $chains] > $chain_count} { error "more clock trees than scan chains" }
    for {set given [dict size $chains]} {$given < $chain_count} {incr given} {
        set longest ""
        dict for {tree count} $chains {
            set length [expr {[llength [dict get $flops $tree]] / double($count)}]
            if {$longest eq "" || $length > $most} {
                set longest $tree
                set most $length
            }
        }
        dict incr chains $longest
    }

    set band [expr {round(10.0 * $dbu)}]
    set chain 0
    dict for {tree count} $chains {
        set list [dict get $flops $tree]
        set keyed {}
        foreach inst $list {
            lassign [$inst getLocation] x y
            set row [expr {$y / $band}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
        set length [expr {int(ceil([llength $ordered] / double($count)))}]
        for {set part 0} {$part < $count} {incr part} {
            set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
            # The chain starts at the end nearer its scan input pin.
            set pin [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
            lassign [[lindex $members 0] getLocation] first_x first_y
            lassign [[lindex $members end] getLocation] last_x last_y
            set pin_y [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]
            if {hypot($last_x - $pin, $last_y - $pin_y) < hypot($first_x - $pin, $first_y - $pin_y)} {
                set members [lreverse $members]
            }
            # Out on every second flop and back on the others, so that the chain also ends
            # near the scan pins while each step stays short.
            set out {}
            set back {}
            foreach {even odd} $members {
                lappend out $even
                if {$odd ne ""} { lappend back $odd }
            }
            set members [concat $out [lreverse $back]]
            stitch_chain $chain $members
            puts "chain $chain: $tree tree, [llength $members] flops"
            incr chain
        }
    }
}

proc stitch_chain {chain members} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $previous
        }
    }

    # The port was tied low until now; the tie cell and its buffers go once nothing reads them.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    if {$old ne "NULL"} { remove_unread $old }
    $out connect $previous
}

proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} {
            error "[$inst getName] drives the scan output and is not a tie or a buffer"
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unread $input }
}
