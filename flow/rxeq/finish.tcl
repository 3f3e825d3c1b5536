source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]

# CHECKS
# The routed database must arrive whole: every cell placed, every supply pin
# on its net and no fault in the wiring.
check_placement
set faults [check_supplies {VDD VSS}]
if {[llength $faults] > 0} {
  flow_fail "unconnected supply: [join [lrange $faults 0 9] {; }]"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  flow_fail "$unrouted signal nets have no wires"
}

# VIEWS
save_stage 6_final

# STREAM
# The layout is streamed with the cells' and SRAMs' own layouts merged in.
set stream_gds [file join [flow_env FLOW_DIR] 6_final.gds]
file delete -force $stream_gds
set cell_gds [flow_env CELL_GDS]
set macro_gds [flow_env MACRO_GDS]
set stream_tech [file join $platform sky130hd.lyt]
run_hook final_stream
if {![file exists $stream_gds]} {
  flow_fail "no layout was streamed to $stream_gds"
}
puts "report: streamed [file size $stream_gds] bytes to $stream_gds"
