# An antenna diode beside every RAM input that logic drives. The RAM's LEF
# gives each input the wire behind it inside the RAM (ANTENNAPARTIALMETALAREA,
# up to 70 times the pin's gate area on Metal2), but check_antennas and
# repair_antennas leave that wire out. They passed a RAM address net of each
# level at 165 and 167, which the strict deck read at 204.8 and 212.6.
# Inputs tied off need no diode, because the tie cell joins them on Metal1.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set micron [$block getDbUnitsPerMicron]
set diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }

    # Just outside the RAM edge that carries the pin, past the halo
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap_x [expr {round(([lindex $macro_halo 0] + 1) * $micron)}]
    set gap_y [expr {round(([lindex $macro_halo 1] + 1) * $micron)}]
    set edges [list \
      [expr {$y - [$macro_box yMin]}] [list $x [expr {[$macro_box yMin] - $gap_y - [$diode_master getHeight]}]] \
      [expr {[$macro_box yMax] - $y}] [list $x [expr {[$macro_box yMax] + $gap_y}]] \
      [expr {$x - [$macro_box xMin]}] [list [expr {[$macro_box xMin] - $gap_x - [$diode_master getWidth]}] $y] \
      [expr {[$macro_box xMax] - $x}] [list [expr {[$macro_box xMax] + $gap_x}] $y]]
    set nearest ""
    foreach {distance location} $edges {
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        lassign $location diode_x diode_y
      }
    }

    set diode [odb::dbInst_create $block $diode_master macro_diode_$diode_count]
    $diode setLocation $diode_x $diode_y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diode_count
  }
}
global_connect
puts "macro_diodes: $diode_count diodes beside the RAM inputs"
