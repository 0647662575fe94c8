# CLK_ADC0 TO CLK_ADC3
foreach channel {0 1 2 3} {
  create_clock -name clk_adc$channel -period 8.333 [get_ports clk_adc$channel]
}
set_clock_uncertainty -setup 0.25 [get_clocks clk_adc*]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc*]

# CLK_CORE
create_clock -name clk_core -period 10.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Functional mode: the clock muxes pass the functional clocks and the reset
# synchronizers are active
set_case_analysis 0 [get_ports test_mode]
# Functional mode: clock gates follow their enables, flops load D
set_case_analysis 0 [get_ports scan_en]

source constraints/orx_electrical.sdc
source /opt/signoff/sdc.tcl

# SAMPLE PORTS
# Each sample port is source-synchronous with its own clk_adcN, so its
# window counts from that clock at the pin.
foreach channel {0 1 2 3} {
  set samples [get_ports "adc${channel}_data[*] adc${channel}_valid"]
  set_input_delay -clock clk_adc$channel -min 0.6 $samples
  set_input_delay -clock clk_adc$channel -max 3.8 $samples
}

# CORE PORTS
set core [at_mean_arrival clk_core]
set core_outputs [get_ports {chan_idle[*] m_axis_meas_tdata[*] m_axis_meas_tvalid m_axis_meas_tlast}]
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$core -max 4.5 $core_outputs
set_input_delay {*}$core -min 0.0 [get_ports m_axis_meas_tready]
set_input_delay {*}$core -max 4.5 [get_ports m_axis_meas_tready]
set command_inputs [get_ports {s_axis_cmd_tdata[*] s_axis_cmd_tvalid s_axis_cmd_tlast}]
set_input_delay {*}$core -min 0.0 $command_inputs
set_input_delay {*}$core -max 4.0 $command_inputs
set_output_delay {*}$core -min 0.0 [get_ports s_axis_cmd_tready]
set_output_delay {*}$core -max 4.0 [get_ports s_axis_cmd_tready]

# SCAN PORTS
# The tester uses them in shift only. In func each one gets a 1.0 ns budget
# on the clock of its chain, because a register input with an unclocked bound
# alone counts as unconstrained.
foreach channel {0 1 2 3} {
  set launch [at_mean_arrival clk_adc$channel]
  set first [expr {4 * $channel}]
  set chain_ports {}
  foreach index [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}] [expr {16 + $channel}]] {
    lappend chain_ports "scan_in\[$index\]"
  }
  set_input_delay {*}$launch -min 0.0 [get_ports $chain_ports]
  set_input_delay {*}$launch -max 1.0 [get_ports $chain_ports]
  set_output_delay {*}$launch -min 0.0 [get_ports [string map {scan_in scan_out} $chain_ports]]
  set_output_delay {*}$launch -max 1.0 [get_ports [string map {scan_in scan_out} $chain_ports]]
}
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[20]}]
set_input_delay {*}$core -max 1.0 [get_ports {scan_in[20]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[20]}]
set_output_delay {*}$core -max 1.0 [get_ports {scan_out[20]}]

# ASYNCHRONOUS RESET
# rst_n (any edge) to the reset synchronizers of clk_core, the four clk_adcN
# slices and the partitions: asynchronous, so it gets a bound and no hold
# check. Release is timed after each synchronizer with no exception.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
foreach channel {0 1 2 3} {
  # clk_adcN rising to clk_core rising: dump FIFO write pointer (Gray),
  # time-tag toggle, stat_running and the configuration acknowledge, each into
  # a synchronizer or held until one has passed. A bound of 7.0 ns with 0.6 ns
  # of launch skew keeps two Gray bits within one 8.333 ns launch period.
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_adc$channel] -to [get_clocks clk_core]
  # clk_adcN rising to clk_core rising: no hold check across asynchronous clocks
  set_false_path -hold -from [get_clocks clk_adc$channel] -to [get_clocks clk_core]
  # clk_core rising to clk_adcN rising: FIFO read pointer (Gray), configuration
  # request with its held address and data, start and stop toggles and
  # chan_rst_n, each into a synchronizer or held until one has passed. The
  # same 7.0 ns bound applies.
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc$channel]
  # clk_core rising to clk_adcN rising: no hold check across asynchronous clocks
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc$channel]
}
