source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]

# CORNERS AND WIRES
read_liberty [flow_env LIB_FAST]
define_scene ss -liberty [list [flow_env LIB_SLOW] {*}$kit_macro_libs]
define_scene ff -liberty [list [flow_env LIB_FAST] {*}$kit_macro_libs]
set ::clock_tree_built 1
read_sdc [flow_env SDC]
read_spef [flow_env ECO_SPEF]

# The stages hold scan_en and test_mode at 0, as func mode does, so the
# transition of the scan-enable tree was never repaired. Sign-off judges it
# in both modes (run 8: 124 pins over, 1.53 ns at the lanes' clock gates,
# which the clock stage had moved away from the tree). The ECO leaves both
# free.
unset_case_analysis [get_ports {scan_en test_mode}]
set setup_before [sta::worst_slack -max -scene ss]
set hold_before [sta::worst_slack -min -scene ff]
set slews_before [sta::max_slew_violation_count]
puts [format "report: before the ECO setup %.3f ns, hold at ff %.3f ns, %d transition violations" \
  $setup_before $hold_before $slews_before]

# CLOCK DRIVERS TO RESIZE
# The last transition misses after routing were on clock nets: delay cells
# and tree buffers of the minimum drive that the tree left on long wires
# (run 8: 13 pins, up to 0.691 ns against 0.5 ns). Each driver of a net with
# a miss is replaced by the next drive of its own cell, so that the net keeps
# its function and only its wires to the moved cells are routed again.
proc next_drive {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    return ""
  }
  set larger {}
  foreach cell [get_lib_cells ${family}_*] {
    set name [get_name $cell]
    if {[regexp "^[string map {+ \\+} $family]_(\\d+)$" $name -> size] && $size > $drive} {
      lappend larger [list $size $name]
    }
  }
  if {[llength $larger] == 0} {
    return ""
  }
  return [lindex [lsort -integer -index 0 $larger] 0 1]
}

set slew_path [report_file 7_eco_slews_before.rpt]
report_check_types -max_slew -violators -digits 3 > $slew_path
set stream [open $slew_path]
set drivers {}
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[llength [get_property $driver clocks]] > 0} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
close $stream
puts "report: [dict size $drivers] drivers of clock nets with transition misses"

# PLACEMENT BEFORE
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
# A delay cell that matches aclk or sclk to clk keeps its size, because a
# larger one is faster: resized, the aclk cell took aclk from -0.142 to
# -0.378 ns of clk's mean insertion, over the 0.3 ns allowed. It gets a
# buffer beside it for the long wire instead, which adds a little delay.
set resized {}
foreach name [dict keys $drivers] {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  if {[string match *clkdlybuf* $master]} {
    set db_inst [$block findInst $name]
    set output [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    set location [$db_inst getLocation]
    set kept [$db_inst isDoNotTouch]
    $db_inst setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_full_name $output] \
      -location [list [to_um [lindex $location 0]] [to_um [lindex $location 1]]] \
      -buffer_name eco_slew -net_name eco_slew]
    $db_inst setDoNotTouch $kept
    lappend resized $name [get_full_name $buffer]
    puts "report: $name ($master) gets [get_full_name $buffer] on its output"
    continue
  }
  set larger [next_drive $master]
  if {$larger eq ""} {
    puts "report: no larger drive for $name ($master)"
    continue
  }
  set db_inst [$block findInst $name]
  set kept [$db_inst isDoNotTouch]
  $db_inst setDoNotTouch 0
  replace_cell $inst $larger
  $db_inst setDoNotTouch $kept
  lappend resized $name
  puts "report: $name from $master to $larger"
}

# Data nets, the scan-enable tree among them, are repaired by buffering and
# resizing. The tree's clusters keep their fanout of up to 64.
set_max_fanout 64 [current_design]
repair_design -case_ports

# The stages repair hold in func mode, where the scan inputs have no hold
# check. In shift a scan input reaches the first register of its chain long
# before that register's clock, which comes about 3.9 ns after the port's
# edge (run 8: scan_in[0], -0.083 ns at ff). Every scan input gets a delay
# cell; shift has 20 ns of the 50 ns period for it.
set scan_delays {}
foreach port [get_ports scan_in*] {
  set net [get_nets -of_objects $port]
  set delay [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net [get_full_name $net] \
    -buffer_name eco_scan_delay -net_name eco_scan_delay]
  lappend scan_delays [get_full_name $delay]
}
puts "report: [llength $scan_delays] scan inputs get a delay cell"

# LEGALIZE AND ROUTE AGAIN
# Only resized cells and those that legalization moved lose their wires.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {$name in $resized || ![dict exists $places $name] || [dict get $places $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "report: [llength $resized] clock cells resized or added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
set faults [check_supplies {VDD VSS}]
if {[llength $faults] > 0} {
  flow_fail "unconnected supply: [join [lrange $faults 0 9] {; }]"
}
save_stage 7_eco

# REPORTS
set drc_path [report_file 7_eco_drc.rpt]
drt::check_drc -output_file $drc_path
set stream [open $drc_path]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antennas [check_antennas -report_file [report_file 7_eco_antenna.rpt]]
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join [flow_env FLOW_DIR] 7_eco.spef]
read_spef [file join [flow_env FLOW_DIR] 7_eco.spef]
set slews_free [sta::max_slew_violation_count]
read_sdc [flow_env SDC]
set line [format "after the ECO setup %.3f ns, hold at ff %.3f ns, %d transition violations (%d with scan_en free), %d routing markers, %d antenna violations" \
  [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff] [sta::max_slew_violation_count] $slews_free $markers $antennas]
puts "report: $line"
set stream [open [report_file 7_eco.rpt] w]
puts $stream [format "before the ECO setup %.3f ns, hold at ff %.3f ns, %d transition violations" $setup_before $hold_before $slews_before]
puts $stream $line
close $stream
if {$markers > 0 || $antennas > 0} {
  flow_fail "$markers routing markers and $antennas antenna violations after the ECO"
}

# STREAM
set stream_gds [file join [flow_env FLOW_DIR] 7_eco.gds]
file delete -force $stream_gds
set cell_gds [flow_env CELL_GDS]
set macro_gds [flow_env MACRO_GDS]
set stream_tech [file join $platform sky130hd.lyt]
run_hook final_stream
if {![file exists $stream_gds]} {
  flow_fail "no layout was streamed to $stream_gds"
}
puts "report: streamed [file size $stream_gds] bytes to $stream_gds"
