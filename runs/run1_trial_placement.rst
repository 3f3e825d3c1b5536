Run 1: trial netlist through placement
======================================

Commit ``3dfcebe``, ``make place picture`` with 4 threads, then
``scripts/check_floorplan.py`` on the global and detailed placements. The
netlist is the full design with four lanes, all seven macros and scan.

.. image:: run1_placed.png
   :width: 100%


Cell count and LANES
--------------------

Synthesis gave 58,283 cells (13,050 registers, 68 clock gates, 641,533 um2
of cells), against about 36,000 planned. By unit (synthesized alone or read
from the hierarchy before flattening):

===============================  =======  =======
unit                             cells    plan
===============================  =======  =======
lanes, four with their update    22,800   20,000
tail (adder, DFE, loops)         14,400   10,000
sequencer and context sets       10,100    3,500
register file                     3,900    3,000
lane buses, two stages each way   3,100
transmit ring                     1,500    1,000
sample FIFO                       1,300    1,000
decision FIFO                     1,000
===============================  =======  =======

The sequencer's two 1024-bit context sets and the feedforward regressor
selection, and the tail's shared multiplier pair and lane-sum adder, make
most of the difference. Placement then added 14,424 cells net (from
``3_place_cells.rpt``):

=====================  =======
item                   cells
=====================  =======
synthesized             58,283
removed by repair      -15,134
port buffers               423
scan-enable tree         1,649
reset trees                342
repeaters               11,594
other repair cells      15,550
placed cells            72,707
taps (not counted)      53,771
=====================  =======

``LANES`` stays at 4. The rule of the plan takes the value whose placed
count comes nearest 38,000, and five lanes would add a lane and a bank to a
count that is already 72,707. The placed count misses the requirement's
38,000 by a factor of 1.9; it is an open item.


Floorplan
---------

A first run on the planned 4900 x 1110 um die gave 50.3% utilization at
global placement and 52.4% after repair, outside the 45 +- 2% target, with
+0.882 ns worst slack and 73,694 placed cells. The measured cell and tap area
puts 45% at 447 rows, so the die became 4900 x 1237.6 um (core 4879.7 x
1215.8 um, 4.01:1). Before and after:

=====================  ==============  ==============
figure                 4900 x 1110     4900 x 1237.6
=====================  ==============  ==============
starting utilization   50.3%           45.3%
after repair           52.4%           47.0%
aspect ratio           4.49:1          4.01:1
WNS after placement    +0.882 ns       +0.852 ns
placed cells           73,694          72,707
=====================  ==============  ==============

``check_floorplan.py`` on ``2_gplace.def``::

    PASS starting utilization: 45.3% of 5.933 mm2 counting cells, taps and macros (plan 45 +- 2)
    PASS aspect: core 4879.68 x 1215.84 um, 4.013:1 (plan 4.0 +- 0.5)
    PASS row order: west to east g_lane[0].u_lane.u_coef, g_lane[1].u_lane.u_coef, u_tx.u_txhist, u_seq.u_context, u_seq.u_capture, g_lane[2].u_lane.u_coef, g_lane[3].u_lane.u_coef
    PASS channels: widths 40.02 40.02 40.02 40.02 40.02 40.02 um (plan 40.0)
    PASS scan chains: 16 chains of 455 to 838 registers; clk 14, aclk 1, sclk 1

The same script on a copy of the DEF with u_txhist flipped to FS failed as it
must (``FAIL orientation: not R0: u_tx.u_txhist.u_macro FS``).


Timing
------

``3_place.rpt`` (ideal clocks, ss, derates, 0.4 ns uncertainty): worst slack
+0.852 ns and no negative slack. The worst setup path runs inside lane 3's
update, ``coefficient_init_q`` to ``ir_low_q[22]``. The worst recovery path
is the synchronized core reset through a buffer tree to
``sums_first_q`` (+1.13 ns)::

    11.33   data arrival time
    12.47   data required time
     1.13   slack (MET)

The -230 ns in ``2_gplace.rpt`` is read before any buffering (the core reset
and the transmit window's enables drive thousands of pins); the trial sizing
pass of the same report gives -0.302 ns.


Observations and what was not run
---------------------------------

- The placer gathers the logic around the centre banks. Lanes 0 and 3 sit
  about 1 mm from their banks, not over them as planned. Timing is met at
  placement, but the clock tree and routing must show whether the end banks'
  read and write-back wires hold.
- The SRAM wrappers' select flops are set by ``scan_en``. In this run they
  were swapped to scan flops and stitched like the others, and held set
  during shift they would have broken their chains. ``scan.tcl`` now leaves
  these 14 flops out (``scan: 13036 flops swapped, 14 registers left as
  plain flops``).
- Not run: clock tree, hold, routing, antennas, IR drop, DRC and LVS.
