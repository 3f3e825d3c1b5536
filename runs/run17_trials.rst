Run 17: clk's tree laid by script, and the global route overflow, tried and not kept
====================================================================================

Run 17 is a set of trials on run 16's flow (``0c12dbb``) against two open
items: clk's insertion (4.293 ns at sign-off against 4.0 ns) and the 4
tracks of global route overflow. Each trial changed a few scripts in a work
tree and ran the flow with ``THREADS=8`` from the first changed stage. The
early trials were judged by the route stage's clock report
(``build/flow/5_route_clocks.log``, on the flow's extraction with sign-off's
rules), the later ones also through the ECO by ``make eco-clocks`` and the
trunk report, on sign-off's parasitics. No trial ran the full sign-off
command. None was kept, so the layout of run 16 stands. The scripts of the
clock trials did not land: they are described here only.

Run 16 is the baseline. At its route stage clk has 4.568 ns of insertion
(registers 4.342 ns), 0.791 ns of skew and a mean of 4.121 ns, aclk is
0.400 ns before clk, and the global route overflows by 4 tracks. After the
ECO, on sign-off's parasitics, clk has 4.293 ns (registers 4.270 ns),
0.634 ns of skew and a mean of 4.000 ns.


Where the time goes
-------------------

On run 16's tree, read on sign-off's parasitics at ss, 742 of the 1,205
gates on clk have a register later than 4.0 ns. Moving single gates to
earlier nets, as the ECO does for the SRAM gates, cannot meet the limit:
the tree as a whole has to come about 0.3 ns earlier. The builder's tree
spends 1.23 ns on its first 1.7 mm (the root beside the pin drives the
whole way, and the next inverter, with a 0.6 ns edge, drives three
branches), and its leaf inverters carry up to 52 gates (0.44 to 0.91 ns,
with edges that slow the gates to 0.54 ns on average).


Trees from the gates' places (T1 to T7)
---------------------------------------

A spine of clkinv_16 runs from the inverter beside the pin to the tree's top
node. From there each node has one inverter per child, placed at the node
and driving only that child's wire, so that every path crosses the same
number of stages, and each leaf inverter drives at most 19 gates. The
builder was left aclk and sclk, or the part named below. Figures are the
route stage's.

=====  ====================================================  ==================  ========  ========
trial  tree                                                  clk insertion /     skew      aclk
                                                             mean (ns)           (ns)      from clk
=====  ====================================================  ==================  ========  ========
base   the builder's tree (run 16's route stage)             4.568 / 4.121       0.791     -0.400
T1     gates halved at the median twice per level, three     4.757 / 3.848       1.493     -0.093
       levels (64 leaf groups of 18 or 19), spine of three
       inverters 640 um apart to the gates' centre
T2     T1 with each SRAM gate on a leaf inverter of its      4.492 / 3.843       1.260     -0.318
       own, and a spine of one inverter (1.28 mm wires)
T3     T2 with a spine of three, the spine and every branch  5.422 / 4.340       1.821     -0.653
       over 400 um at twice the trunk width, and leaf
       groups over 250 um split
T4     an H-tree: the box of the gates halved five times     5.092 / 4.448       1.497     +0.020
       into 32 taps, branches 148 to 1,025 um
T5     T1 with the SRAM gates and the gates south of the     4.922 / 3.929       1.597     -0.250
       macro row on leaf inverters of their own, driven
       from the nearest node of the last level
T6     the spine of T1, and the builder's tree below it      4.899 / 4.420       0.705     -0.240
T7     leaf buffers on groups of 18 gates, and the           5.365 / 5.004       0.755     -0.502
       builder's tree above them
=====  ====================================================  ==================  ========  ========

- A clkinv_16 took 0.28 to 0.43 ns to drive 640 um of met3 trunk, 0.47 to
  0.58 ns for 1 mm with a sharp edge at its input, and 0.77 to 0.90 ns
  behind a 1.28 mm stage (T2). Twice the trunk width made every spine stage
  slower (0.35 to 0.52 ns in T3), because the capacitance grew more than
  the resistance fell.
- With leaf inverters of at most 19 gates the gate stage took 0.42 to
  0.44 ns on average, against 0.54 ns under the builder's leaves, and the
  mean insertion of T1, T2 and T5 was 0.19 to 0.28 ns under the builder's.
- The latest sinks were the sparse groups: the south band under the macro
  row, the SRAM gates on the macro row's north edge, and the west end of the
  north band. Groups halved by count stretched over up to 1,076 um there
  (T1), and on wires of their own they hung up to 1.7 mm from their node,
  with one node driving 16 branches in 0.98 ns (T5). Groups halved by area
  gave dense taps that drove up to 16 leaf inverters in 0.85 ns (T4).
  Nothing in these trees brought the late groups in. The builder, given the
  spine's end or the leaf buffers as its sinks (T6, T7), built as deep a
  tree as before and started later.


A spine with columns (T8 to T27)
--------------------------------

