# CLK_ADC
create_clock -name clk_adc -period 8.333 [get_ports clk_adc]
set_clock_uncertainty -setup 0.25 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]

# Functional mode: reset synchronizers active, scan muxes on the data input
set_case_analysis 0 [get_ports test_mode]
# Functional mode: clock gates follow their enables, flops load D
set_case_analysis 0 [get_ports scan_en]

source constraints/orx_electrical.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_adc]

# SAMPLE PORT
# The samples are source-synchronous with clk_adc, so the top's window of
# 0.6 to 3.8 ns holds at the partition pin, counted from the clock at the pin.
set samples [get_ports {smp_data[*] smp_valid}]
set_input_delay -clock clk_adc -min 0.6 $samples
set_input_delay -clock clk_adc -max 3.8 $samples

# TOP INTERFACE ON CLK_ADC
# The configuration receiver, the start and stop synchronizers and the dump
# FIFO write side are top registers on the same clk_adcN beside the east edge.
# The top's side is clock to output (0.6 ns), a 150 um route with its
# repeaters (0.9 ns) and the boundary skew (0.25 ns), with OCV about 1.9 ns.
# We give it 3.0 ns each way and leave the partition 5.1 ns of the period.
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_en dump_ready start_go start_stop}]
set_input_delay {*}$outside -max 3.0 [get_ports {cfg_en dump_ready start_go start_stop}]

# The access itself (write flag, address, data) is held by the handshake's
# clk_core half from the request until the acknowledge, and cfg_en comes two
# synchronizer stages after the request. The top bounds that crossing at
# 7.0 ns through this partition's timing view, so the budget here only keeps
# the register read path short: 2.0 ns.
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 2.0 [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*] dump_valid dump_data[*] dump_last stat_running stat_int_toggle}]
set_output_delay {*}$outside -max 3.0 [get_ports {cfg_ack cfg_rdata[*] dump_valid dump_data[*] dump_last stat_running stat_int_toggle}]

# ASYNCHRONOUS RESETS
# rst_n and chan_rst_n (any edge) to the reset synchronizers on clk_adc: both
# are asynchronous, so the raw reset gets a bound and no hold check. Release is
# timed after the synchronizers with no exception.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n chan_rst_n}]
set_false_path -hold -from [get_ports {rst_n chan_rst_n}]

# SCAN PORTS
# The tester holds scan_in outside shift, but the timer counts a register
# input with only an unclocked bound as unconstrained, so the scan ports get
# the same budget as the other east-edge ports.
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
