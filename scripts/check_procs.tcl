# Failures of a check are collected in ::failures and printed as they come
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Run a tool under a time limit, with its output in a log. A missing tool,
# a time-out or a non-zero exit is a failure of the check.
proc run_tool {log args} {
  if {[auto_execok [lindex $args 0]] eq ""} {
    fail "[lindex $args 0] is not installed"
    return 0
  }
  if {[catch {exec timeout $::time_limit {*}$args >& $log} message options]} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq "124"} {
      fail "[lindex $args 0] ran past $::time_limit s, see $log"
    } else {
      fail "[lindex $args 0] failed, see $log"
    }
    return 0
  }
  return 1
}
