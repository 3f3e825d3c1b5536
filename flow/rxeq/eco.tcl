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

# TRANSITION MISSES
# The list comes from sign-off's timer on sign-off's parasitics, in func and
# scan mode (flow/rxeq/slews.tcl), because this session's timer reads long
# resistive nets faster than sign-off does.
set misses {}
set near_pins {}
foreach report [flow_env ECO_MISSES] {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    # A pin within 7% of the limit is repaired as a miss: the ECO's own
    # legalization and routes took one such net from 0.738 to 0.785 ns, and
    # in a trial of this flow another from 0.706 to 0.771 ns.
    if {[regexp {^near (\S+) ([\d.]+)$} $line -> pin_name slew]} {
      dict set near_pins $pin_name 1
      set ratio [expr {$slew / $kit_max_slew_data}]
      if {$ratio > 0.93 && (![dict exists $misses $pin_name] || [dict get $misses $pin_name] < $ratio)} {
        dict set misses $pin_name $ratio
      }
    }
    # Data pins against their limit, and clock-net pins against the clock
    # limit, which this timer does not hold them to (flow/rxeq/slews.tcl).
    if {[regexp {^(?:slew|clocknet) (\S+) ([-\d.]+) ([-\d.]+)} $line -> pin_name limit slew]} {
      set ratio [expr {$slew / $limit}]
      if {![dict exists $misses $pin_name] || [dict get $misses $pin_name] < $ratio} {
        dict set misses $pin_name $ratio
      }
    }
  }
  close $stream
}
set drivers {}
set data_nets {}
foreach pin_name [dict keys $misses] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    flow_fail "transition miss on $pin_name, which this netlist does not have"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set clocked 0
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[llength [get_property $driver clocks]] > 0} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      set clocked 1
    }
  }
  if {!$clocked} {
    set net_name [get_full_name $net]
    set ratio [dict get $misses $pin_name]
    if {![dict exists $data_nets $net_name] || [dict get $data_nets $net_name] < $ratio} {
      dict set data_nets $net_name $ratio
    }
  }
}
puts "report: [dict size $misses] pins over their transition limit in sign-off's timer, on [dict size $data_nets] data nets"
set near_nets {}
foreach pin_name [dict keys $near_pins] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net ne ""} {
    dict set near_nets [get_full_name $net] 1
  }
}
puts "report: [dict size $near_nets] nets within 30% of the data limit in sign-off's timer"
puts "report: [dict size $drivers] drivers of clock nets with transition misses"

