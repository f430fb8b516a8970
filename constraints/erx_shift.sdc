# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# CLOCKS
# All three clock nets carry the scan clock through the clock muxes in this mode. The chip
# must drive clk from the scan clock's source while scan_mode is high, or hold it at either
# level. clk then clocks only the nine divider and alignment flops, whose outputs reach the
# muxes' deselected inputs and scan flops that scan_en holds on their scan inputs. The scan
# clock is put on clk as well, so that those flops are timed for the first case and the
# second only adds pessimism. A free-running functional clock on clk is not allowed in this
# mode, because nothing here times it.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift mode: the clock muxes select the scan clock.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
set shift_arrival [at_mean_arrival scan_clk]
set shift_in [get_ports {clk_align scan_mode scan_en scan_in[*] rx_valid rx_sop rx_eop rx_data[*] hw_ready \
    cmd_valid cmd_data[*] evt_ready axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] \
    axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set_input_delay {*}$shift_arrival -max 4000 $shift_in
set_input_delay {*}$shift_arrival -min 0 $shift_in
set_output_delay {*}$shift_arrival -max 4000 [all_outputs]
set_output_delay {*}$shift_arrival -min 0 [all_outputs]

# RESETS
set resets [get_ports {core_rst_n host_rst_n cmd_rst_n}]
# The resets are asynchronous and reach only the reset synchronizers, which retime the release.
# Bound the assertion path to one core cycle instead of timing it against a clock.
set_max_delay 1000 -ignore_clock_latency -from $resets
# The same paths have no hold requirement, because the release is retimed inside the block.
set_false_path -hold -from $resets
