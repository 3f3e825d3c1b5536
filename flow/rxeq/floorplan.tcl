source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]
record_synthesized [report_file synthesized.txt]

# DIE AND CORE
# 447 rows give 45% utilization with the trial netlist's cell area (run 1).
# The die is 80 um wider than that for the two wider channels at the centre.
set die_area {0 0 4980 1237.6}
set core_area {9.66 10.88 4969.34 1226.72}
initialize_floorplan -site unithd -die_area $die_area -core_area $core_area
source [file join $platform make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set core [$block getCoreArea]
set core_llx [to_um [$core xMin]]
set core_lly [to_um [$core yMin]]
set core_urx [to_um [$core xMax]]
set core_ury [to_um [$core yMax]]
set site_width [to_um [[[lindex [$block getRows] 0] getSite] getWidth]]

# MACRO ROW
# West to east. Each port-0 corner faces the channel to its west.
set macro_row {
  sky130_sram_2kbyte_1rw1r_32x512_8 {lane\[0\]\..*u_coef|u_coef\[0\]}
  sky130_sram_2kbyte_1rw1r_32x512_8 {lane\[1\]\..*u_coef|u_coef\[1\]}
  sky130_sram_2kbyte_1rw1r_32x512_8 {u_txhist}
  sky130_sram_1kbyte_1rw1r_32x256_8 {u_context}
  sky130_sram_2kbyte_1rw1r_32x512_8 {u_capture}
  sky130_sram_2kbyte_1rw1r_32x512_8 {lane\[2\]\..*u_coef|u_coef\[2\]}
  sky130_sram_2kbyte_1rw1r_32x512_8 {lane\[3\]\..*u_coef|u_coef\[3\]}
}
set end_space 30.0
# Every wire between the bands north and south of the row passes a channel or
# an end of the row. With 90% of the free rows north of it, the south band
# holds little more than the write ports' registers, and the nets that cross
# fell from 524 to 304. The channels beside u_txhist carry the most of them
# and are twice as wide: with the netlist of the second freeze the one west
# of it, then 40 um, held nearly all of the global route's overflow (run 14:
# 152 tracks), and the nets that detoured round it missed their transition
# limit at sign-off. It now has the width of the channel between u_context
# and u_capture, which carried little (run 15: 4 tracks).
set channels {40.0 80.0 80.0 40.0 40.0 40.0}   ;# west to east, between neighbours
set north_share 0.9
set top_grid 6.9             ;# top edges 0.8 um above this grid routed cleanly
set top_offset 0.8

set tallest 0
foreach {master pattern} $macro_row {
  set tallest [expr {max($tallest, [to_um [[[macro_inst $master $pattern] getMaster] getHeight]])}]
}
set row_bottom [expr {$core_lly + (1.0 - $north_share) * ($core_ury - $core_lly - $tallest)}]

set macros {}
set x [expr {$core_llx + ceil($end_space / $site_width) * $site_width}]
set gap 0
foreach {master pattern} $macro_row {
  set inst [macro_inst $master $pattern]
  set width [to_um [[$inst getMaster] getWidth]]
  set height [to_um [[$inst getMaster] getHeight]]
  set top [expr {round(($row_bottom + $height - $top_offset) / $top_grid) * $top_grid + $top_offset}]
  $inst setOrient R0
  $inst setLocation [um $x] [um [expr {$top - $height}]]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-32s %9.3f %9.3f  %s" [plain_name $inst] $x [expr {$top - $height}] $master]
  lappend macros $inst
  set x [expr {$x + $width}]
  if {$gap < [llength $channels]} {
    set x [expr {$x + ceil([lindex $channels $gap] / $site_width) * $site_width}]
  }
  incr gap
}
set east_space [expr {$core_urx - $x}]
if {$east_space < $end_space - $site_width} {
  flow_fail "macro row leaves [format %.2f $east_space] um at the east end"
}

# ROWS AND TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2.0 -halo_width_y 2.0

# CHANNELS
# Soft blockages keep global placement out of the channels between macros,
# whose mouths overflowed when the placer filled them. Buffers may still land there.
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  create_blockage -soft -region [list \
    [to_um [$west_box xMax]] [to_um [expr {min([$west_box yMin], [$east_box yMin])}]] \
    [to_um [$east_box xMin]] [to_um [expr {max([$west_box yMax], [$east_box yMax])}]]]
}

# PINS
set middle_y [expr {($core_lly + $core_ury) / 2.0}]
set middle_x [expr {($core_llx + $core_urx) / 2.0}]
set txhist_box [[macro_inst sky130_sram_2kbyte_1rw1r_32x512_8 u_txhist] getBBox]
set txhist_x [to_um [expr {([$txhist_box xMin] + [$txhist_box xMax]) / 2}]]
proc pin_span {edge centre half} {
  return [format "%s:%.2f-%.2f" $edge [expr {$centre - $half}] [expr {$centre + $half}]]
}
set_io_pin_constraint -pin_names {clk aclk rst_n aresetn} -region [pin_span left $middle_y 12]
set_io_pin_constraint -pin_names [ports_with_prefix s_axi_] -region [pin_span left [expr {$middle_y + 170}] 150]
set_io_pin_constraint -pin_names [ports_with_prefix {scan_ test_mode}] -region [pin_span left [expr {$middle_y - 120}] 100]
set_io_pin_constraint -pin_names [ports_with_prefix {sclk srst_n smp_}] -region [pin_span top $middle_x 120]
set_io_pin_constraint -pin_names [ports_with_prefix tx_] -region [pin_span bottom $txhist_x 150]
set_io_pin_constraint -pin_names [ports_with_prefix dec_] -region [pin_span bottom $middle_x 120]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

set faults [check_macros R0]
if {[llength $faults] > 0} {
  flow_fail "illegal macro: [join $faults {; }]"
}

# SCAN AND GRID
source [file join [file dirname [file normalize [info script]]] scan.tcl]
scan_swap
source [file join [file dirname [file normalize [info script]]] pdn.tcl]
run_hook floorplan
report_design_area
save_stage 1_floorplan
