# The block's own divided clocks, as its constraints define them, at its clock mux outputs.
create_generated_clock -name clk_div2 -source [get_ports clk] -master_clock clk -divide_by 2 \
    [get_pins u_erx/u_clock_reset/u_div2_mux/u_mux/Y]
create_generated_clock -name clk_div4 -source [get_ports clk] -master_clock clk -divide_by 4 \
    [get_pins u_erx/u_clock_reset/u_div4_mux/u_mux/Y]
set_propagated_clock [get_clocks {clk_div2 clk_div4}]
set_clock_uncertainty -setup 30 [get_clocks {clk_div2 clk_div4}]
set_clock_uncertainty -hold 10 [get_clocks {clk_div2 clk_div4}]

# The macros have a typical view only, which the block's constraints derate further.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
