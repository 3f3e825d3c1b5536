lassign $argv build threads
if {$build eq "" || $threads eq ""} {
    error "usage: gatesyn tools/synth.tcl BUILD THREADS"
}
set top rxeq
set out $build/synth
file mkdir $out
set_thread_count $threads

# KIT
set limits $build/kit/limits.tcl
if {![file exists $limits]} {
    error "$limits is missing: run scripts/kit_limits.py first"
}
source $limits
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view $kit_macro_libs {
    read_liberty $view
}
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef

# Take the flow's own list, so synthesis never picks a cell that placement refuses.
set config [open $platform/config.mk]
set text [regsub -all {\\\n} [read $config] " "]
close $config
set dont_use {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=(.*)$} $line -> cells]} {
        lappend dont_use {*}$cells
    }
}
if {![llength $dont_use]} {
    error "no DONT_USE_CELLS in $platform/config.mk"
}
set_dont_use $dont_use

# DESIGN RULES
# Registers keep their names, polarity and count, so the RTL check and eqcheck pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n aresetn srst_n}

# RTL
set list rtl/files.f
if {![file exists $list]} {
    error "$list is missing"
}
set handle [open $list]
set files {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {![file exists $line]} {
        error "$list names $line, which does not exist"
    }
    lappend files $line
}
close $handle
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $top {*}$parameters {*}$files

# CONSTRAINTS
set ::SIGNOFF_MODE func
set ::env(KIT_LIMITS) [file normalize $limits]
# An SDC may read only below named folders, and build/ is a link, so the kit folder is named by its real path.
set ::env(DESIGN_HOME) [file dirname $::env(KIT_LIMITS)]
read_sdc -read_dir /opt/signoff constraints/rxeq.sdc
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {aclk clk sclk}} {
    error "constraints/rxeq.sdc gave the clocks {$clocks}, expected aclk clk sclk"
}

# Always-enabled gates hold nothing that synthesis can see, so they would be swept.
# Registers are skipped because they have no library cell before synthesis.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[dict exists $registers [get_full_name $cell]]} continue
    if {[string match sky130_fd_sc_hd__sdlclkp* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
report_check_types -violators > $out/limits.txt

set cells [get_cells *]
set registers 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} { incr registers }
}
set cell_area 0.0
set macro_area 0.0
set buffers 0
set inverters 0
set macros 0
set gates 0
foreach cell $cells {
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[get_property $cell is_inverter]} { incr inverters }
    if {[string match sky130_fd_sc_hd__sdlclkp* [get_property $cell ref_name]]} { incr gates }
}

# The estimate's worst path leads its report. The ideal-clock slack leaves high-fanout
# nets unbuffered, as layout buffers them, so it reads far worse.
set estimate [open $out/estimate.txt]
if {![regexp {slack (-?[0-9.]+)} [read $estimate] -> estimate_slack]} {
    set estimate_slack none
}
close $estimate
set counts [open $out/counts.txt w]
puts $counts [format "%-18s %d" cells [llength $cells]]
puts $counts [format "%-18s %d" registers $registers]
puts $counts [format "%-18s %d" buffers $buffers]
puts $counts [format "%-18s %d" inverters $inverters]
puts $counts [format "%-18s %d" clock_gates $gates]
puts $counts [format "%-18s %d" macros $macros]
puts $counts [format "%-18s %.1f" cell_area_um2 $cell_area]
puts $counts [format "%-18s %.1f" macro_area_um2 $macro_area]
puts $counts [format "%-18s %.1f" area_um2 [expr {$cell_area + $macro_area}]]
puts $counts [format "%-18s %s" estimate_slack_ns $estimate_slack]
puts $counts [format "%-18s %.3f" ideal_slack_ns [worst_slack -max]]
close $counts

write_netlist $out/$top.v
