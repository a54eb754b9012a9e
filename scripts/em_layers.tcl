# Supply EM of one level, layer by layer

# Count every wire and via that the project's EM check judges, by layer. The
# check keeps only the worst of each layer, so a trace on its judge procedure
# sees each ratio as it is judged, and the check itself runs unchanged.
namespace eval em_layers {
  variable judged
  variable over
  array set judged {}
  array set over {}
}

proc em_layers::count {command operation} {
  variable judged
  variable over
  lassign $command name net layer ratio
  if {![string is double -strict $ratio]} {
    puts "em_layers: FAIL cannot run, judge was called with an unexpected argument list: $command"
    em_layers::check_exit 1
  }
  incr judged($layer)
  if {$ratio > 1.0} {
    incr over($layer)
  }
}

proc em_layers::watch {command code result operation} {
  if {[lindex $command 1] eq "judge"} {
    trace add execution ::judge enter em_layers::count
  }
}
trace add execution proc leave em_layers::watch

# Print the counts when the check ends, by exit or by running out
proc em_layers::report {} {
  variable judged
  variable over
  foreach layer [lsort [array names judged]] {
    puts [format "em_layers: %s judged %d over %d" $layer $judged($layer) \
      [expr {[info exists over($layer)] ? $over($layer) : 0}]]
  }
  if {[array size judged] == 0} {
    puts "em_layers: no segment was seen through judge in em_check.tcl"
  }
}

rename exit em_layers::check_exit
proc exit {{code 0}} {
  em_layers::report
  em_layers::check_exit $code
}

# Run the check as it stands in the checkout
source [file join [file dirname [file normalize [info script]]] em_check.tcl]
em_layers::report
