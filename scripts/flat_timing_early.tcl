set level $::env(LEVEL)
set stage $::env(STAGE)
set out $::env(OUT_DIR)
file mkdir $out

# DATABASE AND CELLS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(BUILD)/$level/$stage.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# NETLIST
write_verilog $out/$level.v

# ESTIMATED PARASITICS
# Placement estimates from the platform's layer values stand in for extraction
# until the level is routed. One file serves both corners.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $out/$level.spef
