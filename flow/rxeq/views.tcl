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
read_spef [flow_env VIEW_SPEF]

# SCAN CONSTRAINTS
# The scan session writes its constraints and nothing else.
if {[flow_env SIGNOFF_MODE] eq "scan"} {
  write_sdc [file join $views rxeq_scan.sdc]
  puts "views: wrote rxeq_scan.sdc"
  exit 0
}

# TIMING VIEW
write_timing_model -library_name rxeq_$corner -cell_name rxeq [file join $views rxeq_$corner.lib]
report_checks -path_delay max -group_path_count 1 > [file join $views rxeq_$corner.timing.txt]
report_checks -path_delay min -group_path_count 1 >> [file join $views rxeq_$corner.timing.txt]
puts "views: wrote rxeq_$corner.lib"

# ABSTRACT, NETLIST AND CONSTRAINTS
# These do not depend on the corner and come from the slow session.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views rxeq.lef]
  write_verilog [file join $views rxeq.v]
  write_sdc [file join $views rxeq_func.sdc]
  puts "views: wrote rxeq.lef, rxeq.v and rxeq_func.sdc"
}
