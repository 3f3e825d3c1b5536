Run 25: clock nets under 0.5 ns, SRAM read pins buffered
========================================================

Run 25 takes the RTL of ``49558ac``, run 24's, through the flow of
``2ab54d7``. Synthesis, floorplan and placement are run 24's, unchanged;
the flow differs from run 24's in the clock stage, the ECO and the routed
timers:

- the routed timers read every input pin on the clock trees against the
  constraints' 0.5 ns, and ``make clock-net-slews`` judges them
  (``6075b57``);
- the clk spine's two inner inverters stand at x = 1,770 and 2,885 um in
  place of every 1,500 um; a leaf inverter stands at most 450 um from the
  spine's row; the coarse delay cells at the aclk and sclk roots are
  clkdlybuf4s25_2 (``57b1772``);
- the ECO gives SRAM read pins with a heavy load a buffer of their own,
  balances clk's taps on the routed wires, keeps the spine's own nets on
  their wires in the trunk repair, reads the clock-net misses, and repairs
  data pins within 7% of their limit (``2ab54d7``).

``make eco THREADS=8`` built the layout from the clock stage on, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``2ab54d7`` ran every
own check and the sign-off command on it.

.. image:: run25_routed.png
   :width: 100%


Clock-net transition
--------------------

The requirements allow 0.5 ns on clock nets. The constraints set it with
``set_max_transition -clock_path``, but OpenROAD's timer, and the sign-off
command's, hold a pin to a clock-path limit only while its clock is ideal;
once the clock is propagated the pin takes the clock's data limit, which
here is the design's 0.75 ns. Neither the flow nor the sign-off command's
electrical check therefore counted clock-net pins against 0.5 ns. The
routed timers (``flow/rxeq/slews.tcl``) now walk each clock port's tree
through its repeaters and clock gates and list every input pin over
0.5 ns, and ``make clock-net-slews`` fails on any. On run 24's routed ECO
at ss the new reading lists 26 pins over, worst ``clk_spine_node_3/A`` at
0.640 ns, and the judge fails it.

Run 24's spine had an inverter every 1,500 um. On sign-off's extraction its
three segments carried 0.264, 0.395 and 0.231 pF of wire (0.18, 0.26 and
0.16 fF per um of segment). The middle one runs over the lanes, where met3
at the spine's row is 0.5 to 0.66 used against 0.03 to 0.2 at either end;
of its 0.395 pF, 0.119 pF is coupling, against 0.04 pF on the others. One
clkinv_16 drives each segment, and at ss its far pins came to 0.640 ns. The
route stage of run 25 reads, for the spine's segments at ss:

==============================  ================  =============  ===========
segment                         length            wire           far pins
==============================  ================  =============  ===========
root to x = 1,770 um            1,725 um          0.315 pF       0.483 ns
1,770 to 2,885 um, the lanes    1,115 um          0.307 pF       0.475 ns
2,885 um to the last column     1,580 um          0.265 pF       0.460 ns
==============================  ================  =============  ===========

The trunk repair of the ECO takes up faulty trunk nets and routes them
again. In a trial with the inner inverters at 1,770 and 2,930 um, the route
stage had left the first two segments at 0.482 and 0.491 ns, and the
repair took them to 0.526 and 0.623 ns, with clk's skew after the ECO at
0.754 ns. The spine's root and node nets now keep their wires in the
repair. The leaf inverters of groups in the channels between the macros
stood at their groups, up to 630 um below their tap, and their inputs came
to 0.50 to 0.53 ns in the trials; they now stand at most 450 um from the
spine's row. The 1-drive delay cell at the aclk and sclk roots gave the
trees' root buffers an edge of 0.57 ns; the 2-drive cell is used.

After the ECO, on sign-off's extraction, in both modes (``make
clock-net-slews``): worst clock-net pin 0.497 ns at ss, 0.321 ns at tt and
0.242 ns at ff, none over 0.5 ns.


