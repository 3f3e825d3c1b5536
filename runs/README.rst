rxeq runs
=========

One row per run that decided something. Slack is setup at ss_100C_1v60 in
func mode with the long-life derates and 0.4 ns uncertainty, with ideal clocks
before the tree. Area is the standard-cell area without taps and macros.

=====  =========  ===============  ========  ==========  =======  ========  =====  ============  ==================================
run    commit     stage reached    WNS (ns)  TNS (ns)    hold     overflow  DRC    area (um2)    record
=====  =========  ===============  ========  ==========  =======  ========  =====  ============  ==================================
1      3dfcebe    placement        +0.852    0           not run  not run   not    824,942       ``run1_trial_placement.rst``
                                                                            run
2      3e023d4    clock tree       +0.522    0           +0.088   not run   not    845,946       ``run2_clock_tree.rst``
                                                                            run
3      295bdf7    routed, GDS      +0.055    0           +0.076   13,221    0      890,040       ``run3_route.rst``
=====  =========  ===============  ========  ==========  =======  ========  =====  ============  ==================================
