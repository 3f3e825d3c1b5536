source [file join [file dirname [file normalize [info script]]] setup.tcl]

# CORNERS AND PROPAGATED CLOCKS
read_liberty [flow_env LIB_FAST]
define_scene ss -liberty [list [flow_env LIB_SLOW] {*}$kit_macro_libs]
define_scene ff -liberty [list [flow_env LIB_FAST] {*}$kit_macro_libs]
set ::clock_tree_built 1
read_sdc [flow_env SDC]

# NPC SPACING
# A tie cell that abuts some cells breaks npc.2, and so did and2_0 beside
# o21ai and buf_1 cells (three places in run 3's layout). Each of these keeps
# a site free on each side from here on.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
check_placement

# SRAM INPUT GATES
# Antenna repair protects a macro input only where its LEF gives gate area.
# The run-time SRAM LEFs of the kit step do, and a kit LEF read by mistake
# would leave the nets into the SRAMs unprotected.
set unprotected {}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] [$inst getMaster]
  }
}
dict for {name master} $macro_masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && ![$mterm hasDefaultAntennaModel]} {
      lappend unprotected "$name/[$mterm getName]"
    }
  }
}
if {[llength $unprotected] > 0} {
  flow_fail "[llength $unprotected] macro inputs have no gate area, first [lindex $unprotected 0]"
}

# MET3 TRACKS
# The platform's met3 tracks lie 1.02 and 1.70 um from the rails. The via
# stacks from the rails up to the met4 straps have met3 pads 0.33 um high, so
# a trunk wire 0.6 um wide with 0.6 um spacing clears a pad only at 1.065 um
# or more from its rail: on no platform track does it clear both the VDD and
# the VSS straps. The router then stepped the trunk between two tracks at
# every strap, 13.6 um apart, through two single-cut via3 each. Here a track
# lies midway between two rails (1.36 um from each), where the wide trunk
# runs straight.
set block [ord::get_db_block]
set met3_layer [[ord::get_db_tech] findLayer met3]
set met3_pitch [to_um [$met3_layer getPitchY]]
set rail_pitch [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set met3_offset [expr {fmod([to_um [[$block getCoreArea] yMin]] + $rail_pitch / 2.0, $met3_pitch)}]
if {$met3_offset < 0.001} {
  set met3_offset $met3_pitch
}
odb::dbTrackGrid_destroy [$block findTrackGrid $met3_layer]
make_tracks met3 -x_offset [expr {$met3_pitch / 2.0}] -x_pitch $met3_pitch -y_offset $met3_offset -y_pitch $met3_pitch
puts [format "report: met3 tracks every %.2f um from %.2f um, midway between rails" $met3_pitch $met3_offset]

# CLOCK PORT SHAPES
# The clk and aclk trunks start at their ports on met3. A port shape of the
# layer's minimum width, off the track midway between two rails, made the
# router narrow the trunk for its first 1.36 um and step it onto a track
# (run 25: one faulty piece at each port in the trunk report). Each of the
# two ports gets a shape at the trunk's width, 0.6 um, 2.4 um long from the
# die's edge, centred on the nearest midway track where it keeps the trunk
# rule's 0.6 um from every other port shape on met3.
set trunk_half [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set trunk_gap [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
set port_length [expr {round(2.4 * [$block getDbUnitsPerMicron])}]
set core_y0 [[$block getCoreArea] yMin]
set rail_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port {clk aclk} {
  set bpins [[$block findBTerm $port] getBPins]
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $bpins] != 1 || [llength $boxes] != 1} {
    flow_fail "port $port has [llength $bpins] pins and [llength $boxes] shapes, one of each expected"
  }
  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set x [$box xMin]
  if {[$layer getName] ne "met3" || $x != [[$block getDieArea] xMin]} {
    flow_fail "port $port is not on met3 at the west edge"
  }
  set others {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $port} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach other [$bpin getBoxes] {
        if {[[$other getTechLayer] getName] eq "met3"} {
          lappend others [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
        }
      }
    }
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {int(floor(double($centre - $core_y0) / $rail_dbu))}]
  set tracks {}
  for {set k [expr {$row - 3}]} {$k <= $row + 3} {incr k} {
    set y [expr {$core_y0 + $rail_dbu / 2 + $k * $rail_dbu}]
    lappend tracks [list [expr {abs($y - $centre)}] $y]
  }
  set chosen ""
  foreach track [lsort -integer -index 0 $tracks] {
    set y [lindex $track 1]
    set clear 1
    foreach other $others {
      lassign $other a b c d
      set gap [expr {max($a - ($x + $port_length), $x - $c, $b - ($y + $trunk_half), ($y - $trunk_half) - $d)}]
      if {$gap < $trunk_gap} {
        set clear 0
      }
    }
    if {$clear} {
      set chosen $y
      break
    }
  }
  if {$chosen eq ""} {
    flow_fail "no midway met3 track within three rows of port $port keeps 0.6 um from the other ports"
  }
  odb::dbBox_destroy $box
  odb::dbBox_create [lindex $bpins 0] $layer $x [expr {$chosen - $trunk_half}] [expr {$x + $port_length}] [expr {$chosen + $trunk_half}]
  puts [format "report: port %s on met3 at y %.2f um (%.2f um before), 0.6 by 2.4 um" $port [to_um $chosen] [to_um $centre]]
}

