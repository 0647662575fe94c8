source flow/lib/load.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build/$stage.odb
if {$stage eq "final"} {
  foreach corner $corner_names {
    read_spef -corner $corner $build/final_$corner.spef
  }
} else {
  set_layer_parasitics
  estimate_parasitics -placement
}

# EXCEPTIONS AS THE SDC STATES THEM
# Each exception command is taken in the order that the SDC gives it, with
# its arguments as evaluated there, so that a loop in the SDC yields one
# exception per pass.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set exceptions {}
set recording 1
foreach command $exception_commands {
  # The original keeps its namespace, where it finds its own helpers
  set original [namespace origin $command]
  set kept [namespace qualifiers $original]::sdc_original_$command
  rename $original $kept
  catch {rename ::$command {}}
  set body [format {
    if {$::recording} {
      lappend ::exceptions [list %1$s $args]
    }
    uplevel 1 [linsert $args 0 %2$s]
  } $command $kept]
  proc $original {args} $body
  proc ::$command {args} $body
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_$mode.sdc"}]
read_constraints [list $sdc]
set_propagated_clock [all_clocks]
set recording 0

# An object list from the SDC, as the command that finds it
proc object_text {objects} {
  set names {}
  set kinds {}
  foreach object $objects {
    if {![regexp {_p_(Clock|Pin|Port|Instance|Net)$} $object -> kind]} {
      error "exceptions: cannot name SDC object '$object'"
    }
    lappend kinds $kind
    lappend names [expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}]
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] != 1} {
    error "exceptions: mixed object list [join $names]"
  }
  set finder [dict get {Clock get_clocks Pin get_pins Port get_ports Instance get_cells Net get_nets} $kinds]
  return "\[[list $finder $names]\]"
}

# Split one exception's arguments into its filters and its path type
proc parse_exception {command arguments} {
  set filters {}
  set words {}
  set setup 0
  set hold 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through {
        incr index
        set objects [lindex $arguments $index]
        lappend filters $word $objects
        lappend words $word [object_text $objects]
      }
      -setup {
        set setup 1
        lappend words $word
      }
      -hold {
        set hold 1
        lappend words $word
      }
      -ignore_clock_latency - -end - -start {
        lappend words $word
      }
      default {
        if {[string is double -strict $word]} {
          lappend words $word
        } else {
          error "exceptions: $command option '$word' is not handled"
        }
      }
    }
  }
  switch -- $command {
    set_max_delay {
      set types max
    }
    set_min_delay {
      set types min
    }
    default {
      set types [expr {$setup && !$hold ? "max" : (!$setup && $hold ? "min" : "max min")}]
    }
  }
  return [list $filters $types "$command [join $words]"]
}

# One row per endpoint and pair of launch and capture: each -from and -to
# object is queried on its own, so that an endpoint that several launch
# clocks or ports reach is listed under every one of them.
proc matched_rows {filters type} {
  set from_list {{}}
  set to_list {{}}
  set through {}
  foreach {key objects} $filters {
    switch -- $key {
      -from {
        set from_list {}
        foreach object $objects {
          lappend from_list [list -from $object]
        }
      }
      -to {
        set to_list {}
        foreach object $objects {
          lappend to_list [list -to $object]
        }
      }
      -through {
        lappend through -through $objects
      }
    }
  }
  set rows {}
  foreach from $from_list {
    foreach to $to_list {
      foreach path [find_timing_paths -path_delay $type {*}$from {*}$through {*}$to \
          -group_path_count 10000000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set launch [get_property $path startpoint_clock]
        set launch [expr {$launch in {"" NULL} ? [get_full_name $start] : [get_name $launch]}]
        set capture [get_property $path endpoint_clock]
        set capture [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}]
        set slack [get_property $path slack]
        if {[string is double -strict $slack]} {
          set slack [format %.3f $slack]
        } else {
          set slack none
        }
        lappend rows [list $launch $capture $type $slack [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return [lsort -unique $rows]
}

# MATCHED ENDPOINTS
# A false path removes the paths that it matches, so those are found with it
# unset and it is set again right after.
set list_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : "runs/${level}_${mode}_exceptions.txt"}]
set file [open $list_file w]
set parasitics [expr {$stage eq "final" ? "extracted parasitics" : "placement estimates"}]
puts $file "# Endpoints matched by each timing exception of $sdc, from the $stage"
puts $file "# database of $level with $parasitics at the [join $corner_names { and }] corners"
puts $file "# (generated by scripts/exception_endpoints.tcl, make exceptions). A row is one"
puts $file "# pair of launch and endpoint. Slack is the worst over the corners with every"
puts $file "# exception in place, or, for a false path, the slack that its paths would"
puts $file "# have without it."
set number 0
foreach exception $exceptions {
  lassign $exception command arguments
  lassign [parse_exception $command $arguments] filters types text
  incr number
  set false_path [expr {$command eq "set_false_path"}]
  if {$false_path} {
    set unset_flags [expr {$types eq "max" ? "-setup" : ($types eq "min" ? "-hold" : "")}]
    sta::unset_path_exceptions {*}$unset_flags {*}$filters
  }
  set rows {}
  foreach type $types {
    lappend rows {*}[matched_rows $filters $type]
  }
  # The false path must be back in force, or every later list is wrong
  if {$false_path} {
    set_false_path {*}$arguments
    foreach type $types {
      if {[llength [matched_rows $filters $type]]} {
        error "exceptions: $text is not in force again"
      }
    }
  }
  set rows [lsort -index 4 [lsort -index 1 [lsort -index 0 $rows]]]
  puts $file ""
  puts $file "exception $number: $text"
  puts $file [format "  %-12s %-12s %-5s %8s  %s" launch capture path slack endpoint]
  foreach row $rows {
    lassign $row launch capture type slack endpoint
    puts $file [format "  %-12s %-12s %-5s %8s  %s" $launch $capture $type $slack $endpoint]
  }
  set endpoints [llength [lsort -unique [lmap row $rows {lindex $row 4}]]]
  puts $file "  $endpoints endpoints in [llength $rows] rows"
  puts "$level $mode exception $number: $endpoints endpoints in [llength $rows] rows, $text"
}
close $file
if {$number == 0} {
  file delete $list_file
  puts "$level $mode: no exceptions"
}
