# Worst setup slack and total negative slack of each clock at the slow corner,
# worst hold slack at the fast corner, then the worst paths
proc report_stage {stage} {
  set file $::build/${stage}_timing.txt
  set report [open $file w]
  puts $report [format "%-12s %9s %9s %9s" clock wns_ns tns_ns hold_ns]
  foreach clock [all_clocks] {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -corner slow -to $clock] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -corner slow -to $clock] {
      set total [expr {$total + [get_property $path slack]}]
    }
    set hold 1e9
    foreach path [find_timing_paths -path_delay min -corner fast -to $clock] {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
    puts $report [format "%-12s %9.3f %9.3f %9.3f" [get_name $clock] $worst $total $hold]
  }
  close $report
  puts [exec cat $file]
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::build/${stage}_paths.txt
  report_design_area
}
