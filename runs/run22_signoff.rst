Run 22: mended RTL, SRAM input buffers and the SRAM corner
==========================================================

Run 22 takes the RTL of ``d657c71`` (the third freeze) through the flow of
``47c12c9``. It is the first layout of the mended RTL, so synthesis and
every stage ran again. Against run 20 the flow changes in four places:

- The kit step derives the SRAM input buffer and the SRAM derates from the
  kit (``8578810``, ``scripts/kit_limits.py``), and the constraints time
  the macros at 1.40 late on delays and on checks (1.188 on delays before).
  Sign-off holds the 152 SRAM address and mask pins to the kit's 0.04 ns
  again: the ``[[timing.macro_pin]]`` entry that held them to 0.75 ns is
  gone.
- Detailed placement gives each of those pins a buf_12 beside the macro's
  nearest edge, driven by a buf_4 one step farther out (``d74137b``).
- The ECO repairs pins within 5% of their limit as misses, splits a net
  twice from 1.4 times its limit (1.8 before), and its trunk repair leaves
  three kinds of neighbour net on their wires: nets of more than eight pins,
  nets that the ECO has routed, and nets within 30% of the data limit on
  sign-off's timer before the ECO (``32ae486``, ``47c12c9``).
- Own checks ``make data-slews`` (every pin of the routed timers within its
  limit, the SRAM pins aside) and ``make macro-corner`` (the SRAM paths at
  the estimate of the slow corner) join ``make signoff``.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``47c12c9`` found the
layout that ``make eco`` had built in ``build/`` from the same commit, and
ran every own check and the full sign-off.

.. image:: run22_routed.png
   :width: 100%


Trials before the run
---------------------

Seven layouts of the same RTL, each built from the stage that changed, led
to the flow of run 22. Figures are sign-off's electrical check at ss and tt
(``signoff run --only electrical``, not run on every trial) and ``make
data-slews``, which reads the flow's own timers and so also counts the
scan-enable tree that sign-off holds constant.

==============================================  ==========  ==========  ==========================
flow                                            SRAM pins   SRAM pins   other data pins over
                                                at ss       over 0.04   0.75 ns at ss
                                                            ns at tt
==============================================  ==========  ==========  ==========================
buf_12 south or north of the pin                0.188 ns    103         26, scan-enable tree
buf_12 at the nearest edge; trunk repair keeps  0.070 ns    40          10, halves of split nets
nets of more than 8 pins
buf_4 at the buf_12's place; trunk repair       not run     not run     4, a net split once at
keeps the ECO's nets too                                                1.76 times its limit
same, nets split twice from 1.4 times           0.069 ns    3           0
buf_4 one step farther out                      0.067 ns    1           7, one net at 0.738 ns
                                                                        before the ECO
trunk repair keeps nets within 30% of the       not run     not run     8, the same net
limit as well
pins within 5% of the limit repaired (run 22)   0.067 ns    2           0
==============================================  ==========  ==========  ==========================

The west and east pins of the macros (addr0[2..8] on the west edge, most of
addr1 on the east) took 0.19 ns at ss while their buffers stood south of
the macro and the wire ran 200 um up its side. A buf_12 driven over the
long net from the logic gives its pin 0.040 to 0.045 ns at tt; the buf_4
beside it gives it a sharp input edge. With the buf_4 at the buf_12's own
place, legalization moved some buf_12 away and left 29 um of wire to the
pin.

The data pins over their limit at ss came from two sources. The trunk
repair routed neighbours again without timing them: on the scan-enable tree
(two nets, 0.82 ns), on the halves of the ECO's split nets (0.90 ns), and
on a repair tree already at 0.738 ns before the ECO. And one split took a
net at 1.76 times its limit only to 1.18 times. Run 22's ECO leaves no data
pin over its limit at any corner.


Flow figures
------------

OpenROAD's extraction of the routed ECO at each corner with the kit's
rules, read in its timer, ``scripts/clock_report.tcl``,
``scripts/trunk_report.py`` and ``scripts/macro_corner.tcl``.

=========================================  ==============================  ==============================
figure                                     run 20                          run 22
=========================================  ==============================  ==============================
synthesized cells                          60,924                          61,490
placed cells after the ECO                 81,929                          82,632
trunk report, route stage                  215 faults                      295 faults
trunk report, after the ECO                12 faults                       102 faults
trunk repair, faulty pieces by round       149 86 59 46 46 10 10 10 10     197 73 42 65 69 59
clk insertion / skew / mean at ss          3.822 / 0.459 / 3.609 ns        4.056 / 0.631 / 3.828 ns
aclk insertion; mean against clk's         3.566 ns; -0.106 ns             4.012 ns; +0.121 ns
clk insertion / skew at ff                 1.439 / 0.191 ns                1.538 / 0.259 ns
route stage's clock report (before ECO)    4.172 / 0.719 ns (fail)         4.312 / 0.730 ns (fail)
setup / hold, func, ss                     +0.536 / +0.362 ns              +0.514 / +0.363 ns
setup / hold, func, ff                     +4.252 / +0.078 ns              +4.360 / +0.085 ns
setup / hold, func, tt                     +3.628 / +0.124 ns              +3.686 / +0.177 ns
SRAM read data at the corner estimate      not timed                       -5.089 ns
data pins over their limit, every corner   0                               0
global route overflow: route stage's       1, 1, 7 tracks                  4, 7, 9 tracks
first, after repair, last
ECO's global route                         12 tracks                       8 tracks
trunk repair's global routes               75 46 10 0 1 0 0 0              128 14 5 8 10
hold buffers                               1,365                           1,976
router markers, antennas                   0 / 0                           0 / 0
=========================================  ==============================  ==============================

