set build $::env(BUILD)
set out_dir $build/checks
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "orx_channel montijo_orx"}]
set name [expr {[info exists ::env(NAME)] ? $::env(NAME) : "scan_shift"}]
set time_limit [expr {[info exists ::env(TIME_LIMIT)] ? $::env(TIME_LIMIT) : 600}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set pattern_length 200
file mkdir $out_dir

set failures {}
set rows {}
source [file join [file dirname [info script]] check_procs.tcl]

# NETLIST READER
# Only what a chain can pass through is kept: the scan input of every scan
# flop, buffers, inverters, assigns and the partition's scan pins.
proc read_netlist {file} {
  array unset ::loads
  array unset ::output
  array unset ::master
  array unset ::drivers
  set ::scan_flops {}
  set ::other_flops {}
  set handle [open $file]
  set text [read $handle]
  close $handle

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)} $statement -> target source]} {
      lappend ::loads($source) [list assign $target]
      lappend ::drivers($target) assign
      continue
    }
    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell inst body]} {
      continue
    }
    if {$cell in {module input output wire inout}} {
      continue
    }
    set ::master($inst) $cell
    if {[string match sg13g2_sdfrbp_* $cell]} {
      lappend ::scan_flops $inst
    } elseif {[string match sg13g2_df* $cell] || [string match sg13g2_sdf* $cell]} {
      lappend ::other_flops $inst
    }

    foreach {-> pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set value [string trim $value]
      if {[string index $value 0] eq "\{"} {
        set bits [lmap net [split [string trim $value "\{\}"] ","] {string trim $net}]
        set index [llength $bits]
        foreach net $bits {
          incr index -1
          connect $inst $cell "$pin\[$index\]" $net
        }
      } elseif {$value ne ""} {
        connect $inst $cell $pin $value
      }
    }
  }
}

proc connect {inst cell pin net} {
  if {$pin in {X Y Q Q_N L_LO L_HI GCLK}} {
    lappend ::drivers($net) $inst
  }
  switch -glob -- "$cell $pin" {
    "sg13g2_sdfrbp_* SCD" -
    "sg13g2_buf_* A" -
    "sg13g2_inv_* A" -
    "orx_channel scan_in*" {
      lappend ::loads($net) [list $inst $pin]
    }
    "sg13g2_sdfrbp_* Q" -
    "sg13g2_sdfrbp_* Q_N" -
    "sg13g2_buf_* X" -
    "sg13g2_inv_* Y" -
    "orx_channel scan_out*" {
      set ::output($inst,$pin) $net
    }
  }
}

# CHAIN TRACE
# The chain loads behind a net, through buffers, inverters and assigns, each
# with the number of inversions on the way
proc chain_loads {net inversions} {
  set found {}
  if {[string match {scan_out\[*\]} $net]} {
    lappend found [list port $net $inversions]
  }
  if {![info exists ::loads($net)]} {
    return $found
  }
  foreach load $::loads($net) {
    lassign $load inst pin
    if {$inst eq "assign"} {
      lappend found {*}[chain_loads $pin $inversions]
      continue
    }
    switch -glob -- $::master($inst) {
      sg13g2_buf_* {
        if {[info exists ::output($inst,X)]} {
          lappend found {*}[chain_loads $::output($inst,X) $inversions]
        }
      }
      sg13g2_inv_* {
        if {[info exists ::output($inst,Y)]} {
          lappend found {*}[chain_loads $::output($inst,Y) [expr {$inversions + 1}]]
        }
      }
      default {
        lappend found [list $inst $pin $inversions]
      }
    }
  }
  return $found
}

