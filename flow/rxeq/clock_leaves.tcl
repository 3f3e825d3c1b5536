proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks are lists of {iterm x y}.
proc group_centre {sinks} {
  set x_sum 0.0
  set y_sum 0.0
  foreach sink $sinks {
    set x_sum [expr {$x_sum + [lindex $sink 1]}]
    set y_sum [expr {$y_sum + [lindex $sink 2]}]
  }
  return [list [expr {round($x_sum / [llength $sinks])}] [expr {round($y_sum / [llength $sinks])}]]
}

# Pins plus a star of wires from the centre, in pF. A Steiner tree over more
# than four pins is taken as 0.6 of the star.
proc group_load {sinks} {
  lassign [group_centre $sinks] x y
  set star 0.0
  foreach sink $sinks {
    set star [expr {$star + abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
  }
  set steiner [expr {[llength $sinks] <= 4 ? 1.0 : 0.6}]
  return [expr {[llength $sinks] * $::leaf_pin_load + $steiner * [to_um $star] * $::leaf_wire_load}]
}

# Halves a group at the median of its longer side until every group is
# within the load budget and the span.
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([group_load $sinks] <= $::leaf_load && max($width, $height) <= [um $::leaf_span])} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc place_new {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Gives each group of registers its own copy of the gate at the group's
# centre, driving the group through one leaf buffer. A gate that clocks
# macros keeps its own instance for them: sign-off compares each macro input
# with the RTL, in which a copy's latch has no counterpart (run 14: all 14
# macro clock pins differed). The gate then stands at the point of the macro
# row's north edge nearest to all its macro pins, with one leaf buffer
# beside it for each pin, so that its own output stays short and the long
# way to a pin is a leaf wire like any other; run 14's trials that put the
# gate at a pin and drove the other across the macro from the gate took
# clk's mean insertion to 5.4 to 5.9 ns. Without macros the original gate
# serves the first group.
proc split_gate {gate groups macro_pins} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $::leaf_gate]
  set leaf_master [[ord::get_db] findMaster $::leaf_buffer]
  set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
  set tie ""
  foreach iterm [[[$gate findITerm GATE] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {[[$gate getMaster] getName] ne $::leaf_gate} {
    $gate swapMaster $gate_master
  }

  set number 0
  if {[llength $macro_pins] > 0} {
    lassign [macro_gate_point $macro_pins] x y
    $gate setLocation $x $y
    if {$tie ne ""} {
      $tie setLocation [expr {$x + [$gate_master getWidth]}] $y
    }
    set name [$gate getName]
    set gated [[$gate findITerm GCLK] getNet]
    lappend ::leaf_cells $gate
    lappend ::leaf_nets $gated
    set pin_number 0
    foreach sink $macro_pins {
      set leaf [odb::dbInst_create $block $leaf_master ${name}_macro${pin_number}_leaf]
      place_new $leaf [expr {$x - ($pin_number + 1) * [$leaf_master getWidth]}] $y
      [$leaf findITerm A] connect $gated
      set leaf_net [new_clock_net ${name}_macro${pin_number}_leaf_clock]
      [$leaf findITerm X] connect $leaf_net
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $leaf_net
      lappend ::leaf_cells $leaf
      lappend ::leaf_nets $leaf_net
      incr pin_number
    }
    incr number
  }
  foreach group $groups {
    lassign [group_centre $group] x y
    if {$number == 0} {
      set copy $gate
      set name [$gate getName]
      $copy setLocation $x $y
      if {$tie ne ""} {
        $tie setLocation [expr {$x + [$gate_master getWidth]}] $y
      }
    } else {
      set name "[$gate getName]_copy$number"
      set copy [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      if {$tie ne ""} {
        # A tie shared between copies would pull them together.
        set copy_tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set enable [odb::dbNet_create $block ${name}_enable]
        [$copy_tie findITerm HI] connect $enable
        [$copy findITerm GATE] connect $enable
        place_new $copy_tie [expr {$x + [$gate_master getWidth]}] $y
      } else {
        [$copy findITerm GATE] connect [[$gate findITerm GATE] getNet]
      }
      [$copy findITerm GCLK] connect [new_clock_net ${name}_gated]
      place_new $copy $x $y
      incr ::gate_copies
    }

    set leaf [odb::dbInst_create $block $leaf_master ${name}_leaf]
    place_new $leaf $x $y
    [$leaf findITerm A] connect [[$copy findITerm GCLK] getNet]
    set leaf_net [new_clock_net ${name}_leaf_clock]
    [$leaf findITerm X] connect $leaf_net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $leaf_net
    }
    lappend ::leaf_cells $copy $leaf
    lappend ::leaf_nets [[$copy findITerm GCLK] getNet] $leaf_net
    incr number
  }
}

# The point one row above the north edge of the macros that these pins
# belong to, at the x that makes the longest Manhattan way to a pin least.
# From the north edge that way runs along the edge and down the macro's side
# to a pin on its west or east edge, so it is a way that a wire can take.
proc macro_gate_point {sinks} {
  set block [ord::get_db_block]
  set y_edge 0
  set x_low ""
  set x_high ""
  foreach sink $sinks {
    set box [[[lindex $sink 0] getInst] getBBox]
    set y_edge [expr {max($y_edge, [$box yMax])}]
    set x_low [expr {$x_low eq "" ? [$box xMin] : min($x_low, [$box xMin])}]
    set x_high [expr {$x_high eq "" ? [$box xMax] : max($x_high, [$box xMax])}]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y [expr {$y_edge + $row_height}]
  set best_x $x_low
  set best_reach ""
  for {set x $x_low} {$x <= $x_high} {incr x [um 5]} {
    set reach 0
    foreach sink $sinks {
      set reach [expr {max($reach, abs($x - [lindex $sink 1]) + abs($y - [lindex $sink 2]))}]
    }
    if {$best_reach eq "" || $reach < $best_reach} {
      set best_reach $reach
      set best_x $x
    }
  }
  puts [format "report: gate for %d macro clock pins at (%.1f, %.1f) um, %.0f um from the farthest" \
    [llength $sinks] [to_um $best_x] [to_um $y] [to_um $best_reach]]
  return [list $best_x $y]
}

# GATE COPIES
set leaf_cells {}
set leaf_nets {}
set gate_copies 0
foreach clock {clk aclk sclk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![string match *dlclkp* [[$gate getMaster] getName]]} {
      flow_fail "$clock reaches [$gate getName] other than through a clock gate"
    }

    # The two clock pins of a memory lie on opposite sides of it, so each
    # gets its own leaf.
    set registers {}
    set macro_pins {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set entry [list $sink {*}[iterm_centre $sink]]
      if {[[[$sink getInst] getMaster] isBlock]} {
        lappend macro_pins $entry
      } else {
        lappend registers $entry
      }
    }
    set groups {}
    if {[llength $registers] > 0} {
      set groups [split_sinks $registers]
    }
    split_gate $gate $groups $macro_pins
  }
}
global_connect
detailed_placement
check_placement
set_dont_touch [get_cells [lmap inst $leaf_cells {$inst getName}]]
puts "report: $gate_copies clock gate copies, each gate drives one $leaf_buffer for at most $leaf_load pF"
