# RAMS
# Both RAMs sit on the north edge with their pins, which are all on the bottom
# edge in R0, facing the correlators and the integration engine below.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

set core_left [expr {[$core xMin] / double($micron)}]

# Macro origins sit on the site grid counted from the core edge
proc snap {value} {
  return [expr {$::core_left + floor(($value - $::core_left) / 0.48 + 1e-6) * 0.48}]
}

proc place_ram {inst x y} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient [dict get $::macro_orientation [[$inst getMaster] getName]]
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_512x64* $master]} {
    set integ_ram $inst
  } elseif {[string match RM_IHPSG13_1P_512x32* $master]} {
    set code_ram $inst
  }
}

set integ_width [expr {[[$integ_ram getMaster] getWidth] / double($micron)}]
set code_width [expr {[[$code_ram getMaster] getWidth] / double($micron)}]
set ram_height [expr {[[$integ_ram getMaster] getHeight] / double($micron)}]
set ram_y [expr {$core_top - $ram_height}]

set integ_x [snap [expr {$core_right - $integ_width}]]
place_ram $integ_ram $integ_x $ram_y

set code_x [snap [expr {$integ_x - $macro_gap - $code_width}]]
place_ram $code_ram $code_x $ram_y

# PINS
# The sample clock enters at the middle of the west edge with the samples
# around it, and every port toward the top's east region leaves east.
set die_height [expr {[[$block getDieArea] yMax] / double($micron)}]

# The clock pin sits on a Metal3 track and the other pins keep 3 um from it.
# Placed off the grid at the exact middle, it had left smp_data[5] 0.17 um
# away, which the top's router could not reach (DRT-0073).
set clock_y [expr {round($die_height / 2 / 0.42) * 0.42}]
place_pin -pin_name clk_adc -layer Metal3 -location [list 0 $clock_y] \
  -pin_size {0.6 0.3} -force_to_die_boundary
set_io_pin_constraint -pin_names [lsearch -all -inline -not [dict get $pin_sides west] clk_adc] -region left:[expr {$clock_y - 60}]-[expr {$clock_y + 60}]
set_io_pin_constraint -pin_names [dict get $pin_sides east] -region right:*
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 \
  -exclude left:[expr {$clock_y - 3}]-[expr {$clock_y + 3}]

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Supply pins are the TopMetal1 straps, which the top reaches from TopMetal2
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The RAM supplies are upright Metal4 pins, crossed here by Metal5 straps
# close enough to land on the short VDD! pins under 39 um.
define_pdn_grid -name ram -macro -cells $macros -halo 2
add_pdn_stripe -grid ram -layer Metal5 -width 2.2 -pitch 15.12 -offset 4
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}
