# CLK SPINE
# The clk tree is laid by this script, as the specification's clock plan
# has it: a spine of inverters from the west pin along the strip, taps that
# drop from it to the gate copies, and delay cells that balance the taps by
# derated delay at ss. The tree builder's own clk trees came out with six to
# eight inverter levels above the gates and a first branch up to 2.7 mm from
# the pin, and none of its settings took the latest register under 4.0 ns on
# a routed layout (run 23 and its trials). aclk and sclk keep the builder.
#
# Sourced by clock.tcl after clock_leaves.tcl, when every clock pin on the clk
# port's net is the CLK pin of a gate copy. Every sink then passes, from the
# pin: the root inverter, the spine inverters up to its segment, an optional
# isolating buffer and delay cells, the tap (an inverter or a buffer, so that
# the gate sees the pin's polarity), a leaf inverter and, for some gates, one
# or more delay cells.
#
# The figures below were read on run 23's placement on estimates at ss,
# before routing:
# - An inverter line on the clock layers reaches 0.36 ns/mm at 1,500 um
#   between inverters and 0.48 ns/mm at 1,000 um, because the wire's own
#   resistance is small there and each stage costs its intrinsic delay.
# - Taps hung on the spine as 16-size inverters slowed it by 0.2 to 0.6 ns,
#   so the taps that are padded anyway hang on it through a clkbuf_2.
#
# Routed, a segment's wire weighs by where it runs. Run 24 had spine
# inverters every 1,500 um from the root; on sign-off's extraction its
# segments carried 0.264, 0.395 and 0.231 pF of wire, 0.18, 0.26 and 0.16 fF
# per um of segment, the middle one over the lanes, where met3 at the spine's
# row was 0.5 to 0.66 used against 0.03 to 0.2 at either end. Its far pins
# came to 0.640 ns at ss, over the 0.5 ns allowed on clock nets. In trials on
# run 24's placement, at the route stage:
# - a fourth segment (inverters at x = 1,375, 2,290 and 3,190 um) took clk's
#   latest register from 3.851 to 4.180 ns: the count of inverters then
#   needs a second one at the root, and the taps that the balance padded on
#   estimates came out later than those that it left bare;
# - a clkbuf_16 feeder for the isolating buffers of each 750 um of a segment
#   took it to 4.353 ns;
# - a spacing of 1.2 um for the spine's nets took the second segment's far
#   pin to 0.780 ns, where the wider rule sent the wire round.
# So the spine keeps three segments, and its two inner inverters stand where
# that profile gives each about the same load: 1,725, 1,115 and 1,580 um
# long, the middle one over the lanes. With the inner ones at 1,770 and
# 2,930 um the segments read 0.491, 0.502 and 0.449 ns at ss (a trial); at
# 1,770 and 2,885 um, 0.483, 0.475 and 0.460 ns.
#
# The spine's wire runs on met3 over its own row, and at twice the minimum
# width and spacing it takes that row's middle track and the tracks beside
# it. With the taps and their isolating buffers on the spine's row, the
# router reached their pins by met1 and met2 from the rows beside it: at
# run 25's route stage 46 of the trunk report's 168 faulty pieces lay within
# 8 um of the row. The taps and isolating buffers now stand
# spine_tap_offset off the row, north of it for the leaves to the north and
# south for the others, and the spine reaches each buffer by a drop on
# met4. At 8.16 um the drops added enough load that the first two segments'
# far pins came to 0.519 and 0.505 ns at ss at the route stage (a trial); at
# 5.44 um the worst clock-net pin read 0.494 ns there.

set spine_cell sky130_fd_sc_hd__clkinv_16
set spine_buffer sky130_fd_sc_hd__clkbuf_16
set spine_isolator sky130_fd_sc_hd__clkbuf_2
set spine_bin {160.0 180.0}     ;# um, bins that form the leaf groups
set spine_group 24              ;# gates on one leaf inverter at most
set spine_column 320.0          ;# um, width of a column of taps
set spine_chunk 4               ;# leaf inverters on one tap at most
set spine_nodes {1770.0 2885.0}  ;# um, x of the spine inverters before the one at the last column
set spine_y 700.0               ;# um, the spine's row, north of the macro row
set spine_root_inset 30.0       ;# um from the core's west edge
set spine_fast_x 3100.0         ;# um, taps east of this hang on the spine directly
set spine_tap_margin 0.15       ;# ns, taps are padded to this much before the latest
set spine_gate_skew 0.25        ;# ns, gates whose earliest register is earlier are padded
set spine_rounds 20
set spine_pad_step 10.0         ;# um between the delay cells of one tap or gate
set spine_pad_reach 60.0        ;# um, a delay cell stands at most this far from the pin it drives
set spine_leaf_reach 450.0      ;# um, a leaf inverter stands at most this far from the spine's row
set spine_tap_offset 5.44       ;# um, taps and their isolating buffers stand this far off the spine's row

