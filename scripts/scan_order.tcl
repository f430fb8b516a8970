source [file join [file dirname [info script]] timing_session.tcl]
set result_file [open $::env(CHECK_OUT) w]
load_design
result corner $::env(CHECK_CORNER)
if {!$tree_built} {
    error "the layout has no clock trees"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "clock tree cell [$inst getName] ($master) has no clock input"
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "clock tree cell [$inst getName] has no output"
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

# CLOCK TREE NODES
# Every cell between a scan flop and its clock mux, with the early and late arrival of the
# rising edge at its output, from which the common path of two flops follows.
set nodes [dict create]
proc add_node {inst} {
    set name [$inst getName]
    if {[dict exists $::nodes $name]} return
    if {[string match *_mux/u_mux [plain $name]]} {
        set pin [get_pins -quiet "$name/Y"]
        dict set ::nodes $name 1
        result node [plain $name] [[$inst getMaster] getName] - \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
        return
    }
    set pin [get_pins -quiet "$name/[[[clock_output $inst] getMTerm] getName]"]
    set net [[clock_input $inst] getNet]
    set parent [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    set parent_name [expr {$parent eq "NULL" ? "-" : [plain [$parent getName]]}]
    dict set ::nodes $name 1
    result node [plain $name] [[$inst getMaster] getName] $parent_name \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    if {$parent ne "NULL" && ![string match *_mux/u_mux [plain $name]]} {
        add_node $parent
    }
}

# SCAN FLOPS
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clock [get_pins "$name/CLK"]
    set leaf [driver_of [[$inst findITerm CLK] getNet]]
    if {$leaf eq "NULL"} { error "scan flop $name has an undriven clock" }
    add_node $leaf
    lassign [$inst getLocation] x y
    result flop [plain $name] [plain [$leaf getName]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [get_property $clock arrival_min_rise] [get_property $clock arrival_max_rise] \
        [get_property [get_pins "$name/SI"] slack_min]
}
result done
close $result_file
