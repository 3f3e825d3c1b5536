Run 20: gates that face their leaf buffers, and a trunk repair in the ECO
=========================================================================

Run 20 takes the RTL of ``bc9b8c1`` through the flow of ``2bb910f``. Against
run 19 it changes three things, all for the trunk rule: the clock stage
mirrors gates and leaf buffers in place (``ae730e7``,
``flow/rxeq/clock.tcl``, section GATES AND LEAF BUFFERS FACING EACH OTHER),
the ECO holds the trunk cells while it legalizes and ends with a trunk
repair (``2bb910f``, ``flow/rxeq/eco.tcl``, section TRUNK REPAIR), and the
repair lists its nets with the trunk report's own judgement
(``2418200``, ``scripts/trunk_repair_list.py``). Synthesis, floorplan,
placement and the tree builder's tree are run 19's: the clock stage gives
the same 1,377 trunk nets and 80,687 placed cells.
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt the layout from
the clock stage in ``build/`` and ran every own check and the full
sign-off.

.. image:: run20_routed.png
   :width: 100%


Causes
------

Run 19's ECO left 400 trunk report faults; its route stage 246. Read on
that layout:

- **A gate's output over its own input.** In sdlclkp_4 the clock input
  (CLK) lies 2.3 um west of the output (GCLK). Both pins are on trunks of
  the wide rule, and a wide wire (0.6 um at 0.6 um spacing) takes a 2.72 um
  row's middle met3 track alone. Where the leaf buffer stood on the input's
  side, the output ran along that track over the input, and the router
  reached the input by 1.7 to 2.0 um of met2 up to a met3 track in the next
  row, 0.68 um beyond the cell. On run 19's route stage 149 of the 819
  gates whose output passed over their input had a fault there, against
  56 of the 476 others; 107 of the 110 met2 pieces sat at gate inputs.
- **Whole leaf nets routed again by the ECO.** The ECO's legalization moved
  gates to make room for its hold buffers, and a moved gate lost the wires
  of its leaf net of up to 64 gates. The router narrowed those nets where
  the new cells had filled the room: 154 faults more after the ECO than
  before it, 25 of them on ``clknet_leaf_15_clk`` alone, some in lengths
  of 13.6 um on met4.
- **Room taken beside the tree cells.** Most other narrowed lengths on the
  route stage lay within 1.4 um of a tree cell's outline, where other
  nets' wires stood closer than the wide spacing.


Fixes
-----

- After the tree is built, the clock stage mirrors each gate and its leaf
  buffer in place, choosing of the four ways the one whose output wire does
  not pass the gate's input, then the shortest (551 gates and 529 leaf
  buffers mirrored). A mirrored cell keeps its site, so the tree stays as
  built. On the route stage the met2 pieces at gate inputs fell from 107 to
  6, and 12 outputs still pass their input.
- The ECO sets every cell on a trunk, unless resized, to a locked status
  while it legalizes (2,673 cells), so their nets keep their routing.
- The ECO's trunk repair: each round writes the DEF, lists the pieces that
  the trunk report faults with ``scripts/trunk_repair_list.py``, rips those
  trunk nets and every signal net with met2 to met4 wire within 2 um of a
  faulty piece, and routes them again with the trunks first. It stops when
  no piece is faulty, when three rounds in a row bring no gain, or after
  ten rounds. Here: 149, 86, 59, 46, 46, 10, 10, 10 and 10 faulty pieces,
  no routing marker after any round (``tools/logs/eco_run20.txt``).
  ``make trunk-cases``, part of CI, shows the report failing a narrowed
  length and a met2 piece on a small DEF and the list naming their nets.


Flow figures
------------

All on OpenROAD's extraction of the routed ECO at each corner with the kit's
rules, read in its timer (``build/flow/7_eco_*.timer``), and from
``scripts/clock_report.tcl`` and ``scripts/trunk_report.py``.

=========================================  ==============================  ==============================
figure                                     run 19                          run 20
=========================================  ==============================  ==============================
trunk report, route stage                  246 faults                      215 faults
trunk report, after the ECO                400 faults                      12 faults (10 pieces)
clk insertion / skew / mean at ss          3.846 / 0.477 / 3.611 ns        3.822 / 0.459 / 3.609 ns
aclk insertion; mean against clk's         3.567 ns; -0.098 ns             3.566 ns; -0.106 ns
clk insertion / skew at ff                 1.459 / 0.211 ns                1.439 / 0.191 ns
route stage's clock report (before ECO)    4.217 / 0.747 ns (fail)         4.172 / 0.719 ns (fail)
setup / hold, func, ss                     +0.545 / +0.377 ns              +0.536 / +0.362 ns
setup / hold, func, ff                     +4.116 / +0.083 ns              +4.252 / +0.078 ns
setup / hold, func, tt                     +3.433 / +0.134 ns              +3.628 / +0.124 ns
setup, scan, ss; hold, scan, ff            +20.471 / +0.083 ns             +20.496 / +0.078 ns
register clock pins at tt                  worst 123 ps, none over         worst 123 ps, none over
global route overflow: route stage's       0, 1, 4 tracks                  1, 1, 7 tracks
first, after repair, last
ECO's global route                         0 tracks                        12 tracks
trunk repair's global routes               none                            75, 46, 10, 0, 1, 0, 0, 0
hold buffers                               1,390                           1,365
placed cells                               81,969                          81,929
router markers, antennas                   0 / 0                           0 / 0
=========================================  ==============================  ==============================

