source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] scan.tcl]
set step [flow_env PLACE_STEP]
# At 0.5 the placer packed the logic into the centre half of the north band,
# where routing overflowed (run 10), and left the bands over the outer banks
# empty. At 0.42 the same tree routed with 0.90 ns of setup slack on
# sign-off's extraction against 0.46 ns at 0.5 (run 13's trials).
set density 0.42

if {$step eq "global"} {

  # GLOBAL PLACEMENT
  # Nets are weighted by timing but the netlist is left alone, so the netlist
  # that CI proves against the RTL differs from synthesis only by scan.
  run_hook global_place
  global_placement -timing_driven -keep_resize_below_overflow 0 -density $density

  # SCAN CHAINS
  scan_stitch $scan_chains
  global_placement -incremental -density $density

  set faults [check_constraints]
  if {[llength $faults] > 0} {
    flow_fail "constraints: [join [lrange $faults 0 9] {; }]"
  }
  # Cells are not on their rows yet, so the grid is checked as at the floorplan.
  set faults [check_supplies {VDD VSS} -floorplanning]
  if {[llength $faults] > 0} {
    flow_fail "unconnected supply: [join [lrange $faults 0 9] {; }]"
  }
  estimate_parasitics -placement
  report_timing_summary 2_gplace
  run_hook global_estimate
  save_stage 2_gplace

} elseif {$step eq "detail"} {

  # PORTS AND DESIGN RULES
  run_hook detail_place
  estimate_parasitics -placement
  buffer_ports

  # MACRO INPUT BUFFERS
  # Each SRAM address and mask pin gets a buffer of its own just outside the
  # macro's edge, held as placed, because the kit's views allow these pins
  # only the fastest transition that a cell can give into the pin alone. A
  # buf_4 beside it gives it a sharp input edge: driven over the long net
  # from the logic, 41 of the pins were over 0.04 ns at tt.
  set block [ord::get_db_block]
  set macro_buffers 0
  set reach 4.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    set west [to_um [$outline xMin]]
    set east [to_um [$outline xMax]]
    set south [to_um [$outline yMin]]
    set north [to_um [$outline yMax]]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^(addr|wmask)} $pin_name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set edges [list [expr {$x - $west}] west [expr {$east - $x}] east [expr {$y - $south}] south [expr {$north - $y}] north]
      # The buf_4 stands one step farther out, so that the buf_12 keeps
      # the place nearest the pin.
      set driver_x $x
      set driver_y $y
      switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
        west  { set x [expr {$west - $reach}]; set driver_x [expr {$x - $reach}] }
        east  { set x [expr {$east + $reach}]; set driver_x [expr {$x + $reach}] }
        south { set y [expr {$south - $reach}]; set driver_y [expr {$y - $reach}] }
        north { set y [expr {$north + $reach}]; set driver_y [expr {$y + $reach}] }
      }
      set pin [get_pins [plain_name $inst]/$pin_name]
      set buffer [insert_buffer -buffer_cell $kit_macro_pin_buffer -load_pins $pin \
        -location [list $x $y] -buffer_name macro_in -net_name macro_in]
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $input \
        -location [list $driver_x $driver_y] -buffer_name macro_in_drive -net_name macro_in_drive]
      set_dont_touch [list $buffer $driver]
      set_dont_touch [get_nets -of_objects [list $pin $input]]
      incr macro_buffers
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match macro_in* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "report: $macro_buffers SRAM address and mask pins buffered by $kit_macro_pin_buffer, each driven by a buf_4"
  # scan_en is held by case analysis in the constraints, and would keep
  # all its loads without -case_ports.
  repair_design -case_ports
  detailed_placement

  # SETUP
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
  improve_placement
  check_placement

  # REPORTS
  # The placed slack may miss the period by at most 5% before routing starts.
  set period [get_property [get_clocks clk] period]
  set target [expr {-0.05 * $period}]
  estimate_parasitics -placement
  set slack [report_timing_summary 3_place]
  report_cells [report_file 3_place_cells.rpt] [report_file synthesized.txt]
  report_design_area
  set stream [open [report_file 3_place.rpt] a]
  puts $stream [format "placement slack target %.3f ns: %s" $target [expr {$slack >= $target ? "met" : "missed"}]]
  close $stream
  save_stage 3_place

} else {
  flow_fail "PLACE_STEP must be global or detail, not $step"
}