# Follow chain CHAIN from scan_in to scan_out. The result is the number of
# flops and whether the chain inverts, or an empty list if it is broken.
# BLOCK_CHAINS holds the same result for each chain of a partition instance.
proc trace_chain {chain block_chains} {
  set net "scan_in\[$chain\]"
  set length 0
  set inverted 0
  while {1} {
    set found [chain_loads $net 0]
    if {[llength $found] != 1} {
      if {[llength $found] == 0} {
        fail "$::level: chain $chain is broken after $length flops"
      } else {
        fail "$::level: chain $chain branches after $length flops to [lmap item $found {string trim [lindex $item 0]}]"
      }
      return {}
    }
    lassign [lindex $found 0] inst pin inversions
    set inverted [expr {($inverted + $inversions) % 2}]

    if {$inst eq "port"} {
      if {$pin ne "scan_out\[$chain\]"} {
        fail "$::level: chain $chain ends on $pin"
        return {}
      }
      return [list $length $inverted]
    }

    if {$::master($inst) eq "orx_channel"} {
      regexp {\[(\d+)\]} $pin -> index
      lassign [lindex $block_chains $index] block_length block_inverted
      if {$block_length eq ""} {
        fail "$::level: chain $chain passes the broken chain $index of [string trim $inst]"
        return {}
      }
      incr length $block_length
      set inverted [expr {$inverted ^ $block_inverted}]
      set net $::output($inst,scan_out\[$index\])
      continue
    }

    if {[info exists ::on_chain($inst)]} {
      fail "$::level: chain $chain meets [string trim $inst] a second time, after $length flops"
      return {}
    }
    set ::on_chain($inst) $chain
    incr length
    # A chain can leave a flop on Q_N, which inverts the link
    set net_q [expr {[info exists ::output($inst,Q)] ? $::output($inst,Q) : ""}]
    set net_qn [expr {[info exists ::output($inst,Q_N)] ? $::output($inst,Q_N) : ""}]
    set from_q [expr {$net_q ne "" && [llength [chain_loads $net_q 0]]}]
    set from_qn [expr {$net_qn ne "" && [llength [chain_loads $net_qn 0]]}]
    if {$from_q && $from_qn} {
      fail "$::level: chain $chain leaves [string trim $inst] on both Q and Q_N"
      return {}
    } elseif {$from_qn} {
      set net $net_qn
      set inverted [expr {!$inverted}]
    } else {
      set net $net_q
    }
  }
}

# The smallest delay and polarity at which SEEN repeats SENT, or an empty list
proc measure_delay {sent seen} {
  set inverse [string map {0 1 1 0} $sent]
  set cycles [string length $sent]
  for {set delay 0} {$delay <= $cycles - $::pattern_length} {incr delay} {
    set tail [string range $seen $delay end]
    set end [expr {$cycles - $delay - 1}]
    if {$tail eq [string range $sent 0 $end]} {
      return [list $delay 0]
    }
    if {$tail eq [string range $inverse 0 $end]} {
      return [list $delay 1]
    }
  }
  return {}
}

