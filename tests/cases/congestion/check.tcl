# Cases for the congestion report counts of the route and ECO stages
# (route_overflow and step_overflow in flow/lib/report.tcl). Run with tclsh
# from the repository's top: with no argument every case must pass; with a
# report as the argument it only counts that report, so that a bad report
# can be seen to fail.
set here [file dirname [file normalize [info script]]]
source [file join $here .. .. .. flow lib flow.tcl]
source [file join $here .. .. .. flow lib report.tcl]

if {[llength $argv] == 1} {
  puts "congestion: [route_overflow [lindex $argv 0]] tracks"
  exit 0
}

set failures 0
proc expect {name got wanted} {
  global failures
  if {$got ne $wanted} {
    puts "congestion: FAIL $name: $got, expected $wanted"
    incr failures
  } else {
    puts "congestion: pass $name ($got)"
  }
}
set work [file join [pwd] [flow_env CASE_DIR]]
file delete -force $work
file mkdir $work
set report [file join $here two_edges.rpt]
expect "two entries" [route_overflow $report] 3
expect "no report" [route_overflow [file join $work missing.rpt]] 0

# A step that writes a report: counted, kept as saved, and the earlier
# report put back.
set kept [file join $work kept.rpt]
set saved [file join $work saved.rpt]
set stream [open $kept w]
puts $stream "earlier"
close $stream
expect "step that writes" [step_overflow $kept $saved [list file copy $report $kept]] 3
set stream [open $kept]
expect "earlier report put back" [string trim [read $stream]] earlier
close $stream
expect "saved report" [route_overflow $saved] 3
# A step that writes none: no overflow, and no saved report of an earlier run.
expect "step that writes none" [step_overflow $kept $saved {}] 0
expect "no stale saved report" [file exists $saved] 0
expect "earlier report still there" [file exists $kept] 1

if {$failures > 0} {
  exit 1
}
puts "congestion: every case passed"
