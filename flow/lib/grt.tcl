source flow/lib/load.tcl
open_stage cts
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $sdc_files

# GLOBAL ROUTING
# Metal2 is kept light because the RAM pins and most cell pins land on it. A
# level may set lighter adjustments in its setup.
set_routing_layers -signal [join $signal_layers -] -clock Metal3-[lindex $signal_layers 1]
if {![info exists grt_adjustments]} {
  set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
}
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose

estimate_parasitics -global_routing
limit_repair_transition
# Wires are longer than placement estimated: the first routed top had 25 pins
# over the 300 fF limit after detailed routing, and the partition's third
# sign-off run two RAM address pins at 0.63 ns against their 0.595 ns, so the
# slew margin is 30% here
repair_design -slew_margin 30 -cap_margin 15 -max_wire_length $max_wire_um
# Repair aims 0.15 ns past zero, because the partition lost 0.10 ns from
# global-route parasitics to extraction after detailed routing, and a sizing
# ECO on the routed database cannot be routed again (DRT-1010)
repair_timing -setup -setup_margin 0.15 -sequence "unbuffer,sizeup,swap" -skip_pin_swap
repair_timing -hold -hold_margin 0.05
if {[info exists block_diode_master]} {
  source flow/lib/block_diodes.tcl
}
source flow/lib/macro_diodes.tcl
detailed_placement
global_route -start_incremental
global_route -end_incremental

# The margin tightens only the via layers' partial ratio. The metal layers'
# rule is the cumulative ratio, which it leaves at 200: at a margin of 50 the
# repair found nothing on a routed net at 164.8.
repair_antennas -ratio_margin 20
check_antennas

save grt
