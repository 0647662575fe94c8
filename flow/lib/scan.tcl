set scan_flop sg13g2_sdfrbp_1
set scan_flop_family sg13g2_sdfrbp_*

# The clock port behind a clock pin, through buffers, clock gates and the
# functional side of the test clock muxes
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_mux2_* { return [clock_root [$inst findITerm A0]] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { return [clock_root [$inst findITerm CLK]] }
      sg13g2_buf_* - sg13g2_inv_* { return [clock_root [$inst findITerm A]] }
    }
  }
  return ""
}

# The kit's scan_replace crashes once the power grid exists, and
# execute_dft_plan mixes clocks in a chain, so flops are swapped here before
# the grid and stitched by location after global placement.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $::scan_flop]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} {
      continue
    }
    # swapMaster refuses a master with more pins, so the flop is rebuilt
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops replaced by $::scan_flop"
}

# Flops of a domain are split into equal bands by y and each band is walked
# as a serpentine of columns, so that a chain link is one column step long.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set column [expr {[$block getDbUnitsPerMicron] * $::scan_column_um}]

  set domains {}
  # Timing-driven placement may already have sized a scan flop up
  foreach inst [$block getInsts] {
    if {![string match ${::scan_flop_family} [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    dict lappend domains $root $inst
  }

  foreach domain [dict keys $domains] {
    set chains [dict keys [dict filter $::scan_chains value $domain]]
    if {![llength $chains]} {
      error "scan: domain $domain has no chain"
    }
    set flops {}
    foreach inst [dict get $domains $domain] {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 2 $flops]
    set size [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]

    foreach chain $chains {
      set band [lrange $flops 0 [expr {$size - 1}]]
      set flops [lrange $flops $size end]
      set ordered {}
      foreach item $band {
        lassign $item inst x y
        set step [expr {int($x / $column)}]
        lappend ordered [list $inst $step [expr {$step % 2 ? -$y : $y}]]
      }
      set ordered [lsort -integer -index 2 $ordered]
      set ordered [lsort -integer -index 1 $ordered]

      # A synchronizer first stage must not drive the chain output
      set last [expr {[llength $ordered] - 1}]
      while {$last >= 0 && [string match $::sync_first_stage [[lindex $ordered $last 0] getName]]} {
        incr last -1
      }
      if {$last < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
      set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]

      set input [$block findBTerm "scan_in\[$chain\]"]
      set previous [$input getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_net$chain"]
        $input connect $previous
      }
      foreach item $ordered {
        set inst [lindex $item 0]
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm Q] connect $previous
        }
      }
      set output [$block findBTerm "scan_out\[$chain\]"]
      set old [$output getNet]
      $output disconnect
      $output connect $previous
      if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      } elseif {$old ne "NULL"} {
        # The tie-low net that held the output keeps other loads. It loses
        # the port's name, which a written netlist would otherwise print as
        # the port and so tie the chain's output to ground.
        $old rename "scan_out_tie$chain"
      }
      puts "scan: chain $chain in $domain has [llength $ordered] flops"
    }
  }
}
