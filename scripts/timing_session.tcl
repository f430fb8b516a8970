# Clock mux pins at which the three functional clocks start.
set clock_roots {
    clk      u_clock_reset/u_core_mux/u_mux/Y
    clk_div2 u_clock_reset/u_div2_mux/u_mux/Y
    clk_div4 u_clock_reset/u_div4_mux/u_mux/Y
}

# A root net with more loads than this has no tree built on it yet.
set tree_root_loads 64

proc result {args} {
    puts $::result_file [join $args "\t"]
}

proc load_design {} {
    set platform $::env(PLATFORM_DIR)
    set corner $::env(CHECK_CORNER)
    set_thread_count $::env(CHECK_THREADS)

    # LIBRARIES
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(ASAP7_USE_VT) {
        read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    foreach macro $::env(MACRO_NAMES) {
        read_lef $platform/lef/$macro.lef
    }
    foreach vt $::env(ASAP7_USE_VT) {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The macros have a typical view only, which the SDC derates.
    foreach macro $::env(MACRO_NAMES) {
        read_liberty $platform/lib/NLDM/$macro.lib
    }

    # DESIGN
    if {[info exists ::env(CHECK_DEF)]} {
        read_def $::env(CHECK_DEF)
    } else {
        read_verilog $::env(CHECK_NETLIST)
        link_design erx
    }

    # CONSTRAINTS
    # With a tree built, the port budgets count from the mean arrival at the registers.
    set ::tree_built [clock_trees_built]
    if {$::tree_built} {
        set ::clock_tree_built 1
    }
    foreach sdc $::env(CHECK_SDC) {
        read_sdc $sdc
    }

    # PARASITICS
    if {[info exists ::env(CHECK_SPEF)]} {
        read_spef $::env(CHECK_SPEF)
        set source "extracted, $::env(CHECK_SPEF)"
    } elseif {[info exists ::env(CHECK_DEF)]} {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set source "estimated from placement"
    } else {
        set source "none, netlist without placement"
    }
    result parasitics $source
    if {$::tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Loads on each clock root net, and whether every root has a tree behind it. Without a tree the
# clocks stay ideal.
proc clock_trees_built {} {
    set built 1
    dict for {clock root} $::clock_roots {
        set pin [get_pins -quiet $root]
        if {$pin eq ""} {
            error "no clock root pin $root"
        }
        set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
        result root $clock $root $loads
        if {$loads > $::tree_root_loads} {
            set built 0
        }
    }
    return $built
}

# Register and macro clock pins behind a clock's root mux, with the clock's own pin on a macro
# that has two. The dividers and the alignment flops ahead of the core mux are left out.
proc clock_sinks {clock} {
    set behind_root [dict create]
    foreach pin [get_fanout -from [get_pins [dict get $::clock_roots $clock]] -flat] {
        dict set behind_root [get_full_name $pin] 1
    }
    set sinks {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {![dict exists $behind_root [get_full_name $pin]]} continue
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq $clock} {
                lappend sinks $pin
                break
            }
        }
    }
    return $sinks
}