SRAM read-data estimate
-----------------------

``make macro-corner`` times the SRAM paths at ss with the sibling macro's
temperature factor as well (18.49 late on the macros' delays). Run 24 read
-5.260 ns there. Its three worst read pins, -5.26 to -5.11 ns, were
``g_lane[0]``'s ``dout1[12]`` and ``dout1[27]``, each driving an inv_8 that
timing repair had put first (0.018 pF of pin), and ``g_lane[1]``'s
``dout1[10]``, driving a buf_6 over a long wire; 445 of the 448 read pins
were better than -5.089 ns, run 22's figure. The macro's clock-to-output
table grows from 0.412 to 0.529 ns between 0.0069 and 0.0276 pF of load,
5.65 ns per pF, which the factor makes 0.104 ns for each fF. The SRAMs'
clock did not cause it: on the worst path the macro's falling clock edge
arrived at 3.125 ns and the capturing register's edge at 3.573 ns. A trial
on run 24's layout (the first row of the trials below) put a buf_2 beside
21 read pins chosen by their loads' pins alone and read -5.008 ns, the
worst then a pin whose long wire that rule had missed.

The ECO now gives every read pin that misses the estimate by more than
4.5 ns, and whose load (the loads' pins and 0.0002 pF per um to the
farthest) comes to more than 0.007 pF, a buf_2 just outside the macro that
drives the old loads; 42 pins get one in run 25. Run 25 reads -4.746 ns,
the worst path from ``u_tx.u_txhist``'s macro; paths into the macros keep
+6.069 ns, and at the constraints' 1.40 the read paths have +2.214 ns.


Clock insertion
---------------

On sign-off's extraction at ss, late (``make route``, ``make eco-clocks``):

=====================================  ==============  ==============
clock report                           run 24          run 25
=====================================  ==============  ==============
route stage: clk latest / skew         3.851 / 0.576   3.873 / 0.600
after the ECO: clk latest              3.768 ns        3.770 ns
after the ECO: clk skew / mean         0.562 / 3.532   0.597 / 3.567
after the ECO: aclk latest; mean       3.653; +0.003   3.790; +0.172
against clk's (ns)
after the ECO: sclk latest             3.388 ns        3.463 ns
=====================================  ==============  ==============

The ECO's tap balance changed nothing: no tap or gate whose latest
register lies after 3.80 ns in the ECO's own timer (clk's latest there is
3.873 ns) is driven by a delay cell that has a faster step.


Trunk report and overflow
-------------------------

The trunk report finds 105 faults after the ECO (its count, on 71 wire
pieces), against 12 in run 20 and 43 in run 24:

=====================================  ======
nets                                   faulty
                                       pieces
=====================================  ======
spine's root and node nets             27
leaf inverters' outputs                16
delay cells' outputs                   11
taps' outputs                          7
gate outputs                           3
aclk tree net                          3
clk and aclk port wires at the pin     2
others                                 2
=====================================  ======

37 of the pieces are met1 or met2 beside a tree cell and 34 are narrowed
met3 or met4. The spine's nets now keep their faults, since the repair no
longer routes them again. The trunk repair's rounds found 185, 199, 86, 80,
142, 64, 75, 71 and 71 faulty pieces. The same layout with the ECO's bound
of 5% for repairing near-limit data pins had 43 faults but left one data
pin, ``max_cap112503/A``, at 0.771 ns at ss (0.706 ns before the ECO); the
bound of 7% mends that pin (49 data nets repaired), and the trunk repair
then ends at 71 faulty pieces.

The global routes overflow by 5 tracks in the route stage's first route
(no repair on global routes was needed) and 7 in its repairs on routed
wires, 16 in the ECO's route and at most 132 in the trunk repair's routes
(114, 132, 30, 13, 20, 6, 6 and 4). Run 20 had 1, 1, 7, 12 and 75; run 24
4, 12, 3 and 129. The route stage's overflow lies at x = 2,208 to 2,326 um
and y = 497 to 669 um, the mouth of the channel between u_txhist and
u_context, as in runs 23 and 24, with one entry at x = 2,608 um; the ECO's
at x = 2,484 to 2,760 um and y = 635 to 904 um, in the lanes' logic north
of u_context and u_capture. Every detailed route closes with no marker.


