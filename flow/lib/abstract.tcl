source flow/lib/load.tcl

# The port driving cells of the SDC would enter every arc of the model, and
# set_drive 0 leaves them in place, so the constraints are read without
# them. The top drives the pins with its own cells.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
open_stage $::env(STAGE)
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell

# The routed view reads the extraction with its capacitance scaled for the
# corner as sign-off scales it (1.12 slow, 0.88 fast), so that the top times
# the partition's pins as sign-off times the partition.
set corner $::env(CORNERS)
if {$::env(STAGE) eq "final" && [info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {$::env(STAGE) eq "final"} {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set handle [open $build/final.spef]
  set spef [read $handle]
  close $handle
  if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" spef]} {
    error "abstract: no *C_UNIT 1 PF line in $build/final.spef"
  }
  set handle [open $build/abstract_$corner.spef w]
  puts -nonewline $handle $spef
  close $handle
  unset spef
  read_spef $build/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}

# From the clock tree on, the clock is propagated, so that the view carries
# the partition's own insertion delay to its pins; the source latency of the
# top's constraints is left out, as the top adds its own tree.
if {$::env(STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build}]
set view $view_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -scene $corner $view

# The model gives the asynchronous reset pins a setup check, which the top
# counts as unconstrained from its unclocked rst_n. They reach reset pins
# inside, so their checks are marked as recovery and removal.
set file [open $view]
set text [read $file]
close $file
foreach port $async_ports {
  set start [string first "pin(\"$port\")" $text]
  set end [string first "\n    \}" $text $start]
  set pin [string range $text $start $end]
  set pin [string map {setup_rising recovery_rising hold_rising removal_rising} $pin]
  set text [string replace $text $start $end $pin]
}
set file [open $view w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  source flow/lib/abstract_antenna.tcl
}
