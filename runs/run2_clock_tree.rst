Run 2: clock tree on the placed netlist
=======================================

Commit ``3e023d4`` with the clock-tree stage added (``flow/rxeq/clock.tcl``),
``make cts`` with 6 threads. The stage starts from that commit's
``3_place.odb`` (74,290 placed cells, +0.980 ns with ideal clocks). It builds
the trees of ``clk``, ``aclk`` and ``sclk`` at ss, brings ``aclk`` and
``sclk`` to the mean insertion of ``clk``, reads the constraints again with
propagated clocks, repairs setup at ss and hold at ss and ff, legalizes and
puts the trunk nets on the wide rule. It takes about a minute.

.. image:: run2_cts.png
   :width: 100%

The picture script drew no standard cells at 1400 pixels wide, so it is back
at 2400 and the copy here is scaled down.


Insertion and skew
------------------

``scripts/clock_report.tcl`` walks each tree from its port through buffers,
inverters and clock gates to every sink, macro clock pins included, and takes
the late arrival at ss with the long-life derates. Insertion is the latest
arrival, skew is the latest less the earliest, and ``aclk`` is compared with
``clk`` by their means. Wires are placement estimates until the design is
routed. From ``4_cts_clocks.rpt``::

    clock   sinks  gated  ungated  macro   tree  other  earliest    latest      mean    skew
    clk     11813   5722     6091     14   1507      0     3.465     3.755     3.597   0.291
    aclk      796      0      796      0     79      0     3.581     3.597     3.589   0.017
    sclk      455      0      455      0     50      0     3.501     3.518     3.508   0.017

    aclk mean insertion against clk: -0.008 ns (limit 0.3 ns)

=======  =========  =======  ==========  ==========  =========
clock    insertion  skew     mean        limit       result
=======  =========  =======  ==========  ==========  =========
clk      3.755 ns   0.291    3.597       4.0 / 0.7   met
aclk     3.597 ns   0.017    3.589       0.3 to clk  met
sclk     3.518 ns   0.017    3.508       4.0 / 0.7   met
=======  =========  =======  ==========  ==========  =========

The RTL has 68 clock gates and no always-enabled ones, so 6,077 ``clk``
registers and the 14 macro clock pins hang on the tree with no gate, against
5,722 registers behind a gate. The one-gate-stage rule of the plan is
therefore not met by the structure. The tree is balanced by derated delay
instead, and the case of the design review (a macro pin against a gated
register) is the one that sets the skew here. The earliest sink is
``u_seq.u_context.u_macro/clk1`` and the latest the gated
``u_seq.g_word[30].next_word_q`` registers, 0.291 ns apart.

The tree builder copied 35 of the clock gates next to their registers (68 to
103 gates) and added 1,404 buffers and inverters on ``clk``, 73 on ``aclk``
and 45 on ``sclk``. The ``aclk`` tree was 1.947 ns earlier than ``clk``, and
``sclk`` 1.80 ns. Six delay cells at the ``aclk`` root and five at the
``sclk`` root bring their means to within 0.1 ns of ``clk``. ``sclk`` is
asynchronous in func mode, but scan mode times it with ``clk``, and unmatched
it missed hold there by 1.135 ns at ss, on the synchronizers of the sample
FIFO's write pointer.


Cause and fix of the first tree
-------------------------------

The first tree was built from clock buffers alone (``clkbuf_4``, ``_8`` and
``_16``). At ss with the derate the loaded stages took 0.5 to 0.8 ns at slews
of 0.4 to 0.47 ns, and the tree was 9 to 11 levels deep from the west pin to
the east end, 4.9 mm away. Insertion came to 6.219 ns. At ss an inverter is
1.6 to 2 times as fast as a clock buffer for the same load, so we let the tree
builder choose among all buffers and inverters, and then let it copy clock
gates, which takes the levels below each lane's gate off. Each line below is
a tree built on the same placement:

