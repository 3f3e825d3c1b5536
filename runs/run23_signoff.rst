Run 23: the PASS_MAX mend, and the clock tree of a new netlist
==============================================================

Run 23 takes the RTL of ``49558ac`` through the flow of ``47c12c9``, which
is run 22's flow unchanged. The RTL differs from run 22's by the
``PASS_MAX`` mend alone: a pass counts as waiting only when it was chosen
by cycle 71 of the pass before it. Synthesis gives 61,527 cells against
61,490, and every stage ran again from synthesis. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` built the layout in ``build/`` and ran every own
check and the sign-off command.

.. image:: run23_routed.png
   :width: 100%


PASS_MAX
--------

The sixteen new trials at the end of ``reset_axi`` each start a chain of
one to seven passes while clk is stopped and offer a late sample that the
sequencer first sees in one of the cycles 60 to 75 of the chain's last
pass. On the RTL before the mend the trial for cycle 72 read::

    BENCH FAIL stim.txt line 1519: read of 0x01c gave 0x00000049, expected 0x00000048 under mask 0xffffffff

With the mend all twelve bench runs pass (sign-off ``bench``, 17 of 17
items), and so do mutants (26 of 30, 19 of 20) and coverage (99.85% of
lines, 99.54% of branches).


Clock insertion
---------------

Run 20 met 4.0 ns after the ECO (3.822 ns), run 22 did not (4.056 ns),
and run 23 reads 4.488 ns. The tree below the clock gates is alike in all
three: leaf inverter, gate and leaf buffer take about 1.5 ns at ss. The
difference is in the tree builder's levels above the gates. Per level, on
the routed layout at ss, late:

=================================  ==============  ==============  ==============
tree above the gates               run 20          run 22          run 23
=================================  ==============  ==============  ==============
inverter levels                    6               6               8
first branch point from the pin    1,723 um        1,970 um        2,715 um
repeaters on the wire to it        0               0               2
first branch net                   946 um          1,219 um        1,124 um
leaf inverters (gates each)        37 (mean 33)    46 (mean 27)    67 (mean 17)
leaf inverter outputs, mean        2.755 ns        2.981 ns        3.524 ns
gate outputs, mean                 3.304 ns        3.527 ns        3.979 ns
clk latest / mean / skew           3.822 / 3.609   4.056 / 3.828   4.488 / 4.292
                                   / 0.459 ns      / 0.631 ns      / 0.485 ns
=================================  ==============  ==============  ==============

In run 22 the first branch net grew by 270 um and the third level's nets
from 0.3 to 0.6 mm to 0.8 to 1.3 mm, so the leaf inverters' inputs came
0.3 ns later (2.15 to 2.27 ns in run 20, 2.46 to 2.57 ns in run 22). The
clock gates had moved by 9 um in their centroid and little in their
spread. In run 23 the flow's own leaf step made 1,142 gate copies against
1,243, since placement of the new netlist spread the registers
differently, and the tree builder then rooted its balanced tree 2.7 mm from
the pin, repeated the wire to it twice and built 67 smaller leaf clusters.
The latest register, ``g_lane[0].lagged_regressor_q[0]``, lies at the west
end, so its clock runs 2.7 mm east and 2 mm back.

The tree builder takes 2 s on the placed database, so its response was
read there first, on its own estimate of the latest register (``try``, on
placement estimates; routed figures where a layout was built):

===============================================  ============  ==============
tree                                             try           routed clk
===============================================  ============  ==============
the flow (run 23)                                4.177 ns      4.488 ns
``-max_slew 0.40`` at the gates                  3.999 ns      4.314 ns, skew
                                                               0.715 ns
``-distance_between_buffers 1250``               4.059 ns      4.372 ns
both                                             not read      4.343 ns
``-distance_between_buffers`` 900 to 2500        4.06 to       not built
                                                 4.29 ns
``-sink_clustering_size`` 32 to 48 (run 22's     3.99 to       not built
netlist)                                         4.02 ns
tree built from a driver at the gates' centre,   4.04 to       not built
two or four inverters from the pin               4.31 ns
top laid by script: a binary tree over 4 to 16   4.05 to       not built
bands of gates, the builder below each tap       4.85 ns
spine along the strip, taps over 8 to 16         4.05 to       not built
bands, unpadded                                  4.83 ns
===============================================  ============  ==============

Every builder setting moved the tree's levels and the latest register by
0.1 to 0.4 ns in either direction, and the same setting did not move two
netlists the same way. None reached run 20's tree. A tree rooted near the
centre still took about 1.5 ns to get there from the west pin. The laid
tops took the mean 0.2 to 0.8 ns earlier, but the builder's trees below
their taps took 1.0 to 2.3 ns depending on the band, and the latest
register came later. Two layouts, one with the tree from a driver near the centre and one
with a laid top over four bands, stopped in the ECO: the clock stage had
read clk's mean 1.4 ns before aclk's and put no delay cell on aclk. The
cause was not traced. The flow is therefore unchanged, and the insertion
stands in ``signoff/pending`` as a miss.


Trunk report and overflow
-------------------------

The trunk report finds 17 faults after the ECO (153 at the route stage).
Four are the first 2 um of the clk and aclk port wires, which the router
routes as a taper at the default width from the pin, as in run 20; four
are the pin access of two aclk delay cells beside the west pins. The trunk
repair took 146 faulty pieces to 12 and ended at its round limit with two
rounds at 12. Changes of the repair were tried on the same route stage, and wider
clock pins from the floorplan on:

=================================================  ==============================
ECO trunk repair                                   result
=================================================  ==============================
the flow (run 23)                                  12 pieces, 17 faults
16 rounds in place of 10                           stalled at 12 in round 12
a last round that routes every neighbour again     42 pieces, 76 faults
rip radius 3 um after a stall                      12, then 13 pieces
clk and aclk pins at the trunk width (floorplan)   11 pieces, 14 faults; the
                                                   taper at both pins remains
=================================================  ==============================

The last row moved other faults at random, so it shows nothing about the
pins. None of the changes was kept. The global routes overflow by 2, 2 and
4 tracks in the route stage (1, 1 and 7 in run 20), none in the ECO's route
(12 in run 20) and 74 at most in the trunk repair's routes (75 in run 20).
Each route-stage overflow is one track on two to four gcell edges between
x = 2208 and 2615 um.


Flow figures
------------

OpenROAD's extraction of the routed ECO at each corner with the kit's
rules, read in its timer, ``scripts/clock_report.tcl``,
``scripts/trunk_report.py`` and ``scripts/macro_corner.tcl``.

=========================================  ====================  ====================  ====================
figure                                     run 20                run 22                run 23
=========================================  ====================  ====================  ====================
synthesized cells                          60,924                61,490                61,527
placed cells after the ECO                 81,929                82,632                82,172
trunk report, route stage                  215 faults            295 faults            153 faults
trunk report, after the ECO                12 faults             102 faults            17 faults
clk insertion / skew / mean at ss          3.822 / 0.459 /       4.056 / 0.631 /       4.488 / 0.485 /
                                           3.609 ns              3.828 ns              4.292 ns
aclk insertion; mean against clk           3.566 ns; -0.106 ns   4.012 ns; +0.121 ns   4.097 ns; -0.286 ns
sclk insertion                             3.468 ns              3.809 ns              4.060 ns
clk insertion / skew at ff                 1.439 / 0.191 ns      1.538 / 0.259 ns      1.697 / 0.241 ns
route stage's clock report                 4.172 / 0.719 ns      4.312 / 0.730 ns      4.546 / 0.490 ns
setup / hold, func, ss                     +0.536 / +0.362 ns    +0.514 / +0.363 ns    +0.444 / +0.409 ns
setup / hold, func, ff                     +4.252 / +0.078 ns    +4.360 / +0.085 ns    +4.236 / +0.102 ns
SRAM read data at the corner estimate      not timed             -5.089 ns             -5.051 ns
SRAM pins over 0.04 ns: ss / tt / ff       not held              152 / 2 / 0           152 / 0 / 0
data pins over their limit, every corner   0                     0                     0
global route overflow: route stage's       1, 1, 7 tracks        4, 7, 9 tracks        2, 2, 4 tracks
first, after repair, last
ECO's global route                         12 tracks             8 tracks              0 tracks
trunk repair's global routes, most         75 tracks             128 tracks            74 tracks
router markers, antennas                   0 / 0                 0 / 0                 0 / 0
=========================================  ====================  ====================  ====================


Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` took 53 minutes. Own
checks: scan shift through all 16 chains, the four-state reset, reset
isolation, the routed floorplan check, ``make data-slews`` and the views
with their checks pass; the route stage's clock report, the ECO's clock
report, the trunk report and ``make macro-corner`` fail. The sign-off
command ended::

    SIGNOFF FAIL rxeq (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Excerpts (``build/signoff/rxeq/report.json``)::

    FAIL  electrical   17 of 21 items passed
      fail pending/slew/func/tt_025C_1v80: nothing fails under the pending row rxeq:electrical:slew/func/tt_025C_1v80: remove the row
      fail pending/slew/scan/tt_025C_1v80: (the same)
      fail slew/func/ss_100C_1v60: 152 pins over; worst g_lane[2].u_lane.u_coef.u_macro/addr0[0] 0.06271 ns (at most 0.04) [open]
      (scan mode: the same)
    PASS  slack        setup 0.443915 ns (func, ss); hold 0.102043 ns (ff)
    PASS  clocks       slew/func/tt_025C_1v80: 121.29 ps (at most 150); 0 of 13484 pins over
    PASS  rtl          not a full proof: 514 of 40930 compare points rest on 20000 random cycles
    PASS  ir           drop/VDD 1.1616 %; drop/VSS 1.0409 %
    PASS  bench (17 of 17), mutants (26 of 30, 19 of 20), coverage (99.846 % lines, 99.54 % branches),
          gatesim, drc, lvs, power 140.9 mW

No SRAM pin is over 0.04 ns at tt in run 23, so the two pending rows for
tt failed as stale and were removed (``29f1f1f``). The sign-off command alone (``signoff run
signoff/rxeq.toml --record``), run again on the same layout with that list,
took 41 minutes and ends::

    SIGNOFF OPEN rxeq (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

with the same figures, which ``runs/signoff.csv`` holds.


Not done
--------

- No clock tree that meets 4.0 ns on this netlist was found. A tree laid by
  script down to the leaf inverters, with its taps balanced by delay cells,
  was not built; the two layouts with a laid top that were started stopped
  in the ECO for a cause not traced.
- The taper of the clock port wires at the pin was not removed.
