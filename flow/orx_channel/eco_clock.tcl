# EARLY LAUNCH ON THE ROUTED PARTITION
# The loop filter's stage 5 (interp_y through the timing error and the gain
# shift into step_coarse) missed setup by 0.10 ns at sign-off in the first
# build with the release 1.3 gates, where the repairs had no move left,
# while interp_y kept 1.4 ns at its own inputs. The leaf buffer of a register
# that launches a path under the margin takes its clock from the net above
# its branch buffer, one tree buffer higher, when every register of the leaf
# keeps the spare slack at its own input, the upper net stays under 8 loads,
# and no register of the leaf comes before the earliest register of its
# clock. Otherwise the move is undone.
source flow/lib/clock_balance.tcl
set launch_margin 0.25
set launch_spare 1.0

if {$mode eq "func"} {
  set moved {}
  foreach {start_inst clock_name} [launch_registers $launch_margin] {
    set leaf [[[[$start_inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {![is_buffer $leaf] || [$leaf getName] in $moved} {
      continue
    }
    lappend moved [$leaf getName]
    set branch [[[input_net $leaf] getFirstOutput] getInst]
    # A branch buffer left without loads would stay behind
    if {![is_buffer $branch] || [input_loads [output_net $branch]] < 2} {
      continue
    }
    set upper [input_net $branch]
    if {[input_loads $upper] >= 8} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}[register_arrivals $clock_name]]
    set registers {}
    foreach iterm [[output_net $leaf] getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend registers [$iterm getInst]
      }
    }
    set lower [input_net $leaf]
    set before [arrival $start_inst CLK]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $upper
    set keep 1
    foreach register $registers {
      set data_pin [sta::find_pin "[$register getName]/D"]
      if {[get_property $data_pin slack_max] < $launch_spare || [arrival $register CLK] < $earliest} {
        set keep 0
      }
    }
    if {!$keep} {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $lower
    }
    puts [format "eco clock: %-36s %d registers, clock %.3f -> %.3f ns (earliest %.3f), %s" [$leaf getName] \
      [llength $registers] $before [arrival $start_inst CLK] $earliest [expr {$keep ? "one buffer higher" : "kept"}]]
  }
}
