# The ECO routes trunk nets again where it moves their cells or joins new
# ones to them. As in the route stage, every net on a non-default rule is
# held to met3 and met4, except for the way into a pin: left free, the new
# nets of the SRAM gates' own inverters went onto met1 and met2 (212 faults
# in the trunk report, against 109).
set eco_trunk_names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend eco_trunk_names [$net getName]
  }
}
set_net_routing -layers met3-met4 $eco_trunk_names
puts "report: [llength $eco_trunk_names] trunk nets held to met3 and met4 for the ECO's route"
