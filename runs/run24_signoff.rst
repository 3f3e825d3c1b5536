Run 24: clk on a spine laid by script
=====================================

Run 24 takes the RTL of ``49558ac``, run 23's, through the flow of
``2a67e41``. Synthesis, floorplan and placement are run 23's, unchanged;
the flow differs from run 23's in the clock stage and the ECO:

- clk's tree is laid by ``flow/rxeq/clock_spine.tcl`` (``916831f``,
  ``05673bf``); the tree builder builds aclk's and sclk's alone;
- the roots of all three clocks stand 30 um inside the core edge that holds
  their pin (``916831f``);
- the ECO gives a long data net a split buffer on each side of its driver
  where its far loads lie both east and west (``2a67e41``).

The checkout was built on a new machine from synthesis on; ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` at ``2a67e41`` then ran every own check
and the sign-off command on the layout in ``build/``.

.. image:: run24_routed.png
   :width: 100%


Clock insertion
---------------

Run 23's tree builder gave clk eight inverter levels above the clock gates,
with its first branch 2.7 mm from the west pin, and its latest register at
4.488 ns after the ECO (``run23_signoff.rst``). The spine takes the edge from
the pin along the strip and drops to the gates in few stages:

- the gates' clock pins are grouped in bins of 160 by 180 um, at most 24 to
  a group, with a clkinv_16 leaf inverter at each group's centre (122
  groups for 1,127 gate pins);
- a row of clkinv_16 at y = 700 um, 200 um north of the macro row, with one
  every 1,500 um from the root (four in all);
- columns of 320 um take up to four leaf inverters north or south of the
  macro row on one tap: a clkinv_16 or clkbuf_16, so that every gate sees
  the pin's edge (44 taps); taps west of x = 3,100 um hang on the spine
  through a clkbuf_2, so that their input load does not slow it;
- delay cells balance the taps to within 0.15 ns of the latest register of
  the first estimate, then pad every gate whose earliest register is more
  than 0.25 ns early. Each is the slowest of clkdlybuf4s50_2,
  clkdlybuf4s25_2 and clkbuf_2 that does not exceed what is missing (206
  delay cells, 33 of them at the taps).

Every sink passes the root, the spine inverters up to its segment, an
isolating buffer and delay cells where it has them, the tap, the leaf
inverter, the gate and its leaf buffer. The script counts the inverting
cells from the port to every gate and stops the flow on an odd count. A
copy of the script of ``916831f`` with the tap cells' parity reversed, run
on the placed database of this netlist, stopped the clock stage with::

    flow: FAIL 1127 gates see the inverted clk edge, first u_tx_clk_gate.u_cell

On sign-off's extraction at ss, late (``make route``, ``make eco-clocks``):

=====================================  ==============  ==============  ==============  ==============
clock report                           run 20          run 22          run 23          run 24
=====================================  ==============  ==============  ==============  ==============
route stage: clk latest / skew         4.172 / 0.719   4.312 / 0.730   4.546 / 0.490   3.851 / 0.576
after the ECO: clk latest              3.822 ns        4.056 ns        4.488 ns        3.768 ns
after the ECO: clk skew / mean         0.459 / 3.609   0.631 / 3.828   0.485 / 4.292   0.562 / 3.532
after the ECO: aclk latest; mean       3.566; -0.106   4.012; +0.121   4.097; -0.286   3.653; +0.003
against clk's (ns)
after the ECO: sclk latest             3.468 ns        3.809 ns        4.060 ns        3.388 ns
=====================================  ==============  ==============  ==============  ==============

Both clocks are under 4.0 ns at the route stage and after the ECO, with
skew, aclk's match and the register clock pins' slew (0.122 ns at tt, 0.188
ns at ss) within their limits.


Trunk report and overflow
-------------------------

The trunk report finds 43 faults after the ECO, on 27 nets (237 at the
route stage), against 12 in run 20 and 17 in run 23. By net:

=====================================  ======  ===============
nets                                   faults  nets of the kind
=====================================  ======  ===============
delay cells' outputs                   17      206
leaf inverters' outputs                9       122
clk and aclk port wires at the pin     6       2
spine, isolating buffers and taps      5       81
gate outputs                           5       about 1,100
aclk delay cell                        1       5
=====================================  ======  ===============

27 of the faults are pieces of met1 or met2, 0.17 to 2.32 um long, just
outside a tree cell's outline, and 16 are lengths of met3 or met4 that the
router narrowed to the default width. The trunk repair took 157 faulty
pieces to 35 and stopped at its round limit (157, 210, 136, 115, 52, 50, 40,
39, 35, 36, 35). The spine's own nets, 409 of the 1,662 trunk nets, hold 31
of the 43 faults.

The global routes overflow by 4 tracks in the route stage's first route
(no repair on global routes was needed) and 12 in its repairs on routed
wires, 3 in the ECO's route and at most 129 in the trunk repair's routes
(62, 129, 27, 20, 7, 6, 6, 0, 0 and 0). Run 20 had 1, 1, 7, 12 and 75. The
route stage's overflow lies between x = 2,200 and 2,340 um and y = 500 and
610 um, at the mouth of the channel between u_txhist and u_context, as in
run 23, one track over on each edge. Every detailed route closes with no
marker.


Trials
------

On the same netlist and placement, each to the ECO's clock report (``make
route eco-clocks trunk-report``, 8 threads unless marked):

===========================================  ==============  ==============  ========  ===========
layout                                       route stage     after the ECO   trunk     overflow:
                                             clk latest /    clk latest /    report    route stage;
                                             skew (ns)       skew (ns)                 ECO; repair
===========================================  ==============  ==============  ========  ===========
run 23's flow with the roots 30 um inside    4.610 / not     4.547 / not     12        4, 3, 7;
the edge (the tree builder)                  read            read                      not read
spine (``916831f``)                          3.841 / 0.599   3.740 / 0.570   63        3, 9; 0;
                                                                                       326
spine, delay cells from the ladder           3.851 / 0.576   3.855 / 0.633   53        4, 12; 1;
(``05673bf``)                                                                          44
padded taps north of the macro row at        4.333 / 0.899   not built       not run   4, 4, 13
their leaves' centre
leaf bins aligned with the macro row's top   3.928 / 0.572   3.990 / 0.718   not run   3, 3, 7;
                                                                                       0; 81
cells on trunks moved clear of the met4      3.800 / 0.546   3.748 / 0.539   67        6, 8; 5;
straps                                                                                 98
run 24 (``2a67e41``)                         3.851 / 0.576   3.768 / 0.562   43        4, 12; 3;
                                                                                       129
===========================================  ==============  ==============  ========  ===========

- The tree builder with the roots moved in (the first row) met the trunk
  figure but not the insertion. Run 23 had four of its 17 faults at the
  aclk delay cells packed against the west edge; this layout had 12.
- In the first spine, the taps' delay cells were chains of up to five
  clkbuf_2 and clkdlybuf4s25_1 packed beside each tap on the spine's row,
  and 20 of its 63 faults lay there. The ladder and the spacing of
  ``05673bf`` took the taps' cells from 62 to 33.
- Taps at their leaves' centre put a long wire behind each clkbuf_2
  isolator and made the latest register later: clk failed 4.0 ns and 0.7 ns
  at the route stage. Not kept.
- Leaf bins whose rows start at the macro row's top kept every group on one
  side of it. The route stage overflowed less, but clk's skew after the ECO
  was 0.718 ns. Not kept.
- Of 127 fault sites after the ECO in three spine layouts, 72 lay within
  2 um of a met4 strap's centre line, where 29% would by chance. Moving
  every cell on a trunk whose trunk pin lay that close along its row (919
  cells; 197 had no room) took the route stage from 237 faults to 233 and
  the ECO's from 53 to 67: the faults moved to the next sites. Not kept.

The layout of ``05673bf`` left 7 data pins over 0.75 ns at ss, up to 0.781
ns: the set net of the SRAM select registers, whose far loads lie 1.3 mm
west and 0.6 mm east of its driver. The ECO had put both of its split
buffers beside the driver, at the centre of all the far loads. A third
split level, tried with 6 threads, left 0.769 ns; a split buffer for each
side (``2a67e41``) leaves no data pin over its limit at any corner.


Flow figures
------------

OpenROAD's extraction of the routed ECO at each corner with the kit's
rules, read in its timer, ``scripts/clock_report.tcl``,
``scripts/trunk_report.py`` and ``scripts/macro_corner.tcl``.

=========================================  ====================  ====================  ====================
figure                                     run 20                run 23                run 24
=========================================  ====================  ====================  ====================
synthesized cells                          60,924                61,527                61,527
placed cells after the ECO                 81,929                82,172                83,265
trunk report, route stage                  215 faults            153 faults            237 faults
trunk report, after the ECO                12 faults             17 faults             43 faults
clk insertion / skew / mean at ss          3.822 / 0.459 /       4.488 / 0.485 /       3.768 / 0.562 /
                                           3.609 ns              4.292 ns              3.532 ns
aclk insertion; mean against clk           3.566 ns; -0.106 ns   4.097 ns; -0.286 ns   3.653 ns; +0.003 ns
sclk insertion                             3.468 ns              4.060 ns              3.388 ns
clk insertion / skew at ff                 1.439 / 0.191 ns      1.697 / 0.241 ns      1.468 / 0.295 ns
route stage's clock report                 4.172 / 0.719 ns      4.546 / 0.490 ns      3.851 / 0.576 ns
setup / hold, func, ss                     +0.536 / +0.362 ns    +0.444 / +0.409 ns    +0.336 / +0.406 ns
setup / hold, func, ff                     +4.252 / +0.078 ns    +4.236 / +0.102 ns    +4.463 / +0.105 ns
SRAM read data at the corner estimate      not timed             -5.051 ns             -5.260 ns
SRAM pins over 0.04 ns: ss / tt / ff       not held              152 / 0 / 0           152 / 0 / 0
data pins over their limit, every corner   0                     0                     0
clock-net pins over 0.5 ns at ss           not read              not read              26, up to 0.640 ns
global route overflow: route stage's       1, 1, 7 tracks        2, 2, 4 tracks        4, none, 12 tracks
first, after repair, last                                                              (no repair on global
                                                                                       routes)
ECO's global route                         12 tracks             0 tracks              3 tracks
trunk repair's global routes, most         75 tracks             74 tracks             129 tracks
router markers, antennas                   0 / 0                 0 / 0                 0 / 0
=========================================  ====================  ====================  ====================

The 26 clock-net pins over 0.5 ns at ss are the inputs on the spine's third
segment, 1,500 um from clk_spine_node_2 to clk_spine_node_3 with 14
isolating buffers (0.580 to 0.640 ns). OpenROAD's timer judges these pins
against 0.75 ns, not the constraints' 0.5 ns clock-path limit, so neither
the ECO's list nor the sign-off command's electrical check counts them; the
figure above comes from a script that reads every input pin of a clock net
in that timer, which is not in the flow. The cause of the 0.75 ns limit was
not traced, and runs 20 and 23 were not read this way.


Sign-off
--------

The ECO of ``2a67e41`` was built with 8 threads in a copy of the build
folder and copied into ``build/``, where every stage's stamp then matched
the checkout; ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at
``2a67e41`` then ran the checks and the sign-off command on it. Own checks: the route stage's
and the ECO's clock reports, ``make data-slews``, scan shift through all 16
chains, the four-state reset, reset isolation, the routed floorplan check
and the views with their checks pass; the trunk report and ``make
macro-corner`` fail. The sign-off command took 76 minutes and ended::

    SIGNOFF OPEN rxeq (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Excerpts (``build/signoff/rxeq/report.json``)::

    OPEN  electrical   17 of 19 items passed
      fail slew/func/ss_100C_1v60: 152 pins over; worst g_lane[2].u_lane.u_coef.u_macro/addr0[0] 0.06279 ns (at most 0.04) [open]
      (scan mode: the same)
      pass slew/func/tt_025C_1v80: 0 pins over; worst g_lane[2].u_lane.u_coef.u_macro/addr0[0] 0.03784 ns (at most 0.04)
    PASS  slack        setup/func/ss_100C_1v60 0.33568 ns; hold 0.10467 ns (ff)
    PASS  clocks       slew/func/tt_025C_1v80: 121.55 ps (at most 150); 0 of 13484 pins over
    PASS  rtl          not a full proof: 1051 of 40950 compare points rest on 20000 random cycles
    PASS  ir           drop/VDD 1.173 %; drop/VSS 1.0594 %
    PASS  bench (17 of 17), mutants (26 of 30, 19 of 20), coverage (99.846 % lines, 99.54 % branches),
          gatesim, drc, lvs, power 143.1 mW

The electrical item at ss counts the 152 SRAM pins alone, which the pending
row names; no data pin is over. ``runs/signoff.csv`` holds this run's
figures. A first sign-off on the layout of ``05673bf`` was stopped after its
electrical check had counted 159 pins over at ss: the 152 SRAM pins and the
7 data pins that ``2a67e41`` mends.


Not done
--------

- The trunk report and the overflow are worse than run 20's on this
  layout: 43 faults against 12; 4 and 12 tracks in the route stage's first
  and last global routes against 1 and 7; 129 in the trunk repair against
  75.
- The spine's third segment leaves 26 clock-net pins between 0.5 and
  0.64 ns at ss. Shorter segments add about 0.12 ns of insertion per mm on
  estimates, which the 4.0 ns bound does not leave; it was not tried.
- The taper of the clock port wires at the pin was not removed.
