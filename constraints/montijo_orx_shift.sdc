# CLK_SCAN
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.30 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Test mode: every clock mux passes clk_scan and the reset synchronizers are
# bypassed by their raw inputs
set_case_analysis 1 [get_ports test_mode]
# Shift: flops load SCD and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/orx_electrical.sdc
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk_scan]

# TESTER PORTS
set inputs [get_ports {adc*_data[*] adc*_valid rst_n scan_in[*] s_axis_cmd_tdata[*] s_axis_cmd_tvalid s_axis_cmd_tlast m_axis_meas_tready}]
set outputs [all_outputs]
set_input_delay {*}$tester -min 0.0 $inputs
set_input_delay {*}$tester -max 16.0 $inputs
set_output_delay {*}$tester -min 0.0 $outputs
set_output_delay {*}$tester -max 16.0 $outputs