# Middle of a pin's cell, or of a port's shape, in database units.
proc pin_point {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  if {$iterm ne "NULL"} {
    set box [[$iterm getInst] getBBox]
  } else {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# WEAK DATA DRIVERS
# Some of run 15's trial misses were short nets whose driver, a buf_1 or
# clkbuf_1 that repair had sized for the router's lighter reading, drove a
# split buffer and a few loads at 0.76 to 0.80 ns. The driver of every data
# net on the list is taken up to a drive of 4 in its own family; a register
# keeps its size.
set driver_drive 4
foreach net_name [dict keys $data_nets] {
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set db_inst [$block findInst $name]
  if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [regexp {__(sedf|sdf|df|dl|sdl)} $master] ||
      ![regexp {_(\d+)$} $master -> drive]} {
    continue
  }
  set larger $master
  while {$drive < $driver_drive} {
    set next [next_drive $larger]
    if {$next eq ""} {
      break
    }
    set larger $next
    regexp {_(\d+)$} $larger -> drive
  }
  if {$larger ne $master} {
    replace_cell $inst $larger
    lappend resized $name
    puts "report: data driver $name from $master to $larger"
  }
}

# LONG DATA NETS
# A net that misses its transition at sign-off is long and resistive: run 10's
# worst ran 1.3 mm from a buf_12 with 3.2 kohm of wire. A buffer halfway to
# its far loads cuts the wire's own delay to about a quarter on each side.

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_clearance [um 4]

# Splits a net halfway between its driver and its far loads, and each half
# again while depth lasts. Far loads on both sides of the driver, east and
# west, get a buffer for each side: with one buffer for all, their centre
# fell beside the driver, and the split left the set net of the SRAM select
# registers, 1.3 mm west and 0.6 mm east of its driver, at 0.78 ns (the
# flow of 05673bf). Returns the number of buffers added.
proc split_net {net depth} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "report: [get_full_name $net] has no single driver and is left to repair_design"
    return 0
  }
  lassign [pin_point $driver] x0 y0
  set loads {}
  set reach 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lassign [pin_point $load] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    lappend loads [list $load $distance $x $y]
    set reach [expr {max($reach, $distance)}]
  }
  # A half shorter than this has too little wire to gain from a buffer.
  if {[llength $loads] == 0 || $reach < [um $::split_shortest]} {
    return 0
  }
  set sides {}
  foreach load $loads {
    lassign $load pin distance x y
    if {$distance >= $reach / 2} {
      dict lappend sides [expr {$x < $x0 ? "west" : "east"}] [list $pin $x $y]
    }
  }
  set groups [dict values $sides]
  set midpoints {}
  foreach group $groups {
    set x_sum 0.0
    set y_sum 0.0
    foreach member $group {
      set x_sum [expr {$x_sum + [lindex $member 1]}]
      set y_sum [expr {$y_sum + [lindex $member 2]}]
    }
    set x_far [expr {$x_sum / [llength $group]}]
    set y_far [expr {$y_sum / [llength $group]}]
    lappend midpoints [list $x_far $y_far [expr {($x0 + $x_far) / 2.0}] [expr {($y0 + $y_far) / 2.0}]]
  }
  set near_reach 0.0
  foreach point $midpoints {
    lassign $point x_far y_far x_mid y_mid
    set near_reach [expr {$near_reach + abs($x_mid - $x0) + abs($y_mid - $y0)}]
  }
  set added 0
  set far_nets {}
  foreach group $groups point $midpoints {
    lassign $point x_far y_far x_mid y_mid
    set far [lmap member $group {lindex $member 0}]
    incr added [split_to $net $far $x0 $y0 $x_far $y_far $x_mid $y_mid $near_reach]
    lappend far_nets $::far_net
  }
  if {$depth > 1} {
    incr added [split_net $net [expr {$depth - 1}]]
    foreach far_net $far_nets {
      incr added [split_net $far_net [expr {$depth - 1}]]
    }
  }
  return $added
}

# One buffer at (x_mid, y_mid) for the far pins of a net, whose centre lies
# at (x_far, y_far); the driver stands at (x0, y0). Leaves the buffer's
# output net in far_net.
proc split_to {net far x0 y0 x_far y_far x_mid y_mid near_reach} {
  set block [ord::get_db_block]
  # A midpoint on a macro goes to the macro's edge on the driver's side,
  # because legalization would take it to the nearest channel instead. The
  # far half then runs round the macro, and a buf_6 drove such a half of
  # 0.28 pF at 0.87 ns (run 19), so the buffer there is a buf_16.
  set buffer_cell sky130_fd_sc_hd__buf_6
  foreach macro $::macro_boxes {
    lassign $macro x_low y_low x_high y_high
    if {$x_mid > $x_low && $x_mid < $x_high && $y_mid > $y_low && $y_mid < $y_high} {
      set y_mid [expr {$y0 >= $y_mid ? $y_high + $::macro_clearance : $y_low - $::macro_clearance}]
      set buffer_cell sky130_fd_sc_hd__buf_16
    }
  }
  # Clock gate copies are dont_touch; their enable pins may still move to the
  # new buffer.
  set held {}
  foreach pin $far {
    set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[$load isDoNotTouch]} {
      $load setDoNotTouch 0
      lappend held $load
    }
  }
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $far \
    -location [list [to_um $x_mid] [to_um $y_mid]] -buffer_name eco_split -net_name eco_split]
  foreach load $held {
    $load setDoNotTouch 1
  }
  # Both halves keep to met3 and met4 and to a length near their pins'
  # distance, so that the crowded centre does not send them round (run 12:
  # one such half took 1.7 mm of wire, 520 um of it on met1, for 440 um
  # between its pins).
  set far_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set ::near_net $net
  set ::near_length [expr {1.5 * [to_um $near_reach] + 20}]
  set ::far_net $far_net
  set ::far_length [expr {1.5 * [to_um [expr {abs($x_far - $x_mid) + abs($y_far - $y_mid)}]] + 20}]
  run_hook final_split_net
  return 1
}

