set here [file dirname [info script]]
set views $::env(HANDOFF_DIR)
set corner $::env(LIB_CORNER)
set case $::env(TOP_CASE)

# LIBRARIES
source flow/read.tcl
if {$case eq "model"} {
    read_lef $views/erx.lef
    read_liberty $views/erx_$corner.lib
} else {
    read_verilog $views/erx.v
}

# DESIGN
read_verilog $here/chip_top.v
if {$case eq "flat"} {
    link_design -hier chip_top
} else {
    link_design chip_top
}
if {$case eq "flat"} {
    read_spef -path u_erx $views/erx_$corner.spef
}

# CONSTRAINTS
read_sdc $here/top_clocks.sdc
read_sdc $here/top_$case.sdc

# PORT SLACKS
# Setup is judged at SS and hold at FF, through the top net on each port of the block.
set ports {
    clk_align rx_valid rx_data[0] rx_data[255] rx_credit rx_link_up
    hw_ready hw_valid hw_addr[6] hw_data[0] hw_data[511] hw_be[63]
    axil_awvalid axil_wdata[31] axil_awready axil_rdata[0]
    cmd_valid cmd_data[0] evt_ready cmd_ready evt_valid evt_data[0]
}
set check [expr {$corner eq "FF" ? "min" : "max"}]
set out [open $::env(TOP_OUT) w]
puts $out "port\t$check"
foreach port $ports {
    set ends [find_timing_paths -through [get_nets $port] -path_delay $check -group_path_count 1]
    if {![llength $ends]} {
        error "no timed path through $port"
    }
    puts $out [format "%s\t%.2f" $port [get_property [lindex $ends 0] slack]]
}
close $out
# EDGES OF THE EXCEPTIONS
report_checks -through [get_nets hw_valid] -path_delay $check -format full_clock_expanded -digits 1
report_checks -through [get_nets hw_ready] -path_delay $check -format full_clock_expanded -digits 1