set spine_count 0
proc spine_um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc spine_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A new cell at (x, y) um, driven by in_net; returns the cell and its output net.
proc spine_cell {master x y prefix in_net} {
  global spine_count
  set block [ord::get_db_block]
  set name "${prefix}_[incr spine_count]"
  make_instance $name $master
  set inst [$block findInst $name]
  $inst setLocation [spine_dbu $x] [spine_dbu $y]
  $inst setPlacementStatus PLACED
  connect_pin [$in_net getName] $name/A
  set out_name "${prefix}_net_$spine_count"
  make_net $out_name
  set out [$block findNet $out_name]
  $out setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      connect_pin $out_name $name/[[$iterm getMTerm] getName]
    }
  }
  return [list $inst $out]
}

# Moves a gate's clock pin to another net; the copies are dont_touch.
proc spine_move_sink {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  disconnect_pin [[$iterm getNet] getName] $pin
  connect_pin [$net getName] $pin
  $inst setDoNotTouch $kept
}

proc spine_centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Latest and earliest register clock pin below a set of gates.
proc spine_registers {gates} {
  set latest 0.0
  set earliest 1e9
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    foreach leaf_in [$gclk getITerms] {
      if {![$leaf_in isInputSignal]} {
        continue
      }
      foreach leaf_out [[$leaf_in getInst] getITerms] {
        if {![$leaf_out isOutputSignal] || [$leaf_out getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$leaf_out getNet] getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set arrival [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] arrival_max_rise]
          set latest [expr {max($latest, $arrival)}]
          set earliest [expr {min($earliest, $arrival)}]
        }
      }
    }
  }
  return [list $latest $earliest]
}

set block [ord::get_db_block]
set macro_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [spine_um [[$inst getBBox] yMax]])}]
  }
}
if {$spine_y <= $macro_top} {
  flow_fail "the clk spine's row at $spine_y um lies on the macro row, whose top is at $macro_top um"
}

# GATES
set root_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {![string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    flow_fail "clk reaches [[$iterm getInst] getName], which is no clock gate, ahead of the spine"
  }
  lassign [$iterm getAvgXY] ok x y
  lappend sinks [list [spine_um $x] [spine_um $y] $iterm]
}

# LEAF GROUPS
# Gates are binned by place, and a bin with more than spine_group gates is
# cut by x into equal parts. Each group gets a leaf inverter at its centroid.
set bins {}
foreach sink $sinks {
  set key [list [expr {int(floor([lindex $sink 0] / [lindex $spine_bin 0]))}] \
                [expr {int(floor([lindex $sink 1] / [lindex $spine_bin 1]))}]]
  dict lappend bins $key $sink
}
set groups {}
dict for {key members} $bins {
  set count [llength $members]
  set parts [expr {int(ceil($count / double($spine_group)))}]
  set size [expr {int(ceil($count / double($parts)))}]
  set members [lsort -real -index 0 $members]
  for {set i 0} {$i < $count} {incr i $size} {
    set members_i [lrange $members $i [expr {$i + $size - 1}]]
    lappend groups [list {*}[spine_centroid $members_i] $members_i]
  }
}

# COLUMNS AND TAPS
set x_first [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 0}]]
set columns {}
foreach group $groups {
  dict lappend columns [expr {int(floor(([lindex $group 0] - $x_first) / $spine_column))}] $group
}
set column_keys [lsort -integer [dict keys $columns]]
set last_x [expr {$x_first + ([lindex $column_keys end] + 0.5) * $spine_column}]