# One split takes a net to about two thirds of its slew (run 14 and run
# 15's trial: twice the limit to 1.23 and 1.34 times it; the first layout
# with SRAM input buffers: 1.76 to 1.18 times), so a net over 1.4 times its
# limit has each half split again. Splitting nets from 1.2 times on twice
# put buffers into the crowded channel of the old floorplan and made the
# worst 1.56 ns (run 15's first trial).
set split_shortest 100
set split 0
set split_nets 0
dict for {net_name ratio} $data_nets {
  incr split [split_net [get_nets $net_name] [expr {$ratio > 1.4 ? 2 : 1}]]
  incr split_nets
}
puts "report: $split_nets long data nets get $split buffers between their driver and their far loads"

# SRAM GATES
# A gate that clocks SRAMs drives their pins itself through one clkbuf_16
# each, over up to 780 um of leaf wire, and with these loads it is slower
# than a register gate: its SRAM pins came up to 0.23 ns after clk's latest
# register pin (run 15: u_capture's clk1 at 4.461 ns, registers up to
# 4.25 ns). Such a gate takes its clock from another leaf net of the tree
# that arrives earlier by what it is late. Every leaf net drives gates' clock
# pins, so all have the same polarity. The net is chosen within a reach, so
# that its driver gets little wire, and among the nets whose own latest
# register stays clear of clk's latest with the new load.
set sram_reach 300.0         ;# um from the gate to the nearest clock pin on the net
set sram_margin 0.15         ;# ns kept under clk's latest register pin
set sram_inverter sky130_fd_sc_hd__clkinv_4
set register_latest 0.0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match sky130_sram* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set register_latest [expr {max($register_latest, [get_property $pin arrival_max_rise])}]
}
proc net_clock_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    }
  }
  return $found
}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![dict exists $leaf_nets [$net getName]]} {
    set latest 0.0
    foreach iterm [net_clock_pins $net] {
      set gclk [get_nets -quiet -of_objects [get_pins [[$iterm getInst] getName]/GCLK]]
      foreach load [get_pins -quiet -of_objects $gclk -filter "direction == input"] {
        set below [get_nets -quiet -of_objects [get_pins -of_objects [$load instance] -filter "direction == output"]]
        foreach sink [get_pins -quiet -of_objects $below -filter "direction == input"] {
          if {[get_property $sink is_register_clock]} {
            set latest [expr {max($latest, [get_property $sink arrival_max_rise])}]
          }
        }
      }
    }
    set first [lindex [net_clock_pins $net] 0]
    dict set leaf_nets [$net getName] [list $net [get_property [get_pins [[$first getInst] getName]/CLK] arrival_max_rise] $latest]
  }
}
set sram_moves 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_latest 0.0
  set gclk [get_nets -quiet -of_objects [get_pins $name/GCLK]]
  foreach load [get_pins -quiet -of_objects $gclk -filter "direction == input"] {
    if {![string match *_macro*_leaf [get_full_name [$load instance]]]} {
      continue
    }
    set below [get_nets -of_objects [get_pins -of_objects [$load instance] -filter "direction == output"]]
    foreach sink [get_pins -quiet -of_objects $below -filter "direction == input"] {
      set macro_latest [expr {max($macro_latest, [get_property $sink arrival_max_rise])}]
    }
  }
  set late [expr {$macro_latest - ($register_latest - $sram_margin)}]
  if {$macro_latest == 0.0 || $late <= 0} {
    continue
  }
  set clk_iterm [$inst findITerm CLK]
  set old_net [$clk_iterm getNet]
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  lassign [pin_point [get_pins $name/CLK]] gx gy
  set best ""
  set best_gain 0.0
  dict for {net_name entry} $leaf_nets {
    lassign $entry net net_arrival net_latest
    if {$net_name eq [$old_net getName]} {
      continue
    }
    set reach 1e9
    foreach iterm [net_clock_pins $net] {
      set box [[$iterm getInst] getBBox]
      set reach [expr {min($reach, abs(([$box xMin] + [$box xMax]) / 2 - $gx) + abs(([$box yMin] + [$box yMax]) / 2 - $gy))}]
    }
    set gain [expr {$arrival - $net_arrival}]
    if {[to_um $reach] > $sram_reach || $gain <= 0 || $net_latest > $register_latest - 2 * $sram_margin} {
      continue
    }
    # The gain that comes nearest to what the gate is late, and not far over.
    if {$gain > $late + 0.15} {
      continue
    }
    if {$best eq "" || abs($gain - $late) < abs($best_gain - $late)} {
      set best $net
      set best_gain $gain
    }
  }
  # Where no leaf net nearby gains enough, the gate takes its clock from the
  # net above its leaf driver through an inverter of its own, which gains the
  # leaf driver's delay less the inverter's. The inverter stands beside the
  # leaf driver, so that the net above gets no more wire: beside the gate it
  # made the registers on that net's other leaves 0.16 ns later.
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$best eq "" || $best_gain < $late - $sram_margin} {
    set driver [[$old_net getFirstOutput] getInst]
    set above [[$driver findITerm A] getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $sram_inverter] ${name}_eco_early]
    set location [$driver getLocation]
    $inverter setLocation [expr {[lindex $location 0] - [[$inverter getMaster] getWidth]}] [lindex $location 1]
    $inverter setOrient [$driver getOrient]
    $inverter setPlacementStatus PLACED
    set best [odb::dbNet_create $block ${name}_eco_early_clock]
    $best setSigType CLOCK
    $best setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    [$inverter findITerm A] connect $above
    [$inverter findITerm Y] connect $best
    $clk_iterm disconnect
    $clk_iterm connect $best
    set best_gain [expr {$arrival - [get_property [get_pins $name/CLK] arrival_max_rise]}]
    if {$best_gain < $late / 2} {
      # The inverter's wire to the gate took most of what it gains: taken
      # back, since the routed wire only adds to it.
      $clk_iterm disconnect
      $clk_iterm connect $old_net
      odb::dbInst_destroy $inverter
      odb::dbNet_destroy $best
      $inst setDoNotTouch $kept
      puts [format "report: SRAM gate %s %.3f ns late: an inverter of its own gains %.3f ns, not kept" $name $late $best_gain]
      continue
    }
    set old_net $above
    set_dont_touch [get_cells [$inverter getName]]
    lappend resized [$inverter getName]
  } else {
    $clk_iterm disconnect
    $clk_iterm connect $best
  }
  $inst setDoNotTouch $kept
  foreach net [list $old_net $best] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend resized $name
  incr sram_moves
  puts [format "report: SRAM gate %s %.3f ns late: clock from %s, %.3f ns earlier" $name $late [$best getName] $best_gain]
}
puts [format "report: %d SRAM gates take an earlier leaf net; clk's latest register pin %.3f ns" $sram_moves $register_latest]

