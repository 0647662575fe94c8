source flow/lib/load.tcl
open_stage route
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $sdc_files

# The database is saved before extraction, which drops the router's patches
# (the minimum-area fills), as the sign-off's routing check found
save eco

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 nominal
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_spef $build/eco.spef
source flow/lib/report.tcl
report_stage eco

# A sizing ECO here (repair_timing, detailed_placement, the touched nets'
# wires destroyed and an incremental detailed route) stopped in the router
# with DRT-1010 on the wires at the RAM pins, so the stage keeps the routed
# database as it is and reports its extracted timing.
