Run 19: the clock trunks run straight, and the clock report passes
==================================================================

Run 19 takes the RTL of ``bc9b8c1`` through the flow of ``8503867``. Against
run 16, rebuilt as run 18, the route stage lays the met3 tracks so that one
lies midway between two rails (``e0d4b6b``, ``flow/rxeq/route.tcl``,
section MET3 TRACKS), and the ECO puts a stronger buffer where it splits a
net round a macro (``8503867``). Floorplan, placement and clock tree are
run 16's, byte for byte. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
then ran every own check and the full sign-off.

.. image:: run19_routed.png
   :width: 100%


Cause
-----

On run 18's layout clk's root net (``clknet_0_clk``) ran 1,711 um on met3,
but not as one wire. Every 13.6 um it stepped between two tracks 1.36 um
apart, each step a single-cut via3 up to a 1.36 um piece of met4 and another
via3 down: 206 via3 on one net, and 1,371 ohm on sign-off's extraction. All
trunk nets of the routed ECO together held 4,333 via3. The steps fall on
the met4 supply straps, which alternate between VDD and VSS every 13.6 um
and reach the met1 rails of their own supply through via stacks with met3
pads 0.33 um high.

The platform's met3 tracks lie 1.02 um and 1.70 um from the rails. A trunk
wire, 0.6 um wide at 0.6 um spacing, passes a via stack only with its centre
at least 0.6 + 0.3 + 0.165 = 1.065 um from the rail. A track 1.02 um above
one rail is 1.70 um below the next, so it misses by 0.045 um at the straps
of one supply, and the track beside it does so at the straps of the other.
No track passes both, and the router changed track at every strap. This is
also why a wider trunk did not lower the resistance in run 18: the vias,
not the wire, held it.