# SRAM READ DATA
# Sign-off times the SRAMs at 1.40 times their typical delay. With the
# sibling macro's temperature factor as well (make macro-corner, 18.49 late),
# the read data misses, and there the load on a data pin counts most: the
# SRAM's clock-to-output grows by 5.65 ns per pF in its table, 0.104 ns per
# fF at that factor. In run 24 the three worst read pins, -5.26 to -5.11 ns,
# drove 0.018 to 0.020 pF: an inv_8 that timing repair had put first on
# g_lane[0]'s dout1[12] and dout1[27], and a long wire to a buf_6 on
# g_lane[1]'s dout1[10]. A buf_2 of its own just outside the macro, driving
# the old loads, leaves the pin about 0.003 pF and costs about 0.25 ns of its
# own, so it gains where the load comes to more than sram_read_load. The
# load is the loads' pin capacitance and the wire to the farthest of them at
# sram_read_wire per um. Every read pin that misses the estimate by more than
# sram_read_aim and has such a load gets one. The aim lies under the pins
# that a buffer cannot help: run 24's g_lane[2] dout1[17] drives a single
# buf_1 (0.003 pF) at -4.41 ns.
set sram_read_aim -4.5           ;# ns at the estimate
set sram_read_load 0.007         ;# pF
set sram_read_wire 0.0002        ;# pF per um, met2 and met3 with their neighbours
set sram_read_buffer sky130_fd_sc_hd__buf_2
set sram_read_margin [um 3]
foreach macro $kit_typical_only_macros {
  set_timing_derate -late -cell_delay $kit_derate_macro_corner_late [get_lib_cells */$macro]
  set_timing_derate -late -cell_check $kit_derate_macro_corner_check_late [get_lib_cells */$macro]
}
set read_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack >= $sram_read_aim} {
      continue
    }
    lassign [$iterm getAvgXY] ok x0 y0
    set load 0.0
    set reach 0
    set loads {}
    foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend loads $sink
      set lib_pin [get_lib_pins -quiet */[get_property [get_cells -of_objects $sink] ref_name]/[get_property $sink lib_pin_name]]
      if {[llength $lib_pin] == 0} {
        flow_fail "SRAM read pin [get_full_name $pin]: no Liberty pin for its load [get_full_name $sink]"
      }
      set load [expr {$load + [get_property [lindex $lib_pin 0] capacitance]}]
      lassign [pin_point $sink] x y
      set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
    }
    set load [expr {$load + $sram_read_wire * [to_um $reach]}]
    if {$load > $sram_read_load && [llength $loads] > 0} {
      lappend read_pins [list $inst $iterm $pin $loads $slack $load]
    }
  }
}
foreach macro $kit_typical_only_macros {
  set_timing_derate -late -cell_delay $kit_derate_macro_late [get_lib_cells */$macro]
  set_timing_derate -late -cell_check $kit_derate_macro_check_late [get_lib_cells */$macro]
}
foreach entry $read_pins {
  lassign $entry inst iterm pin loads slack load
  # Just outside the macro's edge nearest the pin.
  lassign [$iterm getAvgXY] ok x y
  set box [$inst getBBox]
  set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
    west  { set x [expr {[$box xMin] - $sram_read_margin}] }
    east  { set x [expr {[$box xMax] + $sram_read_margin}] }
    south { set y [expr {[$box yMin] - $sram_read_margin}] }
    north { set y [expr {[$box yMax] + $sram_read_margin}] }
  }
  set held {}
  foreach sink $loads {
    set sink_inst [$block findInst [get_full_name [get_cells -of_objects $sink]]]
    if {[$sink_inst isDoNotTouch]} {
      $sink_inst setDoNotTouch 0
      lappend held $sink_inst
    }
  }
  set buffer [insert_buffer -buffer_cell $sram_read_buffer -load_pins $loads \
    -location [list [to_um $x] [to_um $y]] -buffer_name eco_sram_read -net_name eco_sram_read]
  foreach sink_inst $held {
    $sink_inst setDoNotTouch 1
  }
  set_dont_touch $buffer
  puts [format "report: SRAM read pin %s, %.3f ns at the estimate with about %.4f pF of load, gets %s" \
    [get_full_name $pin] $slack $load [get_full_name $buffer]]
}
puts "report: [llength $read_pins] SRAM read pins get a buffer of their own"

