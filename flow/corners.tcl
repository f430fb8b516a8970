# The slow corner takes the libraries that read.tcl names, the fast corner the same cells
# at FF. The macros have a single view, which both corners take.
set slow_libraries {}
set fast_libraries {}
define_corners slow fast
rename ::read_liberty ::flow_read_liberty
proc ::read_liberty {args} {
    lappend ::slow_libraries [lindex $args end]
    ::flow_read_liberty -corner slow {*}$args
}
source [file join [file dirname [info script]] read.tcl]
rename ::read_liberty ""
rename ::flow_read_liberty ::read_liberty

set fast $::env(FAST_LIB_CORNER)
foreach vt $::env(ASAP7_USE_VT) {
    lappend fast_libraries \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${fast}_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${fast}_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${fast}_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${fast}_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${fast}_nldm_220123.lib
}
foreach macro $::env(MACRO_NAMES) {
    lappend fast_libraries $platform/lib/NLDM/$macro.lib
}
foreach library $fast_libraries {
    read_liberty -corner fast $library
}

# Functional mode in the scenes slow and fast, shift mode in shift_slow and shift_fast, both
# read after the tree so that the port budgets follow it. The flow's own commands then work
# in functional mode, while repairs see every scene.
proc read_modes {} {
    set ::clock_tree_built 1
    set_mode func
    read_constraints
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    set_propagated_clock [all_clocks]
    set_mode shift
    if {![info exists ::shift_scenes]} {
        define_scene shift_slow -mode shift -liberty $::slow_libraries
        define_scene shift_fast -mode shift -liberty $::fast_libraries
        set ::shift_scenes {shift_slow shift_fast}
    }
    read_sdc $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    set_mode func
}

# The scan enable is held constant in both modes, so the timer gives its buffer tree no
# slews and design repair would pass it by. It is freed, untimed, for that repair alone.
proc repair_design_and_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# Register clock arrivals by clock, late at the slow corner in functional mode. Macros and
# the dividers ahead of the trees are listed apart.
proc report_clock_arrivals {file} {
    set out [open $file w]
    puts $out [format "%-9s %7s %8s %8s %8s %8s" clock pins min mean max skew]
    foreach clock {clk clk_div2 clk_div4} {
        set times {}
        set others {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
            if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> time]} {
                error "no arrival of $clock at [get_full_name $pin]"
            }
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match fake* $master]} {
                lappend others [format "  macro %s %.1f" [get_full_name $pin] $time]
            } elseif {[get_full_name [get_nets -of_objects $pin]] eq "clkbuf_divider_net"} {
                lappend others [format "  divider %s %.1f" [get_full_name $pin] $time]
            } else {
                lappend times $time
            }
        }
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "%-9s %7d %8.1f %8.1f %8.1f %8.1f" $clock [llength $times] [lindex $times 0] $mean \
            [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
        foreach line $others { puts $out $line }
    }
    close $out
}

# Clock tree and timing figures of one stage, into the reports folder.
proc report_stage {stage} {
    set reports $::env(REPORTS_DIR)
    foreach corner {slow fast} {
        report_clock_latency -scenes $corner -digits 1 > $reports/${stage}_latency_$corner.rpt
    }
    report_clock_arrivals $reports/${stage}_arrivals.rpt
    report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout} -digits 1 \
        > $reports/${stage}_paths.rpt
    report_checks -scenes slow -path_delay max -group_path_count 100000 -slack_max 0 -format end -digits 1 \
        > $reports/${stage}_endpoints.rpt
    report_checks -scenes slow -path_delay max -group_path_count 1 -format end -digits 1 \
        > $reports/${stage}_groups.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {fanout} -digits 1 \
        > $reports/${stage}_hold_paths.rpt
    report_checks -path_delay min -group_path_count 100000 -slack_max 0 -format end -digits 1 \
        > $reports/${stage}_hold_endpoints.rpt
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        report_checks -scenes $scene -path_delay min -group_path_count 1 -format end -digits 1 \
            > $reports/${stage}_hold_groups_$scene.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    report_worst_slack -max -digits 1 > $reports/${stage}_summary.rpt
    report_worst_slack -min -digits 1 >> $reports/${stage}_summary.rpt
    report_tns -digits 1 >> $reports/${stage}_summary.rpt
    report_tns -min -digits 1 >> $reports/${stage}_summary.rpt
    report_design_area >> $reports/${stage}_summary.rpt
}
