# Clock tree walks and arrivals for matching branch latencies by script
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock: [$inst getName] has no output"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock: [$inst getName] has no input"
}

proc arrival {inst pin} {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  if {$sta_pin eq "" || $sta_pin eq "NULL"} {
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  }
  if {$sta_pin eq ""} {
    error "clock: no timing pin [$inst getName]/$pin"
  }
  return [get_property $sta_pin arrival_max_rise]
}

# The registers that launch a setup path under MARGIN, each with the name of
# its clock
proc launch_registers {margin} {
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set startpoint [get_property $path startpoint]
    if {![$startpoint is_top_level_port]} {
      dict set starts [get_full_name [$startpoint instance]] [get_name [get_property $path startpoint_clock]]
    }
  }
  set registers {}
  dict for {start_name clock_name} $starts {
    set inst [sta::sta_to_db_inst [sta::find_instance $start_name]]
    if {[is_register $inst]} {
      lappend registers $inst $clock_name
    }
  }
  return $registers
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# Registers and clock gates below a net, through buffers only
proc loads_below {net} {
  set registers {}
  set gates {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        lappend queue [output_net $inst]
      } elseif {[is_register $inst]} {
        lappend registers $inst
      } elseif {[is_gate $inst]} {
        lappend gates $inst
      }
    }
  }
  return [list $registers $gates $buffers]
}

# The first cell other than a buffer above a clock pin
proc clock_source {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        break
      }
    }
  }
}

# Every register that a clock mux reaches, through its clock gates too
proc domain_registers {mux} {
  lassign [loads_below [output_net $mux]] registers gates
  foreach gate $gates {
    lappend registers {*}[lindex [loads_below [output_net $gate]] 0]
  }
  return $registers
}

# Arrivals are compared without the OCV derate, as the flat timing compares
# them; the stage's constraints, read again afterwards, put it back
proc clear_derate {} {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $type
    set_timing_derate -late 1.0 $type
  }
}

# Late clock arrivals at the registers of a clock
proc register_arrivals {clock_name} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  return $times
}

proc arrival_range {registers} {
  set times [lmap register $registers {arrival $register CLK}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc mean_arrival {registers} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [arrival $register CLK]}]
  }
  return [expr {$total / [llength $registers]}]
}

proc update_timing {} {
  estimate_parasitics -placement
}


# The partition's registers arrive up to the slow view's max_clock_tree_path
# after its clock pin, and 0.28 ns apart in the flat timing of signoff-top-4,
# so their middle is taken 0.15 ns before the latest
proc partition_register_latency {view_file} {
  set handle [open $view_file]
  set view [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> latest]} {
    error "clock: no max_clock_tree_path in $view_file"
  }
  return [expr {$latest - 0.15}]
}

# Clock buffers that drive more than LIMIT inputs get copies of the same
# size on the same input net, each at the middle of its share of the loads,
# which are shared out in order along x, LIMIT at most to a buffer. The
# names of the copies are returned.
proc split_wide_clock_buffers {limit} {
  set block [ord::get_db_block]
  set wide {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [input_loads $net] > $limit} {
      lappend wide $inst
    }
  }
  set copies {}
  foreach inst $wide {
    set net [output_net $inst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set share [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name [$inst getName]_copy$group
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $share {lindex $load 0}]] / double([llength $share]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $share {lindex $load 1}]] / double([llength $share]))}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [input_net $inst]
      set copy_net [odb::dbNet_create $block ${name}_out]
      $copy_net setSigType CLOCK
      [$copy findITerm X] connect $copy_net
      foreach load $share {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lappend copies $name
    }
    puts [format "clock: %-48s %d loads over %d buffers" [$inst getName] [llength $loads] $groups]
  }
  return $copies
}

# Leaf buffers of size FROM whose net loads them over LIMIT_FF, at the slow
# corner with placement parasitics, take size TO. The builder can cluster
# sinks far wider than its diameter setting asks.
proc size_loaded_leaves {from to limit_ff} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $to]
  set scene [sta::find_scene slow]
  update_timing
  set sized {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $from} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "" || $sta_net eq "NULL"} {
      error "clock: no timing net [$net getName]"
    }
    set load [expr {[$sta_net capacitance $scene max] * 1e15}]
    if {$load > $limit_ff} {
      lappend sized [format "%s %.1f" [$inst getName] $load]
    }
  }
  foreach entry $sized {
    [$block findInst [lindex $entry 0]] swapMaster $master
  }
  puts "clock: [llength $sized] leaves over $limit_ff fF from $from to $to"
  foreach entry $sized {
    puts [format "clock:   %-48s %s fF" {*}$entry]
  }
  update_timing
}

