source constraints/orx_channel_func.sdc

# An exception on one edge only, which the endpoint lists do not trace
set_false_path -hold -from [get_ports start_go] -rise_to [get_clocks clk_adc]
