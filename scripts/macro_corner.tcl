# SRAM paths at the slow corner with the kit's temperature factor as well,
# read in OpenROAD's timer on sign-off's parasitics at ss.
source [file join [file dirname [file normalize [info script]]] .. flow rxeq timer_setup.tcl]

set path $::env(MACRO_CORNER_REPORT)
set stream [open $path w]
set macros {}
foreach macro $kit_typical_only_macros {
  lappend macros {*}[get_cells -hierarchical -filter "ref_name == $macro"]
}
if {[llength $macros] != 7} {
  error "macro_corner: [llength $macros] macros in the layout, expected 7"
}

proc worst_slack {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "macro_corner: no path $delay $args"
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_macro_paths {stream label} {
  global macros
  set figures {}
  foreach {name delay direction} {setup_from max -from setup_to max -to hold_from min -from hold_to min -to} {
    set slack [worst_slack $delay $direction $macros]
    dict set figures $name $slack
    puts $stream [format "%s %s %.3f ns" $label $name $slack]
  }
  return $figures
}

# AS CONSTRAINED
puts $stream [format "derates: delay %s, check %s (constraints)" $kit_derate_macro_late $kit_derate_macro_check_late]
report_macro_paths $stream constraints

# ESTIMATE
foreach macro $kit_typical_only_macros {
  set_timing_derate -late -cell_delay $kit_derate_macro_corner_late [get_lib_cells */$macro]
  set_timing_derate -late -cell_check $kit_derate_macro_corner_check_late [get_lib_cells */$macro]
}
puts $stream [format "derates: delay %s, check %s (corner estimate)" \
  $kit_derate_macro_corner_late $kit_derate_macro_corner_check_late]
set figures [report_macro_paths $stream estimate]
set worst [expr {min([dict get $figures setup_from], [dict get $figures setup_to])}]
close $stream
report_checks -from $macros -path_delay max -format full_clock_expanded -digits 3 >> $path

if {$worst < 0} {
  puts [format "macro_corner: FAIL setup %.3f ns at the corner estimate, see %s" $worst $path]
  exit 1
}
puts [format "macro_corner: PASS setup %.3f ns at the corner estimate" $worst]
