source flow/lib/load.tcl
open_stage eco
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $sdc_files

# FILL
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

# VIEWS
write_def $build/final.def
write_verilog $build/final.v
save final

# REPORTS
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
source flow/lib/report.tcl
report_stage final
