set level $::env(LEVEL)
set build $::env(BUILD_DIR)
# SETTINGS names another settings file in place of the level's own
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level/setup.tcl"}]
source $settings
source flow/lib/scan.tcl
read_db $build/$::env(STAGE).odb

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc um {value} {
  return [expr {$value / $::micron}]
}

# ROUTING LAYERS
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer = "(\w+)"} $limits -> top_layer
regexp {top_supply_layer = "(\w+)"} $limits -> top_supply_layer
if {[lindex $signal_layers 1] ne $top_layer} {
  fail "signal layers end on [lindex $signal_layers 1], the limit is $top_layer"
}
if {$supply_pin_layer ne $top_supply_layer} {
  fail "supply pins on $supply_pin_layer, the limit is $top_supply_layer"
}

# OUTLINE
set die [$block getDieArea]
if {abs([um [$die xMax]] - [lindex $die_area 2]) > 0.01 || abs([um [$die yMax]] - [lindex $die_area 3]) > 0.01} {
  fail "die is [um [$die xMax]] x [um [$die yMax]], settings say [lrange $die_area 2 3]"
}

# MACRO ORIENTATION AND PIN SIDE
# The signal pins of every RAM must face the logic: south in the partition
# under the north edge, east at the top toward the formatter.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set expected [dict get $macro_orientation [$master getName]]
  if {[$inst getOrient] ne $expected} {
    fail "[$inst getName] is [$inst getOrient], settings say $expected"
  }
  if {[$master getName] ni $macros} {
    continue
  }
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set offset_x [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
  set offset_y [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
  if {abs($offset_x) > abs($offset_y)} {
    set side [expr {$offset_x > 0 ? "east" : "west"}]
  } else {
    set side [expr {$offset_y > 0 ? "north" : "south"}]
  }
  if {$side ne [dict get $macro_pin_side [$master getName]]} {
    fail "[$inst getName] has its pins on the $side edge, settings say [dict get $macro_pin_side [$master getName]]"
  }
}

# KEEP-OUTS
# No row and no cell may lie inside the halo around a macro or block
set halo_x [expr {round([lindex $macro_halo 0] * $micron)}]
set halo_y [expr {round([lindex $macro_halo 1] * $micron)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}

# PIN SIDES
dict for {side patterns} $pin_sides {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$bterm getBBox]
    set on_side [expr {$side eq "west" ? [$pin_box xMin] == [$die xMin] : [$pin_box xMax] == [$die xMax]}]
    if {!$on_side} {
      fail "pin $name is not on the $side edge"
    }
  }
}

# UTILIZATION
# The partition counts cells and RAMs over its core. The top counts its own
# cells and the measurement buffer over the east region.
set core [$block getCoreArea]
set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {[info exists partition_x]} {
  set partition_width [um [[[ord::get_db] findMaster [lindex $blocks 0]] getWidth]]
  lset region 0 [expr {round(($partition_x + $partition_width + $partition_gap) * $micron)}]
}
lassign $region rx1 ry1 rx2 ry2
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $blocks || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / (double($rx2 - $rx1) * ($ry2 - $ry1))}]
puts [format "utilization %.1f%% against a start of %d%%" $utilization $target_utilization]
if {$utilization < $target_utilization - 3 || $utilization > $target_utilization + 8} {
  fail [format "utilization %.1f%% is outside %d%% -3/+8" $utilization $target_utilization]
}

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through SCD and Q, through
# buffers only, in one clock domain, and ends on no synchronizer first stage.
# Timing repair may have sized a scan flop up to sg13g2_sdfrbp_2.
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp_* $master] && $pin eq "SCD"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_loads $output]
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output ne "NULL" && [reaches_port $output $port]} {
        return 1
      }
    }
  }
  return 0
}

set chained 0
dict for {chain domain} $scan_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set last [lindex $loads 0]
    set root [clock_root [$last findITerm CLK]]
    if {$root ne $domain} {
      fail "chain $chain reaches [$last getName] on $root, not $domain"
      break
    }
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain is broken after $length flops"
  } elseif {[string match $sync_first_stage [$last getName]]} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  puts "chain $chain in $domain: $length flops"
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$chained != $flops} {
  fail "$chained of $flops scan flops are on a chain"
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: pass"
