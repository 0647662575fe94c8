source flow/lib/load.tcl
open_stage grt
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $sdc_files

# DETAILED ROUTING
# The routing layers and the global route guides come with the database
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_antennas

save route
