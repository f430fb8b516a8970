# Times in ps, as in the ASAP7 Liberty.

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_generated_clock -name hub_clk_div2 -source [get_ports clk] -master_clock clk -divide_by 2 \
    [get_pins u_hub_div2_buf/Y]
create_generated_clock -name hub_clk_div4 -source [get_ports clk] -master_clock clk -divide_by 4 \
    [get_pins u_hub_div4_buf/Y]
set_propagated_clock [all_clocks]

# One uncertainty for every clock, so that the model and the flat block, which capture on
# different clocks, are judged alike.
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# INPUTS
set_input_delay -clock clk 0 [get_ports hub_in]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
