# FORMATTER REGISTERS
# The formatter takes the head word of a slice's word buffer and pops it in
# the same cycle, so the word buffers belong beside the formatter. Their FIFOs,
# which see only registered signals from them, may stay beside the partitions.
# Placed by wire length alone, slice 0's word buffer sat beside its FIFO
# 1,600 um from the formatter, and the pop crossed the east region three times
# in one cycle (-0.366 ns in signoff-top-6). The registers of the formatter and
# of the four word buffers are therefore placed here, in rows under the
# measurement buffer that they feed, at half density so that their gates fit
# between them. They are fixed through global placement only. A fence region
# did not serve: global placement counted 250,000 um2 of fixed cells inside
# an empty fence and diverged (GPL-0305).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set register_density 0.5
set register_gap [expr {5 * $micron}]      ;# between the registers and the measurement buffer

# North to south, as the slices lie
set register_groups {0 {} 1 {} formatter {} 2 {} 3 {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_slice\\\[([0-3])\\\]\.u_word_buffer\.} $name -> slice]} {
    dict lappend register_groups $slice $inst
  } elseif {[string match {u_meas_fmt.*} $name]} {
    dict lappend register_groups formatter $inst
  }
}
dict for {group insts} $register_groups {
  if {![llength $insts]} {
    error "preplace: no registers found for $group"
  }
}

set buffer ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    set buffer $inst
  }
}
set buffer_box [$buffer getBBox]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set left [expr {[$core xMin] + (([$buffer_box xMin] - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
set right [$core xMax]
set top [expr {[$core yMin] + (([$buffer_box yMin] - $register_gap - [$core yMin]) / $row_height) * $row_height}]

# Each register takes twice its width, and a group starts on a new row
set preplaced {}
set y [expr {$top - $row_height}]
dict for {group insts} $register_groups {
  set x $left
  set named [lmap inst $insts {list [$inst getName] $inst}]
  foreach pair [lsort -dictionary -index 0 $named] {
    set inst [lindex $pair 1]
    set width [[$inst getMaster] getWidth]
    set step [expr {int(ceil($width / $register_density / $site_width)) * $site_width}]
    if {$x + $width > $right} {
      set x $left
      set y [expr {$y - $row_height}]
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend preplaced $inst
    set x [expr {$x + $step}]
  }
  set y [expr {$y - $row_height}]
}
puts [format "preplace: %d registers of the formatter and the word buffers in %.1f x %.1f um at (%.1f, %.1f)" \
  [llength $preplaced] [expr {($right - $left) / double($micron)}] [expr {($top - $y - $row_height) / double($micron)}] \
  [expr {$left / double($micron)}] [expr {($y + $row_height) / double($micron)}]]
