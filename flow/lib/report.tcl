# CELL COUNTS

proc is_tap {inst} {
  return [string match *tap* [[$inst getMaster] getName]]
}

proc is_repeater {master} {
  return [regexp {__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf)} [$master getName]]
}

proc record_synthesized {path} {
  set stream [open $path w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
    if {![[$inst getMaster] isBlock]} {
      incr count
    }
  }
  close $stream
  puts "report: $count synthesized cells"
}

# Follows a net back through cells that the flow added, to the port or
# synthesized cell that drives it.
proc tree_root {net synthesized} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $synthesized [$driver getName]] || ![is_repeater [$driver getMaster]]} {
      return [expr {$driver eq "" ? "none" : "net:[$net getName]"}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "none"
}

proc tree_loads {net synthesized} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![dict exists $synthesized [$inst getName]] && [is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads [[$iterm getMTerm] getName]
      }
    }
  }
  return $loads
}

proc report_cells {path synthesized_path} {
  set synthesized {}
  set stream [open $synthesized_path]
  while {[gets $stream line] >= 0} {
    dict set synthesized [lindex $line 0] [lindex $line 1]
  }
  close $stream

  set counts [dict create synthesized 0 kept 0 resized 0 removed 0 taps 0 macros 0 \
    "port buffers" 0 "scan-enable tree" 0 "reset trees" 0 repeaters 0 "other added" 0]
  set area 0.0
  set kinds {}
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[is_tap $inst]} {
      dict incr counts taps
      continue
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[dict exists $synthesized $name]} {
      dict set present $name 1
      dict incr counts [expr {[dict get $synthesized $name] eq [$master getName] ? "kept" : "resized"}]
      continue
    }
    if {![is_repeater $master]} {
      dict incr counts "other added"
      continue
    }
    set output ""
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$output ne "" && $output ne "NULL" && [llength [$output getBTerms]] > 0} {
      dict incr counts "port buffers"
      continue
    }
    set root [tree_root $input $synthesized]
    if {![dict exists $kinds $root]} {
      set loads [tree_loads $input $synthesized]
      set resets [llength [lsearch -all -regexp $loads {^(RESET_B|SET_B)$}]]
      if {$root eq "port:scan_en"} {
        set kind "scan-enable tree"
      } elseif {[llength $loads] > 0 && 2 * $resets > [llength $loads]} {
        set kind "reset trees"
      } elseif {[string match port:* $root]} {
        set kind "port buffers"
      } else {
        set kind repeaters
      }
      dict set kinds $root $kind
    }
    dict incr counts [dict get $kinds $root]
  }
  dict for {name master} $synthesized {
    if {![string match sky130_sram* $master]} {
      dict incr counts synthesized
      if {![dict exists $present $name]} {
        dict incr counts removed
      }
    }
  }

  set placed [expr {[dict get $counts kept] + [dict get $counts resized] + [dict get $counts "port buffers"] +
                    [dict get $counts "scan-enable tree"] + [dict get $counts "reset trees"] +
                    [dict get $counts repeaters] + [dict get $counts "other added"]}]
  set stream [open $path w]
  foreach key {synthesized removed kept resized "port buffers" "scan-enable tree" "reset trees" repeaters "other added"} {
    puts $stream [format "%-18s %7d" $key [dict get $counts $key]]
  }
  puts $stream [format "%-18s %7d" "placed cells" $placed]
  puts $stream [format "%-18s %7d" "taps" [dict get $counts taps]]
  puts $stream [format "%-18s %7d" "macros" [dict get $counts macros]]
  puts $stream [format "%-18s %10.1f" "cell area um2" $area]
  close $stream
  puts "report: $placed placed cells ([dict get $counts synthesized] synthesized), see $path"
}

# TIMING

proc report_timing_summary {name} {
  set path [report_file $name.rpt]
  set slack [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  set stream [open $path a]
  puts $stream [format "worst slack %.3f ns, total negative slack %.3f ns" $slack $tns]
  close $stream
  puts [format "report: %s worst slack %.3f ns, total negative slack %.3f ns" $name $slack $tns]
  return $slack
}

# The markers of a global route stay in the database, and a later route
# that stores none writes the old ones into its own report (run 19's ECO
# counted the route stage's 4 tracks so). Each counted route clears them first.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Tracks over capacity in a global route's congestion report. The router
# writes the report only where some gcell edge is over its capacity, so a
# missing report counts as none; an entry without a track count fails.
proc route_overflow {path} {
  if {![file exists $path]} {
    return 0
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set tracks 0
  set counted 0
  foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] {
    incr tracks $count
    incr counted
  }
  set entries [regexp -all -line {^violation type:} $text]
  if {$entries == 0 || $entries != $counted} {
    flow_fail "$path: $entries congestion entries, $counted of them with a track count"
  }
  return $tracks
}

# Runs a step whose global routes write their congestion into the report
# named last (kept), with that report set aside meanwhile. Returns the
# overflow in the report that the step's last global route wrote, kept as
# saved, or 0 where it wrote none, and puts the set-aside report back.
proc step_overflow {kept saved step} {
  set backup $kept.before
  file delete -force $backup $saved
  if {[file exists $kept]} {
    file rename $kept $backup
  }
  uplevel 1 $step
  set tracks 0
  if {[file exists $kept]} {
    file rename $kept $saved
    set tracks [route_overflow $saved]
  }
  if {[file exists $backup]} {
    file rename $backup $kept
  }
  return $tracks
}
