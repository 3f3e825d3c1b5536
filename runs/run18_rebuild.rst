Run 18: run 16 rebuilt on a new machine, and every global route's overflow counted
==================================================================================

Run 18 took ``659cc61`` (run 16's flow and RTL, with documents changed
since) through ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a new
machine, from an empty ``build/``. Its figures are run 16's; the sign-off
command ended ``SIGNOFF PASS``. Reading the route stage's log then showed
that the flow's overflow figure counted only the first of the stage's
global routes, while the detailed route and the ECO followed later ones
with more overflow. The route stage and the ECO now count every global
route that they run and that writes a report, and the figure of run 16 and
18 is corrected from 4 to 15 tracks in the last global routes (17 after the
antenna repair, by the router's own warning). Trials against that overflow,
and a look at wide clock trunks on sign-off's extraction, follow; none
changed the layout.


Rebuild
-------

The machine is of the same kind, with the tool versions of
``tools/README.rst``. The whole ``make signoff`` took about 130 minutes:
synthesis to the ECO about 12, the own checks and views about 25, and the
sign-off command about 95, of which KLayout's DRC took about 60.

=========================================  ==============================  ==============================
figure                                     run 16                          run 18
=========================================  ==============================  ==============================
setup / hold, func, ss                     +0.671 / +0.417 ns              +0.671 / +0.417 ns
setup / hold, func, ff                     +4.084 / +0.097 ns              +4.084 / +0.097 ns
setup / hold, func, tt                     +3.392 / +0.186 ns              +3.392 / +0.186 ns
setup, scan, ss; hold, scan, ff            +20.419 / +0.097 ns             +20.419 / +0.097 ns
register clock pins at tt                  worst 122 ps, none over         worst 122 ps, none over
clk insertion / skew / mean at ss          4.293 / 0.634 / 4.000 ns        4.293 / 0.634 / 4.000 ns
aclk insertion; mean against clk's         3.870 ns; -0.187 ns             3.870 ns; -0.187 ns
trunk report                               133 faults on 1,380 nets        133 faults on 1,380 nets
router markers, antennas                   0 / 0                           0 / 0
=========================================  ==============================  ==============================

Flow figures are from OpenROAD's timer on sign-off's extraction of the
routed ECO (``build/flow/7_eco_*.timer``) and ``scripts/clock_report.tcl``.
The sign-off command ended::

    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its ``rtl`` check now reads ``1060 of 40953 compare points rest on 20000
random cycles``, against 1,035 of 40,933 in run 16's record. The earlier
DEFs were not kept, so this run cannot say whether the layouts are equal
byte for byte; the changed total of compare points says that something
that the check reads differs, and this record does not know what. A second
full ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the same build at
``8436a23`` (route stage onward run again with the overflow count, same
DEFs of the route and ECO stages byte for byte) also ended ``SIGNOFF PASS
rxeq: 29 passed`` with ``runs/signoff.csv`` unchanged, and read 1,053 of
40,953 points on random cycles: the share left to random cycles varies
from one sign-off run to the next, the total does not. A second
build in another work tree, with the overflow count below added, gave DEFs
of the clock, route, final and ECO stages equal byte for byte to this
run's, and ``runs/signoff.csv`` came out unchanged.


Overflow of every global route
------------------------------

The route stage runs the global router four times before its detailed
route is final: the first route, an incremental route after the repair on
global routes (the worst hold slack was -0.166 ns there), incremental routes inside
the antenna repair, and incremental routes in each round of the repairs on
routed wires, whose changes the detailed router then routes. The ECO runs
one more. The stage counted the first route alone and named it the global
route overflow. Its log shows the others (excerpt in ``tools/logs/route.txt``):

=======================================  ========  =======================================
global route                             tracks    where
=======================================  ========  =======================================
first route                              4         u_txhist's north-east corner
after the repair on global routes        5         u_txhist's two north corners, and
                                                   the column at 2,194 um above it
antenna repair                           17        not counted by the flow: it writes no
                                                   report; the router's warning at the
                                                   next incremental route gives 17
repairs on routed wires (last round)     15        the macro row's north edge from
                                                   u_txhist to u_capture (picture below)
ECO                                      15        the same 15 edges
=======================================  ========  =======================================

``flow/rxeq/route.tcl`` and ``flow/rxeq/eco.tcl`` now count each of these
that writes a report, by ``route_overflow`` and ``step_overflow``
(``flow/lib/report.tcl``) (``23b182d``), keep each report under its own
name in ``build/flow/reports/``, and print and write every figure. A global
route writes no congestion report where nothing overflows, which a probe
with unbounded capacity showed; a missing report of a global route therefore
counts as none, each report is removed before its route, and an entry
without a track count stops the stage. The antenna repair routes without
writing a report even where its routes overflow, so its figure is printed
as not counted (``8436a23``; the first version of the count printed 0 for
it, which was wrong). ``make ci-flow-cases``, now
part of ``make ci``, runs the count on two cases and must see it refuse a
report whose second entry has no count (``tests/cases/congestion``). The
layout does not change: the clock, route and final DEFs of the second
build came out equal byte for byte.

.. image:: run18_congestion.png
   :width: 100%

The ECO's 15 edges (``runs/run18_congestion.png``, drawn by ``make
congestion-picture``'s script from ``build/flow/reports/7_eco_congestion.rpt``):
each is over by one track: seven over u_context within 45 um of its top,
two at u_txhist's north-east corner and one at its north-west corner, one
at u_capture's north-east corner, two in the gcell column at 2,194 um, 75
to 125 um above u_txhist, and two at u_context's south-west corner, in the
channel's south mouth. For the first route's 4 edges, and for the 5 and 15
of the later ones, the router's own summary says that each exceeds only the
capacity left after the layer adjustments of ``flow/rxeq/route.tcl`` (met1
20%, met2 10%, met3 5%) and still has free tracks; on the first route it
ended its extra rounds at 26 of 100 on that ground. The ECO's route prints
no such summary. The detailed route and the ECO's close with no marker.

Where it lies. Counted roughly from the first route's guides (one run for
each gcell that a horizontal guide on met1 or met3 crosses), the north band
from x 2,140 to 2,300 um carries 15 to 25 horizontal runs per gcell on
every row from the macro tops up to 650 um, evenly, with no peak at the
overflowing edges; those edges have only 14 to 17 tracks of adjusted
capacity. They lie on the macros' top rows, beside the read-port pins, and
in the columns of the met4 supply straps, whose via stacks down to the
rails take met2 and met3 tracks at every rail.


