source flow/lib/load.tcl
open_stage route
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $sdc_files

# EXTRACTED TIMING
# Changes on the routed database go here, each followed by an incremental
# route, and the stage is judged on extracted parasitics at both corners.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
source flow/lib/report.tcl
report_stage eco

save eco
