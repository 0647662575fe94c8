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

# Early registers grouped by the clock gate above them, or by themselves
set groups {}
foreach register $registers {
  if {[arrival $register CLK] >= $threshold} {
    continue
  }
  set source [clock_source [$register findITerm CLK]]
  if {$source ne "" && [is_gate $source]} {
    dict set groups [$source getName] [list $source CLK]
  } else {
    dict set groups [$register getName] [list $register CLK]
  }
}

set masters {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set added {}
dict for {name entry} $groups {
  lassign $entry inst pin
  if {[is_gate $inst]} {
    set members [lindex [loads_below [output_net $inst]] 0]
  } else {
    set members [list $inst]
  }
  lassign [skew_range $members] first last
  lassign [$inst getLocation] x y
  # The smallest cell that is enough, else the largest that keeps the ceiling
  set chosen ""
  foreach master_name $masters {
    set cell [insert_in_front $inst $pin [[ord::get_db] findMaster $master_name] eco_skew_trial $x $y]
    lassign [skew_range $members] new_first new_last
    remove_in_front $inst $pin $cell
    if {$new_last > $ceiling} {
      break
    }
    set chosen $master_name
    if {$new_first >= $threshold} {
      break
    }
  }
  if {$chosen ne ""} {
    set cell [insert_in_front $inst $pin [[ord::get_db] findMaster $chosen] eco_skew[llength $added] [expr {$x - 4000}] $y]
    lappend added [$cell getName]
  }
  lassign [skew_range $members] new_first new_last
  puts [format "eco skew: %-52s %3d registers %.3f-%.3f ns -> %.3f-%.3f ns, %s" $name [llength $members] \
    $first $last $new_first $new_last [expr {$chosen eq "" ? "left as it is" : $chosen}]]
}

# PLACEMENT OF THE NEW CELLS, as in the func round
set clock_cell_reach_um 50.0
set micron [$block getDbUnitsPerMicron]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set places {}
foreach name $added {
  dict set places $name [[$block findInst $name] getLocation]
}
if {[llength $added]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set kept {}
dict for {name location} $places {
  set cell [$block findInst $name]
  lassign $location x y
  lassign [$cell getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($micron)}]
  foreach iterm [[output_net $cell] getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$distance > $clock_cell_reach_um} {
    puts [format "eco skew: %s legalized %.1f um away, taken out" $name $distance]
    remove_in_front [$load getInst] [[$load getMTerm] getName] $cell
  } else {
    puts [format "eco skew: %s legalized %.1f um away" $name $distance]
    $cell setPlacementStatus FIRM
    lappend kept $name
  }
}
lassign [skew_range $registers] earliest latest
puts [format "eco skew: %d cells kept, clk_core %.3f to %.3f ns (%.3f ns, new nets without wires)" \
  [llength $kept] $earliest $latest [expr {$latest - $earliest}]]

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
