rxeq runs
=========

One row per run that decided something. Slack is setup at ss_100C_1v60 in
func mode with the long-life derates and 0.4 ns uncertainty, with ideal clocks
before the tree; hold is the worst of ss and ff. Routed figures are on the
flow's own extraction up to run 11, sign-off's from run 12 on. DRC is the
router's marker count, and for runs 10, 14, 15, 16 and 18 to 21 the deck's.
Area is the standard-cell area without taps and macros. Overflow is the
first global route's up to run 17; from run 18 on it is that of the route
stage's last global route, with the first route's in brackets (counted by
the flow of ``8436a23``). Until ``701b66c`` the ECO's own count read the
route stage's last markers again; run 19's ECO route has none, run
20's 12 tracks.

=====  =========  ===============  ========  ==========  =======  ========  =====  ============  ==================================
run    commit     stage reached    WNS (ns)  TNS (ns)    hold     overflow  DRC    area (um2)    record
=====  =========  ===============  ========  ==========  =======  ========  =====  ============  ==================================
1      3dfcebe    placement        +0.852    0           not run  not run   not    824,942       ``run1_trial_placement.rst``
                                                                            run
2      3e023d4    clock tree       +0.522    0           +0.088   not run   not    845,946       ``run2_clock_tree.rst``
                                                                            run
3      295bdf7    routed, GDS      +0.055    0           +0.076   13,221    0      890,040       ``run3_route.rst``
4      099421e    routed, GDS      +0.295    0           +0.085   72        0      not read      ``run4_floorplan.rst``
5      7a5efa7    routed, GDS      +0.099    0           +0.073   118       0      not read      ``run5_clock_gates.rst``
6      979c9f7    routed, GDS      +0.018    0           +0.068   82        0      not read      ``run5_clock_gates.rst``
7      f04e434    routed, GDS      +0.533    0           +0.056   385       0      not read      ``run5_clock_gates.rst``
8      c107103    routed, GDS,     +0.600    0           +0.071   340       0      856,618       ``run10_signoff.rst``
                  sign-off                                                          (tree)
9      2927602    routed, ECO      +0.624    0           +0.053   354       0      not read      ``run10_signoff.rst``
10     5619621    ECO, full        +0.688    0           +0.056   340       0      875,325       ``run10_signoff.rst``
                  sign-off
11     5619621    routed, ECO      +0.394    0           not      not read  0      not read      ``run10_signoff.rst``
                  (trial)                                read                                    (not kept)
12     5619621    ECO, sign-off    +0.685    0           +0.056   340       0      not read      ``run12_correlation.rst``
                  timing groups
13     bc9b8c1    routed trials    +0.46 to  0           +0.07    6 to      0      not read      ``run12_correlation.rst``
                                   +0.90                          465
14     d44f826    ECO, full        +0.644    0           +0.100   152       0      922,052       ``run14_signoff.rst``
                  sign-off                                                         (tree)
15     c4e3e73    ECO, full        +0.671    0           +0.097   4         0      927,998       ``run15_signoff.rst``
                  sign-off, PASS                                                   (tree)
1.0    77b1f92    clean checkout,  +0.671    0           +0.097   4         0      927,998       ``release_1.0.rst``
                  release, PASS                                                    (tree)
16     1468485    ECO, full        +0.671    0           +0.097   4         0      927,998       ``run16_signoff.rst``
                  sign-off, PASS                                                   (tree)
17     0c12dbb    routed and ECO   +0.040    not read    +0.087   12 to 38  not    not read      ``run17_trials.rst``
                  trials           (T27)                 (T27)    (record)  read                 (not kept)
18     659cc61    rebuild, ECO,    +0.671    0           +0.097   15 (4)    0      927,998       ``run18_rebuild.rst``
                  full sign-off,                                                   (tree)
                  PASS
19     e0d4b6b    ECO, full        +0.545    0           +0.083   4 (0)     0      927,998       ``run19_signoff.rst``
                  sign-off, PASS                                                   (tree)
20     2bb910f    ECO, full        +0.536    0           +0.078   7 (1)     0      927,998       ``run20_signoff.rst``
                  sign-off, PASS                                                   (tree)
21     3ad4a79    ECO, full        +0.547    0           +0.094   5 (1)     0      927,998       ``run21_signoff.rst``
                  sign-off, FAIL                                                   (tree)        (reverted)
                  (slew)
22     47c12c9    rebuild, ECO,    +0.514    0           +0.085   9 (4)     0      not read      ``run22_signoff.rst``
                  full sign-off,
                  OPEN (SRAM pin
                  slew)
23     270f83b    rebuild, ECO,    +0.444    0           +0.102   4 (2)     0      935,809       ``run23_signoff.rst``
                  full sign-off,
                  OPEN (SRAM pin
                  slew at ss)
24     2a67e41    rebuild, clk     +0.336    0           +0.105   12 (4)    0      942,510       ``run24_signoff.rst``
                  spine, ECO,
                  full sign-off,
                  OPEN (SRAM pin
                  slew at ss)
25     2ab54d7    clk spine        +0.363    0           +0.105   7 (5)     0      945,501       ``run25_signoff.rst``
                  segments by
                  load, ECO,
                  full sign-off,
                  OPEN (SRAM pin
                  slew at ss)
26     8f1351c    clk taps off     +0.387    0           +0.079   11 (4)    0      945,019       ``run26_signoff.rst``
                  the spine row,
                  repair rounds
                  kept when
                  better, ECO,
                  full sign-off,
                  OPEN (SRAM pin
                  slew at ss)
=====  =========  ===============  ========  ==========  =======  ========  =====  ============  ==================================
