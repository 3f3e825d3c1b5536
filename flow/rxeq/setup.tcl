set flow_lib [file join [file dirname [file normalize [info script]]] .. lib]
foreach script [lsort [glob [file join $flow_lib *.tcl]]] {
  source $script
}
set_thread_count [flow_env THREADS 8]

# KIT
set platform [flow_env PLATFORM_DIR]
source [flow_env KIT_LIMITS]
set flow_in [flow_env FLOW_IN ""]
if {$flow_in eq ""} {
  read_lef [file join $platform lef sky130_fd_sc_hd.tlef]
  read_lef [file join $platform lef sky130_fd_sc_hd_merged.lef]
  foreach lef [flow_env MACRO_LEFS] {
    read_lef $lef
  }
}
read_liberty [flow_env LIB_SLOW]
foreach lib $kit_macro_libs {
  read_liberty $lib
}

# DESIGN
if {$flow_in eq ""} {
  read_verilog [flow_env NETLIST]
  link_design rxeq
} else {
  read_db $flow_in
}
read_sdc [flow_env SDC]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}

# A fanout bound makes the repairs build the reset and scan-enable nets as
# trees. Bound only by slew, they came out as chains of buffers across the die.
set_max_fanout 16 [current_design]
run_hook setup

# PARASITICS
source [file join $platform setRC.tcl]
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}

# LAYERS
set signal_layers met1-met4
set clock_layers met3-met4
if {$flow_in ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
