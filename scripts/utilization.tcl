set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/setup.tcl
read_db $build/$::env(STAGE).odb

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set regions [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

# The top counts its own cells and the measurement buffer over the east
# region, and the port strip and the channels apart
if {[info exists partition_x]} {
  set partition_width [expr {[[[ord::get_db] findMaster [lindex $blocks 0]] getWidth] / $micron}]
  set east_left [expr {round(($partition_x + $partition_width + $partition_gap) * $micron)}]
  set strip_right [expr {round($partition_x * $micron)}]
  set regions [dict create \
    east [list $east_left [$core yMin] [$core xMax] [$core yMax]] \
    port_strip [list [$core xMin] [$core yMin] $strip_right [$core yMax]] \
    channels [list $strip_right [$core yMin] $east_left [$core yMax]]]
}

set report [open $build/utilization.txt w]
puts $report "$level, $::env(STAGE) stage"
puts $report [format "%-12s %12s %12s %8s" region cells_um2 area_um2 percent]
dict for {name box} $regions {
  lassign $box x1 y1 x2 y2
  set used 0.0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
    lassign [$inst getLocation] x y
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2 || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    if {[$master getName] in $blocks} {
      set blocked [expr {$blocked + $area}]
    } else {
      set used [expr {$used + $area}]
    }
  }
  set region_area [expr {($x2 - $x1) * double($y2 - $y1) / $micron / $micron - $blocked}]
  puts $report [format "%-12s %12.0f %12.0f %7.1f%%" $name $used $region_area [expr {100 * $used / $region_area}]]
}

# CHANNEL WIDTHS
# The plain channel north of each partition, up to the next partition or the
# core's edge, is at most 30 um wide (CHANNEL_LIMIT_UM sets another limit).
set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT_UM)] ? $::env(CHANNEL_LIMIT_UM) : 30.0}]
set failures {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box yMin] [$box yMax]]
  }
}
if {[llength $blocks] && ![llength $partitions]} {
  lappend failures "no instance of [join $blocks {, }] in the database"
}
set partitions [lsort -integer -index 1 $partitions]
for {set index 0} {$index < [llength $partitions]} {incr index} {
  lassign [lindex $partitions $index] name bottom top
  if {$index + 1 < [llength $partitions]} {
    set next [lindex $partitions $index+1 1]
  } else {
    set next [$core yMax]
  }
  set width [expr {($next - $top) / $micron}]
  set verdict [expr {$width <= $channel_limit ? "pass" : "FAIL"}]
  puts $report [format "channel north of %-8s %8.2f um, at most %.1f um: %s" $name $width $channel_limit $verdict]
  if {$verdict eq "FAIL"} {
    lappend failures "channel north of $name is [format %.2f $width] um"
  }
}
close $report
puts [exec cat $build/utilization.txt]
if {[llength $failures]} {
  puts "FAIL [join $failures {; }]"
  exit 1
}
