source [file join [file dirname [info script]] timing_session.tcl]
set result_file [open $::env(CHECK_OUT) w]
load_design
result corner $::env(CHECK_CORNER)

if {!$tree_built} {
    result tree none
    close $result_file
    exit
}

# SINK ARRIVALS
# Late arrivals of the rising edge with the SDC's derates, counted from the clk port, so that
# the divided clocks include the divider.
set functional_clocks {clk clk_div2 clk_div4}
set arrival [dict create]
set data_pins [dict create]
foreach clock $functional_clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
        dict set data_pins [get_full_name $pin] 1
    }
    set sinks [clock_sinks $clock]
    if {![llength $sinks]} {
        error "clock $clock reaches no register"
    }
    set total 0.0
    set earliest ""
    set latest ""
    foreach pin $sinks {
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || abs($time) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        dict set arrival [get_full_name [get_cells -of_objects $pin]] $clock $time
        set total [expr {$total + $time}]
        if {$earliest eq "" || $time < [lindex $earliest 0]} {
            set earliest [list $time [get_full_name $pin]]
        }
        if {$latest eq "" || $time > [lindex $latest 0]} {
            set latest [list $time [get_full_name $pin]]
        }
    }
    set mean($clock) [expr {$total / [llength $sinks]}]
    result sinks $clock [llength $sinks] {*}$earliest {*}$latest $mean($clock)
}

# CROSSING PAIRS
# Every register pair that a path joins across two of the clocks. The skew of a pair is the
# capture arrival less the launch arrival. The divided-clock register of each pair is also
# compared with the mean of the core tree.
foreach launch $functional_clocks {
    set ends_by_capture [dict create]
    set fanout [get_fanout -from [all_registers -clock [get_clocks $launch] -output_pins] -endpoints_only -flat]
    foreach pin $fanout {
        if {![dict exists $data_pins [get_full_name $pin]]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $arrival $cell]} continue
        foreach capture [dict keys [dict get $arrival $cell]] {
            if {$capture ne $launch} {
                dict lappend ends_by_capture $capture $cell $pin
            }
        }
    }

    foreach capture $functional_clocks {
        if {$capture eq $launch} continue
        set pairs 0
        set worst ""
        set farthest ""
        set pins_by_cell [dict create]
        if {[dict exists $ends_by_capture $capture]} {
            foreach {cell pin} [dict get $ends_by_capture $capture] {
                dict lappend pins_by_cell $cell $pin
            }
        }
        dict for {end pins} $pins_by_cell {
            set end_time [dict get $arrival $end $capture]
            foreach start_cell [get_fanin -to $pins -startpoints_only -only_cells -flat] {
                set start [get_full_name $start_cell]
                if {![dict exists $arrival $start $launch]} continue
                set start_time [dict get $arrival $start $launch]
                incr pairs
                set skew [expr {$end_time - $start_time}]
                if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
                    set worst [list $skew $start $end]
                }
                foreach {clock time cell} [list $launch $start_time $start $capture $end_time $end] {
                    if {$clock eq "clk"} continue
                    set offset [expr {$time - $mean(clk)}]
                    if {$farthest eq "" || abs($offset) > abs([lindex $farthest 0])} {
                        set farthest [list $offset $cell]
                    }
                }
            }
        }
        if {$pairs} {
            result pairs $launch $capture $pairs {*}$worst {*}$farthest
        } else {
            result pairs $launch $capture 0
        }
    }
}
result done
close $result_file
