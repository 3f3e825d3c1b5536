Run 3: routing and the first stream
===================================

Commit ``295bdf7``, which adds the routing and final stages, ``make final``
and ``make route`` with 8 threads on the netlist of ``de5ad62`` (59,428
synthesized cells). We then ran ``scripts/trunk_report.py`` on
``6_final.def`` and ``signoff run --only routing,antenna`` on ``6_final.def``
and ``6_final.gds``, through a copy of the sign-off configuration with these
two files under ``[files]``. The route stage took 17 minutes, 10 of them in
detailed routing, and 3.3 GB. The final stage took under a minute and wrote a
199 MB GDS.

.. image:: run3_routed.png
   :width: 100%


The route and final stages
--------------------------

The route stage starts from ``4_cts.odb`` and does the following:

- gives every tie cell a free site on each side and legalizes, against npc.2
- gives the 118 input and clock pins of the SRAMs 0.06 um2 of gate area in
  the database, so that antenna repair covers the nets into them
- routes globally with layer adjustments of 0.45, 0.3, 0.2 and 0.1 on met1 to
  met4, with the 337 trunk nets held to met3 and met4
- repairs setup and hold on the global routes, then antennas with a 30% ratio
  margin
- routes in detail on met1 to met4, for an hour at most
- repairs timing, transition and load on extracted wires, then adds fill
  cells and connects the supplies

Extraction uses the OpenRCX rules of the flow's sky130hd platform
(``rcx_patterns.rules``). The final stage checks placement, supplies and that
every signal net has wires, writes ``6_final``, streams the layout with the
PDK's cell and SRAM GDS, and copies the 351 pin shapes of the top cell from
datatype 16 to 20 (63 on met2, 144 on met3, 144 on met5).


Results
-------

Timing is at ss with the long-life derates in func mode, hold also at ff.
The clock-tree column is read on placement estimates, the routed one on
extracted wires.

======================================  ================  ================
figure                                  after the tree    routed
======================================  ================  ================
setup WNS / TNS at ss                   +0.722 / 0 ns     +0.055 / 0 ns
setup WNS at ff                         +4.357 ns         +3.605 ns
hold WNS at ss                          +0.422 ns         +0.363 ns
hold WNS / TNS at ff                    +0.095 / 0 ns     +0.076 / 0 ns
transition / capacitance violations     0 / 0             176 / 4
clk insertion / skew                    3.563 / 0.284 ns  3.788 / 0.607 ns
aclk against clk, mean insertion        -0.004 ns         -0.049 ns
placed cells                            77,128            80,908
cell area (um2)                         858,453           890,040
wire length                             7.17 m (global)   5.63 m
router markers                                            0
antenna violations                                        0
======================================  ================  ================

Wire by layer: met1 1.93 m, met2 1.50 m, met3 1.48 m, met4 0.72 m. Of the
3,780 added cells, 2,404 are hold buffers from the repair on global routes,
152 are diodes and about 220 are repeaters from antenna repair, and the rest,
about 1,000, came from the repair on extracted wires.

Sign-off on the routed files::

    PASS  antenna      1 of 1 items passed, 302 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8
    PASS  routing      6 of 6 items passed, 670 s
    figures: wire_length_um=5.6276e+06


Global route overflow
---------------------

Global routing overflows on this floorplan. On the netlist of ``36240c5``,
with no overflow allowed, the stage failed there::

    met2            734418        244320           33.27%             0 /  7 / 14787
    met4            673560        127459           18.92%             0 /  4 / 8579
    Total          2688064        906735           33.73%            11 / 11 / 33649
    [INFO GRT-9011] Tightest area (2208.0, 690.0) (2235.6, 717.6) um: 392% of what detailed routing can fill; 6.6% of the die is above 100%.
    [WARNING GRT-1285] 1962 nets must cross the edge of the area from (2001.0, 0.0) to (2891.1, 717.6) um, but at these settings the router counts 1625 tracks across it, so the route can't finish.
    flow: FAIL global route: GRT-0116

