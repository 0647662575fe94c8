set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set die_height [expr {[[$block getDieArea] yMax] / double($micron)}]

proc micron_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_fixed {inst x y} {
  $inst setOrient [dict get $::macro_orientation [[$inst getMaster] getName]]
  $inst setLocation [micron_to_dbu $x] [micron_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# PARTITIONS
# Channel 0 is northmost. Each partition has a plain channel on its north
# side for its clock, the scan clock branch and its chan_idle bit.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set partition_height [expr {[[[$block findInst [lindex $partitions 0]] getMaster] getHeight] / double($micron)}]
set partition_width [expr {[[[$block findInst [lindex $partitions 0]] getMaster] getWidth] / double($micron)}]
set strip_pitch [expr {$partition_height + $channel_height}]

set channel 0
foreach name $partitions {
  set partition_y($channel) [expr {$core_top - ($channel + 1) * $strip_pitch}]
  place_fixed [$block findInst $name] $partition_x $partition_y($channel)
  set channel_y($channel) [expr {$partition_y($channel) + $partition_height}]

  # Soft blockage over the channel: only repeaters are legalized into it
  set blockage [odb::dbBlockage_create $block [micron_to_dbu $core_left] [micron_to_dbu $channel_y($channel)] \
    [micron_to_dbu $core_right] [micron_to_dbu [expr {$channel_y($channel) + $channel_height}]]]
  $blockage setSoft
  incr channel
}

set east_left [expr {$partition_x + $partition_width + $partition_gap}]

# Port strip, for input buffers, clock muxes and sample hold cells
set blockage [odb::dbBlockage_create $block [micron_to_dbu $core_left] [micron_to_dbu $core_bottom] \
  [micron_to_dbu $partition_x] [micron_to_dbu $core_top]]
$blockage setSoft

# MEASUREMENT BUFFER
# Rotated R90 its pins face east, toward the formatter and the streamer, and
# the channel logic keeps the strip between it and the partitions.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    set buffer_height [expr {[[$inst getMaster] getWidth] / double($micron)}]
    set buffer_x [expr {$core_left + floor(($east_left + $buffer_offset - $core_left) / 0.48) * 0.48}]
    # Both edges off the row boundaries: on a boundary, the Metal1 rail of the
    # row beside it overlapped the RAM's own Metal1 along its edge (201 faults
    # at the macro's edge in the sign-off LVS of the first routed top). The
    # RAM is 784.48 um high, so 0.94 um above a boundary puts its top edge
    # 0.82 um below one.
    set buffer_y [expr {$core_bottom + floor(($die_height - $buffer_height) / 2 / 3.78) * 3.78 + 0.94}]
    place_fixed $inst $buffer_x $buffer_y
  }
}

# The RAM's wells are on nets of its own, and cells in the rows along its
# edges broke NW.b1 and NBL.d (1.8 and 2.2 um of PWell to a well of another
# net, 119 markers) in the first full sign-off run of the top, so the rows
# keep 4 um from it on every side.
set keep_out [expr {round(4.0 * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - $keep_out}]
  set x_max [expr {[$box xMax] + $keep_out}]
  set y_min [expr {[$box yMin] - $keep_out}]
  set y_max [expr {[$box yMax] + $keep_out}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y_min || [$row_box yMin] >= $y_max || [$row_box xMax] <= $x_min || [$row_box xMin] >= $x_max} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    set name [$row getName]
    odb::dbRow_destroy $row
    set west_sites [expr {($x_min - $row_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {($x_max - $row_x + $site_width - 1) / $site_width}]
    if {$east_start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$row_x + $east_start * $site_width}] $row_y $orient \
        HORIZONTAL [expr {$sites - $east_start}] $site_width
    }
  }
}

# RAM OUTPUT BUFFERS
# The RAM's read data pins allow 64 fF, and the routed nets to the streamer
# reached 74 fF in the first full sign-off run of the top, so each pin drives
# one buffer of its own, which drives the net.
set output_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set name [string map {[ _ ] _} [[$iterm getMTerm] getName]]
    set buffer [odb::dbInst_create $block $output_buffer meas_ram_${name}_buffer]
    set pin_net [odb::dbNet_create $block meas_ram_$name]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
  }
}

