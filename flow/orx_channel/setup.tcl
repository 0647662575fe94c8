# SYNTHESIS
set clock_period_ps 8333
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set block_macros {}
set blocks {}
# ABC maps each module against the required time of its own longest path.
# Mapped with the whole partition, whose longest path in ABC's delay model
# lies elsewhere, the adders of the error detector and the loop filter came
# out as ripple chains, and stages 5 and 6 missed by 0.36 and 0.32 ns on
# the kit's views after routing. Mapped apart, both stages gained 0.7 ns at
# synthesis. Their registers keep their names, except that the increment
# register is u_loop_filter.increment.
set mapped_apart {orx_ch_ted orx_ch_loop_filter}

# CONSTRAINTS
set sdc_files {constraints/orx_channel_func.sdc}

# FLOORPLAN
set die_area {0 0 1780 646.38}          ;# 171 rows
set core_area {2.4 3.78 1777.44 642.6}   ;# 169 rows of 3698 sites
set target_utilization 53
set macro_halo {10 10}
set macro_orientation {RM_IHPSG13_1P_512x32_c2_bm_bist R0 RM_IHPSG13_1P_512x64_c2_bm_bist R0}
set macro_pin_side {RM_IHPSG13_1P_512x32_c2_bm_bist south RM_IHPSG13_1P_512x64_c2_bm_bist south}
set macro_gap 60                          ;# between the code and integration RAMs
set pin_sides {
  west {clk_adc smp_data* smp_valid}
  east {rst_n chan_rst_n test_mode scan_en scan_in* scan_out* cfg_* dump_* start_* stat_*}
}
set supply_pin_layer TopMetal1

# ABSTRACT
set async_ports {rst_n chan_rst_n}

# SCAN
set scan_chains {0 clk_adc 1 clk_adc 2 clk_adc 3 clk_adc}
set scan_column_um 40
set sync_first_stage {*.meta$_*}

# PLACEMENT
set place_density 0.62
set reset_port_delay {rst_n chan_rst_n}
set input_diode_master sg13g2_antennanp

# ROUTING
set signal_layers {Metal2 Metal5}
