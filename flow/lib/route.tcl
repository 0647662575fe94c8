source flow/lib/load.tcl
open_stage grt
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $sdc_files

# DETAILED ROUTING
# The routing layers and the global route guides come with the database
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Detailed routing moves wires after the antenna repair at global route, and
# the partition's second routing was left with one net over the ratio. Diodes
# are added on the routed database and the router runs again, twice at most.
set round 0
while {[check_antennas] && $round < 2} {
  repair_antennas -ratio_margin 20
  detailed_route -output_drc $build/route_drc.rpt -verbose 1
  incr round
}

save route
