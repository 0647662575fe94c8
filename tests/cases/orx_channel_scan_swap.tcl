# The scan inputs of the 101st and 111th flops of chain 2 swapped, which
# closes the ten flops between them into a loop off the chain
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

set flops {}
set flop [next_flop [[$block findBTerm "scan_in\[2\]"] getNet]]
for {set link 0} {$link <= 110} {incr link} {
  lappend flops $flop
  set flop [next_flop [[$flop findITerm Q] getNet]]
}
set first [[lindex $flops 100] findITerm SCD]
set second [[lindex $flops 110] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [[lindex $flops 100] getName] and [[lindex $flops 110] getName]"