The route stage now moves the met3 tracks by half a pitch (offset 0.68 um
from the die's origin, rows from 10.88 um), so that every row has a track
1.36 um from both of its rails. It changes them just before the first global
route, so that placement and tree stay run 16's. The change also frees met3
at the straps: a via stack there now blocks one track in eight instead of
one in four, and the router's derated met3 resources rose from 672,866 to
743,850 (``tools/logs/route_run19.txt``).


Flow figures
------------

All on OpenROAD's extraction of the routed ECO at each corner with the kit's
rules, read in its timer (``build/flow/7_eco_*.timer``), and from
``scripts/clock_report.tcl`` and ``scripts/trunk_report.py``.

=========================================  ==============================  ==============================
figure                                     run 16 (run 18)                 run 19
=========================================  ==============================  ==============================
clk's root net                             206 via3, 1,371 ohm, 0.305 pF   4 via3, 450 ohm, 0.265 pF
via3 on all trunk nets                     4,333                           2,927
clk insertion / skew / mean at ss          4.293 / 0.634 / 4.000 ns        3.846 / 0.477 / 3.611 ns
clk's earliest sink at ss                  3.659 ns                        3.368 ns
aclk insertion; mean against clk's         3.870 ns; -0.187 ns             3.567 ns; -0.098 ns
clk insertion / skew at ff                 1.809 / 0.392 ns                1.459 / 0.211 ns
setup / hold, func, ss                     +0.671 / +0.417 ns              +0.545 / +0.377 ns
setup / hold, func, ff                     +4.084 / +0.097 ns              +4.116 / +0.083 ns
setup / hold, func, tt                     +3.392 / +0.186 ns              +3.433 / +0.134 ns
setup, scan, ss; hold, scan, ff            +20.419 / +0.097 ns             +20.471 / +0.083 ns
register clock pins at tt                  worst 122 ps, none over         worst 123 ps, none over
global route overflow: first route,        4, 5, 17, 15 tracks             0, 1, 7, 4 tracks
after the repair, antenna repair
(router's warning), repairs on routed
wires
ECO's global route                         15 tracks (see below)           0 tracks
trunk report                               133 faults                      400 faults
hold buffers                               1,919                           1,390
placed cells                               82,496                          81,969
router markers, antennas                   0 / 0                           0 / 0
=========================================  ==============================  ==============================

The route stage's own clock report, before the ECO and on the route stage's
own extraction, reads 4.217 ns and a skew of 0.747 ns; the
latest pins are the SRAM gates' macro pins, which the ECO gives an earlier
clock (five gates, 0.05 to 0.31 ns earlier). After the ECO clk's latest sink
is a lane 2 register at 3.846 ns, and ``make eco-clocks`` passes. With less
skew the repairs added fewer hold buffers (1,390 against 1,919). Setup slack
at ss fell from +0.671 to +0.545 ns (worst paths below).

The ECO's route counted 4 tracks at first. Its log said that this route
stored no congestion markers and that its report held those of an earlier
route, the route stage's last. Since ``701b66c`` the route stage and the
ECO clear the markers of earlier routes before each route that they count.
From the floorplan again every stage's DEF came out the same byte for byte,
and the ECO's route counts 0. The 15 tracks counted for the ECO in run 18
(run 16's layout) equal that run's last route of the route stage and were
most likely read the same way; run 18's log excerpt (``tools/logs/route.txt``)
shows no overflow line for the ECO's route itself.

.. image:: run19_congestion.png
   :width: 100%

The 4 edges of the route stage's last global route
(``build/flow/reports/5_route_congestion_routed.rpt``): two at u_txhist's
north-east corner and two at the north mouth of the channel between
u_capture and u_coef[2], each a track over the adjusted capacity with free
tracks left.


ECO split round a macro
-----------------------

The first full sign-off of this layout, with the ECO of ``e0d4b6b``, failed
its electrical check on three pins at ss in both modes::

    fail slew/func/ss_100C_1v60: 3 pins over; worst u_tx.u_txhist.write_select_n_q$_DFF_PP1_/SET_B 0.8843 ns (at most 0.75), load_slew121343/A 0.8833 ns (at most 0.75)

The flow's own timer on the ECO's extraction listed the same three pins
(``build/flow/7_eco_ss_func.timer``). They lie on one net of a reset tree,
the far half of a net that the ECO had split: the midpoint fell on u_txhist,
so the buffer went to the macro's north edge at (2094, 509) um, and its
half ran west along the macro and down the channel to a reset pin at
(1510, 82) um and a repair buffer at (1501, 300) um. A buf_6 drove its
0.28 pF at 0.87 ns. Since ``8503867`` a split whose midpoint the ECO moves
off a macro gets a buf_16; four of the ECO's 34 splits are such. Only the
ECO was run again; the flow's timer then found no pin over its limit at
any corner in either mode, and sign-off's electrical check passes. That first sign-off was stopped in its DRC step,
after the electrical check had failed and every other group that had ended
had passed (lock, design, size, bench, coverage, structure, equiv,
crossings, antenna, grid, parasitics, slack, corners, placement,
exceptions, clocks, constrained, sdc, routing, power, macros, lvs, ir,
gatesim, mutants).


Trunk report
------------

The trunk report rose from 133 to 400 faults on the same placement and
tree: 110 pieces of met2 and 2 of met1 from a tree cell's pin up to met3 in
the next row (53 in run 16), and 144 lengths narrowed to the default width on
met3 and met4 near tree cells (40), each a fault of width and one of
spacing. 51 of the narrowed lengths lie on three leaf nets whose gates stand
close together in the centre (``clknet_leaf_15_clk``, ``_20_``, ``_16_``).
The long trunks themselves keep the rule. In one met2 piece that was read,
the trunk came along the midway track to 4 um short of a gate's pin, stepped
up to met4, ran a track 0.68 um above the next rail and came down 1.87 um of
met2 to the pin, although the midway track passes over the pin and no
other net's met3 lies over it. Why the router left that track is not known.


Trials
------

Each was judged on the ECO's clock report and the trunk report, or at the
route stage where marked.

=====  ===========================================================  ===========================================
trial  change                                                       result
=====  ===========================================================  ===========================================
T1     the same tracks set in the floorplan, from there on          placement and tree changed with them: clk
                                                                    4.267 ns, skew 0.394 ns, mean 4.103 ns,
                                                                    aclk 4.130 ns (over 4.0 ns), trunk 225
                                                                    faults, overflow 1 / 1 / 4 tracks.
                                                                    Not kept.
T2     the tracks set at the route stage                            this run. Kept.
T3     T2, with met3 capacity halved for the global route over      at the route stage 191 faults against 246:
       every trunk pin's cell, so that other nets keep their met3   narrowed met3 lengths 40 to 9, met2 pieces
       away from the tree cells                                     110 to 116; 75 tracks of overflow in the
                                                                    first route. Not kept.
=====  ===========================================================  ===========================================

In T1 the tree builder, given the same netlist but a placement that had
moved with the tracks, built a slower tree (mean 3.83 ns at the clock stage
against 3.46 ns for run 16's), and routing then added 0.27 ns to the mean,
where it had added 0.54 ns with the stepped trunks.


Sign-off
--------

The layout was built in a second work tree at the flow of ``8503867``,
whose content stamps equal those of this commit, and copied into
``build/``; ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then rebuilt
nothing before the ECO's timers and ran every own check and the sign-off
command in about 105 minutes. A build at ``e0d4b6b`` and one from the
floorplan at ``701b66c`` had given the same DEFs of the clock, route,
final and ECO stages byte for byte, before the ECO's change.

Own checks: the ECO's clock report (``make eco-clocks``) passes, scan shift
through all 16 chains of the routed netlist, the four-state reset, reset
isolation on 8 seeds, the routed floorplan check, the views and their
checks at ss, ff and tt pass. The route stage's clock report before the ECO
(4.217 ns, skew 0.747 ns) and the trunk report (400 faults) fail, and
``make signoff`` ends ``make signoff: failed: route trunk-report``. The
sign-off command ends::

    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpts (``build/signoff/rxeq/report.json``)::

    PASS  electrical   19 of 19 items passed
      slew/func/ss_100C_1v60: 0 pins over; worst g_lane[1].u_lane.u_coef.u_macro/addr0[8] 0.5262 ns (at most 0.75)
    PASS  clocks       22 of 22 items passed
      slew/func/tt_025C_1v80: 123.16 ps (at most 150), u_seq.channel_mse_q[3][29]$_DFFE_PP0P_/CLK; 0 of 13485 pins over
    PASS  slack        42 of 42 items passed
      setup/func/ss_100C_1v60: 0.54455 ns, u_dfe.step_q[2]$_DFFE_PP0P_/Q to u_dfe.product_q[0][27]$_DFFE_PP_/D
      hold/func/ff_n40C_1v95: 0.083348 ns, tx_tag[2] to u_tx.port_channel_q[2]$_DFF_PP0_/D
    PASS  rtl          7 of 7 items passed
      macros: 411 of 411 macro inputs proved equal to the RTL
      note: not a full proof: 1062 of 40953 compare points rest on 20000 random cycles
    PASS  ir           drop/VDD 1.1749 % (at most 3); drop/VSS 1.0501 %
    PASS  drc          3 of 3 items passed (236 KLayout rules)
    PASS  lvs          11 of 11 items passed
    PASS  mutants      86.667 %, 26 of 30; control 95 %, 19 of 20
    PASS  power        141.4 mW on the run test=workload, tt_025C_1v80

``runs/signoff.csv`` holds the recorded figures of this run: setup slack
0.545 ns, hold slack 0.083 ns, cell area 936,253 um2 (937,452 in run 18),
wire length 5.02 m (5.05 m) and power 141.4 mW.


Worst paths
-----------

Sign-off's worst paths of run 19:

======================  =======  ==================================  ==================================
check                   slack    from                                to
======================  =======  ==================================  ==================================
setup, func, ss         +0.545   u_dfe.step_q[2]                     u_dfe.product_q[0][27]
hold, func, ff          +0.083   tx_tag[2]                           u_tx.port_channel_q[2]
hold, func, ss          +0.377   tx_tag[2]                           u_tx.port_channel_q[2]
hold, func, tt          +0.134   tx_tag[2]                           u_tx.port_channel_q[2]
setup, scan, ss         +20.471  s_axi_araddr[4]                     u_regs.rdata_q[12]
recovery, func, ss      +2.955   u_core_reset.sync_q                 sums_second_q
======================  =======  ==================================  ==================================


What to try next
----------------

- Trunk rule, 400 faults: the long trunks now keep the rule, and the faults
  sit at the tree cells' pins. Why the router leaves the midway track over
  a pin for a met2 climb to the next row is the first thing to find, then
  room for the dense gate clusters of the three worst leaf nets.
- Overflow, 4 tracks in the route stage's last global route: the repairs on
  routed wires add buffers at u_txhist's north-east corner and at the mouth
  of the channel between u_capture and u_coef[2].
- Clock: 3.846 ns meets the 4.0 ns limit, not yet the aim of about 3.7 ns.
  The tree builder's levels are unchanged; run 17's scripted top of the
  tree was judged on stepped trunks and may now do better.
- L4: the finer step on the echo tail taps (specification, *Residual echo
  floor*) would need a run of 2,400,000 samples before an RTL change.