# SPINE
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {[spine_um [[$block getCoreArea] xMin]] + $spine_root_inset}]
set root_y [spine_um [$pin_box yMin]]
lassign [spine_cell $spine_cell $root_x $root_y clk_spine_root $root_net] root net
set inversions 1
set node_xs {}
foreach x $spine_nodes {
  if {$x > $root_x && $x < $last_x} {
    lappend node_xs $x
  }
}
lappend node_xs $last_x
set nodes [llength $node_xs]
# The taps on the last segment are the latest, so they are inverters, the
# faster cell: the root gets a second inverter where that needs it.
if {($nodes + 1 + 1 + 1) % 2 == 1} {
  lassign [spine_cell $spine_cell [expr {$root_x + 5.0}] $root_y clk_spine_root $net] root net
  incr inversions
}
set segments [list [list $root_x $net $inversions]]
foreach x $node_xs {
  lassign [spine_cell $spine_cell $x $spine_y clk_spine_node $net] inst net
  incr inversions
  lappend segments [list $x $net $inversions]
}

set taps {}
set leaves 0
foreach key $column_keys {
  set column_x [expr {$x_first + ($key + 0.5) * $spine_column}]
  set segment [lindex $segments 0]
  foreach candidate $segments {
    if {[lindex $candidate 0] <= $column_x} {
      set segment $candidate
    }
  }
  lassign $segment segment_x segment_net segment_inversions
  # The leaf inverter inverts once more.
  set tap_master [expr {($segment_inversions + 1) % 2 == 1 ? $spine_cell : $spine_buffer}]
  foreach side {north south} {
    set members {}
    foreach group [dict get $columns $key] {
      if {($side eq "north") == ([lindex $group 1] >= $macro_top)} {
        lappend members $group
      }
    }
    if {[llength $members] == 0} {
      continue
    }
    set members [lsort -real -index 1 $members]
    set chunks [expr {int(ceil([llength $members] / double($spine_chunk)))}]
    set size [expr {int(ceil([llength $members] / double($chunks)))}]
    for {set i 0} {$i < [llength $members]} {incr i $size} {
      set chunk [lrange $members $i [expr {$i + $size - 1}]]
      set tap_x [lindex [spine_centroid $chunk] 0]
      set tap_y [expr {$side eq "north" ? $spine_y + $spine_tap_offset : $spine_y - $spine_tap_offset}]
      set feed $segment_net
      if {$tap_x < $spine_fast_x} {
        lassign [spine_cell $spine_isolator [expr {$tap_x - 5.0}] $tap_y clk_spine_isolate $segment_net] isolator feed
      }
      lassign [spine_cell $tap_master $tap_x $tap_y clk_spine_tap $feed] tap tap_net
      set gates {}
      foreach group $chunk {
        lassign $group group_x group_y members_g
        # A group far south of the spine, in a channel between the macros,
        # gets its leaf inverter part of the way down, so that the tap's wire
        # and the leaf's share the run: with the leaf at the group, 630 um
        # below the tap, the leaf's input came to 0.50 to 0.51 ns at ss in
        # the trials of this flow. A point on a macro keeps the group's centre.
        set leaf_y $group_y
        if {abs($group_y - $spine_y) > $spine_leaf_reach} {
          set leaf_y [expr {$group_y < $spine_y ? $spine_y - $spine_leaf_reach : $spine_y + $spine_leaf_reach}]
          foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
              set box [$inst getBBox]
              if {$group_x >= [spine_um [$box xMin]] && $group_x <= [spine_um [$box xMax]]
                  && $leaf_y >= [spine_um [$box yMin]] && $leaf_y <= [spine_um [$box yMax]]} {
                set leaf_y $group_y
              }
            }
          }
        }
        lassign [spine_cell $spine_cell $group_x $leaf_y clk_spine_leaf $tap_net] leaf leaf_net
        incr leaves
        foreach sink $members_g {
          spine_move_sink [lindex $sink 2] $leaf_net
          lappend gates [[lindex $sink 2] getInst]
        }
      }
      lappend taps [list $tap $gates]
    }
  }
}
detailed_placement
puts [format "report: clk spine of %d inverters at y %.0f um, %d taps, %d leaf inverters for %d gates" \
  [llength $segments] $spine_y [llength $taps] $leaves [llength $sinks]]

# POLARITY
# Every gate must see the pin's edge: an even count of inverting cells from
# the port to its clock pin.
set odd {}
foreach sink $sinks {
  set iterm [lindex $sink 2]
  set count 0
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      flow_fail "clk net [$net getName] has no driver"
    }
    if {[string match *inv* [[$driver getMaster] getName]]} {
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$count % 2 == 1} {
    lappend odd [[$iterm getInst] getName]
  }
}
if {[llength $odd] > 0} {
  flow_fail "[llength $odd] gates see the inverted clk edge, first [lindex $odd 0]"
}

