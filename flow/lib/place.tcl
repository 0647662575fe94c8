source flow/lib/load.tcl
source flow/lib/scan.tcl
open_stage floorplan

# GLOBAL PLACEMENT
set_routing_layers -signal [join $signal_layers -]
global_placement -density $place_density -timing_driven

# SCAN CHAINS
stitch_scan_chains
check_constraints

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports

# The func constraints hold scan_en at 0, so timing takes its net for a
# constant and repair would leave all its thousands of loads on one driver.
# It is freed for the repair and held again when the next stage reads the
# constraints.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15

# LEGALIZATION AND TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_pin_swap
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/lib/report.tcl
report_stage place

save place
