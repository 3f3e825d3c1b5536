Run 21: west clock pins to the core's edge, SIGNOFF FAIL on data slew
=====================================================================

Run 21 takes the RTL of ``bc9b8c1`` through the flow of ``3ad4a79``. Against
run 20 it changes one thing: just before the first global route, the route
stage extends the met3 pins of clk and aclk on the west edge from 0.8 um to
the core's edge, 9.66 um (``flow/rxeq/route.tcl``, section CLOCK PINS TO THE
CORE). Synthesis, floorplan, placement and clock stage are run 20's.
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the layout from
the route stage in ``build/`` and ran every own check and the full
sign-off.

.. image:: run21_routed.png
   :width: 100%


Cause and change
----------------

Four of run 20's twelve trunk report faults lay on the two west clock port
nets: the router narrows a wire for about 1.4 um from the pin that it
enters, and the clk and aclk pins were 0.8 um long, 9.2 um short of the
core where the first cell of each net stands. The narrowed lengths (1.36 um
on met3 and 1.72 um on met4) ran outside the pins' half micron of access.
With the pins reaching the core's edge, the wire from the clk pin to its
root inverter starts inside the pin, and clk's net keeps the rule. aclk's
port drives the first of its delay cells, which stands 7 um from the pin's
row, and its wire is still narrowed there (1.36 um on met3). The chip
reaches both pins at the die's edge as before: the pin map, the abstract
check and the GDS label check pass on the longer pins.


Flow figures
------------

As in run 20: OpenROAD's extraction of the routed ECO at each corner with
the kit's rules, read in its timer, ``scripts/clock_report.tcl`` and
``scripts/trunk_report.py``.

=========================================  ==============================  ==============================
figure                                     run 20                          run 21
=========================================  ==============================  ==============================
trunk report, route stage                  215 faults                      181 faults
trunk report, after the ECO                12 faults (10 pieces)           4 faults (3 pieces)
trunk repair, faulty pieces by round       149 86 59 46 46 10 10 10 10     143 85 71 73 55 63 52 45 3 3 3
clk insertion / skew / mean at ss          3.822 / 0.459 / 3.609 ns        3.828 / 0.454 / 3.625 ns
aclk insertion; mean against clk's         3.566 ns; -0.106 ns             3.546 ns; -0.138 ns
clk insertion / skew at ff                 1.439 / 0.191 ns                1.466 / 0.216 ns
route stage's clock report (before ECO)    4.172 / 0.719 ns (fail)         4.184 / 0.729 ns (fail)
setup / hold, func, ss                     +0.536 / +0.362 ns              +0.547 / +0.397 ns
setup / hold, func, ff                     +4.252 / +0.078 ns              +4.222 / +0.094 ns
setup / hold, func, tt                     +3.628 / +0.124 ns              +3.600 / +0.156 ns
global route overflow: route stage's       1, 1, 7 tracks                  1, 1, 5 tracks
first, after repair, last
ECO's global route                         12 tracks                       1 track
trunk repair's global routes               75 46 10 0 1 0 0 0              65 39 10 27 11 7 6 12 0 0
hold buffers                               1,365                           1,374
placed cells                               81,929                          81,925
router markers, antennas                   0 / 0                           0 / 0
=========================================  ==============================  ==============================

The trunk repair took ten rounds, its limit: the count fell to 3 at the
eighth and stayed there. The ECO's route overflows by one track, on one
edge in the north band above u_context, which clknet_4_5__f_clk crosses.
The route stage's last global route has 5 tracks on 5 edges: at u_txhist's
north-east corner, at the north mouth of the channel between u_capture and
u_coef[2], and at u_coef[1]'s south-east corner.

.. image:: run21_congestion.png
   :width: 100%

clk's latest sink is lane 3's SRAM clock pin ``clk1`` at 3.828 ns, its
latest register a lane 2 register at 3.819 ns.


Trunk report
------------

