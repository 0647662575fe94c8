# CLK_SCAN
create_clock -name clk_scan -period 40.0 [get_ports clk_adc]
set_clock_uncertainty -setup 0.30 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# Test mode: every register on clk_scan, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Shift: flops load SCD and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/orx_electrical.sdc
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk_scan]

# TESTER PORTS
# 40% of the scan period each way, as at the top, because every partition
# port reaches a top port or a top register on clk_scan through buffers only
set inputs [get_ports {smp_data[*] smp_valid rst_n chan_rst_n scan_in[*] cfg_en cfg_we cfg_addr[*] cfg_wdata[*] dump_ready start_go start_stop}]
set outputs [all_outputs]
set_input_delay {*}$tester -min 0.0 $inputs
set_input_delay {*}$tester -max 16.0 $inputs
set_output_delay {*}$tester -min 0.0 $outputs
set_output_delay {*}$tester -max 16.0 $outputs