# BALANCE
# Delay cells before a tap bring its latest register to within
# spine_tap_margin of the latest of all; then a delay cell before a gate
# whose earliest register lies more than spine_gate_skew before the latest.
# The aim is the latest register of the first estimate. Each round adds the
# slowest cell of the ladder below that does not exceed what is missing; a
# cell that overshoots the aim is replaced by a faster one, down the list
# after it.
#
# Each delay cell goes between the cell that drives the pin and the pin's own
# cell, midway but at most spine_pad_reach from the pin, or spine_pad_step
# apart on alternate rows beside the pin's cell when those two are close.
# With the flow of 916831f, chains of up to five delay cells packed beside
# the taps on the spine's row left 20 faults of the trunk report after the
# ECO, where the router reached their pins on met1 and met2.
set_propagated_clock [get_clocks clk]
set ladder {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.80
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.47
  sky130_fd_sc_hd__clkbuf_2 0.15
}
set faster {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set gate_items {}
foreach tap $taps {
  foreach gate [lindex $tap 1] {
    lappend gate_items [list $gate [list $gate]]
  }
}
set aim ""
set pads 0
foreach phase {taps gates} {
  set items [expr {$phase eq "taps" ? $taps : $gate_items}]
  set pin [expr {$phase eq "taps" ? "A" : "CLK"}]
  set last_pad {}
  set pad_count {}
  set done {}
  for {set round 0} {$round < $spine_rounds} {incr round} {
    estimate_parasitics -placement
    set spans [lmap item $items {spine_registers [lindex $item 1]}]
    if {$aim eq ""} {
      set aim [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 0}]]
    }
    set added 0
    set resized 0
    set index 0
    foreach item $items span $spans {
      incr index
      lassign $span latest earliest
      if {[dict exists $done $index]} {
        continue
      }
      if {$latest > $aim + 0.02} {
        # The last delay cell overshot: a faster one, or none left to try.
        if {[dict exists $last_pad $index]} {
          set pad [dict get $last_pad $index]
          set master [[$pad getMaster] getName]
          if {[dict exists $faster $master]} {
            replace_cell [$pad getName] [dict get $faster $master]
            incr resized
            continue
          }
        }
        dict set done $index 1
        continue
      }
      if {$phase eq "taps"} {
        set want [expr {$aim - $spine_tap_margin - $latest}]
      } else {
        set want [expr {min($aim - $spine_gate_skew - $earliest, $aim - 0.03 - $latest)}]
      }
      if {$want < 0.15} {
        continue
      }
      foreach {master delay} $ladder {
        if {$delay <= $want} {
          break
        }
      }
      set load [lindex $item 0]
      lassign [$load getLocation] load_x load_y
      set driver ""
      foreach iterm [[[$load findITerm $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      lassign [$driver getLocation] driver_x driver_y
      set count [expr {[dict exists $pad_count $index] ? [dict get $pad_count $index] + 1 : 1}]
      dict set pad_count $index $count
      set load_x [spine_um $load_x]
      set load_y [spine_um $load_y]
      set driver_x [spine_um $driver_x]
      set driver_y [spine_um $driver_y]
      set distance [expr {hypot($load_x - $driver_x, $load_y - $driver_y)}]
      if {$distance >= 2.0 * $spine_pad_step} {
        set share [expr {min(0.5, $spine_pad_reach / $distance)}]
        set pad_x [expr {$load_x + ($driver_x - $load_x) * $share}]
        set pad_y [expr {$load_y + ($driver_y - $load_y) * $share}]
      } else {
        set pad_x [expr {$load_x - $spine_pad_step * $count}]
        set pad_y [expr {$load_y + ($count % 2 == 1 ? 1 : -1) * [spine_um [[$load getMaster] getHeight]]}]
      }
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      set pad [insert_buffer -buffer_cell $master -load_pins [get_pins [$load getName]/$pin] \
        -location [list $pad_x $pad_y] -buffer_name clk_spine_delay -net_name clk_spine_delay]
      $load setDoNotTouch $kept
      dict set last_pad $index [$block findInst [get_full_name $pad]]
      incr added
      incr pads
    }
    puts [format "report: clk spine balance, %s round %d: registers %.3f to %.3f ns (aim %.3f), %d delay cells added, %d made faster" \
      $phase $round [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 1}]] \
      [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 0}]] $aim $added $resized]
    if {$added == 0 && $resized == 0} {
      break
    }
    detailed_placement
  }
}
puts "report: clk spine balanced by $pads delay cells"