# CLK TAP BALANCE
# The clock stage balances clk's taps and gates by delay cells on estimated
# wires. Routed, the paths through its delay cells came out later against
# the taps that it left bare than the estimate had them: in a trial of this
# flow with four spine segments, the bare taps' outputs switched by 2.70 ns
# at ss and padded ones' by up to 3.15 ns. On the routed wires, each
# tap, and then each gate, whose latest register lies after clk_tap_aim
# gets the delay cell that drives it made faster by one step, for up to
# clk_tap_rounds rounds; the cell keeps its place, and only its nets are
# routed again.
set clk_tap_aim 3.80            ;# ns at ss, the latest register under a tap or gate
set clk_tap_rounds 3
set clk_faster {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkbuf_2
}
# Latest register clock pin in the tree below a cell's output.
proc tree_latest {inst} {
  set latest 0.0
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$output getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set master [[$sink getInst] getMaster]
        if {[is_repeater $master] || [string match *dlclkp* [$master getName]]} {
          lappend pending [$sink getInst]
        } elseif {![$master isBlock]} {
          set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
          set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
      }
    }
  }
  return $latest
}
# The clk delay cell that drives a cell's clock input, or "".
proc clock_pad {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clk_spine_delay* [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}
set tap_faster 0
foreach phase {taps gates} {
  for {set round 0} {$round < $clk_tap_rounds} {incr round} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {$phase eq "taps"} {
        if {![string match clk_spine_tap_* $name]} {
          continue
        }
        set pin A
      } else {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} {
          continue
        }
        set pin CLK
      }
      set pad [clock_pad $inst $pin]
      if {$pad eq "" || ![dict exists $clk_faster [[$pad getMaster] getName]]} {
        continue
      }
      if {[tree_latest $inst] <= $clk_tap_aim} {
        continue
      }
      set kept [$pad isDoNotTouch]
      $pad setDoNotTouch 0
      replace_cell [get_cells [$pad getName]] [dict get $clk_faster [[$pad getMaster] getName]]
      $pad setDoNotTouch $kept
      if {[lsearch -exact $resized [$pad getName]] < 0} {
        lappend resized [$pad getName]
      }
      incr changed
    }
    puts "report: clk tap balance, $phase round $round: $changed delay cells made faster"
    incr tap_faster $changed
    if {$changed == 0} {
      break
    }
  }
}
set register_latest 0.0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[string match sky130_sram* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set register_latest [expr {max($register_latest, [get_property $pin arrival_max_rise])}]
}
puts [format "report: clk tap balance: %d delay cells made faster; clk's latest register pin %.3f ns" $tap_faster $register_latest]

