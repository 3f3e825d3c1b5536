# The router keeps the clock trunks to met3 and met4 only as far as their
# guides go, and took long stretches of them onto met1 and met2 where the
# channels were full. Every net on a non-default rule is held to these two
# layers, except for the way into a pin.
set trunk_names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_names [$net getName]
  }
}
set_net_routing -layers met3-met4 $trunk_names
puts "report: [llength $trunk_names] trunk nets held to met3 and met4"

# Global routing counts only the tracks, while the detailed router lays about
# a third of the wire between them. At 13,000 tracks of overflow (2% of the die
# over capacity) the route closed with no marker, so overflow is accepted
# here and the detailed route is the judge. Another placement, at 44,000
# tracks (8%), still had 6,000 markers after 45 minutes.
lappend global_options -allow_congestion
