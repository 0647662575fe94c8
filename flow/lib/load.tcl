set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set blocks_dir [file dirname $build]
source flow/$level/setup.tcl

set_thread_count $::env(THREADS)

# The electrical repair buffers every wire longer than this. Timing repair
# only sizes and swaps (flow/lib/place.tcl), and without this the
# partition's register read multiplexer kept a gate driving 0.13 pF of wire
# (1.7 ns of slew, -0.361 ns after extraction).
set max_wire_um 300

# TECHNOLOGY AND CELLS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
  read_lef $blocks_dir/$block/$block.lef
}

# CORNERS
# A block view is written with one corner loaded (CORNERS=typ and so on),
# because with several loaded every view gets the slow clock-to-output.
set corner_names [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corner $corner].lib
  }
  foreach block $blocks {
    read_liberty -corner $corner $blocks_dir/$block/${block}_$corner.lib
  }
}

# Read the SDC with every STA warning fatal, so that a constraint that
# matches nothing stops the run instead of leaving a path untimed.
proc read_constraints {files} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_reported
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_reported $id $message
  }
  foreach file $files {
    read_sdc $file
  }
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_reported ::sta::sta_warn
  if {[llength $::sdc_warnings]} {
    error "constraints: [join $::sdc_warnings {; }]"
  }
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
  set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
  if {!$clean} {
    error "check_setup reports unconstrained or unclocked logic"
  }
}

proc set_layer_parasitics {} {
  set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  source $rc_file

  # A level may scale the wire capacitance per corner, as sign-off extracts
  # its slow and fast corners
  if {![info exists ::capacitance_scale]} {
    return
  }
  set handle [open $rc_file]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach {corner scale} $::capacitance_scale {
    if {$corner ni $::corner_names} {
      continue
    }
    set scaled 0
    foreach line $lines {
      if {[regexp {^(set_layer_rc -layer \S+|set_wire_rc -\S+) -resistance (\S+) -capacitance (\S+)} $line -> head resistance capacitance]} {
        {*}$head -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        incr scaled
      }
    }
    if {$scaled == 0} {
      error "parasitics: no layer values found in $rc_file to scale for the $corner corner"
    }
  }
}

# Sign-off extracts each corner with the kit's capacitance factor, 1.12 at
# the slow corner and 0.88 at the fast one. The nominal extraction FILE is
# written again for each loaded corner as PREFIX_CORNER.spef with its
# *C_UNIT scaled, and read for that corner.
proc read_corner_spefs {file prefix} {
  set handle [open $file]
  set spef [read $handle]
  close $handle
  foreach corner $::corner_names {
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled]} {
      error "parasitics: no *C_UNIT 1 PF line in $file"
    }
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# A level may hold every net to a transition below the kit's 2.5 ns in the
# repairs after the tree (repair_max_transition in its setup). The limit
# is the flow's own and is not in the constraints that sign-off reads.
proc limit_repair_transition {} {
  if {[info exists ::repair_max_transition]} {
    set_max_transition $::repair_max_transition [current_design]
  }
}

proc open_stage {stage} {
  read_db $::build/$stage.odb
  set_layer_parasitics
  read_constraints $::sdc_files
}

proc save {stage} {
  write_db $::build/$stage.odb
}