# LEVELS
# The top needs the partition's chains for its model of the partition, so
# the partition is always read first.
set partition_chains {}
foreach level {orx_channel montijo_orx} {
  if {$level ni $levels && $level ne "orx_channel"} {
    continue
  }
  set database $build/$level/place.odb
  set netlist $out_dir/${name}_$level.v
  if {![file exists $database]} {
    fail "$database does not exist"
    break
  }
  set ::env(DATABASE) $database
  set ::env(NETLIST) $netlist
  if {![run_tool $out_dir/${name}_${level}_netlist.log openroad -exit -no_init -threads $::env(THREADS) scripts/scan_netlist.tcl]} {
    break
  }

  read_netlist $netlist
  array unset ::on_chain
  set own_chains [expr {$level eq "orx_channel" ? {0 1 2 3} : {16 17 18 19 20}}]
  set chains [expr {$level eq "orx_channel" ? {0 1 2 3} : [concat {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} $own_chains]}]
  set traced {}
  foreach chain $chains {
    dict set traced $chain [trace_chain $chain $partition_chains]
  }
  if {$level eq "orx_channel"} {
    set partition_chains [lmap chain {0 1 2 3} {dict get $traced $chain}]
  }

  # A tie cell left on the net that carried the port's constant before
  # stitching shorts the output in the written netlist
  foreach chain $chains {
    set port "scan_out\[$chain\]"
    if {[info exists ::drivers($port)] && [llength $::drivers($port)] > 1} {
      set cells [lmap inst $::drivers($port) {expr {$inst eq "assign" ? "assign" : "[string trim $inst] ($::master($inst))"}}]
      fail "$level: $port has [llength $cells] drivers: [join $cells {, }]"
    }
  }

  # Every flop must be a scan flop on exactly one of the level's own chains
  set chained [array size ::on_chain]
  set flops [llength $::scan_flops]
  if {$chained != $flops} {
    fail "$level: $chained of $flops scan flops are on a chain"
  }
  if {[llength $::other_flops]} {
    fail "$level: [llength $::other_flops] flops without scan, such as [string trim [lindex $::other_flops 0]]"
  }

  if {$level ni $levels} {
    continue
  }

  # SHIFT SIMULATION
  # The cell models have no delay. That is safe on the placed database only:
  # behind a clock tree a flop can take its neighbour's new Q on the same edge.
  set longest 0
  dict for {chain result} $traced {
    if {[llength $result] && [lindex $result 0] > $longest} {
      set longest [lindex $result 0]
    }
  }
  if {$longest == 0} {
    set longest $flops
  }
  set cycles [expr {$longest + $pattern_length}]
  set sources [list tests/scan/${level}_scan_tb.sv $netlist \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
  set defines {-DFUNCTIONAL}
  if {$level eq "montijo_orx"} {
    # The partitions are black boxes in the top netlist. A model stands in
    # with each chain as long as the partition's own netlist makes it.
    set lengths 0
    set inversions 0
    foreach chain {3 2 1 0} {
      lassign [lindex $partition_chains $chain] block_length block_inverted
      if {$block_length eq ""} {
        set block_length 1
        set block_inverted 0
      }
      set lengths [expr {($lengths << 16) | $block_length}]
      set inversions [expr {($inversions << 1) | $block_inverted}]
    }
    lappend sources tests/scan/orx_channel_scan_model.sv
    lappend defines -DCHAIN_LENGTHS=64'd$lengths -DCHAIN_INVERSIONS=4'd$inversions
  }

  set image $out_dir/${name}_$level.vvp
  set log $out_dir/${name}_$level.log
  if {![run_tool $out_dir/${name}_${level}_compile.log iverilog -g2012 {*}$defines -o $image -s ${level}_scan_tb {*}$sources]} {
    break
  }
  if {![run_tool $log vvp -n $image +cycles=$cycles]} {
    break
  }

  set sent {}
  set seen {}
  foreach line [split [exec cat $log] "\n"] {
    if {[regexp {^chain (\d+) (sent|seen) (\S+)$} $line -> chain direction bits]} {
      dict set $direction $chain $bits
    }
  }
  foreach chain $chains {
    if {![dict exists $sent $chain] || ![dict exists $seen $chain]} {
      fail "$level: chain $chain is missing from the simulation log"
      continue
    }
    set expected [dict get $traced $chain]
    set measured [measure_delay [dict get $sent $chain] [dict get $seen $chain]]
    set expected_text [expr {[llength $expected] ? "[lindex $expected 0][expr {[lindex $expected 1] ? " inverted" : ""}]" : "broken"}]
    set measured_text [expr {[llength $measured] ? "[lindex $measured 0][expr {[lindex $measured 1] ? " inverted" : ""}]" : "no match"}]
    set result [expr {[llength $expected] && $expected eq $measured ? "pass" : "fail"}]
    if {$result eq "fail"} {
      fail "$level: chain $chain traced $expected_text, shifted $measured_text"
    }
    set kind [expr {$chain in $own_chains ? "own" : "partition"}]
    lappend rows [format "| %-12s | %5s | %-9s | %-14s | %-14s | %-6s |" $level $chain $kind $expected_text $measured_text $result]
  }
}

# REPORT
set report [open $out_dir/$name.txt w]
puts $report [format "| %-12s | %5s | %-9s | %-14s | %-14s | %-6s |" level chain kind traced shifted result]
puts $report "|--------------|-------|-----------|----------------|----------------|--------|"
puts $report [join $rows "\n"]
puts $report ""
foreach message $failures {
  puts $report "FAIL $message"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $report "scan shift: $verdict"
close $report
puts [exec cat $out_dir/$name.txt]
exit [expr {[llength $failures] ? 1 : 0}]
