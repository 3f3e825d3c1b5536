Run 15: the SRAM clock pins on their own gates, the wide channel west of u_txhist, and sign-off passes
======================================================================================================

Run 15 takes the RTL of ``bc9b8c1`` through the flow of ``c4e3e73``. Against
run 14 it changes three things, each from a failure of run 14's sign-off:
a gate that clocks SRAMs keeps its own instance for their clock pins
(``flow/rxeq/clock_leaves.tcl``), the 40 um channel between u_coef[1] and
u_txhist gets the 80 um of the channel between u_context and u_capture
(``flow/rxeq/floorplan.tcl``), and the ECO drives every failing data net
from at least a drive of 4 and splits the worst twice
(``flow/rxeq/eco.tcl``). ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``
then ran every own check and the full sign-off on it.

.. image:: run15_routed.png
   :width: 100%

.. image:: run15_congestion.png
   :width: 100%

The second picture is the global route's overflow over the macro row
(``make congestion-picture``): 4 tracks are left.


Flow figures
------------

All on OpenROAD's extraction of the routed ECO at each corner, read in its
timer (``build/flow/7_eco_*.timer``) and by ``scripts/clock_report.tcl``.

=========================================  ==============================  ==============================
figure                                     run 14                          run 15
=========================================  ==============================  ==============================
setup / hold, func, ss                     +0.644 / +0.421 ns              +0.671 / +0.357 ns
setup / hold, func, ff                     +4.223 / +0.100 ns              +4.073 / +0.097 ns
setup / hold, func, tt                     +3.457 / +0.192 ns              +3.376 / +0.182 ns
setup, scan, ss; hold, scan, ff            +20.546 / +0.100 ns             +20.390 / +0.097 ns
data pins over 0.75 ns at ss               8, worst 1.014 ns               none
register clock pins at tt                  worst 130 ps, none over 150 ps  worst 122 ps, none over
clk insertion / skew at ss                 4.348 / 0.743 ns (mean 3.777)   4.461 / 0.802 ns (mean 3.994)
aclk, sclk mean against clk                -0.131 / -0.077 ns              +0.002 / -0.469 ns
global route overflow                      152 tracks                      4 tracks
router markers, antennas                   0 / 0                           0 / 0
trunk report                               185 faults on 1,408 nets        109 faults on 1,377 nets
placed cells                               82,496                          82,486
=========================================  ==============================  ==============================


What changed and why
--------------------