Trials against the overflow
---------------------------

Each was judged at global route with the route stage's own settings, by a
script outside the repository that repeats the stage's global route on a
saved clock-stage database (8 s a run; on run 16's placement it gave the
stage's 4 tracks at the same edges). Figures are the first route's.

=====  ===============================================================  ========  ======================================
trial  change                                                           tracks    result
=====  ===============================================================  ========  ======================================
base   run 16's placement                                               4         three edges at 2,194 um, one at
                                                                                  u_txhist's north-east corner
G1     the via stacks from rails to straps removed in the two strap     1         the edge moved to a strap column
       columns at u_txhist's north-east corner (260 shapes)                       over u_context (2,643 um)
G2     every second via stack of every strap removed, alternating       3         u_txhist's north-east corner, the
       between straps, across the die                                             column at 2,194 um above it, the
                                                                                  channel east of u_capture
G3     the flow from the floorplan with the via stacks on the routing   2         first route; after the ECO clk
       tracks and at minimum width on met2 and met3 (met2 routing                 4.538 ns, skew 0.439 ns, mean
       resources +13.8%, met3 +10.7%)                                             4.264 ns, aclk 4.192 ns (over 4.0),
                                                                                  trunk report 302 faults
G4     G3's placement with G2's thinning as well                        4         in the channel's north mouth between
                                                                                  u_capture and u_coef[2]
=====  ===============================================================  ========  ======================================

The thinned or narrowed via stacks raised the capacity where they stood,
but each route ended with one to four edges a track over somewhere else
along the macro row's north edge: the router stops once every edge left
has free tracks. G3 changed the placement and the clock tree with it, and
every clock and trunk figure came out worse than run 16's. None was kept.
For the sensitivity alone, on run 16's placement: a met1 adjustment of
0.15 gave 4 tracks, 0.25 gave 28, and routing without timing 3. Lower
adjustments would only count against more of the raw tracks; they were
not taken.


Wide clock trunks on sign-off's extraction
------------------------------------------

The root net of clk (``clknet_0_clk``) runs 1,711 um on met3 and 186 um on
met4 at the trunk rule's 0.6 um. On sign-off's extraction (the kit's
maximum rules) it has 1,371 ohm and 0.305 pF. Given a rule of 1.2 um on
met3 and met4 for its three top nets and extracted again, the same wires
had 1,406 ohm and 0.305 pF, and the next two nets the same: these rules
carry one width for met3 and met4, and the resistance of a wire does not
fall with its width. Fitted over eight long clk nets, both layers come to
about 0.63 ohm/um. A wider trunk cannot bring clk earlier on sign-off's
parasitics, which also explains why run 17's spine at twice the trunk
width was slower (T3 in ``runs/run17_trials.rst``).

The latest pin's path of run 18 at ss under the derate, on sign-off's
extraction: the port 0.156 ns; the root inverter and its 1.7 mm wire
0.42 ns; the first level with three branches up to 806 um 0.71 ns; the
second with 1,404 um east 0.62 ns (edge 0.70 ns at its end); a stage of
81 um 0.25 ns; a wire of 726 um to the leaf inverter 0.71 ns; the leaf
inverter with 23 gates 0.46 ns; the gate 0.57 ns; its clkbuf_16 0.39 ns;
4.293 ns at ``g_lane[3].u_lane.u_coef.u_macro/clk0``. The latest register
(4.270 ns, lane 2) shares the path to the leaf level.


Worst paths
-----------

As run 16's (``runs/run16_signoff.rst``): setup +0.671 ns from
``u_dfe.preparing_q`` to ``u_dfe.product_q[0][27]``; hold +0.097 ns at ff
from ``smp_tag[2]`` to ``u_smp.entry_q[134]``.


What to try next
----------------

- Overflow: the edges sit where the macros' read-port pins meet the
  through traffic of the north band over the centre. Lowering that traffic
  (the lane-sum and bank buses that cross the centre) or moving the read
  pins' registers off the first rows above the macros are the steps left;
  settings of the router only moved the edges.
- The repairs on routed wires and the ECO add the larger part of the
  overflow (15 against 4): their buffers land in the full band. Keeping
  them out of the first rows above the macro row is a step to judge with
  the counts that the stage now prints.
