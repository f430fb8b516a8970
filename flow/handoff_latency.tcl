source [file join [file dirname [info script]] read.tcl]
set corner $::env(LIB_CORNER)

read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# REFERENCE ARRIVALS
# Each mode's constraints place the port budgets at the clock arrival of one reference register,
# picked near the mean arrival of its clock. The register and its early and late arrival at this
# corner are written out, so that the hand-off constraints can carry them as plain numbers.
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Each arrival at the reference register counts from the clock's edge at its port, and a divided
# clock's port delays already take its source latency from the divider. That latency, the
# arrival at the clock's own pin, is written too so that it can be taken off.
proc rising_arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

set out [open $::env(HANDOFF_LATENCY) w]
puts $out [join {mode clock corner pin early late source source_early source_late} "\t"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[lindex $words 2] ne "-reference_pin"} {
        error "$mode: $name has no reference register"
    }
    set pin [lindex $words 3]
    set source [lindex [get_property $clock sources] 0]
    if {[get_property $clock is_generated]} {
        set source_arrival [rising_arrival $name $source]
    } else {
        set source_arrival {0.000 0.000}
    }
    puts $out [join [list $mode $name $corner [get_full_name $pin] {*}[rising_arrival $name $pin] \
        [get_full_name $source] {*}$source_arrival] "\t"]
}
close $out