These follow the specification's clock plan: a trunk east along the strip
from the west pin, drops to the columns, and balance by derated delay
rather than by wire length. A spine of clkinv_16, one every 800 um, runs
east from the inverter beside the pin. Each column of the strip takes its
clock from its spine node through taps, ribs that run north and south, and
leaves of up to 19 gates. Where a column's path would otherwise invert, its
tap (T8 to T13) or its leaves (T14 on) are clock buffers. Delay cells
(clkbuf_2, clkdlybuf4s25_1) go ahead of the taps of columns that the
placement estimate, with sign-off's resistance per micron on the trunk
layers, finds early. From T14 on, the ECO sets those delay cells again from
the route stage's extraction.

=====  ====================================================  ==================  ========  ========
trial  tree                                                  clk insertion /     skew      aclk
                                                             mean (ns)           (ns)      from clk
=====  ====================================================  ==================  ========  ========
       *route stage*
T8     five columns of 800 um, each one tap, ribs of up to   4.469 / 4.167       0.850     +0.057
       five leaf inverters within 400 um, leaves within
       200 um
T9     T8 with a stage of branch inverters between tap and   4.621 / 4.236       0.888     +0.239
       ribs, ribs within 600 um, leaves within 250 um
T10    T8 with ribs of up to four leaf inverters within      4.630 / 4.130       0.915     +0.105
       600 um, leaves within 250 um
T11    T10 with each spine node at its column's centre and   4.648 / 4.297       0.755     +0.179
       the spine at the gates' median height (790 um)
T12    T11 with taps of clock buffers driving three leaves   8.592 / 8.165       1.308     -0.119
       each, and no ribs
       *after the ECO, sign-off's parasitics*
T13    T11 at the pin's height; columns within 0.25 ns of    4.276 / 4.013       0.637     +0.039
       the latest take no delay at the clock stage; run
       16's ECO
T14    T13 with clock buffers at the even columns' leaves,   4.408 / 3.961       0.989     +0.047
       a tap for every eight ribs; the ECO sets each
       column's delay cells again (clkbuf_2 chains)
T15    T14 with a tap for every four ribs, and a chain       4.750 / 4.041       1.438     +0.077
       model that counts the taps
T16    T14 with the ECO's chains ending in a clkbuf_8        4.047 / 3.765       0.796     +0.243
T17    T16 with a chain for each tap                         4.055 / 3.741       0.805     +0.267
T18    T17, and a clkbuf_2 or half drive ahead of early      4.336 / 3.877       0.979     -0.308
       ribs, and aclk's root delay cells taken out where
       aclk comes late
T19    T17 with aclk's root delay cells taken out where it   4.053 / 3.739       0.803     -0.169
       comes late
T20    T19, the leaves whose registers come within 0.1 ns    3.963 / 3.731       0.713     -0.161
       of the latest halved, and a tap at half drive where
       it needs less than half a chain's least
T21    T20 with a chain model that counts the tap's          4.190 / 3.851       0.748     -0.281
       sharper edge
T22    T20 balanced on each tap's latest register in place   4.264 / 3.770       1.015     -0.003
       of its latest gate
T23    T20 with leaves halved within 0.2 ns                  3.968 / 3.723       0.718     -0.154
T24    T23 with a clkbuf_2 ahead of leaves whose earliest    4.133 / 3.786       0.697     -0.217
       register comes 0.66 ns before the latest
T25    T24 at 0.74 ns                                        4.013 / 3.742       0.584     -0.172
T26    T25 with each SRAM gate on a leaf of its own          4.053 / 3.743       0.732     +0.096
T27    T25 with the trunk rule on the ECO's new clock nets   4.034 / 3.755       0.592     -0.188
=====  ====================================================  ==================  ========  ========

What they showed:

- The spine took 2.04 ns to bring the clock 4 mm east, to the far column
  (lane 3, x 3,600 to 4,400 um): 0.35 to 0.45 ns for each 800 um stage with
  one or two loads. From there a tap, a rib and a leaf took about 1.2 ns,
  the gate 0.41 ns and its leaf buffer 0.31 ns. A clkinv_16 tap driving
  eight ribs took 0.44 to 0.60 ns, a clkbuf_16 tap 0.65 to 0.84 ns, and a
  clkbuf_2 driving four taps 1.28 ns.
- The placement estimate, even with sign-off's resistance, misjudged the
  columns by 0.3 to 0.5 ns against the routed extraction, so the clock
  stage's balance gave delay to columns that were late once routed
  (T8 to T11, and T13, where the far column took 0.48 ns). The ECO's
  balance on the route stage's extraction carried over to sign-off's
  parasitics within about 0.15 ns, but each change of its model or of the
  clock stage moved the result by up to 0.3 ns (T15, T18, T21, T22, T26).
- Once the columns were even, the latest registers hung on leaves with long
  wires to their gates (0.67 ns for such a leaf, 0.5 ns for its gates).
  Halving those leaves took the latest register from 4.053 to 3.941 ns
  (T19 to T20). The earliest registers were few, on three leaves near the
  spine in the second column; a delay cell ahead of such leaves took the
  skew from 0.718 to 0.584 ns (T23 to T25).
