source flow/lib/load.tcl
open_stage cts
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $sdc_files

# GLOBAL ROUTING
# Metal2 is kept light because the RAM pins and most cell pins land on it
set_routing_layers -signal [join $signal_layers -] -clock Metal3-[lindex $signal_layers 1]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-[lindex $signal_layers 1] 0.15
global_route -congestion_iterations 50 -verbose

estimate_parasitics -global_routing
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas
check_antennas

save grt
