set run $::env(SIGNOFF_RUN)
set out_file $::env(OUT)

# INPUTS OF THE SIGN-OFF POWER RUN
# The typical library, the macro views that the run wrote, its layout, its
# typical extraction, its port loads and the workload's activity
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach view [lsort [glob $run/power/macro*.lib]] {
  read_liberty $view
}
read_db $run/layout/final.odb

set spef $run/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# The activity file fills an array in the sign-off tool's namespace
namespace eval ::so {}
source $run/activity/activity.tcl

# TWO REPORTS
# Without clocks, as the sign-off run computes it, every pin keeps the
# workload's activity and the total is sign-off's, but the clock network
# counts as combinational logic. With the mode's clocks, report_power splits
# the clock network out, but it also gives the clock's activity to every pin
# that it takes for part of the network, the RAM read data pins behind the
# clock-to-output arc among them, so only its clock and combinational rows
# are used.
sta::redirect_file_begin $out_file
puts "[[ord::get_db_block] getName], typical corner, activity of $run/activity"
puts "\nwithout clocks"
report_power -digits 5
sta::redirect_file_end

source $run/power/mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
source $run/power/ports.sdc

sta::redirect_file_append $out_file
puts "\nwith the clocks of $run/power/mode.sdc"
report_power -digits 5
sta::redirect_file_end
puts [exec cat $out_file]
