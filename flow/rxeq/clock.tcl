source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]

proc placed_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![is_tap $inst]} {
      incr count
    }
  }
  return $count
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_tap $inst]} {
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  return $area
}

proc mean_latency {clock} {
  set sum 0.0
  set pins [all_registers -rise_clock [get_clocks $clock] -clock_pins]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Nets of the tree from each clock port down to the nets that drive a
# register or macro clock pin. These are the trunks, which get the wide rule.
proc clock_trunk_nets {ports} {
  set block [ord::get_db_block]
  set trunks {}
  foreach port $ports {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      set below {}
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[is_repeater $master] || [string match *dlclkp* [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend below [$output getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      if {$sinks == 0 && [llength $below] > 0} {
        lappend trunks $net
      }
      lappend nets {*}$below
    }
  }
  return $trunks
}

# ALWAYS-ENABLED GATES
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# A gate whose enable is tied high has no data net to pull it into place, so
# the placer leaves it where its scan enable leads. With one such gate for
# the whole core clock, placed 876 um from the west edge, insertion reached
# 4.7 ns (run 6). Each unit now has its own, and each goes with its tie cell
# to the centre of the cells that it clocks.
set moved 0
foreach inst [insts_of_master *dlclkp*] {
  set tie ""
  foreach iterm [[[$inst findITerm GATE] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    continue
  }
  set x_sum 0.0
  set y_sum 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$sinks == 0} {
    flow_fail "always-enabled gate [$inst getName] clocks nothing"
  }
  set x [expr {round($x_sum / $sinks)}]
  set y [expr {round($y_sum / $sinks)}]
  $inst setLocation $x $y
  $tie setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y       ;# legalized with its padding below
  incr moved
}
detailed_placement
check_placement
puts "report: $moved always-enabled clock gates moved to the centre of their sinks"

# GATES AND LEAVES
# The tree builder drives the clock pins of the gates, and every gate copy
# drives its group of registers through one leaf buffer. A leaf load of
# 0.15 pF held the typical clock-pin slew to 127 ps (150 ps is the limit), and
# the gates, now about 1,100, leave the builder fewer stages than the
# registers would.
set leaf_gate sky130_fd_sc_hd__sdlclkp_4
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_load 0.15
set leaf_span 200            ;# um, longer leaves lose their edge on the wire
set leaf_pin_load 0.002
set leaf_wire_load 0.00021   ;# pF per um on met3 and met4
source [file join [file dirname [file normalize [info script]]] clock_leaves.tcl]

# TREES
# clk gets the spine of clock_spine.tcl; the tree builder builds aclk's and
# sclk's trees alone.
set cells_placed [placed_cells]
set gates_placed [llength [insts_of_master *dlclkp*]]
source [file join [file dirname [file normalize [info script]]] clock_spine.tcl]

set tree_skew 0.35           ;# half the skew limit, the rest is kept for variation along the strip
set tree_options {}
run_hook clock_tree

# The design's fanout bound of 16, meant for the reset and scan-enable trees,
# also capped the tree's sink clusters at 16, which cost two levels.
# Small clock cells in the upper levels each cost up to 0.5 ns at ss, so the
# trees are built of the 16-size inverters alone.
set cluster_size 64
set_max_fanout $cluster_size [current_design]
lappend tree_options -sink_clustering_size $cluster_size
lappend tree_options -buf_list {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__bufinv_16}
lappend tree_options -clk_nets [list [[[$block findBTerm aclk] getNet] getName] [[[$block findBTerm sclk] getNet] getName]]
estimate_parasitics -placement
clock_tree_synthesis -apply_ndr none {*}$tree_options
set_max_fanout 16 [current_design]
detailed_placement
report_cts -out_file [report_file 4_cts_tree.rpt]

# ROOTS AT THE PINS
# The tree builder left each root inverter up to 300 um inside the west edge,
# so the port's driver, which the constraints model as a small buffer, drove
# that wire (0.22 ns and a 0.28 ns edge at the root on run 13's trials). Each
# root now stands near its pin and drives the wire itself. It stands a little
# inside the core edge, because the delay cells below go beside it: packed
# against the edge with the port buffers and the pins' own wires (run 23:
# five aclk delay cells between 9.7 and 17 um), two of them were reached by
# met1 and met2 in place of the trunk rule, four faults of the trunk report.
set root_inset 30.0          ;# um from the core edge that holds the pin
foreach clock {clk aclk sclk} {
  set bterm [$block findBTerm $clock]
  set pin_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set root [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater [$root getMaster]] || [$root isFixed]} {
      continue
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set height [[$root getMaster] getHeight]
    set width [[$root getMaster] getWidth]
    set inset [expr {round($root_inset * [$block getDbUnitsPerMicron])}]
    set x [expr {min(max([$core xMin], [$pin_box xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$core yMin], [$pin_box yMin] - $height / 2), [$core yMax] - $height)}]
    set edges [list [expr {[$pin_box xMin] - [$die xMin]}] west [expr {[$die xMax] - [$pin_box xMax]}] east \
      [expr {[$pin_box yMin] - [$die yMin]}] south [expr {[$die yMax] - [$pin_box yMax]}] north]
    switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
      west  { set x [expr {[$core xMin] + $inset}] }
      east  { set x [expr {[$core xMax] - $width - $inset}] }
      south { set y [expr {[$core yMin] + $inset}] }
      north { set y [expr {[$core yMax] - $height - $inset}] }
    }
    $root setLocation $x $y
    puts [format "report: root %s of %s moved %.0f um inside the core edge by its pin" [$root getName] $clock $root_inset]
  }
}
detailed_placement
check_placement
set cells_tree [placed_cells]
set gates_tree [llength [insts_of_master *dlclkp*]]

# MATCHED INSERTION
# aclk reaches only the register file at the west end, so its tree is far
# shallower than clk's. Delay cells at its root bring its mean insertion to
# clk's, so that paths between the two need no mass hold repair. sclk is
# asynchronous in func mode, but scan mode times it with clk, so it is matched
# in the same way. A coarse delay cell adds about 0.6 ns at ss and clkbuf_2
# about 0.2 ns, so the loop ends within 0.15 ns of the aim. Routing adds more
# to clk than to aclk, so aclk is aimed 0.15 ns after clk. The coarse cell is
# the 2-drive clkdlybuf4s25: the 1-drive one's own output edge reached the
# roots of aclk and sclk at 0.57 ns at ss (run 24), over the 0.5 ns allowed
# on clock nets.
estimate_parasitics -placement
set clk_mean [mean_latency clk]
set clock_lag {aclk 0.15 sclk 0.05}
set delays {}
foreach clock {aclk sclk} {
  set offset [expr {$clk_mean + [dict get $clock_lag $clock] - [mean_latency $clock]}]
  set net [[$block findBTerm $clock] getNet]
  set inserted 0
  while {$offset > 0.15} {
    if {[incr inserted] > 12} {
      flow_fail [format "%s still %.3f ns before clk after 12 delay cells" $clock $offset]
    }
    set cell [expr {$offset > 0.8 ? "sky130_fd_sc_hd__clkdlybuf4s25_2" : "sky130_fd_sc_hd__clkbuf_2"}]
    set delay [insert_buffer -buffer_cell $cell -net [$net getName] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay]
    lappend delays $delay

    # Left at the port, a delay cell drives the long wire to the tree's root
    # and overshoots (0.7 ns late on aclk in a trial). It goes beside its load.
    set delay [$block findInst [get_full_name $delay]]
    foreach iterm [[[$delay findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $delay setLocation {*}[[$iterm getInst] getLocation]
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set offset [expr {$clk_mean + [dict get $clock_lag $clock] - [mean_latency $clock]}]
  }
  puts [format "report: %d delay cells on %s, mean insertion %+.3f ns from clk's" \
    $inserted $clock [expr {[mean_latency $clock] - $clk_mean}]]
}
if {[llength $delays] > 0} {
  set_dont_touch $delays
}

# CORNERS
# The fast library is read only now, because the tree is balanced at ss alone
# and a second library read into one scene would take its delays.
read_liberty [flow_env LIB_FAST]
define_scene ss -liberty [list [flow_env LIB_SLOW] {*}$kit_macro_libs]
define_scene ff -liberty [list [flow_env LIB_FAST] {*}$kit_macro_libs]

# PROPAGATED CLOCKS
# Port budgets count from the mean arrival of the tree, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
read_sdc [flow_env SDC]
estimate_parasitics -placement
set setup_tree [sta::worst_slack -max]
set hold_tree [sta::worst_slack -min]
puts [format "report: after the tree worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_tree $hold_tree]

# DESIGN RULES OF THE NEW LOADS
# The gate copies add about 1,200 loads to the enable, scan-enable and reset
# nets, which sign-off then found up to 0.82 ns slow at ss (run 13, 36 pins).
# They are repaired here, before routing, with scan_en free, and with a fifth
# of each slew limit in hand because this timer reads long nets faster than
# sign-off's (0.71 against 1.04 ns on run 10's worst net).
repair_design -case_ports -slew_margin 20
detailed_placement
check_placement

# SETUP AND HOLD
repair_timing -setup
repair_timing -hold -hold_margin 0.1       ;# for the routed wires, which estimates only foretell
detailed_placement
check_placement
set cells_repair [placed_cells]

# TRUNK RULE
set clock_ports {clk aclk sclk}
set trunk_width [string map {: " "} $kit_trunk_ndr_width]
set trunk_spacing [string map {: " "} $kit_trunk_ndr_spacing]
create_ndr -name clock_trunk -width $trunk_width -spacing $trunk_spacing
set trunks [clock_trunk_nets $clock_ports]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "report: [llength $trunks] clock trunk nets on rule clock_trunk (width $trunk_width, spacing $trunk_spacing)"

# The router narrows a trunk where it cannot keep the wide spacing to the
# pins beside the one it enters (run 4: 283 um on 25 nets, up to 12 um from
# the cell). Free sites on both sides of every cell on a trunk give the wide
# wire room to come down.
set trunk_cells {}
foreach net $trunks {
  foreach iterm [$net getITerms] {
    dict set trunk_cells [[$iterm getInst] getName] 1
  }
}
set trunk_padding 2
set_placement_padding -instances [dict keys $trunk_cells] -left $trunk_padding -right $trunk_padding
detailed_placement
check_placement
puts "report: [dict size $trunk_cells] cells on trunks keep $trunk_padding free sites on each side"

# GATES AND LEAF BUFFERS FACING EACH OTHER
# A gate's clock input (CLK) lies 2.3 um west of its output (GCLK) in the
# cell's own orientation, and both pins are on trunks of the wide rule.
# Where a gate's leaf buffer stood on its input's side, the gate's output
# ran along the row's middle met3 track over the gate's own clock input, and
# the router reached that input by a piece of met2 up to a track in the
# next row. On run 19's route stage the trunk report had faults at the input of
# 149 of the 819 gates whose output ran over it, against 56 of the 476
# others. A gate and its leaf buffer are each mirrored in place where that
# keeps the gate's output wire clear of its input, or else shortens it. A
# mirrored cell keeps its site, so no cell moves and the tree stays as
# built. Placing the leaf buffers east of their gates instead moved the
# gates in legalization, and the tree builder then made clk's latest
# register 0.4 ns later (a trial on run 19's netlist).
proc mirrored {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}
proc mirror_in_place {inst} {
  set location [$inst getLocation]
  $inst setOrient [mirrored [$inst getOrient]]
  $inst setLocation {*}$location
}
set gates_mirrored 0
set leaves_mirrored 0
foreach gate [insts_of_master *dlclkp*] {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set leaf [[lindex $loads 0] getInst]
  if {[[$leaf getMaster] getName] ne $leaf_buffer} {
    continue
  }
  # Pin x of each cell as placed and as mirrored within its own outline.
  set gate_box [$gate getBBox]
  set leaf_box [$leaf getBBox]
  set gate_axis [expr {[$gate_box xMin] + [$gate_box xMax]}]
  set leaf_axis [expr {[$leaf_box xMin] + [$leaf_box xMax]}]
  set output_x [lindex [iterm_centre [$gate findITerm GCLK]] 0]
  set input_x [lindex [iterm_centre [$gate findITerm CLK]] 0]
  set leaf_x [lindex [iterm_centre [$leaf findITerm A]] 0]
  # Of the four ways, the one whose output wire does not pass the gate's
  # input, and then the shortest; the cells as placed where they tie.
  set best ""
  foreach {flip_gate flip_leaf} {0 0 0 1 1 0 1 1} {
    set out [expr {$flip_gate ? $gate_axis - $output_x : $output_x}]
    set in [expr {$flip_gate ? $gate_axis - $input_x : $input_x}]
    set a [expr {$flip_leaf ? $leaf_axis - $leaf_x : $leaf_x}]
    set crosses [expr {min($out, $a) <= $in && $in <= max($out, $a)}]
    set cost [list $crosses [expr {abs($out - $a)}] [expr {$flip_gate + $flip_leaf}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0]
        || ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])
        || ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] == [lindex $best 0 1]
            && [lindex $cost 2] < [lindex $best 0 2])} {
      set best [list $cost $flip_gate $flip_leaf]
    }
  }
  if {[lindex $best 1]} {
    mirror_in_place $gate
    incr gates_mirrored
  }
  if {[lindex $best 2]} {
    mirror_in_place $leaf
    incr leaves_mirrored
  }
}
check_placement
puts "report: $gates_mirrored clock gates mirrored to face their leaf buffers, $leaves_mirrored leaf buffers to face their gates"

# REPORTS
estimate_parasitics -placement
report_timing_summary 4_cts
set stream [open [report_file 4_cts.rpt] a]
foreach scene {ss ff} {
  foreach side {max min} {
    puts $stream [format "%s %s worst slack %.3f ns, total negative slack %.3f ns" $scene \
      [expr {$side eq "max" ? "setup" : "hold"}] [sta::worst_slack -$side -scene $scene] \
      [sta::total_negative_slack -$side -scene $scene]]
  }
}
puts $stream [format "after the tree, before repair: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_tree $hold_tree]
puts $stream "placed cells: $cells_placed before the tree, $cells_tree after it, $cells_repair after repair"
puts $stream [format "cell area: %.1f um2" [cell_area]]
puts $stream "clock gates: $gates_placed before the tree, $gates_tree after it"
puts $stream "delay cells at the aclk and sclk roots: [llength $delays]"
close $stream
puts "report: placed cells $cells_placed before the tree, $cells_tree after it, $cells_repair after repair"
puts "report: clock gates $gates_placed before the tree, $gates_tree after it"
save_stage 4_cts
