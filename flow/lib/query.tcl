# NAMES

# The database escapes brackets in flat names; patterns are matched against the plain name.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_inst {master pattern} {
  set found {}
  foreach inst [insts_of_master $master] {
    if {[regexp -- $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "query: [llength $found] instances of $master match '$pattern'"
  }
  return [lindex $found 0]
}

proc ports_with_prefix {prefixes} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix* [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# CLOCKS

# Walks from a clock pin back to the port that drives it, through buffers,
# inverters and clock gates. Returns an empty string for a pin on no port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set through ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set through $input
        break
      }
    }
    if {$through eq ""} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}
