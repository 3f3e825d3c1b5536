# MODE AND KIT LIMITS
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ne "func" && $mode ne "scan"} {
    error "rxeq.sdc: SIGNOFF_MODE is '$mode', expected func or scan"
}

set kit_limits build/kit/limits.tcl
if {[info exists ::env(KIT_LIMITS)]} {
    set kit_limits $::env(KIT_LIMITS)
}
source $kit_limits

# CLOCKS
if {$mode eq "func"} {
    create_clock -name clk -period 12.5 [get_ports clk]
    # aclk is clk divided by two outside the block, with rising edges aligned at the pins.
    # It shares clk's origin, so paths between the two are timed as synchronous.
    create_clock -name aclk -period 25.0 -waveform {0 12.5} [get_ports aclk]
    create_clock -name sclk -period 40.690 [get_ports sclk]
} else {
    # One 20 MHz shift clock drives every clock port, so the three are timed together.
    create_clock -name clk -period 50.0 [get_ports clk]
    create_clock -name aclk -period 50.0 [get_ports aclk]
    create_clock -name sclk -period 50.0 [get_ports sclk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# END-OF-LIFE DERATES
set_timing_derate -late -cell_delay $kit_derate_late_cell
set_timing_derate -late -net_delay $kit_derate_late_net
set_timing_derate -early -cell_delay $kit_derate_early
set_timing_derate -early -net_delay $kit_derate_early
# The SRAMs have typical views only. Their late factors carry the process
# and supply slowdown of the kit's sibling macro as well.
foreach macro $kit_typical_only_macros {
    set_timing_derate -late -cell_delay $kit_derate_macro_late [get_lib_cells */$macro]
    set_timing_derate -late -cell_check $kit_derate_macro_check_late [get_lib_cells */$macro]
    set_timing_derate -early -cell_delay $kit_derate_macro_early [get_lib_cells */$macro]
}

# TRANSITION LIMITS
# The SRAM address and mask pins keep the kit's own 0.04 ns limit, which the
# kit's views carry. The flow's run-time copies leave it out, or repair
# would stop on it.
set_max_transition $kit_max_slew_data [current_design]
set_max_transition -clock_path $kit_max_slew_clock [all_clocks]

# TEST CONTROLS
# Scan enable is low in functional mode and high during shift.
set_case_analysis [expr {$mode eq "scan"}] [get_ports scan_en]
# Test mode bypasses the reset synchronizers during shift only.
set_case_analysis [expr {$mode eq "scan"}] [get_ports test_mode]

# DRIVERS AND LOADS
# A timing view for the integration is written without port drivers.
if {![info exists ::rxeq_port_drivers] || $::rxeq_port_drivers} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl

# Shift mode gives every data port the tester's budget in place of the functional one.
if {$mode eq "func"} {
    set axi_budget 12.0
    set sample_budget 16.0
    set transmit_budget 5.0
    set decision_budget 5.6
} else {
    set axi_budget 20.0
    set sample_budget 20.0
    set transmit_budget 20.0
    set decision_budget 20.0
}

# AXI4-LITE (aclk)
set outside [at_mean_arrival aclk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# SAMPLES (sclk)
set outside [at_mean_arrival sclk]
set_input_delay {*}$outside -max $sample_budget [get_ports smp_*]
set_input_delay {*}$outside -min 0.0 [get_ports smp_*]

# TRANSMIT COPY AND DECISIONS (clk)
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $transmit_budget [get_ports tx_*]
set_input_delay {*}$outside -min 0.0 [get_ports tx_*]
set_input_delay {*}$outside -max $decision_budget [get_ports dec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dec_ready]
set decisions [get_ports -filter "direction == output" dec_*]
set_output_delay {*}$outside -max $decision_budget $decisions
set_output_delay {*}$outside -min 0.0 $decisions

# SCAN
if {$mode eq "scan"} {
    # Chains 0 to 13 run on clk, 14 on aclk and 15 on sclk, largest domain first.
    for {set chain 0} {$chain < 16} {incr chain} {
        set chain_clock [expr {$chain == 14 ? "aclk" : ($chain == 15 ? "sclk" : "clk")}]
        set outside [at_mean_arrival $chain_clock]
        set_input_delay {*}$outside -max 20.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max 20.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
} else {
    # The scan ports carry no data in functional mode, and each chain has its own clock,
    # so they are bounded like asynchronous ports instead of being timed against one clock.
    set_max_delay 12.5 -ignore_clock_latency -from [get_ports scan_in*]
    # Scan ports in functional mode, as above.
    set_false_path -hold -from [get_ports scan_in*]
    # Scan ports in functional mode, as above.
    set_max_delay 12.5 -ignore_clock_latency -to [get_ports scan_out*]
    # Scan ports in functional mode, as above.
    set_false_path -hold -to [get_ports scan_out*]
}

# RESETS
set resets [get_ports {rst_n aresetn srst_n}]
if {$mode eq "func"} {
    # rst_n, aresetn and srst_n are asserted asynchronously and released through synchronizers,
    # so they keep a bound of one core period in place of a port budget and get no hold check.
    set_max_delay 12.5 -ignore_clock_latency -from $resets
    # Asynchronous reset inputs, as above.
    set_false_path -hold -from $resets
    # rst_n also reaches the D pin of a synchronizer on sclk, which times the sample side's
    # release. An input delay of zero against sclk gives that pin a launching clock, so that
    # it is checked at all; the bound of one core period above still holds.
    set_input_delay 0.0 -clock [get_clocks sclk] [get_ports rst_n]
} else {
    # The tester holds every reset inactive while it shifts, as the scan shift simulation does.
    set_case_analysis 1 $resets
}

# CROSSINGS
if {$mode eq "func"} {
    # sclk is asynchronous to clk and aclk. Every crossing passes a synchronizer or the sample
    # FIFO behind its Gray pointers, so it is bounded to one core period with no hold check.
    set_max_delay 12.5 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks {clk aclk}]
    # Asynchronous crossing into the sample side, bounded as above.
    set_max_delay 12.5 -ignore_clock_latency -from [get_clocks {clk aclk}] -to [get_clocks sclk]
    # Asynchronous crossing from the sample side, no hold check as above.
    set_false_path -hold -from [get_clocks sclk] -to [get_clocks {clk aclk}]
    # Asynchronous crossing into the sample side, no hold check as above.
    set_false_path -hold -from [get_clocks {clk aclk}] -to [get_clocks sclk]
} else {
    # In shift every flop takes its scan input, and each chain stays on one clock, so a path
    # between sclk and the core clocks ends at a functional input that shifting never loads.
    set_false_path -hold -from [get_clocks sclk] -to [get_clocks {clk aclk}]
    # Functional inputs between the sample side and the core in shift, as above.
    set_false_path -hold -from [get_clocks {clk aclk}] -to [get_clocks sclk]
}