The overflow of the ECO's route lies on 11 gcell edges, each a track or two
over and each with a trunk net among its wires, along the macro row's north
edge and in the centre. The trunk repair's first routes overflow most,
where they route some 900 nets again at once; the detailed route closes
each round with no marker. Why the ECO's own route rose from 0 to 12
tracks was not read further.

.. image:: run20_congestion.png
   :width: 100%

The route stage's last global route (7 tracks on 6 edges), drawn by ``make
congestion-picture``: at u_txhist's north-east corner, over u_context and
at the north mouth of the channel between u_capture and u_coef[2].


Trunk report
------------

12 faults on 10 pieces remain (``build/flow/reports/trunk_report.txt``)::

    trunk_report: 1381 trunk nets from aclk, clk, sclk, 8917 wire segments, 4391 segments of pin access inside cell outlines (847.0 um)
    FAIL sclk_delay109336 at (2371.99, 1226.38): 1.02 um on met2
    FAIL clknet_2_0__f_sclk at (1580.79, 1163.48): 1.02 um on met2
    FAIL clk at (0.46, 628.32): width 0.300 um on met3, under 0.600
    FAIL clk at (0.46, 628.32): spacing 0.300 um on met3, under 0.600
    FAIL clknet_leaf_28_clk at (3508.65, 1068.62): 1.02 um on met2
    FAIL g_lane[3].u_lane_clk_gate.u_cell_copy22_gated at (2808.53, 760.92): 1.02 um on met2
    FAIL u_dec_clk_gate.u_cell_copy16_gated at (2385.55, 50.15): 0.94 um on met1
    FAIL clknet_4_2__f_clk at (1525.59, 799.00): 1.70 um on met2
    FAIL clknet_leaf_5_clk at (1757.89, 682.04): 2.04 um on met2
    FAIL u_seq_clk_gate.u_cell_copy3_gated at (1300.65, 657.56): 1.19 um on met2
    FAIL aclk at (0.46, 622.86): width 0.300 um on met4, under 0.600
    FAIL aclk at (0.46, 622.86): spacing 0.300 um on met4, under 0.600
    FAIL trunk_report: 12 faults

Read on the layout:

- Eight pieces of met1 or met2, 0.94 to 2.04 um, lead from a tree cell's
  pin to a met3 track in the next row, because another trunk's wide wire
  holds the cell's middle track: at ``clkbuf_leaf_28_clk`` and
  ``clkbuf_leaf_7_clk`` the cell's own input or output net, at an sclk
  delay cell its own input net, and at the gate on
  ``clknet_leaf_5_clk`` an upper trunk (``clknet_2_1_0_clk``) that passes
  over the gate.
- The clk and aclk port nets are narrowed for 1.36 um on met3 and 1.72 um
  on met4 beyond the port shape, where the router narrows a wire near the
  pin that it enters. The root inverters stand at the core's edge, 9.2 um
  from the pins.

Ripping the neighbours does not move these: rounds six to eight of the
repair left the same ten pieces.


Trials
------

Each on run 19's netlist, synthesis, floorplan and placement.

=====  ===========================================================  ===========================================
trial  change                                                       result
=====  ===========================================================  ===========================================
T1     on run 19's routed ECO: faulty trunks and the signal nets    400 to 113 faults after four rounds, no
       within 2 um ripped and routed again, trunks first            marker; global routes up to 146 tracks
                                                                    over. Became the trunk repair.
T2     T1 within 1 um                                               211 faults after four rounds. Not kept.
T3     leaf buffers placed one gate width east of the group's       route stage 163 faults; after the ECO
       centre and each gate one width west of it, ties west         (cells held) 219 before any repair; clk
                                                                    4.212 ns, skew 0.607 ns (over 4.0 and 0.7
                                                                    ns). Not kept.
T4     leaf buffers east of their gates, gates at the centre        route stage 199 faults; clk's latest
                                                                    register 4.291 ns before the ECO (run 19:
                                                                    3.896 ns); 67 pieces after five rounds.
                                                                    Not kept.