- SRAM clock pins (sign-off's ``rtl`` failed in run 14 on all 14 of them).
  Sign-off compares every macro input with the RTL, in which a copy of a
  clock gate has no latch to match. The gate of each SRAM's unit now keeps
  its own instance for the SRAM clock pins, one row above the macro row's
  north edge at the point nearest to them, with one clkbuf_16 beside it for
  each pin; all its register groups hang on copies. The clock pins of a
  2 kbyte SRAM lie 1 mm apart round the macro, so the leaf wires run 518 um
  for a lane, and 782 um for the sequencer's gate, which clocks u_context
  and u_capture. Three earlier trials drove the pins from the gate across
  the macro and took clk's mean to 5.4 to 5.9 ns (run 14); this one keeps
  the gate's own output short, and the mean is 3.99 ns. Sign-off's ``rtl``
  now passes.
- Channel and data slew (8 pins over in run 14). The nets that missed their
  transition limit crossed the macro row through the crowded 40 um channel
  west of u_txhist: one ran over 2 mm, east along the south band and up the
  channel east of u_txhist, for 480 um between its pins. That channel now
  has 80 um, taken from the channel between u_context and u_capture, which
  carried little. The global route overflows by 4 tracks, against 152.
- ECO. In a trial on the new floorplan one ECO round left 20 pins over,
  some on short nets whose buf_1 or clkbuf_1 driver drove a split buffer
  and a few loads. The ECO now takes the driver of every data net that
  sign-off's timer lists to a drive of 4 in its family (25 drivers), and
  splits a net over 1.8 times its limit twice. No pin is left over its
  limit at any corner. A first version that split every net over 1.2 times
  its limit twice, on the old floorplan, put buffers into the crowded
  channel and made the worst pin 1.56 ns; it was not kept.
- Clock report. clk's latest pin is now u_capture's clk1 at 4.461 ns, at
  the end of the sequencer gate's 782 um leaf; the registers lie between
  3.66 and 4.25 ns. The insertion limit of 4.0 ns and the skew limit of 0.7
  ns stay missed. ``-sink_clustering_max_diameter 300`` gave the same tree
  at the clock stage and was not kept.
- Views. The ff and tt timing views came out up to 45 ps later than the
  block's own timing at the scan outputs and 32 ps at clk's latency, because
  one cell derate was put on whole arcs whose wires the constraints derate
  by 1.05. After this run each arc gets its own measured derate (``de1700a``,
  below).


Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at ``c4e3e73`` took 45
minutes on the routed database that ``make eco`` had built from the same
commit (the sign-off command alone 40 minutes). Its own checks: the clock
reports of the route stage (4.568 ns, skew 0.791 ns, aclk -0.400 ns before
the ECO's root buffers) and of the ECO (4.461 ns, skew 0.802 ns, aclk's
insertion 4.052 ns) fail, the trunk report fails with 109 faults, and the
views' ff and tt Liberty missed the block's timing by up to 45 ps; scan
shift through all 16 chains of the routed netlist, the four-state reset,
reset isolation on 8 seeds, the routed floorplan check and the other view
checks pass, and the views' netlist is proved equal to synthesis (copies of
clock gates allowed) and synthesis to the RTL. The sign-off command ends::

    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpts::

    PASS  electrical   19 of 19 items passed
      slew/func/ss_100C_1v60: 0 pins over; worst u_tx.u_txhist.u_macro/addr1[1] 0.5127 ns (at most 0.75)
    PASS  clocks       22 of 22 items passed
      slew/func/tt_025C_1v80: 122.05 ps (at most 150); 0 of 13485 pins over
    PASS  rtl          7 of 7 items passed
      note: not a full proof: 1035 of 40933 compare points rest on 20000 random cycles
    PASS  slack        42 of 42 items passed
    PASS  ir           drop/VDD 1.1748 % (at most 3); drop/VSS 1.05 %
    PASS  drc          3 of 3 items passed (236 KLayout rules)
    PASS  lvs          11 of 11 items passed
    PASS  mutants      86.667 %, 26 of 30; control 95 %, 19 of 20
    PASS  power        141.4 mW on the run test=workload, tt_025C_1v80

``runs/signoff.csv`` holds the 14 recorded figures of this run. The rtl
check proves 39,898 of 40,933 compare points and takes the other 1,035,
the lane registers behind multipliers that it restructures, on 64 random
runs of 20,000 cycles, as its note says.

After the run, ``de1700a`` gives each delay arc of the views its own
measured derate. On this layout ``make view-checks`` then passes at ss, ff
and tt on all 706 arcs compared; the release run repeats it from a clean
checkout.


Worst paths
-----------

Sign-off's worst paths of run 15:

======================  =======  ===============================  ===============================
check                   slack    from                             to
======================  =======  ===============================  ===============================
setup, func, ss         +0.671   u_dfe.preparing_q                u_dfe.product_q[0][27]
hold, func, ff          +0.097   smp_tag[2]                       u_smp.entry_q[134]
hold, func, ss          +0.357   u_regs.u_core_reset_sync.sync_q  u_regs.request_q
hold, func, tt          +0.182   tx_tag[2]                        u_tx.port_channel_q[2]
setup, scan, ss         +20.390  s_axi_araddr[4]                  u_regs.rdata_q[12]
recovery, func, ss      +1.134   u_core_reset.sync_q              u_dec.entry_q[47]
======================  =======  ===============================  ===============================


What to try next
----------------

- Clock insertion and skew: the sequencer gate's 782 um leaf puts
  u_capture's clk1 0.2 ns after the latest register. The tree builder
  balances the gate against the rest on placement estimates; the routed
  leaf is slower. A delay-matched top of the tree, fixed before the
  builder, remains the way to the 4.0 ns limit, which no run has met since
  run 2's smaller netlist.
- Trunk rule: 53 of the 109 faults are met1 and met2 pieces outside a cell
  outline, most of them about 2 um of met2 from a tree cell's pin up to a
  via into met3 in the next row; the other 56 are the width and spacing of
  28 short default-width pieces on met3 and met4. Two trials from run 15's
  clock tree, after the release, judged on the route stage's 90 faults: the
  trunk nets routed before all others gave the same 90,
  and with vias also kept inside the pins on met1 and met2 137. Neither was
  kept. Room on met3 over the tree cells' rows is the next thing to try.
- The 4 tracks of overflow.
