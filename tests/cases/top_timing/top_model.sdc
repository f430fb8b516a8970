# The block's divided-clock ports are timed against clk in its model. Its clk_div2 and
# clk_div4 rise only on the clk edges on which the hub's own divided clocks rise, because the
# same clk_align pulse aligns both dividers; the alignment simulation of the routed netlist
# shows every divided rise at edge k + 8 after a pulse sampled at edge k, then every second or
# fourth edge.

set div2_in [get_pins {u_erx/hw_ready u_erx/axil_awvalid u_erx/axil_wdata[31]}]
set div2_out [get_pins {u_erx/hw_valid u_erx/hw_addr[6] u_erx/hw_data[0] u_erx/hw_data[511] u_erx/hw_be[63] \
    u_erx/axil_awready u_erx/axil_rdata[0]}]
set div4_in [get_pins {u_erx/cmd_valid u_erx/cmd_data[0] u_erx/evt_ready}]
set div4_out [get_pins {u_erx/cmd_ready u_erx/evt_valid u_erx/evt_data[0]}]

# HOST WRITE AND AXI4-LITE
# A hub clk_div2 launch is captured by the block at the next common clk_div2 edge, two clk
# cycles later, and held against the launching edge.
set_multicycle_path -setup -end 2 -from [get_clocks hub_clk_div2] -to $div2_in
set_multicycle_path -hold -end 1 -from [get_clocks hub_clk_div2] -to $div2_in
# A block clk_div2 launch leaves on a common edge and is captured at the hub's next clk_div2
# edge, two clk cycles later.
set_multicycle_path -setup -start 2 -through $div2_out -to [get_clocks hub_clk_div2]
set_multicycle_path -hold -start 1 -through $div2_out -to [get_clocks hub_clk_div2]

# COMMAND AND EVENT
# The same for clk_div4, four clk cycles apart.
set_multicycle_path -setup -end 4 -from [get_clocks hub_clk_div4] -to $div4_in
set_multicycle_path -hold -end 3 -from [get_clocks hub_clk_div4] -to $div4_in
set_multicycle_path -setup -start 4 -through $div4_out -to [get_clocks hub_clk_div4]
set_multicycle_path -hold -start 3 -through $div4_out -to [get_clocks hub_clk_div4]
