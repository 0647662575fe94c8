package require json

set build $::env(BUILD)
set out_dir $build/checks
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : "orx_channel montijo_orx"}]
set replace [expr {[info exists ::env(REPLACE)] ? $::env(REPLACE) : ""}]
set name [expr {[info exists ::env(NAME)] ? $::env(NAME) : "xcheck"}]
set time_limit [expr {[info exists ::env(TIME_LIMIT)] ? $::env(TIME_LIMIT) : 300}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

set failures {}
set rows {}
source [file join [file dirname [info script]] check_procs.tcl]

proc first_errors {file count} {
  set lines [lsort -unique [lsearch -all -inline [split [exec cat $file] "\n"] "*error*"]]
  return [join [lrange $lines 0 [expr {$count - 1}]] "\n"]
}

# RTL OF EACH LEVEL
set design_files {orx_channel designs/orx_channel.json montijo_orx design.json}

# REPLACE lists modules that stand in for the RTL file of the same name
set replacements {}
foreach file $replace {
  set handle [open $file]
  set found [regexp -line {^\s*module\s+(\w+)} [read $handle] -> module]
  close $handle
  if {!$found} {
    fail "$file holds no module"
    continue
  }
  dict set replacements rtl/$module.sv $file
}
set all_files {}

foreach level $levels {
  set handle [open [dict get $design_files $level]]
  set files [dict get [json::json2dict [read $handle]] files]
  close $handle

  lappend all_files {*}$files
  set sources {}
  foreach file $files {
    if {[dict exists $replacements $file]} {
      lappend sources [dict get $replacements $file]
    } else {
      lappend sources $file
    }
  }

  # SIMULATION
  # The kit's cell models are needed for the clock muxes and clock gates,
  # which the RTL instantiates directly.
  set image $out_dir/${name}_$level.vvp
  set compile_log $out_dir/${name}_${level}_compile.log
  set compiled [run_tool $compile_log iverilog -g2012 -DFUNCTIONAL -o $image -s ${level}_xcheck_tb \
    tests/xcheck/${level}_xcheck_tb.sv {*}$sources \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
  if {!$compiled} {
    lappend rows [format "| %-12s | %-5s | %-6s | %s |" $level - fail "does not compile in Icarus"]
    puts [first_errors $compile_log 10]
    continue
  }

  foreach start {zero late} {
    set log $out_dir/${name}_${level}_$start.log
    if {![run_tool $log vvp -n $image +start=$start]} {
      lappend rows [format "| %-12s | %-5s | %-6s | %s |" $level $start fail "simulation did not finish"]
      continue
    }
    set verdict [regexp -inline -line {^xcheck: (PASS|FAIL) .*$} [exec cat $log]]
    if {[lindex $verdict 1] eq "PASS"} {
      lappend rows [format "| %-12s | %-5s | %-6s | %s |" $level $start pass ""]
    } else {
      set first [lindex [regexp -inline -line {^\d+ ns: .*$} [exec cat $log]] 0]
      fail "$level start=$start: [expr {[llength $verdict] ? [lindex $verdict 0] : "no verdict in $log"}]"
      lappend rows [format "| %-12s | %-5s | %-6s | %s |" $level $start fail $first]
    }
  }
}

dict for {file replacement} $replacements {
  if {$file ni $all_files} {
    fail "$replacement replaces no RTL file of $levels"
  }
}

# REPORT
set report [open $out_dir/$name.txt w]
puts $report [format "| %-12s | %-5s | %-6s | %s |" level start result "first unknown output"]
puts $report "|--------------|-------|--------|----------------------"
puts $report [join $rows "\n"]
puts $report ""
if {[llength $replacements]} {
  puts $report "replaced: [join [dict values $replacements] {, }]"
}
foreach message $failures {
  puts $report "FAIL $message"
}
puts $report "xcheck: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $out_dir/$name.txt]
exit [expr {[llength $failures] ? 1 : 0}]
