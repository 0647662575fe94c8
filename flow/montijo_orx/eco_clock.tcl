# CLOCK DELAYS ON THE ROUTED TOP
# The partition clock delays and the clk_scan taps are sized at the clock
# tree on placement parasitics. Routed, in signoff-top-5, the partitions'
# registers came 0.35 to 0.45 ns after their slices' (flat clk_adcN skew up
# to 0.743 ns) and clk_scan spread 0.843 ns. Each chain is sized again here
# on the extraction before the repair. Every size of its cells is tried, and
# the chain's output pin stands for its registers, which move with it.
source flow/lib/clock_balance.tcl
set block [ord::get_db_block]

# A register on a port path must stay within 0.5 ns of its clock's mean
# arrival at sign-off (3% of the period where that is more, with macros in
# the design). Late capture and early launch leave such registers alone,
# because their new clock nets are timed here without wires: in c17a a port
# register that this step had read 0.30 ns after the mean, behind two late
# capture cells, came 0.522 ns after it at sign-off.
proc port_registers {} {
  set names {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![$endpoint is_top_level_port]} {
      dict set names [[sta::sta_to_db_inst [$endpoint instance]] getName] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
      dict set names [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  return $names
}

# Each clock's port registers on the extraction of the round's input: their
# latency against the mean of all the clock's registers. Sign-off takes the
# middle of the early and late arrivals at the slow corner, which with the
# derate cleared is the slow corner's arrival. The routed wires are all
# there, so this reads the previous round's clock changes as sign-off reads
# them.
proc report_port_skew {label names} {
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set latency [get_property $pin arrival_max_rise]
      if {[string is double -strict $latency]} {
        dict set latencies [[sta::sta_to_db_inst [$pin instance]] getName] $latency
      }
    }
    if {![dict size $latencies]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set worst 0.0
    set worst_name none
    set count 0
    dict for {name latency} $latencies {
      if {[dict exists $names $name]} {
        incr count
        if {abs($latency - $mean) > $worst} {
          set worst [expr {abs($latency - $mean)}]
          set worst_name $name
        }
      }
    }
    puts [format "eco clock: %s port skew %-9s %.3f ns at %s, mean %.3f ns, %d port registers, bar %.3f ns" $label \
      $clock_name $worst $worst_name $mean $count [expr {max(0.03 * [get_property $clock period], 0.5)}]]
  }
}

set delay_masters {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set partition_middle [partition_register_latency $blocks_dir/orx_channel/orx_channel_slow.lib]
set port_register_names [port_registers]
puts "eco clock: [dict size $port_register_names] registers on port paths"
clear_derate
report_port_skew "input" $port_register_names
report_worst_slack -max

# The delay cells in front of PIN of INST whose names start with PREFIX,
# nearest first
proc delay_chain {inst pin prefix} {
  set cells {}
  set net [[$inst findITerm $pin] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $prefix* [[$driver getInst] getName]]} {
      return $cells
    }
    lappend cells [$driver getInst]
    set net [input_net [$driver getInst]]
  }
}

proc combinations {count} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  foreach rest [combinations [expr {$count - 1}]] {
    foreach master $::delay_masters {
      lappend result [concat [list $master] $rest]
    }
  }
  return $result
}

# The sizes of CELLS that bring PIN of INST nearest to TARGET, with the error
proc best_sizes {inst pin cells target} {
  set best_error 1e9
  foreach combination [combinations [llength $cells]] {
    foreach cell $cells master $combination {
      replace_cell [$cell getName] $master
    }
    set error [expr {abs([arrival $inst $pin] - $target)}]
    if {$error < $best_error} {
      set best $combination
      set best_error $error
    }
  }
  foreach cell $cells master $best {
    replace_cell [$cell getName] $master
  }
  return [list $best $best_error]
}

