create_clock -name clk -period 1000 [get_ports clk]
create_generated_clock -name clk_div2 -source [get_ports clk] -master_clock clk -divide_by 2 \
    [get_pins u_clock_reset/u_div2_mux/u_mux/Y]
create_generated_clock -name clk_div4 -source [get_ports clk] -master_clock clk -divide_by 4 \
    [get_pins u_clock_reset/u_div4_mux/u_mux/Y]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks {clk clk_div2 clk_div4}]
set_case_analysis 0 [get_ports scan_mode]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out]
