Runs 8 to 10: the frozen RTL, the ECO and the full sign-off
============================================================

Run 8 took the frozen RTL (``318384e``) through the flow with the clock tree
built in clusters of 64 sinks (``c107103``), and we ran the sign-off command
in full on it. Its failures decided runs 9 and 10: run 9 tried sharper clock
edges, and run 10 kept run 8's tree and added the ECO stage, which resizes
or buffers the drivers of the last transition misses, repairs the
scan-enable tree and delays the scan inputs. Run 10 (``5619621``, ``make
eco``) is the layout that the README describes, and we ran the sign-off
command on it in full, with ``--record``.

.. image:: run10_routed.png
   :width: 100%


Flow figures
------------

On the flow's own extraction, at ss with the long-life derates, hold also at
ff:

======================================  =================  =================  =================
figure                                  run 8              run 9              run 10
======================================  =================  =================  =================
commit                                  ``c107103``        ``2927602``        ``5619621``
placed worst slack                      +1.020 ns          +1.020 ns          +1.020 ns
global route overflow (tracks)          340                354                340
detailed routing                        2 min              3 min              2 min
setup WNS at ss                         +0.600 ns          +0.624 ns          +0.600 ns
hold WNS at ss / ff                     +0.334 / +0.071    +0.268 / +0.053    +0.334 / +0.070
transition violations after the ECO     13 (no ECO)        0                  0
router markers, antenna violations      0 / 0              0 / 0              0 / 0
clk insertion / skew                    3.910 / 0.385      4.533 / 0.578      3.910 / 0.384
aclk against clk, mean insertion        -0.142 ns          -0.828 ns          -0.249 ns
trunk report faults                     162                not read           151
======================================  =================  =================  =================

Run 10 repeats run 8 exactly up to the ECO. The ECO found 123 transition
misses once scan_en was left free, all but 4 on the scan-enable tree::

    report: before the ECO setup -5.950 ns, hold at ff 0.071 ns, 123 transition violations
    report: sclk_delay129897 (sky130_fd_sc_hd__clkdlybuf4s25_1) gets eco_slew142483 on its output
    report: clkbuf_0__000471_ from sky130_fd_sc_hd__inv_6 to sky130_fd_sc_hd__inv_8
    report: 16 scan inputs get a delay cell
    report: 6 clock cells resized or added, 134 nets routed again
    report: after the ECO setup 0.600 ns, hold at ff 0.070 ns, 0 transition violations (0 with scan_en free), 0 routing markers, 0 antenna violations

(The setup figure before the ECO counts scan paths, because scan_en is free
there; the one after it is func mode again.)


Sign-off on run 8
-----------------

The run was stopped during the DRC deck, once run 10 was ready; every other
check had reported::

    FAIL  crossings    9 of 10 items passed
            fail synchroniser/u_axi_reset.sync_q: ... matches no crossing that an earlier entry has not taken
    FAIL  electrical   15 of 19 items passed
            fail slew/scan/ss_100C_1v60: 124 pins over; worst g_lane[1].u_lane_clk_gate.u_cell/SCE 1.528 ns (at most 0.75)
    FAIL  slack        39 of 42 items passed
            fail hold/scan/ff_n40C_1v95: -0.083266 ns (at least 0), scan_in[0] to g_lane[0].u_lane.u_coef.write_mask_q[1]$_DFFE_PP_/SCD
    FAIL  clocks       20 of 22 items passed
            fail slew/func/tt_025C_1v80: 208.12 ps (at most 150), u_tx.write_pointer_q[5][7]$_DFFE_PP0P_/CLK; 7669 of 13402 pins over
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

and passed lock, design, size, bench, coverage, structure, antenna, equiv,
placement, grid, parasitics, corners, macros, exceptions, constrained, sdc,
power, gatesim, routing, ir, rtl and lvs.

- The crossing entry for the register file's two reset synchronizers
  matched nothing, because both run on the clock of the reset that they
  follow. The entry was removed.
- The scan-enable tree had never been repaired: the stages hold scan_en at
  0, and the clock stage had moved the always-enabled gates away from the
  tree. The ECO now leaves scan_en free and repairs it.
- In shift, scan_in[0] reached its chain's first register before that
  register's clock. The ECO puts a delay cell behind every scan input.
- The clock pins' slew at the typical corner is a property of the tree. Run
  9 built the tree for 0.25 ns at the sinks at ss, which met 150 ps on
  estimated wires (147 ps), but once routed clk's insertion was 4.53 ns and
  aclk 0.83 ns from clk, both over their limits. Run 10 keeps run 8's tree,
  and the miss stays open.
- Three survivors were new with the frozen RTL. Longer retraining, a
  channel past 1,030 passes and a reset of the core with the drop toggle at
  1 were added to three runs (``a002dde``), which catch one of them; the
  other two give the same behaviour at the ports as the RTL.


Sign-off on run 10
------------------