Trials
------

On run 24's netlist and placement, 8 threads unless marked:

=============================================  ==============  ==============  ==================
layout                                         route stage     after the ECO   clock-net pins
                                               clk latest /    clk latest /    over 0.5 ns at ss
                                               skew (ns)       skew (ns)
=============================================  ==============  ==============  ==================
run 24's layout, a clkbuf_16 in the ECO        3.851 / 0.576   mean +0.22 ns;  2, up to 0.557 ns
midway on each clock net over the limit                        func setup
whose driver has no larger size                                -0.582 ns
spine inverters every 1,100 um (6 threads)     not read        4.396 / 0.888   2 after the ECO
                                                               with the above
a clkbuf_16 feeder for the isolating           4.353 / 0.767   not run         5 at the route
buffers of each 750 um                                                         stage, up to
                                                               0.586 ns
feeders and a 0.9 um spacing rule on the       4.230 / 0.867   not run         5 at the route
spine (6 threads)                                                              stage
inner inverters at 1,770 and 2,930 um          3.860 / 0.612   3.926 / 0.754;  20 after the ECO,
                                                               aclk -0.384     up to 0.623 ns
                                                               ns against clk
the same with a 1.2 um spacing rule on the     not read        not run         41 at the route
spine (6 threads)                                                              stage, up to
                                                                               0.780 ns
1,770 and 2,930 um, the spine kept by the      3.855 / 0.593   3.754 / 0.593   8 after the ECO,
trunk repair, 2-drive delay cells at the                                       up to 0.505 ns
aclk and sclk roots
inner inverters at 1,375, 2,290 and 3,190 um   4.180 / 0.684   not run         4 at the route
(7 threads)                                                                    stage
run 25 with the 5% near-limit bound            3.873 / 0.600   3.772 / 0.598   none; one data pin
(7 threads, then the same at 8)                                                at 0.771 ns
run 25 (``2ab54d7``)                           3.873 / 0.600   3.770 / 0.597   none
run 25 with a trunk repair radius of 3 um      3.873 / 0.600   3.764 / 0.589   2, at 0.501 ns
and 15 rounds (6 threads)
=============================================  ==============  ==============  ==================

- The repeater in the ECO added 0.63 to 0.74 ns to the loads it took over,
  so clk's mean moved by 0.22 ns and a port path budgeted from it failed.
- The 1,100 um spine had three inner inverters and a second root inverter;
  its balance aimed at 3.900 ns on estimates against run 24's 3.574 ns.
- The feeders put a buffer before every isolated tap, which then set the
  balance's aim (3.967 ns on estimates).
- Spacing the spine's wire widely made the router send it round: the
  second segment's far pin came to 0.780 ns.
- With the spine's nets routed again by the trunk repair, two segments
  went over the limit after the ECO, clk's skew to 0.754 ns; the 1-drive
  delay cell at aclk's root got a buffer for its 0.57 ns edge, which made
  aclk 0.384 ns early. Both are mended in run 25.
- With a fourth segment the spine itself was faster on routed wires, but
  the taps that the balance had padded on estimates came out up to 0.45 ns
  after the bare ones, and clk's latest register reached 4.180 ns at the
  route stage. The ECO's tap balance comes from this trial; a fourth
  segment with it was stopped when the ECO's own timer read 4.150 ns.
- Layouts at 7 and 8 threads from the same inputs were equal byte for byte
  up to the ECO (``7_eco.def``).
