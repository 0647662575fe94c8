# GATED BRANCHES
# The tree builder makes each clock gate's branch a tree of its own and never
# weighs it against the ungated registers of its domain. In signoff-top-4 the
# time tag gates' registers came 0.6 ns early and the request gates' 0.4 ns
# late against the ungated clk_core registers (1.22 ns of flat skew), and the
# dump FIFO gates' registers 0.3 ns late in each clk_adcN slice. Each gate is
# moved here until its registers arrive with the ungated registers of its
# mux: a late branch takes its clock from an earlier buffer of the ungated
# tree, an early one gets delay cells in front of its clock pin.
set balance_tolerance 0.08
set balance_reach_um 400.0
set balance_cells {}
source flow/lib/clock_balance.tcl

set_propagated_clock [all_clocks]
clear_derate
update_timing

# SPREAD LEAVES
# The request registers of each controller lie over up to 700 um of the east
# region, because they feed the shared start calculation, and the tree
# builder gave each leaf buffer of a request gate 5 of them: 221 ps of slew
# at the typical corner (limit 150) in signoff-top-5. The loads of a leaf
# buffer are grouped along y within 100 um. The group nearest the buffer
# stays on it if its centre lies within 150 um, and every other group gets a
# buffer of its own at its centre, fed from the leaf buffer through a
# repeater halfway when it lies more than 300 um away. In release-1.0 the
# nearest group of some request leaves lay 450 um from its buffer, with
# 221 ps at the typical corner.
proc place_cell {master name x y} {
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  return $cell
}

proc drive_from {cell net name} {
  [$cell findITerm A] connect $net
  set out [odb::dbNet_create [ord::get_db_block] $name]
  $out setSigType CLOCK
  [$cell findITerm X] connect $out
  return $out
}

set group_span [expr {100 * $micron}]
set repeat_distance [expr {300 * $micron}]
set leaf_reach [expr {150 * $micron}]
set spread_count 0
set spread_groups {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set leaf [$driver getInst]
  # Leaves only, and the tree builder's dummy loads stay on their buffer
  set loads {}
  set feeds_buffer 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {[is_buffer [$iterm getInst]]} {
      set feeds_buffer 1
    }
    lappend loads $iterm
  }
  if {[llength $loads] < 2 || $feeds_buffer} {
    continue
  }
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
  }}} $loads]
  set groups {}
  set group {}
  set group_start 0
  foreach iterm $loads {
    set y [lindex [[$iterm getInst] getLocation] 1]
    if {[llength $group] && $y - $group_start > $group_span} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set group_start $y
    }
    lappend group $iterm
  }
  lappend groups $group

  lassign [$leaf getLocation] leaf_x leaf_y
  set centres {}
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
  set distances [lmap centre $centres {expr {abs([lindex $centre 0] - $leaf_x) + abs([lindex $centre 1] - $leaf_y)}}]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  if {[lindex $distances $nearest] > $leaf_reach} {
    set nearest -1
  } elseif {[llength $groups] == 1} {
    continue
  }
  set index -1
  foreach group $groups centre $centres distance $distances {
    if {[incr index] == $nearest} {
      continue
    }
    lassign $centre x y
    set feed $net
    set name clock_spread[incr spread_count]
    set first $name
    if {$distance > $repeat_distance} {
      set repeater [place_cell [$leaf getMaster] ${name}_repeater [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]]
      set feed [drive_from $repeater $feed ${name}_repeater_out]
      lappend balance_cells [$repeater getName]
      set first ${name}_repeater
    }
    set buffer [place_cell [$leaf getMaster] $name $x $y]
    set group_net [drive_from $buffer $feed ${name}_out]
    lappend spread_groups [list $first $name]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    lappend balance_cells $name
  }
  puts "clock: [$net getName] had [llength $loads] loads over [llength $groups] groups"
}
puts "clock: $spread_count spread leaf groups given buffers of their own"
update_timing

