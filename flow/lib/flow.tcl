# STAGE ENVIRONMENT

proc flow_env {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args] == 1} {
    return [lindex $args 0]
  }
  error "flow: $name is not set"
}

proc run_hook {name} {
  set folder [flow_env FLOW_HOOKS ""]
  if {$folder eq ""} {
    return
  }
  set script [file join $folder $name.tcl]
  if {[file exists $script]} {
    puts "flow: hook $script"
    uplevel #0 [list source $script]
  }
}

proc flow_fail {message} {
  puts "flow: FAIL $message"
  exit 1
}

# DATABASES

proc save_stage {name} {
  set folder [flow_env FLOW_DIR]
  file mkdir $folder
  write_db [file join $folder $name.odb.part]
  file rename -force [file join $folder $name.odb.part] [file join $folder $name.odb]
  write_def [file join $folder $name.def.part]
  file rename -force [file join $folder $name.def.part] [file join $folder $name.def]
  write_verilog [file join $folder $name.v]
  puts "flow: saved $name"
}

proc report_file {name} {
  set folder [file join [flow_env FLOW_DIR] reports]
  file mkdir $folder
  return [file join $folder $name]
}
