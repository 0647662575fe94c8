set out_file $::env(OUT)
read_db $::env(DB)
set block [ord::get_db_block]

# Every cell reached from a clock port through buffers, inverters, delay
# cells, clock gates and clock muxes, with the first port that reaches it.
# The functional clocks go first, so a cell below a clock mux counts for its
# functional clock and only the scan lines ahead of the muxes for clk_scan.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK" || [string match clk_* [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort [lsearch -all -inline -not $ports clk_scan]]
if {[$block findBTerm clk_scan] ne "NULL"} {
  lappend ports clk_scan
}
if {![llength $ports]} {
  error "clock cells: no clock port in [$block getName]"
}

proc role {inst} {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    sg13g2_buf_* -
    sg13g2_dlygate* {
      return buffer
    }
    sg13g2_inv_* {
      return inverter
    }
    sg13g2_slgcp_* -
    sg13g2_lgcp_* {
      return gate
    }
    sg13g2_mux2_* {
      return mux
    }
    sg13g2_antenna* {
      return diode
    }
    sg13g2_*df* -
    sg13g2_*dl* {
      return register
    }
  }
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  return other
}

set seen {}
set handle [open $out_file w]
puts $handle "instance\tmaster\tclock\trole\tgated\tarea_um2"
set micron [$block getDbUnitsPerMicron]
foreach port $ports {
  set frontier [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net gated
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      set kind [role $inst]
      if {$kind eq "diode"} {
        continue
      }
      # A mux reached on its select pin is not on the clock path
      if {$kind eq "mux" && [[$iterm getMTerm] getName] eq "S"} {
        continue
      }
      if {$kind eq "register" && [[$iterm getMTerm] getName] ne "CLK" && [[$iterm getMTerm] getName] ne "GATE_N"} {
        continue
      }
      dict set seen $name 1
      set master [$inst getMaster]
      set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
      puts $handle [format "%s\t%s\t%s\t%s\t%d\t%.2f" $name [$master getName] $port $kind $gated $area]
      if {$kind in {buffer inverter mux gate}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [list [$output getNet] [expr {$gated || $kind eq "gate"}]]
          }
        }
      }
    }
  }
}
close $handle
puts "clock cells: [dict size $seen] cells below [join $ports {, }] written to $out_file"