==============================================  =============  ==========
tree                                            clk insertion  clk skew
==============================================  =============  ==========
clock buffers only, skew bound 0.35 ns          6.219 ns       0.391 ns
buffers and inverters, skew bound 0.35 ns       3.967 ns       0.333 ns
the same, 32 sinks a leaf in place of 16        4.070 ns       0.327 ns
the same as the second, with gate copies        3.755 ns       0.291 ns
gate copies, skew bound 0.25 ns                 5.138 ns       0.240 ns
gate copies, leaf slew aim 0.25 ns              4.351 ns       0.484 ns
gate copies, clusters of 60 um at most          4.119 ns       0.239 ns
==============================================  =============  ==========

The fourth line is the stage's setting. Setup and hold repair left the tree
as it was, so the figures after repair are those of the tree alone.


Timing
------

Setup at ss in func mode with 0.4 ns uncertainty, hold with 0.05 ns, the
constraints read again after the tree (``4_cts.rpt``):

=====================  ==================  ===============  ===============
figure                 placed, ideal       after the tree   after repair
=====================  ==================  ===============  ===============
setup WNS ss           +0.980 ns           +0.546 ns        +0.522 ns
setup TNS ss           0                   0                0
setup WNS ff                                                +4.352 ns
hold WNS ss                                                 +0.401 ns
hold WNS ff                                                 +0.088 ns
hold WNS, worst                            -0.044 ns        +0.088 ns
hold TNS                                                    0
placed cells           74,290              75,855           76,387
cell area (um2)        834,224                              845,946
=====================  ==================  ===============  ===============

Hold repair aimed at 0.1 ns. It started from -0.041 ns (TNS -0.418 ns) with
645 endpoints under its aim, and added 615 buffers. The worst setup path after repair is in the tail's shared
multiplier, ``u_dfe.step_q[0]`` to ``u_dfe.product_q[0][27]``, launched at
3.58 ns and captured at 2.99 ns (early), with 0.23 ns given back for the
common part of the tree::

    14.48   data required time
   -13.96   data arrival time
     0.52   slack (MET)


Checks seen to fail
-------------------

- The clock report on the placed database (a copy of ``3_place.odb`` as
  ``build/cts/placed.odb``, ``make build/cts/placed_clocks.passed
  FLOW_DIR=build/cts``) failed as it must, with ``clocks: FAIL aclk has no
  tree`` and ``clocks: FAIL clk insertion 123.987 ns over 4.0 ns``, among
  others.
- ``scripts/trunk_report.py`` on ``4_cts.def`` and on ``3_place.def`` ended
  with ``FAIL trunk_report: no routed clock wires`` and exit 1. On copies of
  ``4_cts.def`` with wires written into the 354 trunk nets it passed with
  met3 and met4 wires on the rule, and failed with a met2 wire and a tapered
  met3 wire (``width 0.300 um on met3, under 0.600``).


Observations and what was not run
---------------------------------

- Insertion leaves 0.245 ns for routing. The wide rule lowers the trunk's
  resistance, which the estimates do not count.
- Scan mode is not repaired by the stage. Read on ``4_cts.odb``, its hold is
  +0.297 ns at ss and -0.077 ns at ff (TNS -1.27 ns), on the ``sclk`` to
  ``clk`` synchronizers (``u_smp.write_gray_q[2]`` to
  ``u_smp.u_write_pointer_sync.meta_q[2]``). The delay cells at the ``sclk``
  root shrink more from ss to ff than the ``clk`` tree does. Its setup misses by
  10.3 ns from ``aresetn`` to ``s_axi_wready``, where the reset's 12.5 ns
  bound meets the 20 ns output budget of shift mode. That miss is already
  there at placement (-10.07 ns) and lies in the constraints.
- Read back from ``4_cts.odb`` in a new session, ff hold is +0.074 ns
  (``tx_sym[5]`` to ``u_tx.port_symbol_q[5]``) against +0.088 ns in the
  stage. Port paths count from a register near the mean arrival, picked when
  the constraints are read. The difference is not yet explained.
- The 35 gate copies change the netlist beyond buffering. Equivalence of
  ``4_cts.v`` was not run.
- Not run: routing, extraction, the insertion and skew report on extracted
  wires, the trunk report on routed wires, sign-off.