# ACLK MATCH
# The clock stage matches aclk to clk on estimated wires, and routing then
# adds more to clk's larger tree (run 10: aclk 0.315 ns early on sign-off's
# parasitics). Buffers at aclk's root bring it back, each about 0.2 ns at ss.
# The offset is sign-off timer's, from the same list as the misses. They aim
# aclk's mean 0.15 ns under clk's, the middle of the 0.3 ns that the match
# allows below it: matched to clk's mean, aclk's latest pin passed the 4.0 ns
# insertion limit (run 15: 4.052 ns).
set clock_means {}
foreach report [flow_env ECO_MISSES] {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^clock (\S+) mean ([-\d.]+) ns} $line -> clock mean]} {
      dict set clock_means $clock $mean
    }
  }
  close $stream
}
if {![dict exists $clock_means aclk] || ![dict exists $clock_means clk]} {
  flow_fail "the timer's report gives no mean insertion of aclk and clk"
}
set aclk_offset [expr {[dict get $clock_means aclk] - [dict get $clock_means clk]}]
set aclk_buffers [expr {max(0, int(round((-$aclk_offset - 0.15) / 0.2)))}]
set aclk_net [get_nets -of_objects [get_ports aclk]]
for {set count 0} {$count < $aclk_buffers} {incr count} {
  set aclk_root [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [get_full_name $aclk_net] \
    -buffer_name eco_aclk_delay -net_name eco_aclk_delay]
  set_dont_touch $aclk_root
  lappend resized [get_full_name $aclk_root]
}
puts [format "report: aclk's mean insertion %+.3f ns from clk's, %d buffers at its root" $aclk_offset $aclk_buffers]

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

# HOLD
# Resized clock drivers make their registers' edges earlier, which paths that
# they launch lose as hold. Hold is repaired at both corners with the edits
# in place.
repair_timing -hold -hold_margin 0.05

