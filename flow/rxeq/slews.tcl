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
file delete $path.near

# CLOCK NETS
# OpenSTA holds a pin to a -clock_path transition limit only while its clock
# is ideal: once the clock is propagated, the pin takes the clock's data
# limit, here the design's 0.75 ns, so report_check_types never holds the
# tree to the constraints' clock limit. Every input pin on a net of a clock
# tree, from each clock port through the repeaters and clock gates down to
# the register and macro clock pins, is read here against that limit.
set clock_pins {}
foreach port {clk aclk sclk} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      dict set clock_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      set master [$inst getMaster]
      if {[is_repeater $master] || [string match *dlclkp* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
if {[dict size $clock_pins] == 0} {
  error "slews: no clock-net pin found from the clock ports"
}
set clock_worst 0.0
set clock_over {}
foreach name [dict keys $clock_pins] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "slews: clock-net pin $name matches [llength $pin] pins in the timer"
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set clock_worst [expr {max($clock_worst, $slew)}]
  if {$slew > $kit_max_slew_clock} {
    lappend clock_over [list [get_full_name $pin] $slew]
  }
}
puts $stream [format "clock nets slew worst %.3f ns, %d of %d pins over %.3f ns" \
  $clock_worst [llength $clock_over] [dict size $clock_pins] $kit_max_slew_clock]
foreach entry $clock_over {
  puts $stream [format "clocknet %s %.3f %.3f" [lindex $entry 0] $kit_max_slew_clock [lindex $entry 1]]
}
close $stream
puts "timer: $misses pins over their transition limit, $near within 30% of the data limit, [llength $clock_over] clock-net pins over [format %.3f $kit_max_slew_clock] ns, see $path"
