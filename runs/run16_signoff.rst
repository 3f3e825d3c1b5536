Run 16: the SRAM gates take an earlier clock, aclk aims under clk, and the clock skew is met
============================================================================================

Run 16 takes the RTL of ``bc9b8c1`` through the flow of ``1468485``. Against
run 15 it changes the ECO alone (``flow/rxeq/eco.tcl``), from the clock
report's failures of run 15, and holds the trunk nets to met3 and met4 in
the ECO's route as the route stage does (a hook in ``tools/hooks``). The
floorplan, placement, clock tree and route are run 15's, byte for byte.
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran every own check
and the full sign-off on it.

.. image:: run16_routed.png
   :width: 100%

The congestion picture of run 15 (``run15_congestion.png``) stands for this
run too: the global route is the same, with 4 tracks of overflow.


Flow figures
------------

All on OpenROAD's extraction of the routed ECO at each corner, read in its
timer (``build/flow/7_eco_*.timer``) and by ``scripts/clock_report.tcl``.

=========================================  ==============================  ==============================
figure                                     run 15                          run 16
=========================================  ==============================  ==============================
setup / hold, func, ss                     +0.671 / +0.357 ns              +0.671 / +0.417 ns
setup / hold, func, ff                     +4.073 / +0.097 ns              +4.084 / +0.097 ns
setup / hold, func, tt                     +3.376 / +0.182 ns              +3.392 / +0.186 ns
setup, scan, ss; hold, scan, ff            +20.390 / +0.097 ns             +20.419 / +0.097 ns
register clock pins at tt                  worst 122 ps, none over 150 ps  worst 122 ps, none over
clk insertion / skew at ss                 4.461 / 0.802 ns (mean 3.994)   4.293 / 0.634 ns (mean 4.000)
clk's latest register pin at ss            4.25 ns                         4.270 ns
aclk insertion; mean against clk's         4.052 ns; +0.002 ns             3.870 ns; -0.187 ns
sclk mean against clk's                    -0.469 ns                       -0.475 ns
global route overflow                      4 tracks                        4 tracks
router markers, antennas                   0 / 0                           0 / 0
trunk report                               109 faults on 1,377 nets        133 faults on 1,380 nets
placed cells                               82,486                          82,496
=========================================  ==============================  ==============================


What changed and why
--------------------

- SRAM gates (clock report of run 15: skew 0.802 ns, latest pin u_capture's
  clk1 at 4.461 ns). On run 15's routed tree a gate that clocks SRAMs took
  0.70 ns against 0.54 ns for a register gate, with four clkbuf_16 on its
  output, and its clkbuf_16 took up to 0.51 ns on a leaf wire of up to
  782 um against 0.31 ns: its SRAM pins came up to 0.23 ns after clk's
  latest register. The ECO now reads, on the route stage's extraction, the
  latest register pin of clk and the latest SRAM pin of each SRAM gate. A
  gate within 0.15 ns of the registers' latest takes its clock from another
  leaf net within 300 um that arrives earlier by about what it is late; where
  none does, from the net above its leaf inverter through a clkinv_4 of its
  own beside that inverter. A move that gains less than half of what the
  gate is late is taken back. On run 16 the sequencer's gate and lane 2's
  took an inverter each (0.30 and 0.23 ns earlier); lane 3's gained 0.04 ns
  and lane 0's lost time, and both were taken back. The skew is 0.634 ns.
- Where it stands. Beside its gate, the inverter gave the net above it more
  wire, and the registers on that net's other leaves came about 0.16 ns
  later;
  beside the leaf inverter that it bypasses it adds only its pin. A
  clkinv_8 made those registers 0.05 ns later than a clkinv_4 did.
- aclk (clock report of run 15: 4.052 ns at aclk's latest pin). The ECO's
  buffers at aclk's root matched its mean to clk's, and its latest pin then
  passed 4.0 ns. They now aim its mean 0.15 ns under clk's, the middle of the
  0.3 ns that the match allows below it: one buffer in place of two, and
  aclk's mean is 0.187 ns under clk's at ss and 0.239 ns at ff.
- Trunk nets in the ECO's route. The ECO routes the nets that it changes
  again, and left free the new inverters' nets went onto met1 and met2
  (212 faults in a trial). The route stage holds every net on the trunk rule
  to met3 and met4 except for the way into a pin; a hook now does the same
  in the ECO, and the report counts 133 faults. The rise from 109 is 12
  default-width lengths on met3 and met4 of the nets that the ECO routed
  again; the pieces on met1 and met2 are 53, as in run 15.


Trials not kept
---------------

Each was judged on the route stage's clock report and trunk report of run
15's placement, made with 8 threads as every run since, unless it says
otherwise (route stage of run 15: clk 4.568 ns, skew 0.791 ns, mean
4.121 ns; 90 trunk faults; 4 tracks of overflow).

- Trunk, met2 bands across every trunk cell from 0.70 to 0.85 um beyond its
  outline, held during the detailed route and taken out afterwards, so that
  the trunk could not climb on met2 into the next row: 373 faults (met1
  jogs 80 pieces, met2 69, narrowed met3 and met4 112) and a detailed route
  of 12 minutes against under one.
- Trunk, wires allowed off the tracks with the tracks moved to the pins (a
  router option, named in ``tools/``): the same 90 faults.
- Clock, the tree builder given sign-off's resistance of the trunk's wires
  in place of the platform's 0.157 ohm/um (0.745 ohm/um on met3 and 0.308
  on met4, fitted over the 71 trunk nets of run 15 longer than 200 um):
  clk 5.232 ns, skew 0.869 ns, mean 4.797 ns. The builder laid repeaters
  along the root's wire and built two more levels.