- The latest pin of T25 is an SRAM clock pin of u_capture, 0.027 ns after
  the latest register (3.986 ns). The ECO's SRAM step moved the sequencer's
  gate to another leaf net for 0.265 ns of the 0.310 ns it was late; aiming
  it 0.2 ns under the registers in place of 0.15 ns chose the same net.

T27 against run 16, both after the ECO on sign-off's parasitics:

=========================================  ==================  ==================
figure                                     run 16              T27
=========================================  ==================  ==================
clk insertion (limit 4.0 ns)               4.293 ns            4.034 ns
clk skew (limit 0.7 ns)                    0.634 ns            0.592 ns
clk mean                                   4.000 ns            3.755 ns
aclk latest pin; mean against clk's        3.870 ns; -0.187    3.630 ns; -0.188
setup, func, ss (the flow's timer)         +0.671 ns           +0.040 ns
hold, func, ff (the flow's timer)          +0.097 ns           +0.087 ns
trunk report                               133 faults          207 faults
global route overflow                      4 tracks            14 tracks
=========================================  ==================  ==================

T27 comes within 0.034 ns of the insertion limit and meets the skew and
aclk limits with more room, but it is not kept. The setup slack fell from
+0.671 to +0.040 ns: dec_ready's input delay counts from a register near
clk's mean arrival (u_tx's lag_pipe_q at 3.743 ns), and the u_dec
registers that it reaches hang on an early leaf of the third column
(3.17 ns). The new placement overflowed the global route by 14 tracks, and
the trunk report found 207 faults on 1,567 trunk nets, against 133 on
1,380. In T25 the ECO's new clock nets had no trunk rule, and the trunk
report found 565 faults; its sign-off run was stopped after the own
checks. The next steps for this tree are registers that ports reach
kept at or after the mean, an earlier clock for the sequencer's SRAM gate,
and the ECO's balance run a second time on its own extraction.


Halved leaves on run 16's tree (T28)
------------------------------------

The halving that helped T20 was also tried on run 16's own tree, in its
ECO: the 26 of its 35 leaf inverters whose latest register came within
0.25 ns of clk's latest were halved, each second half of gates on a copy
beside them. On sign-off's parasitics clk came to 4.724 ns with 1.073 ns
of skew (mean 4.075 ns), against 4.293 and 0.634 ns: the copies doubled
the loads of the inverters above them, which drive long wires already.
Not kept.


Global route overflow
---------------------

The global router names its tightest area on run 16 as (3519.0, 207.0) to
(3546.6, 234.6) um, at 113% of what detailed routing can fill: the gcell at
u_coef[2]'s west edge (3532.3 um), beside the macro's west address pins,
in the 40 um channel between u_capture and u_coef[2]. Three repair cells
and one logic gate stand in it. The first four trials below aimed at that
area.
Its congestion report, read afterwards, puts run 16's 4 tracks of overflow
elsewhere: one track each on four gcell edges at u_txhist's north-east
corner, (2194, 497) to (2215, 635) um, where the pending row already placed
them. So O1 to O4 tested the wrong spot, and their figures say only how the
overflow moves when the floorplan does.

=====  ===============================================================  ========  =================================
trial  change                                                           overflow  tightest area
=====  ===============================================================  ========  =================================
base   run 16                                                           4         (3519, 207) at u_coef[2], 113%
O1     a hard placement blockage 10 um wide in front of each macro's    not run   placement check failed
       west pins
O2     rows end 12 um from every macro (tap halo 12 um in place of 2)   38        (3519, 166) at u_coef[2], 116%
O3     u_coef[2]'s west edge on a gcell edge (3519.0 um), the channel   12        (3505, 110) at u_coef[2], 115%
       east of u_txhist 66.7 um in place of 80 um
O4     the channel from u_capture to u_coef[2] 53.3 um in place of 40,  12        (2650, 745) in the north band's
       the channel east of u_txhist 66.7 um                                       centre, 114%
O5     at the route stage, the cells in and around each overflowing     20, 5, 4  not read
       gcell keep a free site on each side, and the global route runs
       again, up to three times
=====  ===============================================================  ========  =================================

O1 could not be placed: the tap cells of the channel's rows stand under
such a blockage whatever its order against tap insertion, and the
placement check fails on them (251). O2 kept every cell out of 12 um on
both sides of each macro, and the tightest area stayed at u_coef[2] with
more overflow. O3 moved the macro's edge off the middle of a gcell, and the
tightest area moved to the gcell west of its port-0 corner. With the
channel 53.3 um wide (O4) the tightest area left u_coef[2], and the new
placement overflowed by 12 tracks. O3 and O4 also narrowed the channel east
of u_txhist, beside the real overflow. O5 went at the real overflow once
the report had been read, on run 16's placement and tree: the first round
padded 49 cells and moved the overflow to 20 tracks elsewhere, and three
rounds ended at 4 tracks again. Each floorplan trial gave a new placement
and tree as well (clk 5.057 ns in O2, 4.487 ns with 0.717 ns of skew in O3,
4.663 ns in O4, on the route stage's extraction).