4 faults on 3 pieces (``build/flow/reports/trunk_report.txt``)::

    trunk_report: 1380 trunk nets from aclk, clk, sclk, 8731 wire segments, 4431 segments of pin access inside cell outlines (858.5 um)
    FAIL sclk_delay109336 at (2371.99, 1226.38): 1.02 um on met2
    FAIL g_lane[3].u_lane_clk_gate.u_cell_copy22_gated at (2808.53, 760.92): 1.02 um on met2
    FAIL aclk at (9.43, 624.24): width 0.300 um on met3, under 0.600
    FAIL aclk at (9.43, 624.24): spacing 0.300 um on met3, under 0.600
    FAIL trunk_report: 4 faults

- ``sclk_delay109336``: the output of an sclk delay cell, whose input net
  (``sclk``) holds the cell's middle met3 track, reaches met3 in the next
  row by 1.02 um of met2, as in run 20.
- ``g_lane[3].u_lane_clk_gate.u_cell_copy22_gated``: the gate's input net
  (``clknet_leaf_20_clk``) holds the gate's middle track, and its output
  reaches met3 0.68 um below the cell on its way to the leaf buffer in the
  row below.
- ``aclk``: the wire from the pin's end to the first delay cell, 7 um away.

A trial on run 20's netlist that also moved aclk's first delay cell to the
core's edge beside the pin (locked while the route stage legalized) cleared
aclk's piece at the route stage, but changed the routes round it, and the
trunk repair then stopped at 9 faulty pieces (10 faults). It was not kept.


Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``b2b5803`` (flow of
``3ad4a79``) rebuilt the layout from the route stage in ``build/`` and ran
every own check and the sign-off command, in about 135 minutes. Own checks:
the ECO's clock report, scan shift through all 16 chains, the four-state
reset, reset isolation, the routed floorplan check and the views with their
checks pass (the abstract and GDS checks on the longer pins too); the route
stage's clock report (4.184 ns, skew 0.729 ns) and the trunk report (4
faults) fail. The sign-off command ends::

    SIGNOFF FAIL rxeq (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Excerpts (``build/signoff/rxeq/report.json``)::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/ss_100C_1v60: 9 pins over; worst u_seq.u_context.write_select_n_q$_DFF_PP1_/SET_B 0.8642 ns (at most 0.75), load_slew121279/A 0.8594 ns (at most 0.75)
      fail slew/scan/ss_100C_1v60: 9 pins over (the same pins)
    PASS  clocks       slew/func/tt_025C_1v80: 122.91 ps (at most 150); 0 of 13485 pins over
    PASS  slack        setup/func/ss_100C_1v60: 0.54653 ns; hold/func/ff_n40C_1v95: 0.093803 ns
    PASS  rtl          411 of 411 macro inputs proved equal to the RTL; 1037 of 40933 compare points rest on random cycles
    PASS  ir           drop/VDD 1.1733 %; drop/VSS 1.0477 %
    PASS  drc, lvs, mutants (26 of 30, 19 of 20), power 141.2 mW

The flow's own timer on the routed ECO (``build/flow/7_eco_ss_func.timer``)
lists the same misses: reset-tree pins (``SET_B`` of the write and read
select registers of u_context, u_capture and the lane 2 and 3 banks) and the
repair buffers that drive them at 0.85 to 0.86 ns, a split buffer of the ECO
at 0.852 ns and a gate copy's scan-enable pin at 0.764 ns. The ECO repairs
transition on sign-off's list taken before its route; the trunk repair then
routes several hundred signal nets again and nothing times them before the
stage ends. In run 20 its routes left no pin over the limit; in run 21
they did. Which of the rerouted nets lengthened these was not read.

Since the flow of ``3ad4a79`` failed sign-off, ``3ad4a79`` was reverted, and
the flow on main is run 20's again, which passed. ``runs/signoff.csv`` keeps
run 20's figures; the recorded file of this run was not committed. The
trunk repair's missing re-timing stays open in ``signoff/pending``.


What to try next
----------------

- Time the routed ECO after the trunk repair and repair any transition
  that its routes broke (the ECO's resize and split steps on the new
  list), or keep reset and other long nets out of the repair's rip list.
- Then extend the west clock pins again: it cleared clk's port net.
- The remaining met2 pieces need the second trunk at a tree cell to leave
  without crossing the cell's middle track.
