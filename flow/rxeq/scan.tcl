set scan_chains 16

proc scan_clock_pin {inst} {
  foreach name {CLK CLK_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_twin {master} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> library base]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster ${library}s$base]
}

# SWAP

# The SRAM wrappers' select flops are set by scan_en itself, so during shift
# they hold and would break any chain through them. They stay plain flops.
proc scan_held_by_enable {inst scan_en} {
  foreach pin {SET_B RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq $scan_en} {
      return 1
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] eq $scan_en} {
          return 1
        }
      }
    }
  }
  return 0
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" || [scan_clock_pin $inst] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
      continue
    }
    if {[scan_held_by_enable $inst $scan_en]} {
      lappend kept "[plain_name $inst] (set by scan_en)"
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq "NULL"} {
      lappend kept "[plain_name $inst] ([$master getName])"
      continue
    }
    # The twin has two pins more, so the register is made anew under its own name.
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] registers left as plain flops"
  foreach name $kept {
    puts "scan: not scanned $name"
  }
}

# STITCH

# A first stage of a synchronizer takes its D from a register of another clock,
# from a port, or from a constant while a reset holds it. The synchronizer
# wrappers name it meta_q, which also covers one fed by a register that a
# reset pin clears. No chain may end on one, because its output would then
# reach a port with nothing to resolve it.
proc scan_first_stage {inst root} {
  if {[string match *meta_q* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set clock_pin [scan_clock_pin $driver]
    if {$clock_pin ne "NULL" && [clock_root $clock_pin] ne $root} {
      return 1
    }
    if {[string match *conb* [[$driver getMaster] getName]]} {
      foreach pin {RESET_B SET_B} {
        set reset [$inst findITerm $pin]
        if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
          return 1
        }
      }
    }
  }
  return 0
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders one chain's registers as a loop from the west edge: eastward through
# the band south of the macro row, back westward through the north band, each
# band in columns walked up and down in turn.
proc scan_order {insts split_y} {
  set bands {south {} north {}}
  set x_min inf
  set x_max -inf
  foreach inst $insts {
    lassign [scan_centre $inst] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    dict lappend bands [expr {$y < $split_y ? "south" : "north"}] [list $inst $x $y]
  }
  set column [expr {max([um 20.0], 2.0 * sqrt(double($x_max - $x_min + 1) * [um 300.0] / max(1, [llength $insts])))}]
  set ordered {}
  foreach band {south north} {
    set keyed {}
    foreach item [dict get $bands $band] {
      lassign $item inst x y
      set index [expr {int(($x - $x_min) / $column)}]
      if {$band eq "north"} {
        set index [expr {1000000 - $index}]
      }
      set height [expr {$index % 2 ? -$y : $y}]
      lappend keyed [list $index $height $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc scan_stitch {chains} {
  set block [ord::get_db_block]

  # REGISTERS BY CLOCK
  set domains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    set root [clock_root [scan_clock_pin $inst]]
    if {$root eq ""} {
      flow_fail "scan: no clock port reaches [plain_name $inst]"
    }
    dict lappend domains $root $inst
  }
  if {[dict size $domains] > $chains} {
    flow_fail "scan: [dict size $domains] clocks for $chains chains"
  }

  # CHAINS PER CLOCK
  # Largest remainder, at least one chain for every clock.
  set total 0
  dict for {root insts} $domains {
    incr total [llength $insts]
  }
  set shares {}
  set remainders {}
  set given 0
  dict for {root insts} $domains {
    set quota [expr {double($chains) * [llength $insts] / $total}]
    set count [expr {max(1, int($quota))}]
    dict set shares $root $count
    lappend remainders [list $root [expr {$quota - int($quota)}]]
    incr given $count
  }
  foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $chains} {
      break
    }
    dict incr shares [lindex $item 0]
    incr given
  }
  while {$given > $chains} {
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
    dict incr shares $largest -1
    incr given -1
  }

  # SPLIT BY LOCATION
  set split_y 0
  set macro_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr split_y [lindex [scan_centre $inst] 1]
      incr macro_count
    }
  }
  set split_y [expr {$macro_count ? $split_y / $macro_count : [[$block getCoreArea] yCenter]}]

  set chain_list {}
  set by_size {}
  dict for {root insts} $domains {
    lappend by_size [list [llength $insts] $root]
  }
  foreach item [lsort -integer -decreasing -index 0 $by_size] {
    set root [lindex $item 1]
    set insts [dict get $domains $root]
    set keyed {}
    foreach inst $insts {
      lappend keyed [list [lindex [scan_centre $inst] 0] $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend sorted [lindex $entry 1]
    }
    set count [dict get $shares $root]
    set size [expr {double([llength $sorted]) / $count}]
    for {set part 0} {$part < $count} {incr part} {
      set slice [lrange $sorted [expr {int(round($part * $size))}] [expr {int(round(($part + 1) * $size)) - 1}]]
      lappend chain_list [list $root [scan_order $slice $split_y]]
    }
  }

  # CONNECT
  set report [open [report_file scan_chains.rpt] w]
  puts $report [format "%-5s %-6s %6s %10s  %s" chain clock flops length_um "first / last"]
  set index 0
  foreach chain $chain_list {
    lassign $chain root order

    # Falling-edge registers go first, where they cannot overwrite a value
    # that a rising-edge register of the same cycle has still to pass on.
    set falling {}
    set rising {}
    foreach inst $order {
      if {[$inst findITerm CLK_N] ne "NULL"} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set order [concat $falling $rising]
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
      if {![scan_first_stage [lindex $order $position] $root]} {
        break
      }
    }
    if {$position < 0} {
      flow_fail "scan: chain $index holds only synchronizer stages"
    }
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

    set scan_in [$block findBTerm [format {scan_in[%d]} $index]]
    set scan_out [$block findBTerm [format {scan_out[%d]} $index]]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      flow_fail "scan: no port scan_in\[$index\] or scan_out\[$index\]"
    }
    set net [$scan_in getNet]
    set length 0
    set previous ""
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      if {$previous ne ""} {
        lassign [scan_centre $previous] x0 y0
        lassign [scan_centre $inst] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[plain_name $inst]"]
        $q connect $net
      }
      set previous $inst
    }

    # The port was tied low in the netlist: drop its driver and hand it the last register.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }

    puts $report [format "%-5d %-6s %6d %10.0f  %s / %s" $index $root [llength $order] [to_um $length] \
      [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
    incr index
  }
  close $report
  puts "scan: $index chains stitched, see [report_file scan_chains.rpt]"
}
