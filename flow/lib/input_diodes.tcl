# An antenna diode on every input pin's net, fixed in the row beside the pin.
# A long wire of the level above charges the gates behind each input. The
# abstract gives that level only the pin's summed areas, not where the wire
# in here joins the gates, so the diode drains the charge at the pin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $input_diode_master]
set diode_width [$diode_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set die [$block getDieArea]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]

# Diodes already placed in each row, counted from the row's end
set row_fill [dict create]
set diode_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "input_diodes: input [$bterm getName] has no net"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set west [expr {$pin_x < $die_middle_x}]

  # The row nearest the pin that reaches the pin's edge of the core
  set best_row ""
  set best_distance ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set reach [expr {$west ? [$box xMin] : [$box xMax]}]
    set edge_gap [expr {abs($reach - $pin_x)}]
    if {$edge_gap > 20 * $micron} {
      continue
    }
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($row_y - $pin_y)}]
    set used [expr {[dict exists $row_fill [$row getName]] ? [dict get $row_fill [$row getName]] : 0}]
    if {($used + 1) * $diode_width > 40 * $micron} {
      continue
    }
    if {$best_row eq "" || $distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  if {$best_row eq ""} {
    error "input_diodes: no row beside input [$bterm getName]"
  }

  set box [$best_row getBBox]
  set used [expr {[dict exists $row_fill [$best_row getName]] ? [dict get $row_fill [$best_row getName]] : 0}]
  dict set row_fill [$best_row getName] [expr {$used + 1}]
  if {$west} {
    set x [expr {[$box xMin] + $used * $diode_width}]
  } else {
    set x [expr {[$box xMax] - ($used + 1) * $diode_width}]
  }
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]

  set diode [odb::dbInst_create $block $diode_master input_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]]
  $diode setOrient [$best_row getOrient]
  $diode setLocation $x [$box yMin]
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect $net
  incr diode_count
}
global_connect
puts "input_diodes: $diode_count diodes beside the input pins"
