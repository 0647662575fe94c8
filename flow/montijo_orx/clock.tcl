set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PORT BUFFERS AND PARTITION CLOCK MUXES
# Each clk_adcN port reaches its clock mux through a buffer, as every digital
# port does. Each partition's clock pin gets a copy of the mux of its own: on
# a net with both a partition and registers, the tree builder moves the
# registers to a copy of the mux and then builds no tree for them (88
# registers on one unbuffered mux output in the first routed top), and it
# skips a net that already holds a clock buffer (CTS-0105).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_mux2_2"} {
    continue
  }
  set source [[[$inst findITerm A0] getNet] getName]
  if {![regexp {^clk_adc([0-3])$} $source -> channel]} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $source] \
    -location [list [expr {double($x) / $micron + 6.0}] [expr {double($y) / $micron}]] \
    -buffer_name clk_adc${channel}_port_buffer -net_name clk_adc${channel}_buffered

  set mux_net [[$inst findITerm X] getNet]
  set block_iterms {}
  foreach iterm [$mux_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend block_iterms $iterm
    }
  }
  if {[llength $block_iterms] != 1} {
    error "clock: [$inst getName] drives [llength $block_iterms] partition clock pins, not 1"
  }
  set copy [odb::dbInst_create $block [$inst getMaster] clk_adc${channel}_partition_mux]
  $copy setOrient [$inst getOrient]
  $copy setLocation [expr {$x + round(12.0 * $micron)}] $y
  $copy setPlacementStatus PLACED
  foreach pin {A0 A1 S} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set partition_net [odb::dbNet_create $block clk_adc${channel}_partition]
  $partition_net setSigType CLOCK
  [$copy findITerm X] connect $partition_net
  set iterm [lindex $block_iterms 0]
  $iterm disconnect
  $iterm connect $partition_net
}

# TREES
# Each clk_adcN tree starts at its mux and reaches the channel's registers in
# the east region; the tree builder moves the mux to them. The partition
# clock pins stay on their own muxes in the port strip, outside the trees.
set tree_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_mux2_2"} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  } elseif {[string match sg13g2_slgcp_* $master]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# The kit's fanout limit of 8 binds the tree too. Every leaf buffer is a
# buf_8 and a cluster spans 50 um at most: with buf_4 leaves over 60 um, 27
# clk_core register clock pins had up to 186 ps of slew at the typical
# corner (limit 150) in the second full sign-off run of the top. The buf_2
# leaves of the partition were tried here in c13a and left two register
# clock pins at 348 ps and the measurement buffer's clock pin at 0.632 ns,
# and the ECO's trim of early leaves grew to 1,432 cells (doc/floorplan.rst,
# Clock buffer sizes).
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -sink_clustering_buffer sg13g2_buf_8 -distance_between_buffers 100

# CLOCK LINES TO THE MUXES
# The muxes' inputs are laid out as buffer lines once the tree builder has
# placed the muxes. Left to the electrical repair, the clk_adcN net crossed
# the die unbuffered to its mux in the east region (1.2 ns of slew), and the
# buffers of clk_scan ran from mux to mux, so that in shift the clk_adcN
# registers of the east region were clocked up to 6 ns after the clk_core
# registers (7.4 ns of skew on clk_scan).
set line_stage_um 400.0
set line_master [[ord::get_db] findMaster sg13g2_buf_16]
set line_cells {}
set line_nets {}

proc line_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
  $inst setPlacementStatus PLACED
  lappend ::line_cells $name
  return $inst
}

# A driver that already has a net keeps it, so a branch point drives one net
proc line_connect {driver load pin} {
  set net [[$driver findITerm X] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$driver getName]_out]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    lappend ::line_nets [$net getName]
  }
  [$load findITerm $pin] connect $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]]
}

# Buffers after DRIVER along straight legs to each corner point, no stage
# longer than line_stage_um; the last buffer is returned
proc buffer_line {name driver points} {
  lassign [location $driver] x0 y0
  set count 0
  foreach point $points {
    lassign $point x1 y1
    set stages [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::line_stage_um)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set x [expr {$x0 + ($x1 - $x0) * $stage / $stages}]
      set y [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
      set buffer [line_cell $::line_master ${name}_$count $x $y]
      line_connect $driver $buffer A
      set driver $buffer
      incr count
    }
    set x0 $x1
    set y0 $y1
  }
  return $driver
}

set core [$block getCoreArea]
set east_x [expr {[$core xMax] / double($micron) - 10.0}]
set strip_x [expr {[$core xMin] / double($micron) + 8.0}]
foreach channel {0 1 2 3} {
  set partition [$block findInst u_chan$channel]
  set channel_y($channel) [expr {([[$partition getBBox] yMax] / double($micron)) + 11.34}]
}