The trunk report is far worse than run 20's. The trunk repair now leaves
between 89 and 293 neighbour nets a round on their wires, so the faulty
trunks have less room to move into, and it stopped after six rounds when
three had not gone below the 42 pieces of its third. The clock tree is
about 0.2 ns later throughout, from the route stage on; clk's latest
register after the ECO is ``u_seq.g_word[9].next_word_q[4]`` at 4.056 ns,
and aclk's ``u_regs.channel_ffinit_q[20]`` at 4.012 ns. Neither cause was
looked into in this run; both stand in ``signoff/pending``.


SRAM corner estimate
--------------------

``make macro-corner`` (``build/flow/reports/macro_corner.rpt``)::

    derates: delay 1.4025, check 1.3995 (constraints)
    constraints setup_from 2.595 ns
    constraints setup_to 7.964 ns
    constraints hold_from 6.284 ns
    constraints hold_to 0.464 ns
    derates: delay 18.4902, check 18.4292 (corner estimate)
    estimate setup_from -5.089 ns
    estimate setup_to 6.210 ns

With the sibling macro's temperature factor the read data of
``g_lane[0].u_lane.u_coef.u_macro`` comes about 8.4 ns after the falling
clock edge, and no register can take it within the cycle. Paths into the
macros keep their margin.


Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` took about 50 minutes
on the built layout. Own checks: scan shift through all 16 chains, the
four-state reset, reset isolation (the late register file now also
compared on configuration writes), the routed floorplan check, the views
with their checks and ``make data-slews`` pass; the route stage's clock
report (4.312 ns, skew 0.730 ns), the ECO's clock report (clk 4.056 ns,
aclk 4.012 ns), the trunk report (102 faults) and ``make macro-corner``
(-5.089 ns) fail. The sign-off command ends::

    SIGNOFF FAIL rxeq (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Excerpts (``build/signoff/rxeq/report.json``)::

    FAIL  electrical   15 of 19 items passed
      fail slew/func/ss_100C_1v60: 152 pins over; worst g_lane[2].u_lane.u_coef.u_macro/addr0[8] 0.0671 ns (at most 0.04), g_lane[1].u_lane.u_coef.u_macro/addr1[2] 0.06642 ns (at most 0.04)
      fail slew/func/tt_025C_1v80: 2 pins over; worst g_lane[2].u_lane.u_coef.u_macro/addr0[8] 0.04065 ns (at most 0.04), g_lane[1].u_lane.u_coef.u_macro/addr1[2] 0.04001 ns (at most 0.04)
      pass slew/func/ff_n40C_1v95: 0 pins over; worst g_lane[2].u_lane.u_coef.u_macro/addr0[8] 0.02995 ns (at most 0.04)
      (scan mode: the same)
    PASS  slack        setup 0.514288 ns (func, ss); hold 0.085264 ns (ff)
    PASS  clocks       slew/func/tt_025C_1v80: 139.95 ps (at most 150); 0 of 13484 pins over
    PASS  rtl          12456 of 13490 registers' next states proved equal to the RTL; 411 of 411 macro inputs; 0 differences in 64 random runs of 20000 cycles
    PASS  ir           drop/VDD 1.1637 %; drop/VSS 1.0252 %
    PASS  drc          ran 236 KLayout rules
    PASS  lvs, gatesim, mutants (26 of 30, 19 of 20), coverage (99.846 % lines, 99.54 % branches), power 140.9 mW

The electrical check fails only on the SRAM address and mask pins, against
the kit's 0.04 ns; every other pin meets its limit at every corner. The
pending rows for those four items were added to ``signoff/pending`` while
the run went on, and its verdict did not take them. The sign-off command
alone (``signoff run signoff/rxeq.toml --record``), run again on the same
layout with the committed list, took 53 minutes and ends::

    SIGNOFF OPEN rxeq (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

with the same figures. ``runs/signoff.csv`` holds them.


Not done
--------

- The rise of the clock insertion against run 20 was not traced to a stage
  or a cause.
- The trunk repair was not tuned for the nets it now keeps; its stop rule
  ended it after six rounds.
- Whether the two tt misses go away with their buf_12 nearer the pin was
  not tried.
