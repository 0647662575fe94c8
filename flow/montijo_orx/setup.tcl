# SYNTHESIS
set clock_period_ps 8333
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
set block_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}   ;# inside orx_channel, read for elaboration only
set blocks {orx_channel}
set mapped_apart {}

# CONSTRAINTS
set sdc_files {constraints/montijo_orx_func.sdc}
set hold_mode_sdc_files {constraints/montijo_orx_shift.sdc}   ;# hold repaired after the tree

# FLOORPLAN
set die_area {0 0 2251.2 2683.8}          ;# 710 rows
set core_area {2.4 3.78 2248.8 2680.02}   ;# 708 rows of 4680 sites
set partition_x 20.16                      ;# east edge of the port strip
set partition_gap 10.08                    ;# between the partitions and the east region
set channel_height 22.68                   ;# six rows north of each partition
set target_utilization 54
set macro_halo {2 0}                      ;# the channels and the port strip keep every row
set macro_orientation {RM_IHPSG13_1P_512x64_c2_bm_bist R90 orx_channel R0}
set macro_pin_side {RM_IHPSG13_1P_512x64_c2_bm_bist east}
set buffer_offset 170                      ;# measurement buffer from the west edge of the east region
set pin_sides {
  west {clk_adc* adc* chan_idle*}
  east {clk_core rst_n clk_scan test_mode scan_en scan_in* scan_out* m_axis_* s_axis_*}
}
set supply_pin_layer TopMetal2

# PARASITICS
# Sign-off extracts the slow corner with 1.12 times the nominal capacitance
# and the fast corner with 0.88 times. Timed with the nominal values, the
# second full sign-off run of the top read +0.218 ns on clk_core in the
# flow's final report, and sign-off -0.048 ns on the formatter's read path.
set capacitance_scale {slow 1.12 fast 0.88}

# The kit's cells allow 2.5 ns of transition, and many gates come in one
# size only. In signoff-8 the worst path (chan_state[6] to
# u_start_calc.delta_high[46], -0.235 ns at sign-off) crossed a nand3_1
# that drove 86 fF of routed wire with 1.17 ns of transition (0.99 ns of
# delay); placement had estimated 44 fF, and the repairs at global route
# could neither size the gate nor buffer the net. The repairs after the tree
# hold every net to 1.0 ns (0.7 ns at global route with its slew margin).
set repair_max_transition 1.0

# ECO
# The partition's Liberty view is written without the OCV derate of the
# partition's own clock and input paths (write_timing_model leaves it out),
# so the flat timing reads each sample port's hold about 0.2 ns worse than
# the view does: in trial e1, adc2_data[13] had +0.128 ns on the view and
# -0.087 ns flat at the slow corner. The ECO's hold repair therefore reads
# the sample ports 0.3 ns earlier than the 0.6 ns of the constraints.
set eco_hold_inputs {}
foreach channel {0 1 2 3} {
  lappend eco_hold_inputs clk_adc$channel "adc${channel}_data* adc${channel}_valid" 0.3
}

# The east region ends near 70% full, so a cell that the ECO sizes up can
# find no room at its site. In c15a the setup round's nor3_2 on slice 0's
# time base was legalized 84 um away, and its routed nets took 0.2 ns more
# than the repair had estimated (-0.124 ns in the final report, against
# +0.077 ns estimated). A resized cell that moves farther than this goes
# back to its old size.
set eco_resize_reach_um 10.0

# ABSTRACT (hand-off views)
set async_ports {rst_n}

# SCAN
set scan_chains {16 clk_adc0 17 clk_adc1 18 clk_adc2 19 clk_adc3 20 clk_core}
set scan_column_um 40
set sync_first_stage {*.meta$_*}

# PLACEMENT
set place_density 0.60
set reset_port_delay {}

# GLOBAL ROUTING
# Lighter than the partition's, because the east region's vertical buses from
# the four slices to the formatter did not converge with Metal2 at 0.65, and
# Metal4 at 0.1 still left two overflows there
set grt_adjustments {Metal2 0.35 Metal3 0.3 Metal4 0.05 Metal5 0.1 TopMetal1 0.1}
set block_diode_master sg13g2_antennanp     ;# beside the gates that the partitions drive

# ROUTING
set signal_layers {Metal2 TopMetal1}
