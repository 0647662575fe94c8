source flow/lib/load.tcl
open_stage $::env(STAGE)

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and nothing here is saved
source flow/lib/cut_resistance.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/$::env(STAGE).spef
