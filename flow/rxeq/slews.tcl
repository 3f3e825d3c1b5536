# SIGN-OFF TIMER
# Runs in OpenROAD's timer. On the same parasitics the router's timer gave
# the long net into g_lane[3].cursor_q[0] a slew of 0.71 ns where sign-off
# reads 1.04 ns, so the transition misses that the ECO mends are listed here.
source [file join [file dirname [file normalize [info script]]] timer_setup.tcl]

set path $::env(TIMER_REPORT)
set stream [open $path w]
puts $stream [format "%s setup %.3f hold %.3f" $::env(SIGNOFF_MODE) [sta::worst_slack -max] [sta::worst_slack -min]]
set worst 0.0
set over 0
# Register clock pins only, as sign-off counts them; the macros' clock pins
# have limits of their own.
set pins {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_memory] && ![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend pins $pin
  }
}
foreach pin $pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 0.150} {
    incr over
  }
}
puts $stream [format "clock pins slew worst %.3f ns, %d of %d over 0.150 ns" $worst $over [llength $pins]]
foreach clock {clk aclk sclk} {
  set sum 0.0
  set sinks [all_registers -clock_pins -rise_clock [get_clocks $clock]]
  foreach pin $sinks {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  puts $stream [format "clock %s mean %.3f ns over %d pins" $clock [expr {$sum / [llength $sinks]}] [llength $sinks]]
}
report_check_types -max_slew -violators -digits 3 > $path.slews
set misses 0
set source [open $path.slews]
foreach line [split [read $source] "\n"] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
    puts $stream "slew $pin $limit $slew"
    incr misses
  }
}
close $source
file delete $path.slews

# Pins within 30% of the data limit, which the ECO's trunk repair leaves on
# their wires, since a detour takes them over it.
set near_limit [expr {0.7 * $kit_max_slew_data}]
set_max_transition $near_limit [current_design]
report_check_types -max_slew -violators -digits 3 > $path.near
set near 0
set source [open $path.near]
foreach line [split [read $source] "\n"] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> pin limit slew slack]
      && $slew <= $kit_max_slew_data} {
    puts $stream "near $pin $slew"
    incr near
  }
}
close $source
close $stream
file delete $path.near
puts "timer: $misses pins over their transition limit, $near within 30% of the data limit, see $path"
