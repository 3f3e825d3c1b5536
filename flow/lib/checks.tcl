# MACROS

proc check_macros {orientation} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ne $orientation} {
      lappend faults "$name is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [plain_name $other]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro found"
  }
  return $faults
}

# SUPPLIES

proc check_supplies {nets args} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        lappend faults "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      lappend faults "$net: $message"
    }
  }
  return $faults
}

# CONSTRAINTS

# Func mode cuts the scan inputs, so the scan data pin that a scan_in port
# feeds is untimed there; scan mode times it. All other endpoints must be timed.
proc check_constraints {} {
  set faults {}
  if {![check_setup -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend faults "unclocked registers, clocks that meet, loops or detached generated clocks"
  }
  set scan_pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        lappend scan_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set path [report_file unconstrained.txt]
  check_setup -verbose -unconstrained_endpoints > $path
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && [string map {\\ ""} $pin] ni $scan_pins} {
      lappend faults "unconstrained $pin"
    }
  }
  close $stream
  return $faults
}
