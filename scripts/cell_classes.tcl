set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set out_file $::env(OUT)
source flow/$level/setup.tcl

set stages {floorplan place cts grt route eco_func eco final}
set stage_titles {
  floorplan "synthesis and floorplan" place "placement" cts "clock tree" grt "global route"
  route "detailed route" eco_func "ECO, func round" eco "ECO, shift round" final "final"
}

# The hold session after the tree (flow/lib/hold_mode.tcl) saves over the
# clock tree stage's database, so its shift hold cells are told from the func
# ones by count: they are the last ones numbered.
set shift_hold_log $build/cts_hold_mode.log
if {![file exists $shift_hold_log]
    || ![regexp {Inserted (\d+) hold buffers} [exec cat $shift_hold_log] -> shift_holds_at_cts]} {
  error "cell_classes: no hold count in $shift_hold_log"
}

proc class_of {stage name master} {
  if {[string match sg13g2_fill* $master]} {
    return fill
  }
  if {[string match RM_IHPSG13_* $master]} {
    return "measurement buffer RAM"
  }
  if {$stage eq "floorplan"} {
    if {[string match meas_ram_*_buffer $name]} {
      return "RAM read data drivers"
    }
    switch -glob $master {
      sg13g2_sdfrbp* - sg13g2_dfrbp* - sg13g2_sdfbbp* { return "registers" }
      sg13g2_slgcp* { return "clock gates" }
      sg13g2_tie* { return "tie cells" }
      sg13g2_buf* { return "buffers kept from synthesis" }
    }
    return "other logic"
  }
  switch -regexp $name {
    {^input_diode_} { return "input diodes" }
    {^block_diode_\d+$} { return "block diodes" }
    {^ANTENNA_} { return "antenna repair diodes" }
    {^hold\d+$} { return "hold cells" }
    {^(input|output)\d+$} { return "port buffers" }
    {_delay$} { return "port delay cells" }
    {^(wire|fanout|max_length|split|rebuffer|clone|place)\d+$} { return "repair buffers" }
    {^(clock_balance_delay|clock_balance_ungated|clk_scan_tap_delay|clk_adc\d+_partition_delay)} { return "clock delay cells" }
    {^clkload\d+$} { return "clock dummy loads" }
    {^clkbuf_} { return "clock buffers, tree builder" }
    {^clock_spread} { return "clock buffers, leaf groups" }
    {^(clock_balance_split|clk_adc\d+_(line|port_buffer|partition_mux)|clk_scan_)} { return "clock lines and muxes" }
  }
  return "unclassified"
}

# EAST REGION
# As scripts/utilization.tcl draws it: a cell counts where its origin lies
set db [odb::dbDatabase_create]
odb::read_db $db $build/floorplan.odb
set block [[$db getChip] getBlock]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set partition_width [expr {[[$db findMaster [lindex $blocks 0]] getWidth] / $micron}]
set east [list [expr {round(($partition_x + $partition_width + $partition_gap) * $micron)}] [$core yMin] [$core xMax] [$core yMax]]
odb::dbDatabase_destroy $db

proc in_east {x y} {
  lassign $::east x1 y1 x2 y2
  expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

# STAGES
# Each instance counts in the class and at the stage where it first appears.
# Area that a later stage adds or removes by resizing goes to that stage.
set rows {}
set previous {}
set east_usage {}
foreach stage $stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db $build/$stage.odb
  set block [[$db getChip] getBlock]
  set current [dict create]
  set east_cells 0.0
  set east_blocked 0.0
  set unplaced 0
  set hold_names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
    lassign [$inst getLocation] x y
    set east_cell [in_east $x $y]
    if {$master_name in $blocks} {
      if {$east_cell} {
        set east_blocked [expr {$east_blocked + $area}]
      }
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set name [$inst getName]
    dict set current $name [list $master_name $area $east_cell]
    if {$east_cell && ![string match sg13g2_fill* $master_name]} {
      set east_cells [expr {$east_cells + $area}]
    }
    if {[dict exists $previous $name]} {
      lassign [dict get $previous $name] old_master old_area
      if {$old_master ne $master_name} {
        dict lappend rows [list $stage resized] [list $name [expr {$area - $old_area}]]
      }
    } else {
      set class [class_of $stage $name $master_name]
      if {$class eq "hold cells"} {
        lappend hold_names $name
      }
      dict lappend rows [list $stage $class] [list $name $area]
    }
  }

  # Hold cells by mode
  if {[llength $hold_names]} {
    set func_holds [lsort -dictionary $hold_names]
    set shift_holds {}
    if {$stage eq "cts"} {
      set shift_holds [lrange $func_holds end-[expr {$shift_holds_at_cts - 1}] end]
      set func_holds [lrange $func_holds 0 end-$shift_holds_at_cts]
    } elseif {$stage eq "eco"} {
      set shift_holds $func_holds
      set func_holds {}
    }
    set members [dict get $rows [list $stage "hold cells"]]
    dict unset rows [list $stage "hold cells"]
    foreach member $members {
      set mode [expr {[lindex $member 0] in $shift_holds ? "shift" : "func"}]
      dict lappend rows [list $stage "hold cells, $mode"] $member
    }
  }

  foreach name [dict keys $previous] {
    if {![dict exists $current $name]} {
      dict lappend rows [list $stage removed] [list $name [expr {-[lindex [dict get $previous $name] 1]}]]
    }
  }

  lassign $east x1 y1 x2 y2
  set east_area [expr {($x2 - $x1) * double($y2 - $y1) / $micron / $micron - $east_blocked}]
  dict set east_usage $stage [list $east_cells $east_area $unplaced]
  set previous $current
  odb::dbDatabase_destroy $db
}

# TABLE
# Cells counts each instance that a row adds, resizes or removes. Area is
# what the row adds to the top, and the east column is the part of it that
# stands in the east region at the final stage.
set final $previous
set report [open $out_file w]
puts $report "$level, cells by the stage that added them, from $build"
puts $report [format "%-18s %-28s %7s %12s %12s" stage class cells area_um2 east_um2]
set unclassified 0
foreach stage $stages {
  foreach key [lsort [dict keys $rows [list $stage *]]] {
    set class [lindex $key 1]
    set count 0
    set area 0.0
    set east_area 0.0
    foreach member [dict get $rows $key] {
      lassign $member name delta
      incr count
      set area [expr {$area + $delta}]
      if {$class ne "removed" && [dict exists $final $name] && [lindex [dict get $final $name] 2]} {
        set east_area [expr {$east_area + $delta}]
      }
    }
    if {$class eq "unclassified"} {
      incr unclassified $count
    }
    puts $report [format "%-18s %-28s %7d %12.0f %12.0f" $stage $class $count $area $east_area]
  }
  lassign [dict get $east_usage $stage] cells region unplaced
  if {$unplaced} {
    puts $report [format "%-18s %-28s %7s %12.0f %12s %s" $stage "east region after the stage" "" $region - "($unplaced cells not placed)"]
  } else {
    puts $report [format "%-18s %-28s %7s %12.0f %12.0f %6.1f%%" $stage "east region after the stage" "" $region $cells [expr {100 * $cells / $region}]]
  }
}
close $report
puts [exec cat $out_file]
if {$unclassified} {
  puts "FAIL $unclassified instances are of no class"
  exit 1
}