# SPREAD GROUP FEEDS
# A spread group hangs one or two buffers below its leaf, so its registers
# came last in their gated branch: the request registers of one controller
# arrived from 2.09 to 2.70 ns at the slow corner in release-1.1 (0.61 ns of
# skew on clk_core and clk_scan, against 0.6). Each group's feed climbs the
# branch, one buffer at a time, while that brings its registers nearer to the
# mean of the branch's registers on plain leaves.
proc spread_group_registers {buffer} {
  set registers {}
  foreach iterm [[output_net $buffer] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}

# Groups and the mean arrival of the plain leaves of their branch
set spread_buffers [lmap group $spread_groups {lindex $group 1}]
set group_sources {}
set plain_registers {}
foreach group $spread_groups {
  lassign $group first name
  set registers [spread_group_registers [$block findInst $name]]
  if {![llength $registers]} {
    continue
  }
  set source [clock_source [[lindex $registers 0] findITerm CLK]]
  if {$source eq ""} {
    continue
  }
  if {![dict exists $plain_registers [$source getName]]} {
    set plain {}
    foreach register [lindex [loads_below [output_net $source]] 0] {
      set driver [[[$register findITerm CLK] getNet] getFirstOutput]
      if {[lsearch -exact $spread_buffers [[$driver getInst] getName]] < 0} {
        lappend plain $register
      }
    }
    if {![llength $plain]} {
      continue
    }
    dict set plain_registers [$source getName] $plain
  }
  dict set group_sources $name [list $first [$source getName] $registers]
}

# One step up for every group still late, then new parasitics, six rounds
# at most; a step is taken only where it brings the group nearer
dict for {name entry} $group_sources {
  dict set group_before $name [mean_arrival [lindex $entry 2]]
}
for {set round 1} {$round <= 6} {incr round} {
  set moved 0
  set targets {}
  dict for {source plain} $plain_registers {
    dict set targets $source [mean_arrival $plain]
  }
  dict for {name entry} $group_sources {
    lassign $entry first source registers
    set offset [expr {[mean_arrival $registers] - [dict get $targets $source]}]
    if {$offset <= $balance_tolerance} {
      continue
    }
    set feed [$block findInst $first]
    set feed_net [[$feed findITerm A] getNet]
    set driver [[$feed_net getFirstOutput] getInst]
    if {![is_buffer $driver]} {
      continue
    }
    set upper_net [input_net $driver]
    set upper_loads 0
    foreach iterm [$upper_net getITerms] {
      incr upper_loads [$iterm isInputSignal]
    }
    set gain [expr {[arrival $driver X] - [arrival $driver A]}]
    if {$upper_loads >= 8 || abs($offset - $gain) >= $offset} {
      continue
    }
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $upper_net
    incr moved
    # A leaf left without loads goes
    set left 0
    foreach iterm [$feed_net getITerms] {
      incr left [$iterm isInputSignal]
    }
    if {!$left} {
      odb::dbNet_destroy $feed_net
      odb::dbInst_destroy $driver
    }
  }
  update_timing
  puts "clock: round $round moved $moved spread group feeds one buffer up"
  if {!$moved} {
    break
  }
}
dict for {name entry} $group_sources {
  lassign $entry first source registers
  set before [dict get $group_before $name]
  set after [mean_arrival $registers]
  if {abs($after - $before) > 0.001} {
    puts [format "clock: %-24s %3d registers %.3f -> %.3f ns, plain leaves %.3f ns" $name \
      [llength $registers] $before $after [mean_arrival [dict get $plain_registers $source]]]
  }
}

# Ungated registers and tree buffers of each clock mux
set mux_registers {}
set mux_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_mux2_2"} {
    continue
  }
  lassign [loads_below [output_net $inst]] registers gates buffers
  if {[llength $registers]} {
    dict set mux_registers [$inst getName] $registers
    dict set mux_buffers [$inst getName] [lmap buffer $buffers {$buffer getName}]
  }
}

set gate_count 0
foreach gate [$block getInsts] {
  if {![is_gate $gate]} {
    continue
  }
  set mux [clock_source [$gate findITerm CLK]]
  if {$mux eq "" || ![dict exists $mux_registers [$mux getName]]} {
    error "clock: [$gate getName] is not below a clock mux with ungated registers"
  }
  set target [mean_arrival [dict get $mux_registers [$mux getName]]]
  set sources [concat [list [$mux getName]] [dict get $mux_buffers [$mux getName]]]
  lappend balance_cells {*}[match_gated_branch $gate $sources $target clock_balance_delay[llength $balance_cells]_]
  incr gate_count
}
puts "clock: $gate_count gated branches matched to their ungated registers"

