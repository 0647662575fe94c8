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

# PARASITICS AND REPORTS
# The kit's extraction rules hold one process corner. Each timing corner
# reads it with the capacitance scaled as sign-off scales it: read nominal at
# both corners, signoff-8's final report gave -0.022 ns on clk_core where
# sign-off read -0.235 ns on the same database. The scaled copies
# (final_slow.spef, final_fast.spef) are also the flat timing's default.
source flow/lib/cut_resistance.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/final.spef
read_corner_spefs $build/final.spef $build/final
source flow/lib/report.tcl
report_stage final
