source flow/lib/load.tcl
source flow/lib/scan.tcl
open_stage floorplan

# GLOBAL PLACEMENT
set_routing_layers -signal [join $signal_layers -]
if {[file exists flow/$level/preplace.tcl]} {
  source flow/$level/preplace.tcl
}
global_placement -density $place_density -timing_driven

# Registers that a level placed are fixed through global placement only
if {[info exists preplaced]} {
  foreach inst $preplaced {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
stitch_scan_chains
check_constraints

# ELECTRICAL REPAIR
estimate_parasitics -placement

# The func constraints hold scan_en and test_mode at 0, so timing takes their
# nets for constants: buffer_ports skips them, and repair would leave all
# their loads on one driver (test_mode's 20 loads at the top, spread over the
# die, had a slew of 7.6 ns). They are freed for the buffering and the repair
# and held again after the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# In shift the tester drives the resets at the clock's mean arrival, and
# through the port buffer alone they reached the reset synchronizers 2 ps
# inside removal (the partition's second sign-off run). A delay cell between
# the port and its buffer gives them margin; recovery has 7 ns.
foreach port $reset_port_delay {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $port -buffer_name ${port}_delay
}

repair_design -slew_margin 15 -cap_margin 15 -max_wire_length $max_wire_um

# Held again as the func constraints hold them, before timing repair and the
# reports: with test_mode free, the reset bypass made paths from rst_n to every
# register's reset pin, which the placement report showed at -0.724 ns
set_case_analysis 0 [get_ports {scan_en test_mode}]

# INPUT DIODES
# After the port buffers, so that each diode stays on the net of its pin
if {[info exists input_diode_master]} {
  source flow/lib/input_diodes.tcl
}

# LEGALIZATION AND TIMING REPAIR
detailed_placement
estimate_parasitics -placement
# No rebuffering, as after the tree: here it strung 29 one-input buffers in
# series (3.3 ns) on the loop filter's path to the integrator.
repair_timing -setup -sequence "unbuffer,sizeup,swap" -skip_pin_swap
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/lib/report.tcl
report_stage place

save place
