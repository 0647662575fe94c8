source flow/lib/load.tcl
read_db $build/$::env(STAGE).odb
set_layer_parasitics
estimate_parasitics -placement

foreach mode {func shift} {
  set sdc constraints/${level}_$mode.sdc
  if {![regexp {set_max_delay} [read [open $sdc]]]} {
    file delete runs/${level}_${mode}_exceptions.txt
    continue
  }
  read_constraints [list $sdc]
  # Every bounded exception (set_max_delay with set_false_path -hold) lands
  # in the path delay group
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -path_group {{path delay}}] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [get_property $path startpoint_clock]
    set launch [expr {$launch in {"" NULL} ? [get_full_name $start] : [get_name $launch]}]
    set capture [get_property $path endpoint_clock]
    set capture [expr {$capture in {"" NULL} ? [get_full_name $end] : [get_name $capture]}]
    lappend rows [list $launch $capture [get_full_name $end] [format %.3f [get_property $path slack]]]
  }
  set file [open runs/${level}_${mode}_exceptions.txt w]
  puts $file "# Endpoints of the bounded exceptions in $sdc, from the placed database (scripts/exception_endpoints.tcl, make exceptions)"
  puts $file [format "%-14s %-14s %-8s %s" launch capture slack endpoint]
  foreach row [lsort -index 2 [lsort -index 1 [lsort -index 0 $rows]]] {
    lassign $row launch capture endpoint slack
    puts $file [format "%-14s %-14s %8s %s" $launch $capture $slack $endpoint]
  }
  close $file
  puts "$mode: [llength $rows] bounded endpoints"
}