- Clock, the router's own evening of the routed tree with a bound of 0.5 ns
  on skew: 5.173 ns, skew 1.031 ns; the round that it kept had made clk's
  skew worse by its own count.
- Clock, leaf clusters of at most 32 gates in place of 64: 5.383 ns, skew
  0.851 ns, mean 4.828 ns.
- Clock, every leaf inverter of over 24 gates split into copies on the same
  input with at most 20 gates each: 5.161 ns, skew 1.566 ns, mean 4.190 ns.
- Overflow, a soft placement blockage over the north mouth of the channel
  east of u_txhist, where the 4 tracks lie, 100 um deep and 80 um wider
  than the channel: 34 tracks, and a new tree at 5.799 ns. A density limit
  in its place stopped the placement check on the tap cells under it.

The latest register path of run 15's routed tree, stage by stage at ss
under the derate: the port and root inverter 0.47 ns, the root's 1.7 mm
wire and the first level 0.81 ns, then 0.37, 0.55 and 0.47 ns, the leaf
inverter with 37 gates 0.72 ns, the gate 0.57 ns and its clkbuf_16
0.38 ns, 4.34 ns in all. No stage stands out that a setting of the builder
moved without deepening the tree.


Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``1468485`` took about
90 minutes on the routed database that the same commit's ``make eco`` had
built (the sign-off command alone about 70 minutes, at 8 threads). Its own checks:
the route stage's clock report (4.568 ns, skew 0.791 ns, aclk -0.400 ns
before the ECO) and the ECO's (clk's insertion 4.293 ns) fail, and the trunk
report fails with 133 faults; the ECO's clock report meets the skew limit
and aclk's insertion and match. Scan shift through all 16 chains of the
routed netlist, the four-state reset, reset isolation on 8 seeds, the
routed floorplan check, the views and their checks at ss, ff and tt pass.
The sign-off command ends::

    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpts (``build/signoff/rxeq/report.json``)::

    PASS  electrical   19 of 19 items passed
      slew/func/ss_100C_1v60: 0 pins over; worst g_lane[2].u_lane.u_coef.u_macro/addr0[7] 0.6061 ns (at most 0.75)
    PASS  clocks       22 of 22 items passed
      slew/func/tt_025C_1v80: 122.05 ps (at most 150); 0 of 13485 pins over
    PASS  rtl          7 of 7 items passed
      macros: 411 of 411 macro inputs proved equal to the RTL
      note: not a full proof: 1035 of 40933 compare points rest on 20000 random cycles
    PASS  slack        42 of 42 items passed
    PASS  ir           drop/VDD 1.1751 % (at most 3); drop/VSS 1.0504 %
    PASS  drc          3 of 3 items passed (236 KLayout rules)
    PASS  lvs          11 of 11 items passed
    PASS  mutants      86.667 %, 26 of 30; control 95 %, 19 of 20
    PASS  power        141.4 mW on the run test=workload, tt_025C_1v80

``runs/signoff.csv`` holds the 14 recorded figures of this run. The worst
data slew moved from u_txhist's addr1[1] (0.513 ns) to lane 2's addr0[7]
(0.606 ns). Its net, driver and wires are run 15's, but its extracted
capacitance rose from 40.3 to 50.2 fF: a long data net beside it (820 um,
``net97903``), which the ECO's route moved, now couples 13.6 fF to it. It
stays under 0.75 ns.


A fresh clone of ``442715b`` (this record's first version, built on an
empty ``build/``) ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in
about 68 minutes: the DEF of every stage, the ECO's included, was byte for
byte this run's, the GDS differed only in the date stamps of its library
and cell records, the same own checks failed with the same figures, the
command ended ``SIGNOFF PASS rxeq: 29 passed``, and ``runs/signoff.csv``
came out unchanged.


Worst paths
-----------

Sign-off's worst paths of run 16:

======================  =======  ==================================  ==================================
check                   slack    from                                to
======================  =======  ==================================  ==================================
setup, func, ss         +0.671   u_dfe.preparing_q                   u_dfe.product_q[0][27]
hold, func, ff          +0.097   smp_tag[2]                          u_smp.entry_q[134]
hold, func, ss          +0.430   g_lane[0].u_lane.u_coef.            g_lane[0].u_lane.u_coef.u_macro
                                 write_mask_q[0]                     /wmask0[0]
hold, func, tt          +0.186   tx_tag[2]                           u_tx.port_channel_q[2]
setup, scan, ss         +20.419  s_axi_araddr[4]                     u_regs.rdata_q[12]
recovery, func, ss      +1.129   u_core_reset.sync_q                 u_dec.entry_q[47]
======================  =======  ==================================  ==================================


What to try next
----------------

- Clock insertion, 4.293 ns against 4.0 ns: eight stages at 0.37 to
  0.81 ns each. The settings of the tree builder tried here all deepened
  the tree. A top of the tree laid by script, a chain of inverters along
  the strip's middle at computed places with the builder left only the
  clusters below its taps, is the step that remains.
- Trunk rule: the router reaches a tree cell's pin from a met3 track
  anywhere in its 6.9 um gcell. Routing the trunks by script before the
  router, with their vias over the pins, is what is left.
- The 4 tracks of overflow over u_txhist's north-east corner.