# Sizes CELLS so that the registers behind PIN of INST move by SHIFT ns
proc size_chain {label inst pin cells shift} {
  if {![llength $cells]} {
    puts [format "eco clock: %s has no delay cells, %.3f ns left" $label $shift]
    return
  }
  set before [arrival $inst $pin]
  set target [expr {$before + $shift}]
  set sizes_before [lmap cell $cells {[$cell getMaster] getName}]
  foreach cell $cells {
    $cell setDoNotTouch 0
  }
  lassign [best_sizes $inst $pin $cells $target] best best_error

  # The sizes step by 0.1 to 0.3 ns, so a short chain can come out early by
  # more than its smallest step: in s1 slice 2's two cells moved -0.285 ns
  # for -0.160 wanted. Such a chain gets one more buffer next to the pin,
  # without a dont_touch mark, which would keep global_connect off its
  # supply pins.
  set marked $cells
  if {$best_error > 0.05 && [arrival $inst $pin] < $target} {
    set nearest [lindex $cells 0]
    lassign [$nearest getLocation] x y
    set added [insert_in_front $inst $pin [[ord::get_db] findMaster sg13g2_buf_2] [$nearest getName]_added $x $y]
    set cells [linsert $cells 0 $added]
    lassign [best_sizes $inst $pin $cells $target] best best_error
  }
  foreach cell $marked {
    $cell setDoNotTouch 1
  }
  puts [format "eco clock: %-36s %+.3f ns wanted, %+.3f ns moved, %s -> %s" $label $shift \
    [expr {[arrival $inst $pin] - $before}] [join $sizes_before ","] [join $best ","]]
}

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    dict set partition_pins [$inst getName] [arrival $inst clk_adc]
  }
}