# LEGALIZE AND ROUTE AGAIN
# Only resized cells and those that legalization moved lose their wires.
# The cells on the trunks stay where they are, unless resized: one gate that
# legalization moved had its whole leaf net of up to 64 gates routed again,
# and the router narrowed such nets where the new cells had filled the room
# (run 19: 154 trunk report faults more after the ECO than before it).
set held {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      dict set held [$inst getName] $inst
    }
  }
}
dict for {name inst} $held {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
dict for {name inst} $held {
  $inst setPlacementStatus PLACED
}
check_placement
puts "report: [dict size $held] cells on trunks held in place during legalization"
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
run_hook final_trunk_routing

# The clk spine's root and node nets run over 1,000 um each with little slew
# to spare (0.483 ns at ss against 0.5 ns in run 25). The router moves wires
# that are already laid to make way for the nets it routes: after run 25's
# ECO, whose trunk repair never took them up, node net 2 had 20 faulty
# pieces against 12 at the route stage. Each spine net that the ECO leaves
# unchanged is held as a special net while the ECO and the trunk repair
# route, so that it keeps the route stage's wires; the router leaves special
# nets as they are.
proc spine_hold {block touched} {
  set held {}
  foreach net [$block getNets] {
    if {[regexp {^clk_spine_(root|node)_net_\d+$} [$net getName]] && ![dict exists $touched [$net getName]]
        && [$net getWire] ne "NULL"} {
      $net setSpecial
      lappend held $net
    }
  }
  return $held
}
proc spine_release {held} {
  foreach net $held {
    $net clearSpecial
  }
}
set congestion_path [report_file 7_eco_congestion.rpt]
file delete -force $congestion_path
clear_route_markers
set spine_held [spine_hold $block $touched]
global_route -end_incremental -congestion_report_file $congestion_path
set eco_overflow [route_overflow $congestion_path]
puts "report: global route overflow in the ECO's route $eco_overflow tracks; [llength $spine_held] spine nets held"
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
spine_release $spine_held

# TRUNK REPAIR
# The router narrows a trunk, or reaches its pin by met2 from a track in the
# next row, where other nets' wires have taken the room beside a tree cell.
# Each round lists the pieces that the trunk report faults
# (scripts/trunk_repair_list.py, on the report's own judgement), takes up
# their trunk nets and every other signal net with met2 to met4 wire within
# the radius of a faulty piece, and routes them again, the trunks first.
# A round is a trial: it stays only if it leaves fewer faulty pieces than
# the best round before it, and is otherwise taken back with its wires; each
# round draws the router's choices with a seed of its own. In run 25 the
# rounds, each kept whatever it left, found 185, 199, 86, 80, 142, 64, 75, 71
# and 71 faulty pieces, and a round that routed more nets again often undid
# the gain of the one before. A round takes up at most repair_limit faulty
# trunk nets, those with the most faulty pieces first, and their
# neighbours: with all of them at once, the first route of the trunk repair
# on a trial layout of this flow overflowed by 481 tracks (273 faulty pieces
# on 126 trunk nets, 1,346 neighbours). The rounds stop when no piece is
# faulty, when repair_patience rounds in a row were taken back, or when
# they are spent; the trunk report judges what is left.
set repair_radius 2.0
set repair_limit 40
set repair_rounds 18
set repair_patience 5
set repair_fanout 8
set repair_def [file join [flow_env FLOW_DIR] 7_eco_trunk.def]
set repair_list [file join [flow_env FLOW_DIR] 7_eco_trunk.tcl]
proc repair_pieces {repair_def repair_list radius limit} {
  global platform
  write_def $repair_def
  if {[catch {exec {*}[flow_env TRUNK_REPAIR_LIST] $repair_def $repair_list --radius $radius --limit $limit \
                 --tech-lef [file join $platform lef sky130_fd_sc_hd.tlef] \
                 --cell-lef [file join $platform lef sky130_fd_sc_hd_merged.lef]} message]} {
    flow_fail "trunk repair list: $message"
  }
  uplevel #0 [list source $repair_list]
  return $message
}
puts "report: trunk repair, before: [repair_pieces $repair_def $repair_list $repair_radius $repair_limit]"
set repair_best $trunk_repair_pieces
set repair_pieces [list $trunk_repair_pieces]
set repair_overflow {}
set repair_verdicts {}
set repair_undone 0
for {set round 0} {$round < $repair_rounds && $repair_best > 0 && $repair_undone < $repair_patience} {incr round} {
  set faulty_before $trunk_repair_faulty
  set neighbours_before $trunk_repair_neighbours
  # The hook opens a trial of the round, which final_trunk_round_end keeps
  # or takes back with its wires.
  run_hook final_trunk_round_start
  # Nets of the reset and scan-enable trees, nets that this ECO has just
  # routed again, and nets within 30% of the data limit before the ECO keep
  # their wires: nothing times them after a detour (run 21 and the first
  # layouts with SRAM input buffers: 9, 26, 10 and 7 pins over 0.75 ns at
  # ss, on such nets and on the halves of split nets). The clk spine's own
  # nets are held, faulty or not: two that the route stage had left at 0.482
  # and 0.491 ns at ss came to 0.526 and 0.623 ns when a repair routed them
  # again (a trial of run 25's flow), over the 0.5 ns allowed on clock nets.
  global_route -start_incremental
  set kept 0
  foreach name [concat $trunk_repair_faulty $trunk_repair_neighbours] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      flow_fail "trunk repair: no net $name in the database"
    }
    if {[regexp {^clk_spine_(root|node)_net_\d+$} $name]} {
      continue
    }
    if {[lsearch -exact $trunk_repair_neighbours $name] >= 0
        && ([llength [$net getITerms]] > $repair_fanout || [dict exists $touched $name]
            || [dict exists $near_nets [string map {\\ ""} $name]])} {
      incr kept
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set repair_first $trunk_repair_faulty
  set repair_options {}
  run_hook final_trunk_repair
  set spine_held [spine_hold $block {}]
  set path [report_file 7_eco_congestion_trunk[expr {$round + 1}].rpt]
  file delete -force $path
  clear_route_markers
  global_route -end_incremental -congestion_report_file $path
  set overflow [route_overflow $path]
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0 -or_seed $round {*}$repair_options
  spine_release $spine_held
  set message [repair_pieces $repair_def $repair_list $repair_radius $repair_limit]
  set repair_keep [expr {$trunk_repair_pieces < $repair_best}]
  run_hook final_trunk_round_end
  if {$repair_keep} {
    set repair_best $trunk_repair_pieces
    set repair_undone 0
    set verdict kept
  } else {
    set trunk_repair_faulty $faulty_before
    set trunk_repair_neighbours $neighbours_before
    incr repair_undone
    set verdict "taken back"
  }
  lappend repair_pieces $trunk_repair_pieces
  lappend repair_overflow $overflow
  lappend repair_verdicts $verdict
  puts "report: trunk repair round $round (seed $round): $kept neighbours kept their wires, [llength $spine_held] spine nets held; $message; global route overflow $overflow tracks; $verdict"
}
file delete -force $repair_def
set repair_summary "faulty pieces before and after each round [join $repair_pieces { }], global route overflow by round [join $repair_overflow { }] tracks, rounds [join [lmap verdict $repair_verdicts {string map {{ } _} $verdict}] { }]"
puts "report: trunk repair: $repair_summary; $repair_best faulty pieces left"

# TRUNK WIDENING
# What the router left narrow on met3 and met4 outside the report's margin
# for pin access takes the trunk rule where the wider wire keeps the rule's
# spacing from every other shape on its layer and leaves no notch against
# its own net (scripts/trunk_widen.py). Most narrowed pieces lie beside the
# supply straps' via stacks or other nets' wires and stay narrow; the run
# records count both.
set widen_def [file join [flow_env FLOW_DIR] 7_eco_widen.def]
set widen_tcl [file join [flow_env FLOW_DIR] 7_eco_widen.tcl]
write_def $widen_def
set widen_command [list {*}[flow_env TRUNK_WIDEN] $widen_def $widen_tcl \
  --tech-lef [file join $platform lef sky130_fd_sc_hd.tlef] \
  --cell-lef [file join $platform lef sky130_fd_sc_hd_merged.lef]]
foreach lef [flow_env MACRO_LEFS] {
  lappend widen_command --macro-lef $lef
}
if {[catch {exec {*}$widen_command} widen_message]} {
  flow_fail "trunk widening: $widen_message"
}
source $widen_tcl
file delete -force $widen_def
puts "report: $widen_message"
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
set line [format "after the ECO %d routing markers, %d antenna violations; timing follows on sign-off's extraction" $markers $antennas]
puts "report: $line"
set stream [open [report_file 7_eco.rpt] w]
puts $stream [format "before the ECO setup %.3f ns, hold at ff %.3f ns, %d transition violations" $setup_before $hold_before $slews_before]
puts $stream $line
puts $stream "global route overflow in the ECO's route: $eco_overflow tracks"
puts $stream "trunk repair: $repair_summary"
puts $stream "trunk widening: $widen_message"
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
