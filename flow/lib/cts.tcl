source flow/lib/load.tcl
open_stage place

# CLOCK TREE
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_constraints $sdc_files
check_constraints

# TIMING REPAIR AT BOTH CORNERS
estimate_parasitics -placement
limit_repair_transition
repair_design -slew_margin 15 -cap_margin 15 -max_wire_length $max_wire_um
# No rebuffering: on the partition it strung 45 one-input buffers in series
# on the loop filter's increment path (-0.904 ns after the tree).
# Placement parasitics read optimistic against the routed block, and the repair
# at global route runs out of moves, so this repair aims 0.3 ns past zero: the
# partition's third sign-off run missed by 0.011 ns on a port path to a clock
# gate that the flow had left short at global route.
repair_timing -setup -setup_margin 0.3 -sequence "unbuffer,sizeup,swap" -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/lib/report.tcl
report_stage cts
report_clock_skew

save cts
