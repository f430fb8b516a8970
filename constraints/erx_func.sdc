# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]

# The divided clocks start at the clock mux outputs, behind the divider flops that the root clocks.
create_generated_clock -name clk_div2 -source [get_ports clk] -master_clock clk -divide_by 2 \
    [get_pins u_clock_reset/u_div2_mux/u_mux/Y]
# Same for the divide-by-4 clock.
create_generated_clock -name clk_div4 -source [get_ports clk] -master_clock clk -divide_by 4 \
    [get_pins u_clock_reset/u_div4_mux/u_mux/Y]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks {clk clk_div2 clk_div4}]

# MODE
# Functional mode: the clock muxes select the root and divided clocks.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set host_arrival [at_mean_arrival clk_div2]
set cmd_arrival [at_mean_arrival clk_div4]

# LINK RECEIVE
set link_in [get_ports {rx_valid rx_sop rx_eop rx_data[*]}]
set link_out [get_ports {rx_credit rx_link_up}]
set_input_delay {*}$core_arrival -max 450 $link_in
set_input_delay {*}$core_arrival -min 0 $link_in
set_output_delay {*}$core_arrival -max 450 $link_out
set_output_delay {*}$core_arrival -min 0 $link_out

# HOST WRITE
set host_in [get_ports hw_ready]
set host_out [get_ports {hw_valid hw_addr[*] hw_data[*] hw_be[*]}]
set_input_delay {*}$host_arrival -max 1000 $host_in
set_input_delay {*}$host_arrival -min 0 $host_in
set_output_delay {*}$host_arrival -max 1000 $host_out
set_output_delay {*}$host_arrival -min 0 $host_out

# COMMAND AND EVENT
set cmd_in [get_ports {cmd_valid cmd_data[*] evt_ready}]
set cmd_out [get_ports {cmd_ready evt_valid evt_data[*]}]
set_input_delay {*}$cmd_arrival -max 1600 $cmd_in
set_input_delay {*}$cmd_arrival -min 0 $cmd_in
set_output_delay {*}$cmd_arrival -max 1600 $cmd_out
set_output_delay {*}$cmd_arrival -min 0 $cmd_out

# AXI4-LITE
set axil_in [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready \
    axil_arvalid axil_araddr[*] axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid \
    axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$host_arrival -max 1100 $axil_in
set_input_delay {*}$host_arrival -min 0 $axil_in
set_output_delay {*}$host_arrival -max 1100 $axil_out
set_output_delay {*}$host_arrival -min 0 $axil_out

# ALIGNMENT AND SCAN PORTS
set other_in [get_ports {clk_align scan_mode scan_en scan_in[*]}]
set other_out [get_ports {scan_out[*]}]
set_input_delay {*}$core_arrival -max 450 $other_in
set_input_delay {*}$core_arrival -min 0 $other_in
set_output_delay {*}$core_arrival -max 450 $other_out
set_output_delay {*}$core_arrival -min 0 $other_out

# RESETS
set resets [get_ports {core_rst_n host_rst_n cmd_rst_n}]
# The resets are asynchronous and reach only the reset synchronizers, which retime the release.
# Bound the assertion path to one core cycle instead of timing it against a clock.
set_max_delay 1000 -ignore_clock_latency -from $resets
# The same paths have no hold requirement, because the release is retimed inside the block.
set_false_path -hold -from $resets