``signoff run signoff/rxeq.toml --record`` on run 10's files, commit
``5619621``, took 81 minutes with 12 jobs::

    SIGNOFF FAIL rxeq (not signed off): 26 passed; failed: mutants, clocks, electrical
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 13 pins over; worst g_lane[3].cursor_q[0]$_DFFE_PP_/D 1.043 ns (at most 0.75)
            fail slew/scan/ss_100C_1v60: 13 pins over; worst g_lane[3].cursor_q[0]$_DFFE_PP_/D 1.043 ns (at most 0.75)
    PASS  slack        42 of 42 items passed
    FAIL  clocks       20 of 22 items passed
            fail slew/func/tt_025C_1v80: 208.12 ps (at most 150), u_tx.write_pointer_q[5][7]$_DFFE_PP0P_/CLK; 7671 of 13402 pins over
            fail slew/scan/tt_025C_1v80: 208.12 ps (at most 150), u_tx.write_pointer_q[5][7]$_DFFE_PP0P_/CLK; 7671 of 13402 pins over
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  crossings    9 of 9 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed

It passed lock, design, size, bench, coverage, structure, equiv, antenna,
crossings, placement, grid, parasitics, slack, corners, macros, power,
gatesim, exceptions, constrained, sdc, routing, ir, rtl, lvs, drc and
goals, in both modes where a check has modes.

===========================================  ==============================
sign-off figure                              run 10
===========================================  ==============================
setup slack, func, ss / tt / ff              +0.688 / +3.424 / +4.489 ns
hold slack, func, ss / tt / ff               +0.374 / +0.139 / +0.056 ns
hold slack, scan, ff                         +0.056 ns
clk latency / skew (ss)                      3.495 / 0.307 ns
clock-pin slew at tt                         208 ps
synthesized / placed cells                   60,426 / 79,259
cell area, utilization                       875,325 um2, 47.1%
die                                          4980 x 1237.6 um
wire                                         4.75 m, 0 router markers
DRC deck, LVS                                0 violations, clean
IR drop                                      1.04% (18.7 mV)
power (workload run, tt)                     123.9 mW, 64.7 mW in macros
===========================================  ==============================

The mutants check ran on the testbench of ``5619621``. On ``a002dde``, with
the three extended runs, ``--only design,bench,coverage,mutants`` passes with
26 of 30 and 19 of 20, so no row stands for it.

The electrical misses are all on data nets that the flow's own extraction
gives far less slew: the worst, ``g_lane[3].cursor_q[0]/D``, is 0.55 ns on
the flow's parasitics, 0.71 ns when the layout tool reads sign-off's, and
1.04 ns in sign-off's own timing. The flow uses the platform's extraction
rules, and the ECO judged the layout by them.

The clock report and the trunk report on run 10 (``make eco-clocks``,
``make trunk-report``)::

    clocks: clk 12156 sinks (12156 gated, 0 not, 14 macro pins), insertion 3.910 ns, skew 0.384 ns, mean 3.708 ns, 0 antenna diodes
    clocks: aclk mean insertion against clk -0.249 ns
    clocks: PASS, see build/flow/reports/7_eco_clocks.rpt
    trunk_report: 324 trunk nets from aclk, clk, sclk, 5297 wire segments, 1718 segments of pin access inside cell outlines (283.0 um)
    FAIL trunk_report: 151 faults

Scan shift through all 16 chains of the routed netlist, the four-state
reset check, the reset isolation check and the floorplan check on the
routed layout passed. ``make views`` wrote all eight views from run 10.


What failed and what was not run
--------------------------------

Each miss stands in ``signoff/pending`` with its figure:

- Clock-pin slew at the typical corner, 208 ps against 150 ps. Run 9 shows
  that this tree cannot meet it and the 4.0 ns insertion limit at once.
- 13 data pins over 0.75 ns at ss, seen by sign-off's extraction only. An
  ECO round on sign-off's own parasitics is the next step.
- The trunk report, 151 pieces off the wide rule.
- The cell count (L5) and the residual echo floor (L4).

Not run: sign-off on run 9, and an ECO round on sign-off's parasitics. Run
8's sign-off was stopped during the DRC deck, so that run has no deck
result.

Checks seen to fail
-------------------

- The clock report's new check, one gate stage for every sink, on run 3's
  layout: ``clocks: FAIL clk has 6251 sinks that do not pass exactly one
  gate stage`` (and 796 on aclk, 455 on sclk).
- The floorplan check on run 10's layout with one met1 segment changed to
  li1: ``FAIL routing layers: ... outside met1-met4: li1``.
- The trunk report on every routed layout so far (151 faults on run 10).

Clocks on sign-off's parasitics
-------------------------------

The clock report on run 10 with sign-off's own SPEF at ss
(``parasitics/ss_100C_1v60.spef``, the kit's maximum extraction rules) in
place of the flow's::

    clocks: clk 12156 sinks (12156 gated, 0 not, 14 macro pins), insertion 3.993 ns, skew 0.330 ns, mean 3.793 ns, 0 antenna diodes
    clocks: aclk mean insertion against clk -0.315 ns
    clocks: FAIL aclk is -0.315 ns from clk, over 0.3 ns

The flow extracts with the platform's rules, which give less capacitance
than the kit's maximum rules that sign-off uses. A trial with the kit's
maximum rules in the route stage and the ECO (run 11, not committed) saw the
misses that sign-off sees, but its ECO left 5 transition misses, setup fell
to +0.394 ns and clk's insertion rose to 4.167 ns, so the flow keeps the
platform's rules for now and the aclk match is listed as open.
