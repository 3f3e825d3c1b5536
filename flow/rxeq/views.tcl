source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]
set_thread_count [flow_env THREADS 8]

# ONE CORNER
# Each timing view is written in a session that has loaded one corner alone,
# so that the fast view cannot take the slow corner's delays.
set corner [flow_env VIEW_CORNER]
set views [flow_env VIEW_DIR]
file mkdir $views
source [flow_env KIT_LIMITS]
read_db [flow_env FLOW_IN]
read_liberty [flow_env VIEW_LIB]
foreach lib $kit_macro_libs {
  read_liberty $lib
}

# CONSTRAINTS
# Port drivers belong to the integration. Written with them, the view would
# count the driver's delay into every arc from an input.
set ::clock_tree_built 1
set ::rxeq_port_drivers 0
read_sdc [flow_env SDC]

# SCAN CONSTRAINTS
# The scan session writes its constraints and nothing else.
if {[flow_env SIGNOFF_MODE] eq "scan"} {
  write_sdc [file join $views rxeq_scan.sdc]
  puts "views: wrote rxeq_scan.sdc"
  exit 0
}

# PARASITICS
# The router's own extraction with the kit's rules of this corner and its
# resistance per cut. The router reads OpenROAD's SPEF without the nodes of
# the port nets, whose wires are what the views describe (run 14: 40 ps on
# the clock to output of dec_quality).
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file [flow_env VIEW_RULES]
set view_spef [file join $views work rxeq_$corner.router.spef]
file mkdir [file dirname $view_spef]
write_spef $view_spef
read_spef $view_spef

# TIMING VIEW
# The model is written to the work folder and gets its derates afterwards.
# Its clock-to-output tables take the block's own wire to a port as part of
# the chip's load, so the wire of every output is written beside it.
set work [file join $views work]
file mkdir $work
set stream [open [file join $work rxeq_$corner.wires.txt] w]
foreach port [all_outputs] {
  set net [get_nets -of_objects $port]
  puts $stream [format "%s %.6f" [get_full_name $port] [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e12}]]
}
close $stream
write_timing_model -library_name rxeq_$corner -cell_name rxeq [file join $work rxeq_$corner.model.lib]
report_checks -path_delay max -group_path_count 1 > [file join $work rxeq_$corner.timing.txt]
report_checks -path_delay min -group_path_count 1 >> [file join $work rxeq_$corner.timing.txt]
puts "views: wrote rxeq_$corner.model.lib"

# ABSTRACT, NETLISTS AND CONSTRAINTS
# These do not depend on the corner and come from the slow session. The
# netlist with supplies keeps the taps and fillers for LVS.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $work rxeq.model.lef]
  write_verilog [file join $views rxeq.v]
  write_verilog -include_pwr_gnd [file join $views rxeq_pg.v]
  write_sdc [file join $views rxeq_func.sdc]
  puts "views: wrote rxeq.model.lef, rxeq.v, rxeq_pg.v and rxeq_func.sdc"
}

# DERATES OF THE DELAY ARCS
# Last, because it changes the constraints that the slow session writes.
# The model leaves the derates out of the clock tree paths and clock to
# output, and the constraints derate cells by 1.134 but wires by 1.05 late,
# so one factor for the whole arc made the fast view's clk latency 32 ps
# later than the block's own timing (run 15). Each such arc gets the ratio of
# its delay with the derates to its delay without them, both measured here.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [lindex [get_property $clock sources] 0]]
}

# Latest late and earliest early latency of each clock's rising edge, as the
# latency report gives them, and the latest and earliest clock to output of
# each output for each clock, from register launches alone.
proc arc_delays {} {
  set delays {}
  foreach clock [all_clocks] {
    with_output_to_variable report {report_clock_latency -clocks $clock -digits 6}
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $report -> early late]} {
      flow_fail "no latency of [get_name $clock] in the latency report"
    }
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    dict set delays [list latency $port $port early] $early
    dict set delays [list latency $port $port late] $late
  }
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock edge]} {
            continue
          }
          set waveform [[lindex [get_clocks $clock] 0] waveform]
          set delay [expr {[$path arrival] - [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]}]
          set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
          set key [list output [get_full_name $port] $clock_port [expr {$side eq "max" ? "late" : "early"}]]
          if {![dict exists $delays $key]
              || ($side eq "max" && $delay > [dict get $delays $key])
              || ($side eq "min" && $delay < [dict get $delays $key])} {
            dict set delays $key $delay
          }
        }
        $paths finish
      }
    }
  }
  return $delays
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set_false_path -from $data_inputs
set derated [arc_delays]
foreach side {late early} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$side -$kind 1.0
  }
}
foreach macro $kit_typical_only_macros {
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$macro]
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$macro]
}
set plain [arc_delays]
set stream [open [file join $work rxeq_$corner.derates.txt] w]
dict for {key delay} $derated {
  if {![dict exists $plain $key] || [dict get $plain $key] <= 0} {
    flow_fail "no underated delay for $key"
  }
  puts $stream [format "%s %.6f" [join $key] [expr {$delay / [dict get $plain $key]}]]
}
close $stream
puts "views: wrote the derate of [dict size $derated] delay arcs"
