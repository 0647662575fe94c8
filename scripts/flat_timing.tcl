set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir $build/checks
set name [expr {[info exists ::env(NAME)] ? $::env(NAME) : "flat_timing"}]
set reset_name [string map {flat_timing reset_timing} $name]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
set corners {slow fast}
set partition orx_channel
set top montijo_orx
set channels {0 1 2 3}
file mkdir $out_dir

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# LIMITS
# LIMITS names a Tcl file that changes entries of this dictionary
set limits {
  setup_ns 0.0
  hold_ns 0.0
  recovery_ns 0.0
  removal_ns 0.0
  skew_ns 0.6
  insertion_ns 4.6
  partition_insertion_ns 2.7
  unannotated_nets 10
}
if {[info exists ::env(LIMITS)]} {
  source $::env(LIMITS)
}

if {![info exists ::env(MODE)]} {
  # DRIVER
  # One timer session per mode and corner, side by side. A linked design
  # cannot be linked again with other constraints, and with several corners
  # loaded OpenSTA keeps only the last SPEF read for a corner, so a partition
  # read with -path would drop the top.

  # INPUTS OF EACH LEVEL
  # A netlist and a SPEF per corner. Without settings, the flow's final views
  # are taken (final_CORNER.spef, the extraction with the capacitance scaled
  # for the corner as sign-off scales it), then the sign-off tool's own. A
  # SPEF name may hold %s for the corner, and "none" times the level without
  # wires.
  set inputs {}
  foreach {level role} [list $partition PARTITION $top TOP] {
    set netlist [expr {[info exists ::env(${role}_NETLIST)] ? $::env(${role}_NETLIST) : ""}]
    set spef [expr {[info exists ::env(${role}_SPEF)] ? $::env(${role}_SPEF) : ""}]
    if {$netlist eq ""} {
      set netlist $build/$level/final.v
      set signoff_netlist $build/signoff/$level/layout/final.v
      if {![file exists $netlist] && [file exists $signoff_netlist]} {
        set netlist $signoff_netlist
      }
    }
    if {$spef eq ""} {
      if {[string match $build/signoff/* $netlist]} {
        set spef $build/signoff/$level/parasitics/%s.spef
      } else {
        set spef $build/$level/final_%s.spef
      }
    }
    if {![file exists $netlist]} {
      fail "$level netlist $netlist is missing"
    }
    dict set inputs $role NETLIST $netlist
    foreach corner $corners {
      set file [string map [list %s $corner] $spef]
      if {$spef ne "none" && ![file exists $file]} {
        fail "$level $corner parasitics $file are missing"
      }
      dict set inputs $role SPEF_[string toupper $corner] $file
    }
  }

  # SESSIONS
  set threads [expr {max(1, ([info exists ::env(THREADS)] ? $::env(THREADS) : 4) / (2 * [llength $modes]))}]
  set sessions {}
  if {![llength $failures]} {
    dict for {role files} $inputs {
      dict for {key file} $files {
        set ::env(${role}_$key) $file
      }
    }
    foreach mode $modes {
      foreach corner $corners {
        set ::env(MODE) $mode
        set ::env(CORNER) $corner
        file delete $out_dir/${name}_${mode}_$corner.txt
        set log $out_dir/${name}_${mode}_$corner.log
        dict set sessions "$mode $corner" [open [list | sta -no_init -exit -threads $threads [info script] >& $log] w]
      }
    }
    unset ::env(MODE) ::env(CORNER)
  }

  # A session that stops on an error writes no table
  dict for {session channel} $sessions {
    set status [catch {close $channel}]
    set table $out_dir/$name[string map {" " _} "_$session"].txt
    if {![file exists $table]} {
      fail "$session session stopped, see [file rootname $table].log"
    }
  }

  # SUMMARY
  set summary [open $out_dir/$name.txt w]
  dict for {role files} $inputs {
    puts $summary [format "%-9s %s" [string tolower $role] [join [lsort -unique [dict values $files]] " "]]
  }
  if {[info exists ::env(EARLY)]} {
    puts $summary "\nEarly run on $::env(EARLY). These are not sign-off figures."
  } elseif {"none" in [concat [dict values [dict get $inputs PARTITION]] [dict values [dict get $inputs TOP]]]} {
    puts $summary "\nA level was read without parasitics. These are not sign-off figures."
  }
  puts $summary "\n[format "%-6s %-6s %-40s %9s %9s  %s" mode corner figure ns limit result]"
  set details {}
  dict for {session channel} $sessions {
    set table $out_dir/$name[string map {" " _} "_$session"].txt
    if {[file exists $table]} {
      set handle [open $table]
      set lines [split [string trimright [read $handle]] "\n"]
      close $handle
      puts $summary [join [lsearch -all -inline -not $lines "FAIL *"] "\n"]
      lappend details {*}[lsearch -all -inline $lines "FAIL *"]
    }
  }
  puts $summary ""
  foreach message [concat $details [lmap message $failures {string cat "FAIL " $message}]] {
    puts $summary $message
  }
  set failed [expr {[llength $details] + [llength $failures] > 0}]
  puts $summary [expr {$failed ? "FAILED" : "PASSED"}]
  close $summary
  puts [exec cat $out_dir/$name.txt]
  exit $failed
}

# SESSION OF ONE MODE AND CORNER
set mode $::env(MODE)
set corners [list $::env(CORNER)]
set rows {}
proc row {corner figure value limit passed} {
  lappend ::rows [format "%-6s %-6s %-40s %9.3f %9.3f  %s" $::mode $corner $figure $value $limit [expr {$passed ? "pass" : "FAIL"}]]
  if {!$passed} {
    fail "$::mode $corner $figure [format %.3f $value] against [format %.3f $limit]"
  }
}
proc finish {} {
  set handle [open $::out_dir/${::name}_${::mode}_$::corners.txt w]
  puts $handle [join $::rows "\n"]
  foreach message $::failures {
    puts $handle "FAIL $message"
  }
  close $handle
  exit [expr {[llength $::failures] > 0}]
}
source flow/$top/setup.tcl
set rams [lsort -unique [concat $macros $block_macros]]

# CELLS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  foreach ram $rams {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${ram}_[dict get $sram_corner $corner].lib
  }
}

# NETLISTS
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top
foreach channel $channels {
  set instance [get_cells -quiet u_chan$channel]
  if {$instance eq "" || ![get_property $instance is_hierarchical]} {
    fail "u_chan$channel is not linked to the $partition netlist"
  }
}
set black_boxes 0
foreach instance [get_cells -hierarchical *] {
  if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq "NULL"} {
    incr black_boxes
  }
}
if {$black_boxes} {
  fail "$black_boxes instances have no cell"
}
if {[llength $failures]} {
  finish
}

# PARASITICS
proc read_parasitics {} {
  set corner [string toupper $::corners]
  if {$::env(TOP_SPEF_$corner) ne "none"} {
    read_spef $::env(TOP_SPEF_$corner)
  }
  if {$::env(PARTITION_SPEF_$corner) ne "none"} {
    foreach channel $::channels {
      read_spef -path u_chan$channel $::env(PARTITION_SPEF_$corner)
    }
  }
}
read_parasitics

# RESET TREES
# Each tree starts at a release register: the second stage of every
# orx_reset_sync and the restart hold of each orx_ch_reset. Its pins are found
# through buffers and gates, before case analysis, so the same pins are timed
# in shift, where the bypass mux feeds them from rst_n.
proc reset_pins {register} {
  set found {}
  set queue [get_pins -of_objects $register -filter "direction == output"]
  array set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational}} continue
        set next [$edge to_pin]
        set next_name [get_full_name $next]
        if {[info exists seen($next_name)]} continue
        set seen($next_name) 1
        if {[regexp {/(RESET_B|SET_B)$} $next_name]} {
          lappend found $next
        } else {
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  return $found
}
set trees {}
set releases {}
foreach register [get_cells -hierarchical {*sync_n$_DFF* *release_n$_DFF*}] {
  set label [regsub {\$_DFF.*$} [get_full_name $register] ""]
  dict set trees $label [reset_pins $register]
  dict set releases $label [get_full_name $register]
}
if {[dict size $trees] != 3 * [llength $channels] + 9} {
  fail "found [dict size $trees] reset release registers, expected [expr {3 * [llength $channels] + 9}]"
}

# CONSTRAINTS
# Every STA warning while the SDC is read stops the run, so that a
# constraint that matches nothing cannot leave a path untimed.
set ::clock_tree_built 1
set sdc_files [list constraints/${top}_$mode.sdc]
if {[info exists ::env(EXTRA_SDC)]} {
  lappend sdc_files $::env(EXTRA_SDC)
}
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_reported $id $message
}
foreach file $sdc_files {
  if {[catch {read_sdc $file} message]} {
    fail "$file: $message"
  }
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach warning $sdc_warnings {
  fail "constraints: $warning"
}
if {[llength $failures]} {
  finish
}
set_propagated_clock [all_clocks]

# The clocks have no common period because they are asynchronous, and every
# crossing is bounded by set_max_delay instead
suppress_msg 1010

# The SDC sets port loads after the SPEF was read, and OpenSTA times a later
# load wrongly until the parasitics are read again.
read_parasitics

# ANNOTATION
# Outputs that drive nothing are listed as unannotated too, so only a driver
# whose net has a load counts.
foreach corner $corners {
  set upper [string toupper $corner]
  if {"none" in [list $::env(TOP_SPEF_$upper) $::env(PARTITION_SPEF_$upper)]} continue
  set annotation_file $out_dir/${name}_annotation_${mode}_$corner.txt
  report_parasitic_annotation -report_unannotated > $annotation_file
  set handle [open $annotation_file]
  set unannotated {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^ \S} $line]} continue
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend unannotated [get_full_name $net]
    }
  }
  close $handle
  set count [llength [lsort -unique $unannotated]]
  row $corner "unannotated nets" $count [dict get $limits unannotated_nets] [expr {$count <= [dict get $limits unannotated_nets]}]
}

# SLACK
# The worst path of each path group, split by check. Setup includes output
# and crossing bounds; recovery and removal are every asynchronous pin.
foreach corner $corners {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -digits 3 -format full_clock_expanded \
    > $out_dir/${name}_paths_${mode}_$corner.txt
  set worst {}
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set role [$end check_role]
      if {[string match *recovery* $role]} {
        set check recovery
      } elseif {[string match *removal* $role]} {
        set check removal
      } else {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
      }
      set slack [get_property $end slack]
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
      }
    }
  }
  foreach check {setup hold recovery removal} {
    if {![dict exists $worst $check]} {
      fail "$mode $corner has no $check paths"
      continue
    }
    set limit [dict get $limits ${check}_ns]
    row $corner "$check slack" [dict get $worst $check] $limit [expr {[dict get $worst $check] >= $limit}]
  }
}

# SAMPLE PORTS
# Every register behind each channel's sample port, since the worst path of
# a clock group can hide a miss behind another partition
if {$mode eq "func"} {
  foreach corner $corners {
    foreach channel $channels {
      set ports [get_ports "adc${channel}_data* adc${channel}_valid"]
      set ends {}
      foreach end [find_timing_paths -from $ports -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
      }
      if {[dict size $ends] < [llength $ports]} {
        fail "$mode $corner adc$channel sample ports reach [dict size $ends] registers, fewer than their [llength $ports] ports"
        continue
      }
      set limit [dict get $limits hold_ns]
      set under 0
      foreach slack [dict values $ends] {
        incr under [expr {$slack < $limit}]
      }
      set worst [tcl::mathfunc::min {*}[dict values $ends]]
      row $corner "hold adc$channel ports ([dict size $ends] registers, $under under)" $worst $limit [expr {$worst >= $limit}]
    }
  }
}

# CLOCK TREES
# Arrivals are the midpoint of early and late, so the OCV derate is left out.
# They count from the clock port, where each clock is created, and include
# the RAM clock pins only through the registers that the RAMs feed.
set latencies [::clock_arrival::latencies $rams]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![dict exists $latencies $clock_name]} {
    fail "$mode: $clock_name reaches no register"
    continue
  }
  set sinks [dict get $latencies $clock_name]
  foreach corner $corners {
    set times {}
    dict for {pin at_corner} $sinks {
      lappend times [dict get $at_corner $corner]
    }
    set earliest [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
    set latest [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
    row $corner "skew $clock_name ([llength $times] registers)" [expr {$latest - $earliest}] [dict get $limits skew_ns] \
      [expr {$latest - $earliest <= [dict get $limits skew_ns]}]
    row $corner "insertion $clock_name" $latest [dict get $limits insertion_ns] [expr {$latest <= [dict get $limits insertion_ns]}]
  }

  # Inside each partition the insertion counts from the first cell on the
  # clk_adc net, which is a few micrometres from the pin.
  foreach channel $channels {
    set inside [dict filter $sinks script {pin at_corner} {string match u_chan$channel/* [get_full_name $pin]}]
    if {![dict size $inside]} continue
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_chan$channel/clk_adc]] {
      dict for {key at_corner} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        if {$key eq $clock_name} {
          lappend entry $at_corner
        }
      }
    }
    if {![llength $entry]} {
      fail "$mode: $clock_name does not reach the clk_adc net of u_chan$channel"
      continue
    }
    foreach corner $corners {
      set times {}
      dict for {pin at_corner} $inside {
        lappend times [dict get $at_corner $corner]
      }
      set start [tcl::mathfunc::min {*}[lmap at_corner $entry {dict get $at_corner $corner}]]
      set insertion [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$times] - $start}]]
      row $corner "insertion $clock_name in u_chan$channel" $insertion [dict get $limits partition_insertion_ns] \
        [expr {$insertion <= [dict get $limits partition_insertion_ns]}]
    }
  }
}

# CLOCK BRANCHES
# The arrivals of each clock grouped by the last cell other than a buffer
# before the register (a clock gate, a clock mux or a partition), so that a
# skew failure shows which branch is early or late
proc branch_root {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_chan[0-9]+)/} $name -> partition]} {
    return $partition
  }
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return "(no net)"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      return "port [get_full_name [lindex [get_ports -quiet -of_objects $net] 0]]"
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}
foreach corner $corners {
  set handle [open $out_dir/${name}_branches_${mode}_$corner.txt w]
  puts $handle [format "%-10s %-60s %6s %8s %8s %8s" clock branch sinks earliest mean latest]
  dict for {clock_name sinks} $latencies {
    set groups {}
    dict for {pin at_corner} $sinks {
      dict lappend groups [branch_root $pin] [sta::time_sta_ui [dict get $at_corner $corner]]
    }
    foreach branch [lsort [dict keys $groups]] {
      set times [dict get $groups $branch]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $handle [format "%-10s %-60s %6d %8.3f %8.3f %8.3f" $clock_name $branch [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
  }
  close $handle
}

# RESET TIMING
# The worst recovery and removal path of each tree in full, under a table of
# the worst slack and the clock insertion of every tree. Insertion is taken
# at the release register and at the registers whose reset pins the tree
# reaches, in the clock of its recovery check, midway between early and late
# as for the clock trees.
set register_arrivals {}
dict for {clock_name sinks} $latencies {
  dict for {pin at_corner} $sinks {
    dict set register_arrivals [get_full_name [$pin instance]] $clock_name $at_corner
  }
}
foreach corner $corners {
  set table {}
  set paths {}
  dict for {label pins} $trees {
    if {![llength $pins]} {
      fail "$mode: $label reaches no reset pin"
      continue
    }
    set slack {}
    set clock_name ""
    foreach {check side} {recovery max removal min} {
      set ends [find_timing_paths -to $pins -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        fail "$mode $corner: $label has no $check path"
        lappend slack "-"
        continue
      }
      set value [get_property [lindex $ends 0] slack]
      if {$value < [dict get $limits ${check}_ns]} {
        fail "$mode $corner: $check on $label [format %.3f $value]"
      }
      if {$clock_name eq ""} {
        set clock_name [get_name [get_property [lindex $ends 0] endpoint_clock]]
      }
      sta::redirect_string_begin
      report_checks -to $pins -path_delay $side -corner $corner -group_path_count 1 -format full_clock_expanded \
        -digits 3 -fields {fanout cap slew}
      set report [sta::redirect_string_end]
      lappend paths "\n$check, $label\n$report"

      # The table takes the slack as the report prints it: format %.3f of
      # the same value rounded the other way in release-1.3 (7.487 against
      # the report's 7.486)
      if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $report -> printed]} {
        fail "$mode $corner: no slack line in the $check report of $label"
        set printed -
      }
      lappend slack $printed
    }

    # Insertion
    set insertion {- - -}
    set release [dict get $releases $label]
    set times {}
    set missing {}
    foreach pin $pins {
      set register [get_full_name [$pin instance]]
      if {[dict exists $register_arrivals $register $clock_name $corner]} {
        lappend times [sta::time_sta_ui [dict get $register_arrivals $register $clock_name $corner]]
      } else {
        lappend missing $register
      }
    }
    if {$clock_name eq ""} {
      fail "$mode $corner: $label has no clock for its insertion"
    } elseif {![dict exists $register_arrivals $release $clock_name $corner]} {
      fail "$mode $corner: $clock_name insertion at $release is missing"
    } elseif {[llength $missing]} {
      fail "$mode $corner: $clock_name insertion of $label is missing at [llength $missing] of [llength $pins] reset pins ([lindex $missing 0] first)"
    } else {
      set insertion [list [format %.3f [sta::time_sta_ui [dict get $register_arrivals $release $clock_name $corner]]] \
        [format %.3f [tcl::mathfunc::min {*}$times]] [format %.3f [tcl::mathfunc::max {*}$times]]]
    }
    lappend table [format "%-44s %6d %9s %9s %-9s %8s %8s %8s" $label [llength $pins] {*}$slack \
      [expr {$clock_name eq "" ? "-" : $clock_name}] {*}$insertion]
  }
  set handle [open $out_dir/${reset_name}_${mode}_$corner.txt w]
  puts $handle [format "%-44s %6s %9s %9s %-9s %8s %8s %8s" tree pins recovery removal clock release earliest latest]
  puts $handle [join $table "\n"]
  puts $handle [join $paths "\n"]
  close $handle
}

finish
