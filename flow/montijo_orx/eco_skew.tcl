# CLOCK SKEW ON THE ROUTED TOP
# The specification allows 0.6 ns of skew per domain. The ECO's func round
# counts its early-leaf cells as placed when it judges the clock, and takes
# out afterwards every cell that legalization moves more than 50 um
# (flow/montijo_orx/eco_clock.tcl), so registers behind a taken-out cell
# stay early. In c17b the flat timing read clk_core's skew at 0.744 ns: the
# measurement buffer's output gate hangs on a level-1 tree buffer, and its 16
# stream_record registers came at 2.20 ns against the setup round's late
# capture registers at 2.95 ns; the word buffer's entry gates of slices 0 and
# 1 followed at 2.29 ns. The same registers set clk_scan's skew in shift.
#
# This round reads the result of the setup round (eco_setup.odb) with its
# extraction and writes eco.odb. Every
# clk_core register more than 0.55 ns before the clock's latest register
# (0.05 ns inside the limit) gets one cell in front of its clock: in front
# of its clock gate where the register sits behind one, so that the gate's
# registers move together, otherwise in front of the register itself. Of
# sg13g2_buf_2 and the delay gates, the smallest cell that brings the group's
# earliest register past that point is taken, as long as the group's latest
# register stays 0.05 ns before the clock's latest; the new nets are timed
# without wires, which only makes them later. A cell that legalization puts
# more than 50 um from its place is taken out again, as in the func round.
# Timing is repaired by sizing and hold repair as in the setup round, and the
# new and changed nets are routed.
source flow/lib/load.tcl
source flow/lib/clock_balance.tcl

exec env STAGE=eco_setup openroad -exit -no_init -threads $::env(THREADS) flow/lib/extract.tcl >@ stdout 2>@ stderr

read_db $build/eco_setup.odb
set_layer_parasitics
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
read_corner_spefs $build/eco_setup.spef $build/eco_setup
set block [ord::get_db_block]

