set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}

set corner $::env(LIB_CORNER)
foreach vt $::env(ASAP7_USE_VT) {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# CONSTRAINT QUERIES
# A pattern in the constraints that matches nothing stops the flow, where the timer would
# only warn. Queries by object or with -quiet may come back empty.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [::flow_QUERY {*}$options -quiet $pattern]]} {
                    error "QUERY $pattern matches nothing"
                }
            }
        }
        return [::flow_QUERY {*}$args]
    }]
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    # M8 and M9 carry only the supply, and the platform gives them no resistance.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Endpoints that no constraint times stop the flow.
proc check_constraints {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    }
    puts $text
    if {[string trim $text] ne ""} {
        error "the constraints leave endpoints, registers or generated clocks untimed"
    }
}

# Every cell and macro has both supply pins on the grid's nets.
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
