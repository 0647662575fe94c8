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
repair_design -slew_margin 15 -cap_margin 15 -max_wire_length $max_wire_um
# No rebuffering: on the partition it strung 45 one-input buffers in series
# on the loop filter's increment path (-0.904 ns after the tree).
repair_timing -setup -sequence "unbuffer,sizeup,swap" -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/lib/report.tcl
report_stage cts
report_clock_skew

save cts
