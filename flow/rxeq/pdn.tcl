set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 68.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo 2.0 -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# SUPPLY PINS
# Only the west and east ends of the met5 straps are pins, so that the grid
# is fed from the two short edges as it will be in the chip.
set pin_length 4.0
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box isVia]} {
        continue
      }
      foreach {from to} [list [$die xMin] [expr {[$die xMin] + [um $pin_length]}] \
                              [expr {[$die xMax] - [um $pin_length]}] [$die xMax]] {
        if {[$box xMin] <= $from && [$box xMax] >= $to} {
          set bpin [odb::dbBPin_create $bterm]
          $bpin setPlacementStatus FIRM
          odb::dbBox_create $bpin $met5 $from [$box yMin] $to [$box yMax]
          incr ends
        }
      }
    }
  }
  puts "pdn: $name has $ends pins on met5"
  if {$ends == 0} {
    flow_fail "$name has no strap end on the west or east edge"
  }
}

set faults [check_supplies {VDD VSS} -floorplanning]
if {[llength $faults] > 0} {
  flow_fail "unconnected supply: [join [lrange $faults 0 9] {; }]"
}
