set block [ord::get_db_block]

# PORT BUFFERS AND PARTITION CLOCK MUXES
# Each clk_adcN port reaches its clock mux through a buffer, as every digital
# port does. Each partition's clock pin gets a copy of the mux of its own: on
# a net with both a partition and registers, the tree builder moves the
# registers to a copy of the mux and then builds no tree for them (88
# registers on one unbuffered mux output in the first routed top), and it
# skips a net that already holds a clock buffer (CTS-0105).
set micron [$block getDbUnitsPerMicron]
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
# Each clk_adcN tree starts at its mux in the port strip and runs along
# channel N to the east region. The partition clock pins stay on their own
# buffers, outside the trees.
set tree_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_mux2_2"} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  } elseif {[string match sg13g2_slgcp_* $master]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# The kit's fanout limit of 8 binds the tree too
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100
detailed_placement