# The clock muxes by role
set slice_muxes {}
set partition_muxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_mux2_2"} {
    continue
  }
  if {[regexp {^clk_adc([0-3])_partition_mux$} [$inst getName] -> channel]} {
    dict set partition_muxes $channel $inst
  } elseif {[regexp {^clk_adc([0-3])_buffered[0-9]*$} [[[$inst findITerm A0] getNet] getName] -> channel]} {
    dict set slice_muxes $channel $inst
  } elseif {[[[$inst findITerm A0] getNet] getName] eq "clk_core"} {
    set core_mux $inst
  }
}
if {[dict size $slice_muxes] != 4 || [dict size $partition_muxes] != 4 || ![info exists core_mux]} {
  error "clock: expected 4 slice muxes, 4 partition muxes and the core mux"
}

# Each clk_adcN port buffer reaches its slice mux along channel N
foreach channel {0 1 2 3} {
  set mux [dict get $slice_muxes $channel]
  set port_buffer [[[[$mux findITerm A0] getNet] getFirstOutput] getInst]
  [$mux findITerm A0] disconnect
  lassign [location $mux] mux_x mux_y
  set end [buffer_line clk_adc${channel}_line $port_buffer \
    [list [list $strip_x $channel_y($channel)] [list $mux_x $channel_y($channel)] [list $mux_x $mux_y]]]
  line_connect $end $mux A0
}

# SCAN CLOCK
# A trunk runs north along the east edge to channel 2. From there one branch
# each along channels 1 and 3 reaches the port strip and splits to the
# partition muxes beside it, so the four partitions get clk_scan at one time.
# Lines from the same point feed the core mux and the slice muxes. Their
# delay to match the partitions is set in shift after the tree is built
# (flow/montijo_orx/clock_shift.tcl): the two delay cells fixed here before
# left the clk_core registers 0.8 ns later than the partitions' in
# signoff-top-4 (1.62 ns of skew on clk_scan).
set scan_buffers {}
set frontier [list [$block findNet clk_scan]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend scan_buffers [$inst getName]
      lappend frontier [[$inst findITerm X] getNet]
    } elseif {$master ne "sg13g2_mux2_2"} {
      error "clock: clk_scan reaches [$inst getName] ($master), not a buffer or a clock mux"
    }
  }
}
# An empty list would strip every buffer of the design
if {[llength $scan_buffers]} {
  remove_buffers {*}$scan_buffers
}
set scan_net [$block findNet clk_scan]
foreach iterm [$scan_net getITerms] {
  $iterm disconnect
}

set port_box [[lindex [[$block findBTerm clk_scan] getBPins] 0] getBBox]
set scan_root [line_cell $line_master clk_scan_port_buffer $east_x [expr {[$port_box yMin] / double($micron)}]]
[$scan_root findITerm A] connect $scan_net
set trunk [buffer_line clk_scan_trunk $scan_root [list [list $east_x $channel_y(2)]]]

foreach {branch channel} {north 1 south 3} {
  set end [buffer_line clk_scan_$branch $trunk \
    [list [list $east_x $channel_y($channel)] [list $strip_x $channel_y($channel)]]]
  foreach partition [list [expr {$channel - 1}] $channel] {
    set mux [dict get $partition_muxes $partition]
    lassign [location $mux] mux_x mux_y
    set leaf [buffer_line clk_scan_partition$partition $end [list [list $strip_x $mux_y]]]
    line_connect $leaf $mux A1
  }
}

set driver $trunk
lassign [location $trunk] x y
lassign [location $core_mux] mux_x mux_y
line_connect [buffer_line clk_scan_core $driver [list [list $mux_x $y] [list $mux_x $mux_y]]] $core_mux A1
set hub [line_cell [[ord::get_db] findMaster sg13g2_buf_16] clk_scan_slice_hub [expr {$x - 24.0}] $y]
line_connect $driver $hub A
foreach channel {0 1 2 3} {
  set mux [dict get $slice_muxes $channel]
  lassign [location $mux] mux_x mux_y
  line_connect [buffer_line clk_scan_slice$channel $hub [list [list $mux_x $y] [list $mux_x $mux_y]]] $mux A1
}

source flow/montijo_orx/clock_gates.tcl
lappend line_cells {*}$balance_cells

# The lines keep their sizes and wires through the repairs. Their cells,
# made by odb, join the supply nets first: global_connect skips a dont_touch
# cell with only a warning (ODB-0383), which left 148 supply pins on no net
# in the sign-off grid check.
global_connect
set_dont_touch [get_cells $line_cells]
set_dont_touch [get_nets $line_nets]
detailed_placement
