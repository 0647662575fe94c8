# CUT RESISTANCE
# The kit's wire settings (setRC.tcl) write 2 ohms a cut into the database
# for Via1 to Via4, a tenth of the technology LEF's value, and extraction reads
# the database. Sign-off extracts with the LEF's values; with the kit's, the
# ECO of signoff-top-6 read the formatter's pop path 0.6 ns better than
# sign-off did. Every cut layer gets the LEF's resistance back before
# extraction.
set handle [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set tech_lines [split [read $handle] "\n"]
close $handle
set tech [ord::get_db_tech]
set cut_layer ""
set restored {}
foreach line $tech_lines {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
    set cut_layer ""
  } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
    set cut_layer $layer_name
  } elseif {$cut_layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $cut_layer] setResistance $ohms
    lappend restored $cut_layer $ohms
    set cut_layer ""
  } elseif {[regexp {^END\s} $line]} {
    set cut_layer ""
  }
}
if {![dict exists $restored Via1]} {
  error "cut_resistance: no resistance for Via1 in the technology LEF"
}
puts "cut_resistance: [join $restored { }] ohms a cut"
