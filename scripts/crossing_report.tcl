source [file join [file dirname [info script]] timing_session.tcl]
set result_file [open $::env(CHECK_OUT) w]
load_design
result corner $::env(CHECK_CORNER)

result clocks [expr {$tree_built ? "propagated" : "ideal"}]

# EXCEPTIONS AS THE TIMER HOLDS THEM
set kept {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing
    set_input_delay set_output_delay set_timing_derate set_case_analysis}
set written [file rootname $::env(CHECK_OUT)].sdc
write_sdc -no_timestamp $written
set sdc [open $written]
set command ""
while {[gets $sdc line] >= 0} {
    if {[string index $line end] eq "\\"} {
        append command [string range $line 0 end-1]
        continue
    }
    append command $line
    if {[lindex [split $command] 0] in $kept} {
        result sdc $command
    }
    set command ""
}
close $sdc

# DATA PINS OF REGISTERS AND MACROS
# A data pin that no functional clock captures is listed under none, so that a path into a
# register without a clock counts as untimed.
set functional_clocks {clk clk_div2 clk_div4}
set capture_clocks [dict create]
foreach clock $functional_clocks {
    set pins [all_registers -clock [get_clocks $clock] -data_pins]
    set macro_pins 0
    foreach pin $pins {
        dict lappend capture_clocks [get_full_name $pin] $clock
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACRO_NAMES)} {
            incr macro_pins
        }
    }
    result capture_pins $clock [llength $pins] $macro_pins
}
set unclocked 0
foreach pin [all_registers -data_pins] {
    if {![dict exists $capture_clocks [get_full_name $pin]]} {
        dict set capture_clocks [get_full_name $pin] none
        incr unclocked
    }
}
result capture_pins none $unclocked 0

# TIMED AND STRUCTURAL ENDPOINTS
# Every register or macro input that a register of the launch clock reaches through enabled
# arcs must be timed from that clock. The timer's own paths give the timed endpoints, one
# path to each, with the capture clock, the slack and the worst path's start and end. Paths
# from and to ports belong to the port budgets, so this session alone cuts them, after the
# constraints above were taken, to leave the worst path of each endpoint to a register.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

set delay $::env(CHECK_DELAY)
foreach launch $functional_clocks {
    set timed [dict create]
    set count [dict create]
    set worst [dict create]
    foreach path_end [find_timing_paths -from [get_clocks $launch] -path_delay $delay \
                          -group_path_count 100000000 -endpoint_path_count 1] {
        set capture [get_name [$path_end target_clk]]
        if {$capture ni $functional_clocks} continue
        set pin [get_full_name [$path_end pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        dict set timed $pin 1
        dict incr count $capture
        if {![dict exists $worst $capture] || $slack < [lindex [dict get $worst $capture] 0]} {
            set start [get_full_name [[[$path_end path] start_path] pin]]
            dict set worst $capture [list $slack $start $pin]
        }
    }
    foreach capture $functional_clocks {
        if {[dict exists $count $capture]} {
            result timed $launch $capture [dict get $count $capture] {*}[dict get $worst $capture]
        } else {
            result timed $launch $capture 0
        }
    }

    set untimed [dict create]
    set fanout [get_fanout -from [all_registers -clock [get_clocks $launch] -output_pins] -endpoints_only -flat \
                    -trace_arcs enabled]
    result reached $launch [llength $fanout]
    foreach pin $fanout {
        set name [get_full_name $pin]
        if {![dict exists $capture_clocks $name] || [dict exists $timed $name]} continue
        dict lappend untimed [join [dict get $capture_clocks $name] ","] $name
    }
    dict for {clocks pins} $untimed {
        result untimed $launch $clocks [llength $pins] [lindex $pins 0]
    }
}
result done
close $result_file