proc report_slack {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "eco skew: %s setup %.3f ns, hold %.3f ns" $label $setup $hold]
}
report_slack "before"

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# The clock's registers (RAMs have no CLK pin and are left out) with their
# arrivals at the slow corner, derate cleared as the flat timing compares
# them
proc core_registers {} {
  set registers {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  return $registers
}

proc skew_range {registers} {
  set times [lmap register $registers {arrival $register CLK}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set skew_limit 0.6
set early_margin 0.05
set late_margin 0.05
clear_derate
set registers [core_registers]
lassign [skew_range $registers] earliest latest
set threshold [expr {$latest - $skew_limit + $early_margin}]
set ceiling [expr {$latest - $late_margin}]
puts [format "eco skew: clk_core %d registers, %.3f to %.3f ns (%.3f ns), registers before %.3f ns are delayed" \
  [llength $registers] $earliest $latest [expr {$latest - $earliest}] $threshold]

# The first cell other than a buffer above NET, or its own driver
proc net_source {net} {
  set driver [[$net getFirstOutput] getInst]
  if {[is_buffer $driver]} {
    return [clock_source [$driver findITerm A]]
  }
  return $driver
}

proc output_pin_name {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
}

# The registers below PIN of INST: a gate's or a buffer's whole branch, or
# the register itself
proc branch_registers {inst} {
  if {[is_register $inst]} {
    return [list $inst]
  }
  return [lindex [loads_below [output_net $inst]] 0]
}

# Reconnects PIN of INST to NET, with the dont_touch marks lifted meanwhile
proc reconnect {inst pin net} {
  set old [[$inst findITerm $pin] getNet]
  set marks [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
  foreach object [list $inst $old $net] {
    $object setDoNotTouch 0
  }
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $net
  foreach object [list $inst $old $net] mark $marks {
    $object setDoNotTouch $mark
  }
}

# The clock nets of the domain, each with its driver's output arrival
set domain_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![is_buffer $driver] && ![is_gate $driver] && [[$driver getMaster] getName] ne "sg13g2_mux2_2"} {
    continue
  }
  lappend domain_nets $net
}

# Each early register is taken by the highest point above it whose
# registers can all move by the same amount: its clock gate, its leaf
# buffer, or its own clock pin. That point's input moves to another net of
# the same branch of the tree (below the same gate or mux) whose driver
# comes later by that amount, within 60 um of the point (150 um where the
# move leaves 0.1 ns below the ceiling), with fewer than 8 loads. No cell is
# added, so nothing is legalized; the new connection is timed without its
# wire, which only makes it later.
set reach_um 60.0
set far_reach_um 150.0
set micron [$block getDbUnitsPerMicron]
set moved_nets {}
set handled {}
set moves 0
foreach register [lsort -command {apply {{a b} {expr {[arrival $a CLK] < [arrival $b CLK] ? -1 : 1}}}} $registers] {
  if {[arrival $register CLK] >= $threshold} {
    break
  }
  if {[dict exists $handled [$register getName]]} {
    continue
  }
  set points {}
  set source [clock_source [$register findITerm CLK]]
  if {$source ne "" && [is_gate $source]} {
    lappend points [list $source CLK]
  }
  set leaf [[[$register findITerm CLK] getNet] getFirstOutput]
  if {$leaf ne "NULL" && [is_buffer [$leaf getInst]]} {
    lappend points [list [$leaf getInst] A]
  }
  lappend points [list $register CLK]
  set done 0
  foreach point $points {
    lassign $point inst pin
    set members [branch_registers $inst]
    lassign [skew_range $members] first last
    set low [expr {$threshold - $first}]
    set high [expr {$ceiling - $last}]
    if {$low > $high} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    set key [net_source $net]
    set here [arrival $inst $pin]
    lassign [$inst getLocation] x y
    set own_output [expr {[is_register $inst] ? "" : [output_net $inst]}]
    set candidates {}
    foreach other $domain_nets {
      if {$other eq $net || $other eq $own_output || [input_loads $other] >= 8 || [net_source $other] ne $key} {
        continue
      }
      set driver [[$other getFirstOutput] getInst]
      set shift [expr {[arrival $driver [output_pin_name $driver]] - $here}]
      if {$shift < $low || $shift > $high} {
        continue
      }
      set distance 1e9
      foreach iterm [$other getITerms] {
        lassign [[$iterm getInst] getLocation] ox oy
        set distance [expr {min($distance, (abs($ox - $x) + abs($oy - $y)) / double($micron))}]
      }
      # A wire beyond the first reach adds up to about 0.1 ns, so such a
      # net must leave that much below the ceiling
      if {$distance <= $reach_um || ($distance <= $far_reach_um && $shift <= $high - 0.1)} {
        lappend candidates [list $distance $other $shift]
      }
    }
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
      lassign $candidate distance other shift
      reconnect $inst $pin $other
      lassign [skew_range $members] new_first new_last
      lassign [skew_range $registers] all_first all_last
      if {$new_first >= $threshold - 0.02 && $new_last <= $ceiling && $all_last <= $latest + 0.01} {
        puts [format "eco skew: %-52s %3d registers %.3f-%.3f ns -> %.3f-%.3f ns, from %s to %s (%.1f um)" \
          "[$inst getName]/$pin" [llength $members] $first $last $new_first $new_last [$net getName] [$other getName] $distance]
        dict set moved_nets [$net getName] $net
        dict set moved_nets [$other getName] $other
        foreach member $members {
          dict set handled [$member getName] 1
        }
        incr moves
        set done 1
        break
      }
      reconnect $inst $pin $net
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    puts [format "eco skew: %-52s at %.3f ns, no move found" [$register getName] [arrival $register CLK]]
    dict set handled [$register getName] 1
  }
}
lassign [skew_range $registers] earliest latest_after
puts [format "eco skew: %d moves, clk_core %.3f to %.3f ns (%.3f ns, new connections without wires)" \
  $moves $earliest $latest_after [expr {$latest_after - $earliest}]]

# REPAIR, with the stage's derate back
read_constraints constraints/orx_electrical.sdc
report_slack "after the clock cells"
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -skip_pin_swap
repair_timing -hold -hold_margin 0.02
report_slack "after repair (new nets estimated)"

# ROUTING of every net whose cells changed or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {$changed} {
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $moved_nets {
  dict set touched $name $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco skew: $changed cells added or resized, [dict size $touched] nets routed again"
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -output_drc $build/eco_skew_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas -ratio_margin 20
    detailed_route -output_drc $build/eco_skew_drc.rpt -verbose 1
  }
}
global_connect

set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "eco skew: [llength $open_nets] nets left without wires: [lrange $open_nets 0 9]"
}
save eco
