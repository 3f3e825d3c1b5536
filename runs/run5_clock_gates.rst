Runs 5 to 7: the review fixes and one gate stage for every sink
================================================================

Run 5 took the RTL with the second review's fixes (echo alignment by
transmit count, reset isolation, commit ``7a5efa7``) through the flow of
run 4. Runs 6 and 7 then put every register behind a clock gate, as the plan
asks (R13), first with one always-enabled gate a clock and then with one a
unit. All three were routed and streamed with ``make final`` and measured by
the clock report on extracted wires; sign-off was not run on them, and their
layouts were overwritten by the next run, so no picture was kept.


Results
-------

======================================  =================  =================  =================
figure                                  run 5              run 6              run 7
======================================  =================  =================  =================
commit                                  ``7a5efa7``        ``979c9f7``        ``f04e434``
synthesized cells                       59,769             60,146             60,426
placed worst slack                      +0.874 ns          +1.170 ns          +1.020 ns
global route overflow (tracks)          118                82                 385
setup WNS at ss (extracted)             +0.099 ns          +0.018 ns          +0.533 ns
hold WNS at ss / ff                     +0.347 / +0.073    +0.301 / +0.068    +0.291 / +0.056
transition violations                   46                 38                 16
router markers, antenna violations      0 / 0              0 / 0              0 / 0
sinks through one gate                  5,722 of 11,973    all                all
clk insertion / skew                    not measured       4.697 / 0.306      4.337 / 0.500
aclk insertion                          not measured       4.413              4.121
======================================  =================  =================  =================

Run 5's clock report was not run, because the next make found new RTL and
synthesized again. Run 4, on the older netlist, had measured 3.850 / 0.597 ns
with 6,251 of the clk sinks behind no gate.


One gate a clock
----------------

Run 6 gave each clock one always-enabled gate at its root. Skew halved, but
every sink then waited for that gate, and the placer had put it 876 um from
the west edge, where its scan enable led it: the clock report failed with
``clk insertion 4.697 ns over 4.0 ns at u_seq.u_context.u_macro/clk0``.

Run 7 gave every unit and every lane its own always-enabled gate, and the
clock stage now moves each with its tie cell to the centre of the cells that
it clocks. Insertion fell to 4.337 ns, still over the limit. The clock path
to a lane register showed why::

    0.431 v clkbuf_0_clk/Y (sky130_fd_sc_hd__clkinv_16)
    ...
    1.841 ^ clkbuf_leaf_1_clk/X (sky130_fd_sc_hd__clkbuf_1)
    2.291 ^ g_lane[0].u_lane_clk_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    ...   six inverter levels
    4.215 ^ clkbuf_leaf_12__000456_/X (sky130_fd_sc_hd__buf_4)

The fanout bound of 16 that builds the reset and scan-enable nets as trees
also capped the tree's clusters, so the tree under each gate had six levels.


Tree trials
-----------

The clock stage alone on run 7's placement, measured on estimated wires
(run 7 came out 0.14 ns later once routed):

=====================================  ==========  =======  ===========
fanout bound and cluster size          insertion   skew     cells after
                                                            repair
=====================================  ==========  =======  ===========
16 (run 7)                             4.193 ns    0.308    77,550
32, clusters left to the tool          4.443 ns    0.289    77,908
32                                     3.964 ns    0.267    77,086
48                                     3.974 ns    0.210    77,342
64                                     3.815 ns    0.281    76,398
=====================================  ==========  =======  ===========

The clock stage now builds the tree with clusters of 64 and sets the bound
back to 16 afterwards. Run 8 is the result.
