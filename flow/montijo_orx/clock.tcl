set block [ord::get_db_block]

# TREES
# Each clk_adcN tree starts at its mux in the port strip and runs along
# channel N to the east region. The partition pins are sinks whose insertion
# delay comes from the partition's timing view.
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
