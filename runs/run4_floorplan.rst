Run 4: the macro row in the south
=================================

Run 3 routed only because overflow was accepted at global route (13,221
tracks). Most of the overflow lay in the channels between the macros, which
every wire between the north and south bands has to pass. We moved the row
south so that 90% of the free rows lie north of it, widened the two channels
on both sides of u_context from 40 to 80 um (die 4980 um wide, 4.02:1), and
judged the change on run 3's netlist (59,428 cells) at global route, then
through the whole route stage. The flow changes are in ``0301330`` and
``099421e``.

.. image:: run4_routed.png
   :width: 100%

The placer gathers the logic in the centre of the north band, and the banks
of lanes 0 and 3 lie up to 1.5 mm from their lanes.


Global route
------------

Each line is a global route alone on the same clock-tree database, with the
trunks held to met3 and met4.

=====================================  ===================  ========  ============
layer adjustments met1 to met4         overflow (tracks)    setup     hold
=====================================  ===================  ========  ============
0.45, 0.3, 0.2, 0.1 (run 3's)          3,286                +0.544    +0.618
0.3, 0.15, 0.1, 0.05                   230                  +0.613    +0.620
0.25, 0.05, 0.05, 0                    28                   +0.615    +0.633
0.15, 0.1, 0.05, 0                     27                   +0.582    +0.632
0.2, 0.1, 0.05, 0                      3                    +0.581    +0.630
=====================================  ===================  ========  ============

The tightest area (115% of capacity, 1.1% of the die over 100%) is at
(2456, 883) um, in the logic over u_context, no longer in a channel. Run 3
had shown that the detailed router closes from far more overflow than the
global router's count of tracks suggests, so the stage now uses 0.2, 0.1,
0.05 and 0.


Route stage
-----------

=====================================  ===============  ===============
figure                                 run 3            run 4
=====================================  ===============  ===============
placed worst slack                     +0.852 (run 1)   +0.931 ns
global route overflow (tracks)         13,221           72
detailed routing                       10 min           2 min
router markers, antenna violations     0 / 0            0 / 0
setup WNS at ss (extracted)            +0.055 ns        +0.295 ns
hold WNS at ss / ff                    +0.363 / +0.076  +0.391 / +0.085
transition violations                  176              42
clk insertion / skew                   3.788 / 0.607    3.832 / 0.603
trunk report faults                    627              297
=====================================  ===============  ===============

The trunk report's faults are pieces of trunk that the router narrowed to
the default width. It reports ``152.4 um of wire of 20 nets could not keep
their non-default rule away from pins`` and writes 459 um of trunk as taper.
Most of them lie between 2,400 and 2,450 um, in the crowded centre.


Trials
------

- Two free sites on each side of every cell on a trunk took the faults from
  297 to 187, and the clock report to 3.850 / 0.597 ns. Kept.
- Routing the trunks first, so that they give way last, changed nothing
  (187 faults, the same slack). Not kept.
- Regions that hold each lane's registers over its own bank (on the netlist
  of ``7a5efa7``) took placement from +0.874 to -0.112 ns and global route
  to 8,292 tracks of overflow and -1.21 ns of setup. The detailed route
  still had 9,000 markers after six minutes and was stopped. The lanes'
  sums and the tail's results, not the banks, set where the lanes want to
  be. Not kept.


Not run
-------

Sign-off, DRC, LVS and IR drop were not run on this layout; it was a trial
of the floorplan on an older netlist.
