# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_generated_clock -name clk_div2 -source [get_ports clk] -master_clock clk -divide_by 2 \
    [get_pins u_clock_reset/u_div2_mux/u_mux/Y]
create_generated_clock -name clk_div4 -source [get_ports clk] -master_clock clk -divide_by 4 \
    [get_pins u_clock_reset/u_div4_mux/u_mux/Y]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks {clk clk_div2 clk_div4}]

# MODE
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out]

# RESET
# The reset is asynchronous and has no clock, so it is bounded instead of timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The release is retimed inside the block, so the reset has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