# The arrival before which a register of REGISTERS counts as early: WINDOW
# before their middle, or SPAN before the latest of them
proc early_threshold {registers window span} {
  set times [lsort -real [lmap register $registers {arrival $register CLK}]]
  set middle [lindex $times [expr {[llength $times] / 2}]]
  return [expr {max($middle - $window, [lindex $times end] - $span)}]
}

# The registers of a clock mux that still come more than TOLERANCE before
# the threshold of trim_early_leaves (WINDOW before the middle, or SPAN
# before the latest) get cells in front of their own clock pins, one at a
# time, three at most, while each cell brings them nearer. These are
# registers that a branch buffer clocks beside other buffers, which the
# trim leaves alone. The new cells are returned.
proc delay_early_registers {mux window span tolerance prefix} {
  set small [[ord::get_db] findMaster sg13g2_buf_2]
  set delay [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  set registers [domain_registers $mux]
  set earliest [early_threshold $registers $window $span]
  set cells {}
  foreach register $registers {
    lassign [$register getLocation] x y
    for {set count 0} {$count < 3} {incr count} {
      set offset [expr {[arrival $register CLK] - $earliest}]
      if {$offset >= -$tolerance} {
        break
      }
      set master [expr {$offset < -0.2 ? $delay : $small}]
      set cell [insert_in_front $register CLK $master $prefix[llength $cells] [expr {$x - ($count + 1) * 4000}] $y]
      if {abs([arrival $register CLK] - $earliest) >= abs($offset)} {
        remove_in_front $register CLK $cell
        break
      }
      lappend cells [$cell getName]
    }
  }
  set times [lsort -real [lmap register $registers {arrival $register CLK}]]
  puts [format "clock: %s registers %.3f to %.3f ns after %d register cells (threshold %.3f ns)" [$mux getName] \
    [lindex $times 0] [lindex $times end] [llength $cells] $earliest]
  return $cells
}

# A cell of MASTER named NAME at X Y (database units) in front of PIN of
# INST. The pin's net and INST keep a dont_touch mark, which is lifted only
# while they are reconnected; the new cell and net take none, because
# global_connect skips a marked cell and the ECO's router left the nets of
# marked cells open (signoff-8, 103 nets).
proc insert_in_front {inst pin master name x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [[$inst findITerm $pin] getNet]
  set net_kept [$net isDoNotTouch]
  set inst_kept [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  [$inst findITerm $pin] disconnect
  [$cell findITerm A] connect $net
  set delayed [odb::dbNet_create $block ${name}_out]
  $delayed setSigType CLOCK
  [$cell findITerm X] connect $delayed
  [$inst findITerm $pin] connect $delayed
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $inst_kept
  return $cell
}

# The cell in front of PIN of INST taken out again
proc remove_in_front {inst pin cell} {
  set net [[$cell findITerm A] getNet]
  set net_kept [$net isDoNotTouch]
  set inst_kept [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  [$inst findITerm $pin] disconnect
  set delayed [[$cell findITerm X] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $delayed
  [$inst findITerm $pin] connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $inst_kept
}

# Delay cells in front of PIN of INST, one at a time, until the arrival that
# the command MEASURE returns is within TOLERANCE of TARGET; the new cells
# are returned
proc delay_pin {inst pin measure target tolerance prefix} {
  set coarse [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set fine [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  lassign [$inst getLocation] x y
  set cells {}
  set offset [expr {[{*}$measure] - $target}]
  while {$offset < -$tolerance && [llength $cells] < 12} {
    set master [expr {$offset < -0.6 ? $coarse : $fine}]
    set cell [insert_in_front $inst $pin $master $prefix[llength $cells] [expr {$x - ([llength $cells] + 1) * 4000}] $y]
    update_timing
    set last $offset
    set offset [expr {[{*}$measure] - $target}]

    # A cell that overshoots by more than it corrected goes again: one fine
    # cell for a slice's ungated registers 0.09 ns early left them 0.18 ns
    # late in release-1.1
    if {abs($offset) > abs($last)} {
      remove_in_front $inst $pin $cell
      update_timing
      break
    }
    lappend cells [$cell getName]
  }
  return $cells
}

# Leaves whose registers arrive early get a cell in front of the leaf
# buffer, a small buffer or a delay cell by how early they are, in rounds of
# one cell per leaf. Early is more than WINDOW before the middle of the clock
# mux's registers, or more than SPAN before the latest of them. REFRESH
# estimates the placement parasitics after each round; a routed database read
# with its extraction leaves it at 0, so that only the new short nets go
# unextracted. The new cells are returned.
proc trim_early_leaves {mux window span prefix refresh} {
  set block [ord::get_db_block]
  set small [[ord::get_db] findMaster sg13g2_buf_2]
  set delay [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  set registers [domain_registers $mux]
  set earliest [early_threshold $registers $window $span]
  set leaves {}
  foreach register $registers {
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      dict lappend leaves [[$driver getInst] getName] $register
    }
  }
  # Only buffers that drive registers alone (and the tree builder's dummy
  # loads), so that no gated branch moves
  dict for {name loads} $leaves {
    foreach iterm [[output_net [$block findInst $name]] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_register $load] && ![string match clkload* [$load getName]]} {
        dict unset leaves $name
        break
      }
    }
  }
  set cells {}
  for {set round 1} {$round <= 3} {incr round} {
    set added 0
    dict for {name loads} $leaves {
      set offset [expr {[mean_arrival $loads] - $earliest}]
      if {$offset >= 0} {
        continue
      }
      set leaf [$block findInst $name]
      lassign [$leaf getLocation] x y
      set master [expr {$offset < -0.2 ? $delay : $small}]
      set cell [insert_in_front $leaf A $master $prefix[llength $cells] [expr {$x - 4000}] $y]
      lappend cells [$cell getName]
      incr added
    }
    if {$refresh} {
      update_timing
    }
    puts [format "clock: %s round %d, %d leaves delayed to %.3f ns" [$mux getName] $round $added $earliest]
    if {!$added} {
      break
    }
  }
  set times [lsort -real [lmap register $registers {arrival $register CLK}]]
  puts [format "clock: %s registers %.3f to %.3f ns after the early leaves" [$mux getName] [lindex $times 0] [lindex $times end]]
  return $cells
}

# A clock gate's registers matched to TARGET, the mean arrival of the ungated
# registers of its clock. A late branch takes its clock from the cell among
# SOURCES (the clock's root first, then the ungated tree's buffers) whose
# output comes earlier by the offset, within reach and below the kit's
# fanout limit; an early one gets delay cells in front of the gate's clock
# pin, whose names are returned.
proc match_gated_branch {gate sources target prefix} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set gated [lindex [loads_below [[$gate findITerm GCLK] getNet]] 0]
  if {![llength $gated]} {
    return {}
  }
  set cells {}
  set before [mean_arrival $gated]
  set offset [expr {$before - $target}]
  lassign [$gate getLocation] gate_x gate_y

  if {$offset > $::balance_tolerance} {
    set clock_pin [arrival $gate CLK]
    set best ""
    set best_error 1e9
    foreach name $sources {
      set buffer [$block findInst $name]
      if {$buffer eq "NULL" || ($name ne [lindex $sources 0] && ![string match sg13g2_buf_* [[$buffer getMaster] getName]])} {
        continue
      }
      set output [output_net $buffer]
      if {$output eq "NULL" || $output eq [[$gate findITerm CLK] getNet] || [llength [$output getITerms]] > 8} {
        continue
      }
      lassign [$buffer getLocation] x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($micron)}]
      if {$distance > $::balance_reach_um} {
        continue
      }
      # About 1 ps of wire delay per 10 um at the slow corner
      set error [expr {abs([arrival $buffer X] + $distance * 0.0001 - ($clock_pin - $offset))}]
      if {$error < $best_error} {
        set best $buffer
        set best_error $error
      }
    }
    if {$best ne ""} {
      set old_net [[$gate findITerm CLK] getNet]
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [output_net $best]
      update_timing
      # The estimate leaves out the gate's load on its new buffer, so a move
      # that ends farther from the target is taken back
      if {abs([mean_arrival $gated] - $target) >= abs($offset)} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $old_net
        set old_net ""
      }
      # Buffers left without loads go
      while {$old_net ne "" && [llength [$old_net getITerms]] == 1} {
        set driver [[$old_net getFirstOutput] getInst]
        if {![is_buffer $driver]} {
          break
        }
        set old_net [input_net $driver]
        odb::dbNet_destroy [output_net $driver]
        odb::dbInst_destroy $driver
      }
      update_timing
    }
  } elseif {$offset < -$::balance_tolerance} {
    set cells [delay_pin $gate CLK [list mean_arrival $gated] $target $::balance_tolerance $prefix]
  }
  puts [format "clock: %-48s %4d registers %.3f -> %.3f ns, ungated %.3f ns" [$gate getName] [llength $gated] $before \
    [mean_arrival $gated] $target]
  return $cells
}
