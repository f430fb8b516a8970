set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# Ports of each pattern in turn, each bus from bit 0 up.
proc ports_in_order {patterns} {
    set names [lmap term [[ord::get_db_block] getBTerms] { $term getName }]
    set ordered {}
    foreach pattern $patterns {
        set matched {}
        foreach name $names {
            if {$name eq $pattern || [string match "$pattern\\\[*\\\]" $name]} {
                regexp {\[(\d+)\]$} $name -> bit
                if {![info exists bit]} { set bit 0 }
                lappend matched [list $bit $name]
                unset bit
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        foreach pair [lsort -integer -index 0 $matched] { lappend ordered [lindex $pair 1] }
    }
    return $ordered
}

# Track of the layer nearest to x, in the die's coordinates.
proc track_x {layer x} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set origin [expr {[lindex [$grid getGridPatternX 0] 0] / double($::dbu)}]
    set step [expr {[lindex [$grid getGridPatternX 0] 2] / double($::dbu)}]
    return [expr {$origin + round(($x - $origin) / $step) * $step}]
}

# Pins from x on, one every pitch, taking the layers in turn.
proc place_row {ports x pitch y layers} {
    set index 0
    foreach name $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location [list [track_x $layer $x] $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
        incr index
    }
}

# SOUTH EDGE
# The hub's order, west to east: host write, link receive, command and event.
set south [ports_in_order {
    hw_valid hw_ready hw_addr hw_data hw_be
    rx_valid rx_sop rx_eop rx_data rx_credit rx_link_up
    cmd_valid cmd_ready cmd_data evt_valid evt_ready evt_data
}]
set pitch $::env(IO_PIN_PITCH)
set span [expr {([llength $south] - 1) * $pitch}]
if {$span > $core_width} {
    error "[llength $south] south pins need [format %.1f $span] um, more than the core width"
}
place_row $south [expr {$core_x + ($core_width - $span) / 2.0}] $pitch 0.0 $::env(IO_PLACER_V)

# NORTH EDGE
# Scan at the west, the clock, alignment and resets at the clock root's channel, AXI4-Lite
# east of it. Only M5 and M7 pass over the token banks.
set north_layers {M5 M7}
set north_pitch 0.4
set scan [ports_in_order {scan_clk scan_mode scan_en scan_in scan_out}]
place_row $scan [expr {$core_x + 4.0}] $north_pitch $die_top $north_layers
set root [ports_in_order {clk_align core_rst_n clk host_rst_n cmd_rst_n}]
place_row $root [expr {$clock_gap_x - 2 * $north_pitch}] $north_pitch $die_top $north_layers
set axil [ports_in_order {
    axil_awvalid axil_awready axil_awaddr axil_wvalid axil_wready axil_wdata axil_wstrb
    axil_bvalid axil_bready axil_bresp axil_arvalid axil_arready axil_araddr
    axil_rvalid axil_rready axil_rdata axil_rresp
}]
place_row $axil [expr {$clock_gap_x + 10.0}] $north_pitch $die_top $north_layers

# Every port has a pin.
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE" || [$term getFirstPinPlacementStatus] eq ""} {
        error "port [$term getName] has no pin"
    }
}
puts "placed [llength $south] pins on the south edge and [expr {[llength $scan] + [llength $root] + [llength $axil]}] on the north edge"