if {$mode eq "func"} {
  # EARLY LEAVES
  # The leaves of a gated branch that spans the east region spread about
  # the branch's mean, and routing spreads them further: in release-1.1
  # clk_core spread 0.44 ns at the tree, 0.54 ns at global route and 0.61 ns
  # at sign-off (direct leaves of one request gate at 2.09 ns, its farthest
  # groups at 2.70 ns). On the extraction, every leaf more than 0.12 ns before
  # the middle of its clock mux's registers, or 0.4 ns before the latest,
  # gets a cell in front of it.
  #
  # Registers that a branch buffer clocks directly get their cells at their
  # own clock pins: in x2, seven clk_core registers on level-4 buffers of the
  # tree came at 2.15 to 2.27 ns, against a median of 2.46 and a latest of
  # 2.80 ns behind the parser's write data gate (0.646 ns of flat skew).
  foreach mux [$block getInsts] {
    if {[[$mux getMaster] getName] eq "sg13g2_mux2_2" && ![string match clk_adc*_partition_mux [$mux getName]]} {
      trim_early_leaves $mux 0.12 0.4 eco_clock_trim[$mux getId]_ 0
      delay_early_registers $mux 0.12 0.4 0.05 eco_clock_early[$mux getId]_
    }
  }

  # Each partition's registers to the middle of its slice's range
  foreach channel {0 1 2 3} {
    set slice_mux [$block findInst "g_slice\\\[$channel\\\].u_adc_clk_mux.u_mux"]
    set partition_mux [$block findInst clk_adc${channel}_partition_mux]
    if {$slice_mux eq "NULL" || $partition_mux eq "NULL"} {
      error "eco clock: no clock muxes of channel $channel"
    }
    lassign [arrival_range [domain_registers $slice_mux]] first last
    set partition_registers [expr {[dict get $partition_pins u_chan$channel] + $partition_middle}]
    size_chain u_chan$channel $partition_mux A0 [delay_chain $partition_mux A0 clk_adc${channel}_partition_delay] \
      [expr {($first + $last) / 2 - $partition_registers}]
  }
} elseif {$mode eq "shift"} {
  # PARTITIONS IN SHIFT
  # Each partition takes clk_scan at the end of a line of its own, and in
  # c13c they arrived 0.22 ns apart, so clk_scan spread 0.640 ns in the flat
  # timing. Each earlier partition gets cells in front of its mux's clk_scan
  # input until its clock pin comes with the latest one's.
  set latest_pin [tcl::mathfunc::max {*}[dict values $partition_pins]]
  dict for {name pin_time} $partition_pins {
    set partition [$block findInst $name]
    set mux [$block findInst clk_adc[string index $name end]_partition_mux]
    if {$mux eq "NULL"} {
      error "eco clock: no partition clock mux for $name"
    }
    lassign [$mux getLocation] x y
    set count 0
    while {$count < 4} {
      set offset [expr {[arrival $partition clk_adc] - $latest_pin}]
      if {$offset >= -0.05} {
        break
      }
      set master [[ord::get_db] findMaster [expr {$offset < -0.2 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]]
      set cell [insert_in_front $mux A1 $master eco_clock_scan_${name}_$count [expr {$x - ($count + 1) * 4000}] $y]
      if {abs([arrival $partition clk_adc] - $latest_pin) >= abs($offset)} {
        remove_in_front $mux A1 $cell
        break
      }
      incr count
    }
    puts [format "eco clock: %-8s clk_scan %.3f -> %.3f ns (latest %.3f), %d cells" $name $pin_time \
      [arrival $partition clk_adc] $latest_pin $count]
    dict set partition_pins $name [arrival $partition clk_adc]
  }

  # The east region's registers to the partitions' registers in shift
  # Each mux's range of registers is centred on the partitions' middle. On
  # the mean, in s1, slice 0's late configuration read data (32 registers,
  # 0.3 ns after the slice's mean) set clk_scan's latest register.
  set pin_sum [tcl::mathop::+ {*}[dict values $partition_pins]]
  set target [expr {$pin_sum / [dict size $partition_pins] + $partition_middle}]
  foreach mux [$block getInsts] {
    if {[[$mux getMaster] getName] ne "sg13g2_mux2_2" || [string match clk_adc*_partition_mux [$mux getName]]} {
      continue
    }
    lassign [arrival_range [domain_registers $mux]] first last
    size_chain [$mux getName] $mux A1 [delay_chain $mux A1 clk_scan_tap_delay] [expr {$target - ($first + $last) / 2}]
  }
}

# The derate of the stage's constraints back
read_constraints constraints/orx_electrical.sdc

# LATE CAPTURE
# The longest clk_core path (channel pick, start time select and the 48-bit
# subtraction into u_start_calc.delta_high) missed setup by 0.235 ns in
# signoff-8, where the flow's repairs had found no move left. The offset
# registers feed only the range check of the next cycle, so their clock can
# come later. Every register whose setup slack is under the margin below,
# and whose own paths keep the spare slack, gets delay cells in front of its
# clock pin, one at a time while the slack improves, three at most. A cell
# that takes the register past the latest register of its clock goes again:
# unbounded, the moves took clk_core's flat skew to 0.787 ns in a trial. The
# setup round runs these steps again on the routed result, and there a delay
# gate that goes so is tried once more as a buf_2, which in the release build
# of f3c4159 had room where the gate had none (time_base[45] of slice 0 at
# 2.516 ns against the latest 2.727 ns).
#
# The earliest and latest clock arrivals of the clock CLOCK_NAME's registers
proc clock_window {clock_name} {
  global clock_windows
  if {![dict exists $clock_windows $clock_name]} {
    set times [register_arrivals $clock_name]
    dict set clock_windows $clock_name [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return [dict get $clock_windows $clock_name]
}

if {$mode in {func setup}} {
  set capture_margin 0.25
  set capture_spare 1.0
  set capture_cells {}
  set capture_prefix [dict get {func eco_clock_capture setup eco_setup_capture} $mode]
  set clock_windows {}

  # Names first, because the paths go stale once the netlist changes
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $capture_margin] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint lib_pin_name] eq "D"} {
      lappend endpoints [list [get_full_name $endpoint] [get_name [get_property $path endpoint_clock]]]
    }
  }
  foreach entry $endpoints {
    lassign $entry endpoint_name clock_name
    set endpoint [sta::find_pin $endpoint_name]
    set sta_inst [$endpoint instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || ![is_register $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    if {[dict exists $port_register_names [$inst getName]]} {
      puts "eco clock: $endpoint_name on a port path, clock left as it is"
      continue
    }
    set latest [lindex [clock_window $clock_name] 1]
    set clock_pin [sta::find_pin "[get_full_name $sta_inst]/CLK"]
    set output [get_pins -of_objects $sta_inst -filter "direction == output"]
    lassign [$inst getLocation] x y
    for {set count 0} {$count < 3} {incr count} {
      set slack [get_property $endpoint slack_max]
      set spare [tcl::mathfunc::min {*}[lmap pin $output {get_property $pin slack_max}]]
      if {$slack >= $capture_margin || $spare < $capture_spare + $capture_margin - $slack} {
        break
      }
      set master [expr {$capture_margin - $slack > 0.2 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      set name $capture_prefix[llength $capture_cells]
      set cell [insert_in_front $inst CLK [[ord::get_db] findMaster $master] $name [expr {$x - ($count + 1) * 4000}] $y]
      if {[get_property $endpoint slack_max] <= $slack || [get_property $clock_pin arrival_max_rise] > $latest} {
        remove_in_front $inst CLK $cell
        if {$master eq "sg13g2_buf_2" || $mode ne "setup"} {
          break
        }
        set cell [insert_in_front $inst CLK [[ord::get_db] findMaster sg13g2_buf_2] $name [expr {$x - ($count + 1) * 4000}] $y]
        if {[get_property $endpoint slack_max] <= $slack || [get_property $clock_pin arrival_max_rise] > $latest} {
          remove_in_front $inst CLK $cell
          break
        }
      }
      lappend capture_cells $name
    }
    puts [format "eco clock: %-44s setup %+.3f ns, clock %.3f ns (latest %.3f), %d cells in front" $endpoint_name \
      [get_property $endpoint slack_max] [get_property $clock_pin arrival_max_rise] $latest $count]
  }
  puts "eco clock: [llength $capture_cells] late capture cells"

  # EARLY LAUNCH
  # The same paths start at a register that a spread group buffer clocks
  # 0.19 ns after its leaf (chan_state[6] in signoff-8). Such a group's
  # buffer takes its clock one tree buffer higher when every register of the
  # group keeps the spare slack at its own input, the upper net stays under
  # 8 loads, and no register of the group comes before the earliest
  # register of its clock. Otherwise the move is undone.
  set moved {}
  foreach {start_inst clock_name} [launch_registers $capture_margin] {
    set group [[[[$start_inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {![string match clock_spread* [$group getName]] || [$group getName] in $moved} {
      continue
    }
    lappend moved [$group getName]

    # The group's first cell is its repeater where it has one
    set first $group
    set leaf [[[[$first findITerm A] getNet] getFirstOutput] getInst]
    if {[string match clock_spread* [$leaf getName]]} {
      set first $leaf
      set leaf [[[[$first findITerm A] getNet] getFirstOutput] getInst]
    }
    if {![is_buffer $leaf]} {
      continue
    }
    set upper [input_net $leaf]
    if {[input_loads $upper] >= 8} {
      continue
    }
    set registers {}
    set on_port_path 0
    foreach iterm [[output_net $group] getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend registers [$iterm getInst]
        if {[dict exists $port_register_names [[$iterm getInst] getName]]} {
          set on_port_path 1
        }
      }
    }
    if {$on_port_path} {
      puts "eco clock: [$group getName] clocks a register on a port path, clock left as it is"
      continue
    }
    set lower [[$first findITerm A] getNet]
    # Marked cells and nets cannot be reconnected, and the marks stay off as
    # on the other cells of this step
    foreach object [list $first $upper $lower] {
      $object setDoNotTouch 0
    }
    [$first findITerm A] disconnect
    [$first findITerm A] connect $upper
    set keep 1
    foreach register $registers {
      set data_pin [sta::find_pin "[$register getName]/D"]
      set clock_pin [sta::find_pin "[$register getName]/CLK"]
      set earliest [lindex [clock_window $clock_name] 0]
      if {[get_property $data_pin slack_max] < $capture_spare || [get_property $clock_pin arrival_max_rise] < $earliest} {
        set keep 0
      }
    }
    if {!$keep} {
      [$first findITerm A] disconnect
      [$first findITerm A] connect $lower
    }
    puts [format "eco clock: %-24s %d registers, clock taken %s" [$group getName] [llength $registers] \
      [expr {$keep ? "one buffer higher" : "where it was"}]]
  }
}

# PLACEMENT OF THE CLOCK CELLS
# The new clock nets are timed above without their wires, as if each cell
# sat beside its pin, and the east region has little room left near the
# leaves. The cells are legalized now, with every other cell locked, and a
# cell that lands more than the reach below from where it was put is taken
# out again, so that its registers keep their earlier clock rather than
# take a long wire behind a weak cell. 50 um of wire adds about 10 fF to a
# cell's load. The rest stay FIRM, so that the repair's cells are placed
# around them.
set clock_cell_reach_um 50.0
set micron [$block getDbUnitsPerMicron]
set clock_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set clock_cells $name [$inst getLocation]
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[dict size $clock_cells]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set taken_out 0
set farthest 0.0
dict for {name location} $clock_cells {
  set cell [$block findInst $name]
  lassign $location x y
  lassign [$cell getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($micron)}]
  if {$distance <= $clock_cell_reach_um} {
    set farthest [expr {max($farthest, $distance)}]
    $cell setPlacementStatus FIRM
    continue
  }
  set loads {}
  foreach iterm [[output_net $cell] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "eco clock: $name drives [llength $loads] pins, not one"
  }
  set load [lindex $loads 0]
  puts [format "eco clock: %s (%s) legalized %.1f um away, taken out" $name [[$cell getMaster] getName] $distance]
  remove_in_front [$load getInst] [[$load getMTerm] getName] $cell
  incr taken_out
}
puts [format "eco clock: %d clock cells, %d taken out, the rest within %.1f um of their places" \
  [dict size $clock_cells] $taken_out $farthest]
