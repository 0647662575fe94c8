# ANTENNA AREAS OF THE ABSTRACT'S PINS
# write_abstract_lef gives the pins no antenna areas, so the level above, its
# antenna repair and its antenna check would take every pin for a bare wire
# end. Each signal pin gets the gate and diffusion areas that its net reaches
# inside this level, summed from the cells' LEF (the input diodes count as
# diffusion, as they do in the GDS).
proc cell_antenna_areas {lef_file} {
  set areas [dict create]
  set handle [open $lef_file]
  foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set master [lindex $words 1]
      }
      PIN {
        set pin [lindex $words 1]
      }
      ANTENNAGATEAREA {
        dict set areas $master/$pin gate [lindex $words 1]
      }
      ANTENNADIFFAREA {
        dict set areas $master/$pin diff [lindex $words 1]
      }
    }
  }
  close $handle
  return $areas
}

set antenna_areas [cell_antenna_areas $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]

set pin_areas [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "abstract antenna: pin [$bterm getName] has no net"
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $antenna_areas $key gate]} {
      set gate [expr {$gate + [dict get $antenna_areas $key gate]}]
    }
    if {[dict exists $antenna_areas $key diff]} {
      set diff [expr {$diff + [dict get $antenna_areas $key diff]}]
    }
  }
  if {$gate == 0.0 && $diff == 0.0} {
    error "abstract antenna: pin [$bterm getName] reaches no gate or diffusion"
  }
  dict set pin_areas [$bterm getName] [list $gate $diff]
}

# The areas go in front of each pin's first PORT
set handle [open $view_dir/$level.lef]
set lines [split [read $handle] "\n"]
close $handle
set annotated {}
set pin ""
set written 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {[lindex $words 0] eq "PORT" && [dict exists $pin_areas $pin]} {
    lassign [dict get $pin_areas $pin] gate diff
    if {$diff > 0} {
      lappend annotated [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if {$gate > 0} {
      lappend annotated "    ANTENNAMODEL OXIDE1 ;"
      lappend annotated [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    dict unset pin_areas $pin
    incr written
  }
  lappend annotated $line
}
if {[dict size $pin_areas]} {
  error "abstract antenna: no PORT in the LEF for [join [dict keys $pin_areas] {, }]"
}
set handle [open $view_dir/$level.lef w]
puts -nonewline $handle [join $annotated "\n"]
close $handle
puts "abstract antenna: areas on $written pins"
