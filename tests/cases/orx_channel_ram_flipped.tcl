source flow/orx_channel/setup.tcl

# Both RAMs mirrored, so that their pins face the north edge
set macro_orientation {RM_IHPSG13_1P_512x32_c2_bm_bist MX RM_IHPSG13_1P_512x64_c2_bm_bist MX}
set macro_pin_side {RM_IHPSG13_1P_512x32_c2_bm_bist north RM_IHPSG13_1P_512x64_c2_bm_bist north}
