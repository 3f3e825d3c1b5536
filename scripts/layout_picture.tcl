set platform $::env(PLATFORM_DIR)
read_lef [file join $platform lef sky130_fd_sc_hd.tlef]
read_lef [file join $platform lef sky130_fd_sc_hd_merged.lef]
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# The grid is left out, because met5 and met4 straps would hide the cells.
set options {}
foreach {control visible} {
  Nets/Power false
  Nets/Ground false
  Instances/Physical/* false
  Misc/Scale\ bar true
} {
  lappend options -display_option [list $control $visible]
}
save_image -width 2400 {*}$options $::env(PICTURE_PNG)
