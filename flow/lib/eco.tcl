# One ECO round a session on the routed database: ECO_MODE=func sizes for
# setup and repairs hold in the functional constraints, then ECO_MODE=shift
# repairs hold in scan shift on the result of the first round. A level may
# add ECO_MODE=setup, which takes late capture and sizing for setup once more
# on the routed result.
source flow/lib/load.tcl
set mode $::env(ECO_MODE)
if {$mode eq "func"} {
  set input_stage route
  set output_stage eco_func
  set mode_sdc_files $sdc_files
} elseif {$mode eq "shift"} {
  set input_stage eco_func
  set output_stage eco
  set mode_sdc_files [list constraints/${level}_shift.sdc]
} elseif {$mode eq "setup"} {
  set input_stage eco
  set output_stage eco
  set mode_sdc_files $sdc_files
} else {
  error "eco: ECO_MODE must be func, shift or setup, not $mode"
}

# EXTRACTION
# The routed database is extracted in a session of its own, because
# extraction drops the router's patches from the database in memory
exec env STAGE=$input_stage openroad -exit -no_init -threads $::env(THREADS) flow/lib/extract.tcl >@ stdout 2>@ stderr

read_db $build/$input_stage.odb
set_layer_parasitics
set ::clock_tree_built 1
read_constraints $mode_sdc_files
set_propagated_clock [all_clocks]

# Each corner reads the extraction with its capacitance scaled as sign-off
# scales it for the kit
read_corner_spefs $build/$input_stage.spef $build/$input_stage

proc report_slack {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "eco %s: %s setup %.3f ns, hold %.3f ns" $::mode $label $setup $hold]
}
report_slack "before"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_${mode}_electrical_before.txt
report_checks -path_delay min -group_path_count 5 -format end > $build/eco_${mode}_hold_before.txt

# REPAIR
# Blocks and RAMs are fixed. Cells that the repair leaves alone are locked
# while new and resized cells are legalized.
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The incremental router routes only the nets that change after it starts,
# so it starts ahead of the clock step. Started after it, it left 95 of the
# clock step's new nets open in the trial after signoff-8, those whose cells
# the legalizer did not move.
global_route -start_incremental

# A level may size its clock delays on the extraction first
if {[file exists flow/$level/eco_clock.tcl]} {
  source flow/$level/eco_clock.tcl
  report_slack "after the clock delays"
}

# A level may repair hold on some inputs against an earlier minimum input
# delay than its constraints give, for paths that a block's view reads too
# early (see the level's setup)
if {$mode ne "shift" && [info exists eco_hold_inputs]} {
  foreach {clock ports delay} $eco_hold_inputs {
    set_input_delay -clock $clock -min $delay [get_ports $ports]
  }
}

if {$mode eq "func"} {
  # A buffer that the repair inserts for wire length is not checked for
  # fanout: in release-1.0 three of them drove 16 FIFO registers and their
  # 16 diodes each, against a limit of 8. The repair runs again while any
  # fanout is over.
  #
  # At the top the repair's wire buffers are buf_2 at least. In x2 it put 57
  # buf_1 on long routed nets, two of them in series on the command input
  # into the parser (0.48 and 0.60 ns of slew, -0.124 ns in the final
  # report), which the sizing below had read as met on estimated wires.
  set small_buffers [dict get {orx_channel {} montijo_orx {sg13g2_buf_1}} $level]
  if {[llength $small_buffers]} {
    set_dont_use [get_lib_cells $small_buffers]
  }
  set pass 0
  while {1} {
    repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_um
    incr pass
    # The report also readies the checks that the count reads; without it
    # the count crashed
    report_check_types -max_fanout -violators > $build/eco_${mode}_fanout.txt
    if {[sta::max_fanout_violation_count] == 0 || $pass == 3} {
      break
    }
  }
  if {[llength $small_buffers]} {
    unset_dont_use [get_lib_cells $small_buffers]
  }
  puts "eco $mode: electrical repair in $pass passes, [sta::max_fanout_violation_count] fanout violations left"
  # Sizing only: buffering for setup on the routed nets fails here (RSZ-0075)
  repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -skip_pin_swap
  repair_timing -hold -hold_margin 0.02
} elseif {$mode eq "setup"} {
  # The func round sizes on estimated wires for its new nets, and at the top
  # of f3c4159 its +0.004 ns came out as -0.234 ns once routed, on a 48-bit
  # time base. Sizing on the extraction takes a wider margin. The late
  # capture cells of this round delay their registers in shift as well, and
  # no shift round follows, so shift hold rests on the flat timing and the
  # sign-off after it (+0.048 ns at the fast corner in trial e1).
  repair_timing -setup -setup_margin 0.15 -sequence "sizeup,swap" -skip_pin_swap
  repair_timing -hold -hold_margin 0.02
} else {
  # Shift runs at 40 ns, so hold is the only check that binds
  repair_timing -hold -hold_margin 0.05
}
report_slack "after repair (new nets estimated)"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco $mode: [llength $changed] cells added or resized"

if {[llength $changed]} {
  detailed_placement

  # A resized cell that no longer fits between its locked neighbours goes to
  # the nearest free site, which can lie far off. A level may give a distance
  # past which such a cell takes its old size and place back, and the new
  # cells are legalized again around it. The clock step's delay cells, marked
  # dont_touch, keep their sizes, since their moves cost the clock little.
  if {[info exists eco_resize_reach_um]} {
    set dbu [$block getDbUnitsPerMicron]
    set reverted 0
    foreach inst $changed {
      set name [$inst getName]
      if {![dict exists $cells_before $name] || [$inst isDoNotTouch]} {
        continue
      }
      lassign [dict get $cells_before $name] master x y
      lassign [$inst getLocation] new_x new_y
      if {abs($new_x - $x) + abs($new_y - $y) > $eco_resize_reach_um * $dbu} {
        replace_cell $name $master
        $inst setLocation $x $y
        incr reverted
      }
    }
    puts "eco $mode: $reverted resized cells moved over $eco_resize_reach_um um and took their old size back"
    if {$reverted} {
      detailed_placement
    }
  }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # A net keeps its wires only if none of its cells changed or moved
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
  puts "eco $mode: [dict size $touched] nets routed again"
  global_route -end_incremental

  # DETAILED ROUTING
  detailed_route -output_drc $build/eco_${mode}_drc.rpt -verbose 1
  if {[check_antennas]} {
    repair_antennas -ratio_margin 20
    detailed_route -output_drc $build/eco_${mode}_drc.rpt -verbose 1
  }
} else {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  puts "eco $mode: nothing changed, the routing stands"
}
global_connect

# OPENS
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
  error "eco $mode: [llength $open_nets] nets left without wires: [lrange $open_nets 0 9]"
}

save $output_stage
