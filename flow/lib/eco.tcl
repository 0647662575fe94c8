source flow/lib/load.tcl
open_stage route
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $sdc_files

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 nominal
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef
source flow/lib/report.tcl
report_stage eco_before

# SIZING ECO
# Gates are resized and hold buffers added at both corners, then every net
# on a cell that changed or moved loses its wires and is routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_timing -setup -sequence "sizeup,swap" -skip_pin_swap
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: $touched nets to route again"
global_route -end_incremental

# INCREMENTAL DETAILED ROUTE
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_spef $build/eco.spef
report_stage eco

save eco
