set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# TRUNK
# clk_adc enters at the middle of the west edge. A chain of large buffers
# along the middle row carries it to the centre, where the balanced tree
# starts, so the west and east ends of the strip see the same insertion delay.
set port_net [[$block findBTerm clk_adc] getNet]
set sinks [$port_net getITerms]
set die [$block getDieArea]
set centre_x [expr {[$die xMax] / 2}]
set centre_y [expr {[$die yMax] / 2}]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_step [expr {300 * $micron}]

set net $port_net
set index 0
for {set x [expr {20 * $micron}]} {$x < $centre_x} {incr x $trunk_step} {
  set buffer [odb::dbInst_create $block $trunk_master clk_adc_trunk_buffer$index]
  $buffer setLocation $x $centre_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clk_adc_trunk$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  incr index
}
# The input diode stays on the pin's net
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
    continue
  }
  $iterm disconnect
  $iterm connect $net
}
detailed_placement

# TREE
# The gated branches get trees of their own, which the builder leaves out
# unless their nets are named.
set tree_nets [list [$net getName]]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# The kit's fanout limit of 8 binds the tree too. A leaf of eight registers
# within 60 um loads its buffer with about 42 fF, where a buf_2 gives about
# 95 ps of transition at the typical corner (doc/floorplan.rst, Clock
# buffer sizes). The branches keep buf_8: with buf_4 there the registers'
# arrivals spread 0.29 ns and a gate's clock pin reached 217 ps. Dummy loads
# did not narrow the spread and are left out. Buffers 200 um apart in place
# of 100 take 78 branch buffers out, and the spread fell from 0.24 to 0.21 ns
# at the tree stage.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load -distance_between_buffers 200
detailed_placement

# The tree builder may branch wider than the fanout limit: in x1 two level-1
# buffers of a correlator group's gated tree drove 16 buf_8 each, which no
# later repair mends on a clock net.
source flow/lib/clock_balance.tcl
split_wide_clock_buffers 8
detailed_placement

# The builder does not hold the 60 um diameter. A leaf of eight registers
# spread over 262 um was estimated at 74 fF and gave 172 ps of clock slew at
# sign-off's typical corner, where a leaf of about 47 fF gives 95 ps. On that
# line 60 fF comes to about 131 ps, so a leaf estimated over 60 fF takes a
# buf_4 (doc/floorplan.rst, Clock buffer sizes).
size_loaded_leaves sg13g2_buf_2 sg13g2_buf_4 60.0
detailed_placement

# GATED BRANCHES
# The tree builder balances each gated branch on its own, not against the
# ungated registers. In the first build with the release 1.3 gates the
# shadow registers came 0.5 ns and the correlator groups 0.3 ns after the
# ungated registers at the tree, so each gate is matched here as at the top
# (flow/lib/clock_balance.tcl).
set balance_tolerance 0.08
set balance_reach_um 400.0
set_propagated_clock [all_clocks]
clear_derate
update_timing

lassign [loads_below $net] ungated gates buffers
set target [mean_arrival $ungated]
set sources [lmap cell [concat [list [[$net getFirstOutput] getInst]] $buffers] {$cell getName}]
# A gate moved onto a buffer slows the gates already there, so a second round
# takes them again
set balance_cells {}
foreach round {1 2} {
  foreach gate $gates {
    lappend balance_cells {*}[match_gated_branch $gate $sources $target clock_balance_delay[llength $balance_cells]_]
  }
  set sources [lmap cell [concat [list [[$net getFirstOutput] getInst]] [lindex [loads_below $net] 2]] {$cell getName}]
}
puts "clock: [llength $gates] gated branches matched to [llength $ungated] ungated registers, [llength $balance_cells] delay cells"
global_connect
if {[llength $balance_cells]} {
  set_dont_touch [get_cells $balance_cells]
}
detailed_placement
