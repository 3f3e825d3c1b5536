Release 1.0: make signoff from a clean checkout of 77b1f92
==========================================================

Release 1.0 is commit ``77b1f92``, the commit that records run 15. The
release run took a clean clone of it (an empty ``build/``), ran ``make
signoff THREADS=8`` once, so that the flow ran at the thread count of run 15
(8, at which it repeats exactly), and then ``signoff run signoff/rxeq.toml
--release``. Neither recorded figures: the sign-off command's ``record``
check compared its figures with the committed ``runs/signoff.csv`` of run 15.

A first attempt with a separate ``make eco`` stopped in the clean checkout
with ``No rule to make target 'build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef'``,
because make had looked at ``build/kit`` before the kit step wrote the
LEF copies. ``make signoff``, which runs the kit step in a make of its own
first, does not meet this; the attempt was stopped, ``build/`` emptied and
the run above started. ``49402bb`` (after the release) gives the LEF copies
a rule, so that ``make eco`` alone also runs from a clean checkout.


Result
------

The release run rebuilt the same layout: the synthesized netlist, the
routed DEF after the ECO and all six timer reports (ss, ff and tt in func
and scan mode) are byte for byte those of run 15. ``make signoff`` took about 60
minutes, about 40 of them in the sign-off command, and ended::

    SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: failed: route eco-clocks trunk-report

The 30th check is ``record``, which run 15 wrote and this run compared: all
14 recorded figures equal run 15's (16 of 16 items passed).

``signoff run signoff/rxeq.toml --release --out build/signoff/release -j
12`` then took about 36 minutes on the same build and ended::

    SIGNOFF PASS rxeq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks the run as a release run, with no check left out. The
pending list holds only the project's own rows (the clock report, the trunk
report, the overflow, L4 and L5), which name no sign-off check, so the
release bars found nothing open.


Figures against the README at the release commit
------------------------------------------------

=========================================  ==============================  ==============================
README figure (run 15)                     README                          release run
=========================================  ==============================  ==============================
sign-off verdict                           SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks (with
                                                                           ``record`` compared)
setup at ss / hold at ff                   +0.671 / +0.097 ns              +0.6707 / +0.0970 ns
data slew at ss                            none over, worst 0.513 ns       none over, worst 0.5127 ns
clock-pin slew at tt                       122 ps                          122.05 ps
clock trunks                               109 faults                      109 faults
clk insertion / skew, mean                 4.461 / 0.802 ns, 3.994 ns      4.461 / 0.802 ns, 3.994 ns
aclk against clk                           +0.002 ns                       +0.002 ns
routed netlist against the RTL             equal, 1,035 of 40,933 points   equal, 544 of 40,933 points
                                           by random runs                  by random runs
global route overflow                      4 tracks                        4 tracks
static IR drop                             1.17%                           1.1748% VDD, 1.05% VSS
DRC and LVS decks                          0 / clean                       pass / pass
router markers, antennas                   0 / 0                           0 / 0
crossings                                  pass                            pass
hand-off views against the layout          ss pass; ff, tt pass with       ss, ff and tt pass on 706
                                           ``de1700a``                     arcs each
placed cells                               82,486                          same DEF
engine cycles per sample                   72                              72
testbench                                  12 of 12                        pass (17 of 17 items)
mutants                                    26 of 30, 19 of 20              26 of 30, 19 of 20
coverage                                   99.8% / 99.5%                   99.844% / 99.531%
scan shift, reset, isolation               pass                            pass
power (workload, tt)                       141.4 mW                        141.4 mW
residual echo                              25.5 dB (model)                 not run: a model study, not
                                                                           part of ``make signoff``
=========================================  ==============================  ==============================

Every figure agrees. The only difference is the share of the rtl check's
compare points that rest on random runs (544 against 1,035), which its
proof search decides anew on each run; both runs pass.


Open at the release
-------------------

The project's own clock report (clk insertion 4.461 ns and skew 0.802 ns
against 4.0 and 0.7 ns), the trunk report (109 faults), the global route's
4 tracks of overflow, the residual echo (L4, 25.5 dB against 28 dB) and the
cell count (L5, 82,486 placed against about 38,000), each in
``signoff/pending`` with its best figure, what limits it and what was tried.
