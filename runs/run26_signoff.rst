Run 26: taps off the spine's row, trunk repair by kept rounds
==============================================================

Run 26 takes the RTL of ``49558ac``, run 25's, through the flow of
``8f1351c``. Synthesis, floorplan and placement are run 25's, unchanged
(their stamps did not change); the flow differs from run 25's in the clock
stage, the route stage and the ECO:

- the clk spine's taps and their isolating buffers stand 5.44 um off the
  spine's row, north of it for the leaves to the north and south for the
  others, and the spine reaches each isolating buffer by a drop on met4;
- the route stage gives the clk and aclk ports shapes at the trunk's width,
  0.6 by 2.4 um, on the nearest met3 track midway between two rails that
  keeps 0.6 um from the other ports (clk at y = 624.24 um, aclk at
  632.40 um; 625.94 and 630.02 um before);
- the ECO holds the spine's root and node nets as special nets while it
  routes, so that the router cannot move them; each round of its trunk
  repair is a trial with a router seed of its own, kept only when it leaves
  fewer faulty pieces than the best round before it, and takes up at most
  40 faulty trunk nets with their neighbours; after the repair the narrowed
  pieces that have room take the trunk rule again
  (``scripts/trunk_widen.py``).

The project also measures what the trunk report takes from the rule: the
spacing of every trunk wire on its rule to the nearest other metal
(``scripts/trunk_spacing.py``, ``make trunk-spacing``, ``307c7f0``).

``make eco-clocks clock-net-slews data-slews macro-corner THREADS=8`` first
built the layout from the clock stage in a work folder of its own, at the
flow's files of ``8f1351c``. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` at ``8f1351c`` then built every stage again from
synthesis in an empty build folder on a new machine, ran every own check
and the sign-off command, in about 130 minutes. The rebuild gave the same
figures as the work folder's build in every report read: the trunk repair's
rounds piece for piece, the trunk report, the trunk spacing check, the
clock reports and the timers' slacks. The figures below are the rebuild's.

.. image:: run26_routed.png
   :width: 100%


Trunk report
------------

=======================================  ========  ========  ========
figure (after the ECO)                   run 20    run 25    run 26
=======================================  ========  ========  ========
trunk report faults                      12        105       47
faulty pieces                            not       71        41
                                         counted
of them met1 or met2 beside a tree cell  not       37        35
                                         counted
of them narrowed met3 or met4            not       34        6
                                         counted
=======================================  ========  ========  ========

By net, run 26's 41 faulty pieces lie on the outputs of leaf inverters
(16) and delay cells (9), on the spine's node nets (8), the isolating
buffers' outputs (3), the taps' outputs (2), two gate outputs and an aclk
delay cell's output. None lies at the clock ports.

At the route stage the trunk report reads 249 faults on 165 pieces (run
25: 255 on 168), so the gain is mostly the ECO's.

The ECO's trunk repair found 204 faulty pieces after the ECO's own route
(run 25: 185). Its rounds left, in turn, 142, 161 (taken back), 104, 103,
90, 88, 90 (taken back), 87, 78, 76, 111 (taken back), 60, 47, 57 and 47
(both taken back), 44, 44 (taken back) and 43 faulty pieces; the 18 rounds
were spent. The widening then gave the rule back to 2 narrowed pieces on 2
nets and left 6 for want of room.


Trunk spacing
-------------

The trunk report judges a wire by the rule that the DEF gives it, and a
wire on the trunk rule counts as spaced at 0.6 um. The router's own log
says otherwise (``tools/README.rst``): run 25's ECO ended with metal inside
a non-default rule's spacing at 51 places. ``make trunk-spacing`` measures
each trunk wire on its rule against every other shape on its layer:

=============================================  ========  ========  ========
trunk wires on their rule nearer than 0.6 um   run 25    run 25    run 26
to other metal                                 route     after     after
                                               stage     the ECO   the ECO
=============================================  ========  ========  ========
beside supply metal or an obstruction          44        105       81
beside another trunk                           0         21        39
beside another net                             0         0         10
all                                            44        126       130
=============================================  ========  ========  ========

Of 9,176 wires on the rule in run 26, 130 lie nearer than 0.6 um to other
metal. A wire beside the supply metal mostly ends near a strap's via stack
on a track off the middle of a row. The check is new: the trunk report
passed wires like these in runs 20 to 25.


Global route overflow
---------------------

===================================  ========  ========  ========
global route (tracks)                run 20    run 25    run 26
===================================  ========  ========  ========
route stage, first                   1         5         4
route stage, after repair            1         none      4
route stage, last (routed repairs)   7         7         11
ECO's route                          12        16        0
trunk repair's routes, most          75        132       105
===================================  ========  ========  ========

