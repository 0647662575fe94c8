source flow/lib/load.tcl
open_stage $::env(STAGE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# A sign-off run's activity is keyed by the pin names of its own netlist. The
# registers keep their names from the RTL, so their pins take it; the
# synthesized gates of another netlist do not, and keep the default
# activity. The clock network's activity comes from the clocks.
namespace eval ::so {}
source $::env(ACTIVITY)
set matched 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr matched
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
if {$matched == 0} {
  error "stage power: no pin of $::env(STAGE) matches $::env(ACTIVITY)"
}
puts "stage power: $level $::env(STAGE), $matched pins with the workload's activity"
report_power -corner typ -digits 4
