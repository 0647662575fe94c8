# Chain 2 cut at its 101st flop, whose scan input is left open
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $inst
    }
    if {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set flop [next_flop [[$block findBTerm "scan_in\[2\]"] getNet]]
for {set link 0} {$link < 100} {incr link} {
  set flop [next_flop [[$flop findITerm Q] getNet]]
}
puts "cut before [$flop getName]"
[$flop findITerm SCD] disconnect