# UNGATED REGISTERS
# A slice's dump FIFO gates stay up to 0.3 ns late against the slice's 72
# ungated registers even from the mux output, because the gate and its
# three-level tree add more than the ungated tree. Where the gated registers
# of a mux stay late, the buffer that feeds all of its ungated registers gets
# delay cells until they arrive with the gated mean.
foreach mux_name [dict keys $mux_registers] {
  set mux [$block findInst $mux_name]
  set ungated [dict get $mux_registers $mux_name]
  set gated {}
  foreach gate [lindex [loads_below [output_net $mux]] 1] {
    lappend gated {*}[lindex [loads_below [output_net $gate]] 0]
  }
  if {![llength $gated]} {
    continue
  }
  set gated_mean [mean_arrival $gated]
  set before [mean_arrival $ungated]
  if {$gated_mean - $before <= $balance_tolerance} {
    continue
  }
  # The ungated registers' own root: the highest buffer above them that
  # reaches no gate
  set root [[[lindex $ungated 0] findITerm CLK] getNet]
  while {1} {
    set driver [[$root getFirstOutput] getInst]
    if {![is_buffer $driver]} {
      set driver ""
      break
    }
    # Climb while the net above still reaches no gate
    if {[llength [lindex [loads_below [input_net $driver]] 1]]} {
      lassign [loads_below [output_net $driver]] registers gates
      if {[llength $gates] || [llength $registers] != [llength $ungated]} {
        set driver ""
      }
      break
    }
    set root [input_net $driver]
  }
  if {$driver eq ""} {
    puts "clock: the ungated registers of $mux_name share their buffers with gates and keep their delay"
    continue
  }
  set cells [delay_pin $driver A [list mean_arrival $ungated] $gated_mean $balance_tolerance clock_balance_ungated[llength $balance_cells]_]
  lappend balance_cells {*}$cells
  puts [format "clock: %s ungated registers %.3f -> %.3f ns, gated %.3f ns, %d delay cells" $mux_name $before \
    [mean_arrival $ungated] $gated_mean [llength $cells]]
}

# PARTITION CLOCKS
# A partition's clock pin takes clk_adcN from the port strip, while the
# slice's registers wait for the line along the channel, so in the first
# trees the partitions' registers came 0.5 to 0.8 ns before those of their
# slice. Delay cells in front of each partition mux's functional input bring
# the middle of the partition's registers to the middle of the slice's
# range; shift has its own
# taps (flow/montijo_orx/clock_shift.tcl).
set partition_middle [partition_register_latency $blocks_dir/orx_channel/orx_channel_slow.lib]
foreach channel {0 1 2 3} {
  set partition_mux [dict get $partition_muxes $channel]
  set partition [$block findInst u_chan$channel]
  lassign [arrival_range [domain_registers [dict get $slice_muxes $channel]]] slice_first slice_last
  set slice_mean [expr {($slice_first + $slice_last) / 2}]
  set before [expr {[arrival $partition clk_adc] + $partition_middle}]
  set cells [delay_pin $partition_mux A0 [list arrival $partition clk_adc] [expr {$slice_mean - $partition_middle}] \
    $balance_tolerance clk_adc${channel}_partition_delay]
  lappend balance_cells {*}$cells
  puts [format "clock: u_chan%d registers %.3f -> %.3f ns, slice %.3f ns, %d delay cells" $channel $before \
    [expr {[arrival $partition clk_adc] + $partition_middle}] $slice_mean [llength $cells]]
}

# LEAF FANOUT
# A leaf buffer of a gated tree drove 10 registers in signoff-top-4, with
# 202.6 ps of slew at the typical corner (limit 150). Every clock buffer with
# more than 8 loads is split in two along x.
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set buffer [$driver getInst]
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set x 0
  set y 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set split [odb::dbInst_create $block [$buffer getMaster] clock_balance_split[llength $balance_cells]]
  $split setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $split setPlacementStatus PLACED
  [$split findITerm A] connect [input_net $buffer]
  set split_net [odb::dbNet_create $block [$split getName]_out]
  $split_net setSigType CLOCK
  [$split findITerm X] connect $split_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $split_net
  }
  lappend balance_cells [$split getName]
  puts "clock: [$net getName] had [llength $loads] loads, [llength $moved] moved to [$split getName]"
}