- The wider trunk repair ended at 66 faults of the trunk report (50 faulty
  pieces), but its routes overflowed by up to 419 tracks, and two leaf
  inputs in a channel between the macros came to 0.501 ns at ss. Not kept.
  Those two leaves stand at their group, 630 um below their tap, since the
  point 450 um from the spine's row lies on a macro; in run 25 they read
  0.497 ns, the worst clock-net pins.


Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``2ab54d7`` found the
layout of ``make eco`` up to date and ran the checks and the sign-off
command on it. Own checks: the route stage's and the ECO's clock reports,
``make data-slews``, ``make clock-net-slews``, scan shift through all 16
chains, the four-state reset, reset isolation, the routed floorplan check
and the views with their checks pass; the trunk report (105 faults) and
``make macro-corner`` (-4.746 ns) fail, both listed misses. The sign-off
command ended::

    SIGNOFF OPEN rxeq (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Excerpts (``build/signoff/rxeq/report.json``)::

    OPEN  electrical   17 of 19 items passed
      fail slew/func/ss_100C_1v60: 152 pins over; worst g_lane[2].u_lane.u_coef.u_macro/addr0[0] 0.06222 ns (at most 0.04) [open]
      (scan mode: the same)
    PASS  slack        setup 0.36279 ns (ss); hold 0.10498 ns (ff)
    PASS  clocks       121.28 ps (at most 150), 0 of 13484 pins over
    PASS  rtl          not a full proof: 1044 of 40930 compare points rest on 20000 random cycles
    PASS  ir           drop 1.173 %
    PASS  bench (17 of 17), mutants (26 of 30, 19 of 20), coverage (99.846 % lines, 99.54 % branches),
          gatesim, drc, lvs, power 143.0 mW

The electrical item at ss counts the 152 SRAM pins alone, which the pending
row names; no data pin is over. The electrical check does not hold the
clock nets to 0.5 ns (see above), so ``make clock-net-slews`` stands in for
it, and ``signoff/pending`` keeps a ``tool:`` row for that.
``runs/signoff.csv`` holds this run's figures.


Flow figures
------------

=========================================  ====================  ====================
figure                                     run 24                run 25
=========================================  ====================  ====================
placed cells after the ECO                 83,265                83,501
clk insertion / skew / mean at ss          3.768 / 0.562 /       3.770 / 0.597 /
                                           3.532 ns              3.567 ns
aclk insertion; mean against clk           3.653 ns; +0.003 ns   3.790 ns; +0.172 ns
sclk insertion                             3.388 ns              3.463 ns
clk insertion / skew at ff                 1.468 / 0.295 ns      1.452 / 0.305 ns
setup / hold, func, ss                     +0.336 / +0.406 ns    +0.363 / +0.420 ns
hold at ff (sign-off)                      +0.105 ns             +0.105 ns
clock-net pins over 0.5 ns: ss / tt / ff   26 / 0 / 0 (read      0 / 0 / 0
                                           afterwards)
worst clock-net pin at ss                  0.640 ns              0.497 ns
SRAM read data at the corner estimate      -5.260 ns             -4.746 ns
SRAM pins over 0.04 ns: ss / tt / ff       152 / 0 / 0           152 / 0 / 0
data pins over their limit, every corner   0                     0
trunk report, after the ECO                43 faults             105 faults
global route overflow: route stage's       4, none, 12 tracks    5, none, 7 tracks
first, after repair, last
ECO's global route                         3 tracks              16 tracks
trunk repair's global routes, most         129 tracks            132 tracks
router markers, antennas                   0 / 0                 0 / 0
=========================================  ====================  ====================


Not done
--------

- The trunk report and the overflow stay worse than run 20's: 105 faults
  against 12; 5 tracks in the route stage's first global route against 1,
  16 in the ECO's route against 12, 132 in the trunk repair against 75.
  Only the route stage's last route, 7 tracks, equals run 20's.
- The clock-net margin is small: the two leaf inputs in a channel between
  the macros read 0.497 and 0.496 ns at ss, and the first spine segment's
  far pin 0.483 ns.
- The taper of the clock port wires at the pin was not removed.
