source [file join [file dirname [info script]] timing_session.tcl]
set result_file [open $::env(CHECK_OUT) w]
load_design
result corner $::env(CHECK_CORNER)
if {!$tree_built} {
    error "the layout has no clock trees"
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc earliest {pin} {
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    return [list $rise $fall]
}

proc clock_pin_of {pin} {
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
        if {[llength $clock_pin]} { return $clock_pin }
    }
    return ""
}

proc late_clock {pin} {
    if {$pin eq ""} { return "" }
    return [get_property $pin arrival_max_rise]
}

proc early_clock {pin} {
    if {$pin eq ""} { return "" }
    return [get_property $pin arrival_min_rise]
}

# DELAY CELL GROUPS
# Each group is a tree of delay cells below one driver. Its delay on a load is the early
# arrival at the load less that at the group's first input, for the same edge, since the cells
# do not invert. The worst hold path through the load gives the launch and capture clocks.
set groups [open $::env(HOLD_GROUPS)]
while {[gets $groups line] >= 0} {
    set fields [split $line "\t"]
    set id [lindex $fields 0]
    set first [get_pins [lindex $fields 1]]
    lassign [earliest $first] first_rise first_fall
    set group_loads {}
    foreach load [lrange $fields 2 end] {
        if {[string match net:* $load]} {
            set driver [get_pins [string range $load 4 end]]
            foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
                lappend group_loads [get_full_name $pin]
            }
        } else {
            lappend group_loads $load
        }
    }
    foreach load $group_loads {
        # In shift mode only scan links and port paths are timed here, since a path search
        # that finds no enabled path takes seconds in that mode.
        if {$::env(HOLD_SCAN_ONLY) && ![string match */SI $load] && ![string match port:* $load]} continue
        if {[string match port:* $load]} {
            # The port itself has no arrival: the delay cell that drives it stands for it.
            set pin [get_pins [string range $load 5 end]]
        } else {
            set pin [get_pins $load]
        }
        lassign [earliest $pin] load_rise load_fall
        if {![finite $load_rise] || ![finite $load_fall] || ![finite $first_rise] || ![finite $first_fall]} {
            result group $id $load untimed none
            continue
        }
        set delay [expr {min($load_rise - $first_rise, $load_fall - $first_fall)}]
        # A path search to one endpoint is far quicker than one through a pin.
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(SDF|DFF|fake)} $master]} {
            set path_ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
        } else {
            set path_ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $path_ends]} {
            result group $id $load $delay none
            continue
        }
        set path_end [lindex $path_ends 0]
        set slack [sta::time_sta_ui [$path_end slack]]
        set end [$path_end pin]
        set start [[[$path_end path] start_path] pin]
        set launch [early_clock [expr {[get_property $start is_register_clock] ? $start : ""}]]
        set capture [late_clock [clock_pin_of $end]]
        result group $id $load $delay $slack [get_full_name $start] [get_full_name $end] $launch $capture
    }
}
close $groups

# SCAN FLOPS
# Clock arrival of every scan flop at its clock pin, early and late, and the hold slack at its
# scan input, for the chain order.
foreach cell [get_cells * -filter "ref_name =~ SDF*"] {
    set pin [get_pins [get_full_name $cell]/SI]
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    result flop [get_full_name $cell] [early_clock $clock_pin] [late_clock $clock_pin] [get_property $pin slack_min]
}
result done
close $result_file