The overflow lies in the 40 um channels between the macros, and most of it
is vertical. The macros block met1 to met4, so every wire between the north
and south bands runs through a channel or past an end of the row. We counted
524 nets with pins in both bands (a macro's port 0 pins count as south). With
no layer adjustment at all the channels were still short of tracks at half
height, and 131 nets were laid across the macros:

==============================  ======  ===========
channel (um)                    tracks  nets across
==============================  ======  ===========
lane 1 bank to u_txhist, 1446   129     138
u_txhist to u_context, 2169     130     144
u_context to u_capture, 2689    112     121
u_capture to lane 2 bank, 3412  56      59
==============================  ======  ===========

The channel at 2169 um holds 375 cells: 156 taps, 150 inverters and 36
buffers of the repairs, which carry lane, lane-bus and tail signals across
the row. The placer puts part of the tail and of the sequencer's context sets
south of the centre macros, so their wires cross the row there.

Floorplans were tried on the ``36240c5`` netlist, each through placement and
the clock tree and then judged at global route with the stage's settings.
Each line is one placement:

====================================================  ======  ========  ======  ===========
floorplan                                             die x   overflow  over    global wire
                                                      (um)    (tracks)  100%    (m)
====================================================  ======  ========  ======  ===========
committed: row 40% from the south, 40 um channels     4900    33,649    6.6%    8.00
centre channels 80 um                                 5060    23,032    3.8%    7.07
row 20% from the south                                4900    8,449     1.7%    6.56
row 20% from the south, centre channels 60 um         4981    3,740     1.1%    6.37
row 20% from the south, centre channels 80 um         5060    5,460     0.9%    6.31
row 20% from the south, centre channels 100 um        5141    7,413     1.5%    6.47
row 10% from the south, centre channels 80 um         5060    2,818     0.8%    6.34
placement density 0.35                                4900    14,789    2.2%    7.59
placement density 0.35, row 20% from the south        4900    6,661     1.8%    7.23
====================================================  ======  ========  ======  ===========

Moving the row south cuts the nets between the bands from 524 to 304 and a
fifth of the wire, and is worth more than wider channels. None of these
reached zero, and the spread between placements is large: the committed
floorplan gave 33,649 tracks on the ``36240c5`` netlist and 13,221 on that of
``de5ad62``. ``-routability_driven`` gave the same placement as without it.


Detailed routing at overflow
----------------------------

The detailed router lays about a third of its wire off the routing tracks
(``36.1 % of the wire lies off the tracks of the design``), which the global
router does not count. We therefore routed both netlists with the overflow
accepted. The ``36240c5`` pass ran in a scratch folder with the same scripts:

======================================  ================  ================
figure                                  36240c5           de5ad62
======================================  ================  ================
global overflow (tracks)                44,219            13,221
die over capacity                       8%                2.1%
setup / hold on global routes           -3.318 / -0.231   -2.494 / -0.143
detailed routing                        45 min, stopped   10 min, closed
router markers                          6,124             0
antenna violations (nets)               845               0
sign-off routing                        10,767 markers,   pass
                                        2,525 shorts
clk insertion / skew, extracted         4.383 / 0.697 ns  3.788 / 0.607 ns
======================================  ================  ================

The first pass stalled at 16,000 to 19,000 markers after four iterations,
most of them met4 spacing and shorts in the centre channels and across the
macros, and its timing repair refused to start (``The route is far from
closing, so nothing is repaired on it``). The stage now accepts overflow at
global route and lets the detailed route decide, with an hour's limit.


Clock trunks and insertion
--------------------------

``make route`` fails on the clock report, although every limit is met::

    clocks: clk 11973 sinks (5722 gated, 6251 not, 14 macro pins), insertion 3.788 ns, skew 0.607 ns, mean 3.587 ns
    clocks: aclk mean insertion against clk -0.049 ns
    clocks: FAIL clk drives 1 pins that are neither clock pins nor tree cells, first ANTENNA_192/DIODE

Antenna repair put a diode on ``clknet_0__000455_``, the root trunk below a
clock gate, and the report counts it as a load that should not be there.

``trunk_report.py`` fails with 1,289 faults on 140 trunk nets. It does not
follow ``sky130_fd_sc_hd__bufinv_16``, which is absent from its list of tree
cells, so it never reaches 196 of the 337 nets on the trunk rule. A copy with
``bufinv`` added reaches 336 nets and finds 3,509 faults:

=====================================  ========  ===========
wire of the trunk nets                 segments  length (um)
=====================================  ========  ===========
met3 and met4 on the rule              8,397     120,800
met3 and met4 tapered to the default   402       743
met1 and met2                          2,705     462
=====================================  ========  ===========

Of the met1 and met2 segments, 5 are longer than 2 um (the longest 4.4 um).
They are the ways into the buffers' pins, and the tapered ends are where the
router could not keep the wide rule next to a pin (``569.2 um of wire of 45
nets could not keep their non-default rule away from pins``). The trunks run
on met3 and met4 at twice the minimum width and spacing, but the report has
no allowance for pin access, so it cannot pass on any routed layout.


Checks seen to fail
-------------------

- The route stage with no overflow allowed failed at global route on the
  ``36240c5`` netlist, as quoted above.
- The pin copy failed as it must on a missing GDS (``FAIL stream_pins: no
  file``) and on a wrong top cell (``FAIL stream_pins: top cells rxeq,
  expected rxq``), with exit 1.
- The clock report on the ``36240c5`` pass failed with ``clk insertion 4.383
  ns over 4.0 ns`` and ``aclk is -0.372 ns from clk, over 0.3 ns``.


Observations and what was not run
---------------------------------

- Accepting overflow at global route gives up judging a floorplan there. The
  same floorplan on another placement did not route in 45 minutes. The row
  should move south, and the specification's floorplan (60% of the free rows
  north of the row) with it.
- 176 transition and 4 capacitance violations remain on the full
  extraction, the worst 2.49 ns against 0.75 ns at ``remap100263/A1``. The
  repair on extracted wires brought the pins at or over a limit from 637 to
  190 in nine rounds, and undid four more rounds, each of which lost 0.35 to
  0.94 ns of setup.
- Setup is met by 0.055 ns only.
- The SRAMs' gate area is set in the database alone. Sign-off reads the LEF
  and so did not check the nets into the SRAMs. It needs run-time copies of
  the SRAM LEFs with ``ANTENNAGATEAREA`` on each input, named under
  ``[[macro]]``.
- 36% of the wire lies off the routing tracks. Sign-off's routing check
  passed on it, and the DRC deck has not been run.
- Not run: the DRC and LVS decks, IR drop, sign-off's slack, electrical and
  clock checks on the routed files, scan-mode timing after routing, and
  equivalence of the routed netlist, in which repair rebuilt cones of logic.