T5     gates mirrored where the leaf buffer's input lay on the      route stage 246 faults (met2 at gate
       gate's input side of the input pin's centre                  inputs 107 to 33); after the ECO and six
                                                                    rounds 47 faults, clk 3.782 / 0.435 ns,
                                                                    setup +0.611 ns. Ten more rounds: 22
                                                                    pieces, also with the router's timing
                                                                    off. Replaced by T6.
T6     gates and leaf buffers mirrored, the way chosen of four      this run. Kept.
T7     T6's ECO, other trunk nets within 2 um of a faulty piece     8 to 10 pieces over four rounds. Not kept.
       ripped with it
=====  ===========================================================  ===========================================

In T3 and T4 the gates moved in legalization, and the tree builder, given
sinks a few microns from run 19's, built a slower tree: trees of this
builder have changed by tenths of a nanosecond with small moves of their
sinks before (runs 14 and 19). Mirroring moves no cell.


Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``2bb910f`` (with the
documents of run 19) rebuilt the layout from the clock stage in ``build/``
and ran every own check and the sign-off command, in about 110 minutes.

Own checks: the ECO's clock report (``make eco-clocks``) passes, and so do
scan shift through all 16 chains of the routed netlist, the four-state
reset, reset isolation on 8 seeds, the routed floorplan check, the views
and their checks at ss, ff and tt, and ``make clocks-ff``. The route stage's
clock report before the ECO (4.172 ns, skew 0.719 ns) and the trunk report
(12 faults) fail, and ``make signoff`` ends ``make signoff: failed: route
trunk-report``. The sign-off command ends::

    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpts (``build/signoff/rxeq/report.json``)::

    PASS  electrical   19 of 19 items passed
      slew/func/ss_100C_1v60: 0 pins over; worst u_seq.u_capture.u_macro/addr1[6] 0.5407 ns (at most 0.75)
    PASS  clocks       22 of 22 items passed
      slew/func/tt_025C_1v80: 123.07 ps (at most 150), u_seq.channel_mse_q[3][29]$_DFFE_PP0P_/CLK; 0 of 13485 pins over
    PASS  slack        42 of 42 items passed
      setup/func/ss_100C_1v60: 0.5364 ns, u_dfe.step_q[0]$_DFFE_PP0P_/Q to u_dfe.product_q[1][28]$_DFFE_PP_/D
      hold/func/ff_n40C_1v95: 0.077814 ns, tx_tag[2] to u_tx.port_channel_q[2]$_DFF_PP0_/D
    PASS  rtl          7 of 7 items passed
      macros: 411 of 411 macro inputs proved equal to the RTL
      note: not a full proof: 1064 of 40953 compare points rest on 20000 random cycles
    PASS  ir           drop/VDD 1.1734 % (at most 3); drop/VSS 1.0477 %
    PASS  drc          3 of 3 items passed (236 KLayout rules)
    PASS  lvs          11 of 11 items passed
    PASS  mutants      86.667 %, 26 of 30; control 95 %, 19 of 20
    PASS  power        141.2 mW on the run test=workload, tt_025C_1v80

``runs/signoff.csv`` holds the recorded figures of this run: setup slack
0.536 ns, hold slack 0.078 ns, cell area 935,473 um2 (936,253 in run 19),
wire length 5.01 m (5.02 m) and power 141.2 mW.


Worst paths
-----------

Sign-off's worst paths of run 20:

======================  =======  ==================================  ==================================
check                   slack    from                                to
======================  =======  ==================================  ==================================
setup, func, ss         +0.536   u_dfe.step_q[0]                     u_dfe.product_q[1][28]
hold, func, ff          +0.078   tx_tag[2]                           u_tx.port_channel_q[2]
hold, func, ss          +0.362   tx_tag[2]                           u_tx.port_channel_q[2]
hold, func, tt          +0.124   tx_tag[2]                           u_tx.port_channel_q[2]
setup, scan, ss         +20.496  s_axi_araddr[4]                     u_regs.rdata_q[12]
recovery, func, ss      +2.976   u_core_reset.sync_q                 sums_second_q
======================  =======  ==================================  ==================================


What to try next
----------------

- Trunk rule, 12 faults: the clk and aclk port nets, whose first 1.4 to
  1.7 um the router narrows outside the pin, could start inside a pin that
  runs from the die's edge to the core's; the eight met2 pieces sit where
  two trunks meet at one tree cell and need a way for the second trunk
  that does not cross the cell's middle track.
- Overflow: the ECO's route rose from 0 to 12 tracks, each edge with a
  trunk net; not read further.
- Clock: 3.822 ns against the aim of about 3.7 ns; the tree builder's
  levels are unchanged.
- L4: the finer step on the echo tail taps (specification, *Residual echo
  floor*) would need a run of 2,400,000 samples before an RTL change.