The trunk repair's routes overflowed by 105, 17, 17, 13, 10, 1, 4, 4, 10,
6, 15, 15, 6, 1, 1, 1, 1 and 1 tracks, the figures of the rounds taken back
included. Every detailed route closes with no marker.


Clocks and transitions
----------------------

On sign-off's extraction at ss, late (``make route``, ``make eco-clocks``):

=====================================  ==============  ==============
clock report                           run 25          run 26
=====================================  ==============  ==============
route stage: clk latest / skew         3.873 / 0.600   3.859 / 0.597
after the ECO: clk latest              3.770 ns        3.760 ns
after the ECO: clk skew / mean         0.597 / 3.567   0.596 / 3.574
after the ECO: aclk latest; mean       3.790; +0.172   3.658; -0.031
against clk's (ns)
after the ECO: sclk latest             3.463 ns        3.377 ns
=====================================  ==============  ==============

Every input pin on the clock trees stays within 0.5 ns in both modes: 0.495
ns at worst at ss, 0.313 ns at tt and 0.230 ns at ff (``make
clock-net-slews``; run 25: 0.497, 0.321 and 0.242 ns). No data pin is over
its limit at any corner (``make data-slews``); the nearest are scan-enable
pins of sequencer gate copies at 0.738 ns against 0.75 ns at ss.

``make macro-corner`` reads -4.616 ns at the SRAM corner estimate (run 25:
-4.746 ns); the ECO gave 10 read pins a buffer of their own (run 25: 42).


Trials
------

Each on run 25's netlist and placement; trunk figures after the ECO.

=====================================================  ========  ===============  ==================
layout                                                 trunk     overflow, the    worst clock-net
                                                       report    trunk repair's   pin at ss
                                                       faults    first route
=====================================================  ========  ===============  ==================
run 25's ECO result, its trunk repair continued with   not       not counted      not read
every trunk net not taken up held as special           counted;
(4 rounds)                                             71 to
                                                       103
                                                       pieces
run 25's ECO result, rounds kept only when better,     not       5, then 1 to 3   not read
a seed each (11 rounds)                                counted;
                                                       71 to 56
                                                       pieces
run 25's ECO result, narrowed pieces widened where     93        no route         not read
other nets leave room (no notch rule yet)
taps 8.16 um off the row, run 25's ECO (7 threads)     54        376              0.519 ns at the
                                                                                  route stage, 14
                                                                                  pins over
run 25's route stage, the spine held and rounds        66        76               not read
kept only when better, all faulty nets in a round
(7 threads)
taps 5.44 um off the row, the same ECO, widening       55        481              0.498 ns
without the notch rule, clock ports as before (7
threads)
run 26, the spine's row and the rows beside it         48        135              0.521 ns, 7
blocked for every cell but the spine's inverters,                                 pins over
the taps' delay cells on the side away from the
spine, and 30 repair rounds (7 threads)
run 26's route stage, the ECO with 30 repair rounds    47        105              not read
(7 threads): rounds 19 to 23 taken back, the
repair stopped at 43 pieces
run 26 (``8f1351c``)                                   47        105              0.495 ns
=====================================================  ========  ===============  ==================

- Held as special nets, the untouched trunks could not make way, and the
  router left the non-default spacing beside them at 251 places in one
  round; the faulty trunks came back faulty more often.
- With the taps 8.16 um off the row the spine's first two segments' far
  pins came to 0.519 and 0.505 ns at the route stage; at 5.44 um the worst
  clock-net pin read 0.494 ns there.
- With every faulty trunk net taken up in one round, the repair's first
  route overflowed by 481 tracks on the layout with the taps off the row;
  at 40 nets a round, 105.
- Without the rule against a notch, the widening gave the rule to a met3
  piece of the spine's node net 2 that then stood 0.215 um from the pad of
  its own via2, and the ECO's rule check found one spacing marker.
- With the spine's band blocked (542 placement blockages, cut at the well
  taps, which the placement check does not allow under a blockage), the
  trunk report's faults within 15 um of the spine's row fell from 64 to 40
  at the route stage, but those elsewhere rose from 185 to 285, 42 of the
  narrowed pieces on leaf nets (13 in run 26). The ECO's repair went from
  210 to 46 faulty pieces in 30 rounds (run 26: 204 to 43 in 18), and the
  spine's node net 2 came to 0.521 ns at its far inverter at ss after the
  ECO, over the 0.5 ns allowed. Not kept.