# CELLS AT THE RAM PINS
# Each output buffer, and each tie cell that holds a RAM input, is fixed in
# the first free sites of the row beside its pin. Placed by global placement,
# they stood several rows away in the second full sign-off run of the top
# (A_DOUT[51] at 72 fF against 64, and A_BIST_DIN[46] at 0.392 ns of slew at
# the fast corner against 0.38).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  set ram_east [[$inst getBBox] xMax]
  set rows {}
  foreach row [$block getRows] {
    if {[[$row getBBox] xMin] >= $ram_east} {
      lappend rows $row
    }
  }
  set next_x {}
  set fixed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set cell {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      set other_master [[$other_inst getMaster] getName]
      if {[$iterm isOutputSignal] && [string match meas_ram_*_buffer [$other_inst getName]]} {
        set cell $other_inst
      } elseif {[$iterm isInputSignal] && [string match sg13g2_tie* $other_master] && [llength [$net getITerms]] == 2} {
        set cell $other_inst
      }
    }
    if {$cell eq {}} {
      continue
    }
    set pin_y [[$iterm getBBox] yCenter]
    set best {}
    foreach row $rows {
      set distance [expr {abs(([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2 - $pin_y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    set row_name [$best getName]
    if {![dict exists $next_x $row_name]} {
      dict set next_x $row_name [[$best getBBox] xMin]
    }
    set x [dict get $next_x $row_name]
    $cell setOrient [$best getOrient]
    $cell setLocation $x [[$best getBBox] yMin]
    $cell setPlacementStatus FIRM
    dict set next_x $row_name [expr {$x + [[$cell getMaster] getWidth]}]
    incr fixed
  }
  puts "floorplan: [$inst getName] has $fixed cells fixed beside its pins"
}

# CLOCK MUXES
# Each clk_adcN mux sits in the port strip beside its clock pin, and the
# clk_core mux at the middle of the east edge beside clk_core.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_mux2_2"} {
    continue
  }
  set source [[[$inst findITerm A0] getNet] getName]
  if {[regexp {^clk_adc([0-3])$} $source -> channel]} {
    set x [expr {$core_left + 0.96}]
    set y [expr {$partition_y($channel) + round($partition_height / 2 / 3.78) * 3.78}]
  } elseif {$source eq "clk_core"} {
    set x [expr {$core_right - 20.16}]
    set y [expr {$core_bottom + round(($die_height / 2 - $core_bottom) / 3.78) * 3.78}]
  } else {
    # The later clock steps take every sg13g2_mux2_2 for a clock mux
    error "floorplan: [$inst getName] is an sg13g2_mux2_2 on $source, not a clock mux"
  }

  # The row's orientation first, so the cell's rails land on the row's rails
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [micron_to_dbu $y]} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [micron_to_dbu $x] [micron_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# PINS
# Each channel's clock, samples and valid enter the west edge beside its own
# partition, the clock in the middle, and chan_idle[N] leaves in channel N.
# The pins placed by hand sit on Metal3 tracks, and the others keep 3 um
# from them, so that the router can reach each one.
set excluded {}
for {set channel 0} {$channel < 4} {incr channel} {
  set middle [expr {round(($partition_y($channel) + $partition_height / 2) / 0.42) * 0.42}]
  set idle_y [expr {round(($channel_y($channel) + $channel_height / 2) / 0.42) * 0.42}]
  place_pin -pin_name clk_adc$channel -layer Metal3 -location [list 0 $middle] -pin_size {0.6 0.3} -force_to_die_boundary
  place_pin -pin_name "chan_idle\[$channel\]" -layer Metal3 -location [list 0 $idle_y] \
    -pin_size {0.6 0.3} -force_to_die_boundary
  set_io_pin_constraint -pin_names [get_ports "adc${channel}_*"] -region left:[expr {$middle - 60}]-[expr {$middle + 60}]
  foreach y [list $middle $idle_y] {
    lappend excluded -exclude left:[expr {$y - 3}]-[expr {$y + 3}]
  }
}
set_io_pin_constraint -pin_names [get_ports {m_axis_* s_axis_*}] -region right:[expr {$die_height / 2 - 160}]-[expr {$die_height / 2 + 160}]
set_io_pin_constraint -pin_names [get_ports {clk_core rst_n clk_scan test_mode scan_en scan_in* scan_out*}] -region right:*
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 {*}$excluded

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# TopMetal2 carries the chip supply and is the level's pin layer
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 1.8 -pitch 75.6 -offset 4.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The partitions bring their own TopMetal1 straps, joined by vias alone
define_pdn_grid -name partition -macro -cells $blocks -halo 0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Rotated, the RAM's Metal4 supply pins run east to west, so upright
# TopMetal1 straps cross them in place of the Metal5 straps in the partitions.
define_pdn_grid -name ram -macro -cells $macros -halo 2
add_pdn_stripe -grid ram -layer TopMetal1 -width 2.2 -pitch 15.12 -offset 4
add_pdn_connect -grid ram -layers {Metal4 TopMetal1}
add_pdn_connect -grid ram -layers {TopMetal1 TopMetal2}