# GLOBAL ROUTE
# Light adjustments: on run 3's floorplan the detailed route closed with no
# marker from 13,000 tracks of overflow at 0.45, 0.3, 0.2 and 0.1, so the
# global router's count of tracks is pessimistic here. On the floorplan with
# the row in the south, these left 3 tracks of overflow where 0.45, 0.3, 0.2
# and 0.1 left 3,286 (run 4).
set layer_adjustments {met1 0.2 met2 0.1 met3 0.05 met4 0.0}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set global_options {}
run_hook route_global
# Each report is removed first, so that one of an earlier run is never counted.
set congestion_path [report_file 5_route_congestion.rpt]
set repair_congestion_path [report_file 5_route_congestion_repair.rpt]
file delete -force $congestion_path $repair_congestion_path
clear_route_markers
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_path \
              -verbose {*}$global_options} message]} {
  flow_fail "global route: $message"
}
set overflow_first [route_overflow $congestion_path]
set overflow $overflow_first
puts "report: global route overflow $overflow_first tracks"

# TIMING ON GLOBAL ROUTES
# Repairs on the global routes change their nets, and the router routes those
# again with their neighbours. The detailed route follows the guides of that
# last global route.
estimate_parasitics -global_routing
set setup_global [sta::worst_slack -max]
set hold_global [sta::worst_slack -min]
puts [format "report: on global routes worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_global $hold_global]
set kept_congestion_path $congestion_path
if {$setup_global < 0 || $hold_global < 0} {
  set kept_congestion_path $repair_congestion_path
  global_route -start_incremental
  repair_timing -setup
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  clear_route_markers
  global_route -end_incremental -congestion_report_file $repair_congestion_path
  estimate_parasitics -global_routing
  set overflow [route_overflow $repair_congestion_path]
  puts "report: global route overflow after the repair $overflow tracks"
}

# ANTENNAS
# The antenna repair routes its diodes and repeaters globally without writing
# a congestion report, so its overflow is not counted here. The router tells
# it in its log at the next incremental route (run 18: 17 tracks, before the
# repairs on routed wires).
set antenna_margin 30
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin
puts "report: global route overflow in the antenna repair not counted: it writes no congestion report"
check_placement

# DETAILED ROUTE
set route_start [clock seconds]
set detail_options {}
run_hook route_detail
detailed_route -output_drc [report_file 5_route_drc_router.rpt] \
  -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$detail_options
puts "report: detailed routing took [expr {([clock seconds] - $route_start) / 60}] min"

# TIMING ON ROUTED WIRES
# The kit's maximum rules and resistance per cut, as sign-off extracts the
# slow corner. The platform's own rules gave about 8% less capacitance.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set extract_options [list -ext_model_file [flow_env RCX_MAX]]
# The repairs on routed wires route their changes globally again.
clear_route_markers
set overflow_routed [step_overflow $kept_congestion_path [report_file 5_route_congestion_routed.rpt] {
  run_hook route_timing
}]
puts "report: global route overflow in the repairs on routed wires $overflow_routed tracks"

# FILL AND SUPPLIES
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
set faults [check_supplies {VDD VSS}]
if {[llength $faults] > 0} {
  flow_fail "unconnected supply: [join [lrange $faults 0 9] {; }]"
}
save_stage 5_route

# ROUTING REPORTS
set drc_path [report_file 5_route_drc.rpt]
drt::check_drc -output_file $drc_path
set stream [open $drc_path]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antennas [check_antennas -report_file [report_file 5_route_antenna.rpt]]
report_wire_length -summary -detailed_route
puts "report: $markers routing rule markers, $antennas antenna violations"

# TIMING REPORTS
# The database is saved first, because extraction can drop the router's patches.
extract_parasitics {*}$extract_options
write_spef [file join [flow_env FLOW_DIR] 5_route.spef]
report_timing_summary 5_route
set stream [open [report_file 5_route.rpt] a]
foreach scene {ss ff} {
  foreach side {max min} {
    set line [format "%s %s worst slack %.3f ns, total negative slack %.3f ns" $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] [sta::worst_slack -$side -scene $scene] \
      [sta::total_negative_slack -$side -scene $scene]]
    puts $stream $line
    puts "report: $line"
  }
}
puts $stream "global route overflow: $overflow tracks ($overflow_first tracks before the repair on global routes)"
puts $stream "global route overflow in the antenna repair: not counted, it writes no congestion report"
puts $stream "global route overflow in the repairs on routed wires: $overflow_routed tracks"
puts $stream [format "on global routes: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_global $hold_global]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts $stream "transition violations: $slews, capacitance violations: $loads"
puts $stream "routing rule markers: $markers"
puts $stream "antenna violations: $antennas"
close $stream
puts "report: $slews transition and $loads capacitance violations"