- On the trial with the taps 8.16 um off the row, where ``make
  clock-net-slews`` lists 14 clock-net pins over 0.5 ns at ss after the ECO
  (0.519 ns at worst), the sign-off command's electrical check (signoff
  1.6d, ``signoff run --only electrical``) listed none of them: it listed
  the 152 SRAM pins and 6 scan-enable pins over 0.75 ns at ss. On the
  trial with the spine's band blocked, where ``make clock-net-slews`` lists
  7 pins over at ss (0.521 ns at worst), the same check listed the 152
  SRAM pins, 5 scan-enable pins and one ECO buffer's output over 0.75 ns
  (0.768 ns at worst), and none of the 7. ``make clock-net-slews`` still
  stands in for it.


Sign-off
--------

Own checks: the route stage's and the ECO's clock reports, ``make
data-slews``, ``make clock-net-slews``, scan shift through all 16 chains,
the four-state reset, reset isolation, the routed floorplan check and the
views with their checks pass; the trunk report (47 faults), ``make
trunk-spacing`` (130 wires) and ``make macro-corner`` (-4.616 ns) fail, all
listed misses. The sign-off command ended::

    SIGNOFF OPEN rxeq (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Excerpts (``build/signoff/rxeq/report.json``)::

    OPEN  electrical   17 of 19 items passed
      fail slew/func/ss_100C_1v60: 152 pins over; worst g_lane[2].u_lane.u_coef.u_macro/addr0[0] 0.06319 ns (at most 0.04) [open]
      (scan mode: the same)
    PASS  slack        setup 0.38735 ns (ss); hold 0.079234 ns (ff), smp_i[2] to u_smp.entry_q[218]
    PASS  clocks       121.54 ps (at most 150), 0 of 13484 pins over
    PASS  rtl          not a full proof: 1037 of 40930 compare points rest on 20000 random cycles
    PASS  ir           drop 1.1729 % (VDD), 1.0585 % (VSS)
    PASS  bench (17 of 17), mutants (26 of 30, 19 of 20), coverage (99.846 % lines, 99.54 % branches),
          gatesim, drc, lvs, power 143.07 mW

The electrical item at ss counts the 152 SRAM pins alone, which the pending
row names; no data pin is over. ``make clock-net-slews`` stands in for the
clock-net limit, which the electrical check does not hold, and
``signoff/pending`` keeps a ``tool:`` row for that. ``runs/signoff.csv``
holds this run's figures; sign-off's cell area is 945,019 um2.


Flow figures
------------

=========================================  ====================  ====================
figure                                     run 25                run 26
=========================================  ====================  ====================
placed cells after the ECO                 83,501                83,348
clk insertion / skew / mean at ss          3.770 / 0.597 /       3.760 / 0.596 /
                                           3.567 ns              3.574 ns
aclk insertion; mean against clk           3.790 ns; +0.172 ns   3.658 ns; -0.031 ns
sclk insertion                             3.463 ns              3.377 ns
clk insertion / skew at ff                 1.452 / 0.305 ns      1.446 / 0.303 ns
setup / hold, func, ss                     +0.363 / +0.420 ns    +0.387 / +0.358 ns
hold at ff (sign-off)                      +0.105 ns             +0.079 ns
clock-net pins over 0.5 ns: ss / tt / ff   0 / 0 / 0             0 / 0 / 0
worst clock-net pin at ss                  0.497 ns              0.495 ns
SRAM read data at the corner estimate      -4.746 ns             -4.616 ns
SRAM pins over 0.04 ns: ss / tt / ff       152 / 0 / 0           152 / 0 / 0
data pins over their limit, every corner   0                     0
trunk report, after the ECO                105 faults            47 faults
trunk wires nearer than 0.6 um to metal    126 (measured later)  130
global route overflow: route stage's       5, none, 7 tracks     4, 4, 11 tracks
first, after repair, last
ECO's global route                         16 tracks             0 tracks
trunk repair's global routes, most         132 tracks            105 tracks
router markers, antennas                   0 / 0                 0 / 0
=========================================  ====================  ====================


Not done
--------

- The trunk report's 47 faults stay above run 20's 12, though under run
  25's 105; 35 of the 41 pieces are met1 or met2 beside tree cells, mostly
  leaf inverters and delay cells, which the repair's rounds did not clear.
  The repair spent its 18 rounds; the last kept round still gained one
  piece, but a trial with 30 rounds took back the five after it (45, 50,
  44, 43 and 43 pieces) and stopped, by its patience of five, at the same
  43, its DEF byte for byte run 26's.
- 130 trunk wires on the rule lie nearer than 0.6 um to other metal, by
  the new measure.
- Overflow: the route stage's first and last routes (4 and 11 tracks) and
  the trunk repair's first route (105) stay over run 20's 1, 7 and 75; the
  ECO's route (0) is under its 12.
- The clock-net margin is 5 ps at ss (0.495 ns).
