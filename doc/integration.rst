rxeq integration notes
======================

rxeq sits in the strip between the receive front end (north), the
transmitter and deframer (south) and the control processor's AXI4-Lite bus
(west). This note gives what the chip level must provide. The ports and
registers are in ``interface.rst``.


Clocks
------

- ``clk`` is the 80 MHz core clock. It enters on the west edge.
- ``aclk`` is ``clk`` divided by two upstream of the block, with rising edges
  aligned at the pins within the chip's clock skew budget. Paths between
  ``clk`` and ``aclk`` are timed as synchronous, so the chip must keep the
  two pins on one source. The block's ``aclk`` tree is matched to the
  ``clk`` tree's insertion delay within 0.3 ns.
- ``sclk`` is the 24.576 MHz sample clock of the front end, asynchronous to
  ``clk``. Only the sample FIFO and its synchronizers see it.
- In scan mode every clock port is driven at 20 MHz.

Each clock has its own reset (``rst_n``, ``aresetn``, ``srst_n``), asserted
asynchronously and released inside the block through a two-flop
synchronizer. The resets may be applied in any order and alone.


Sample and transmit timing
--------------------------

The echo canceller needs the received samples and the local transmit
symbols on one time base.

- The transmitter and the channelizer must run from one timing reference,
  so that each channel delivers exactly two samples per local transmit
  symbol. The echo is then fixed on the sample grid and only the far end's
  timing drifts, which the timing loop follows (at least 100 ppm).
- The transmit copy on ``tx_*`` runs on the local symbol timing. It writes
  symbol ``k`` of a channel before the channel's first sample of period
  ``k`` and after its second sample of period ``k - 1``, and it keeps
  running, with zero symbols while the transmitter is silent, whenever the
  channel may receive. The echo canceller takes its alignment from this
  order, so a copy that pauses or skips symbols misaligns the echo.
- ``TX_OFFSET[c]`` is the delay in symbols from the copy's symbol timing to
  the echo in the received samples, through the transmit path, the line
  coupling and the channelizer, and at most 128. It is found once for each
  front end and transmit path. With ``TX_OFFSET`` at 0 and the far end
  silent, one channel's echo canceller is left to converge and its echo taps
  are read through the memory window. ``TX_OFFSET`` is then half the index of
  the first tap that carries echo, less one or two symbols for the leading
  edge of the echo path.
- The sample port has no ready. The front end may send samples of any
  channel in any order, up to the rated load of eight channels at 28 kbaud.
  A channel whose samples stop for ``IDLE_TIMEOUT`` ends its burst, and its
  next sample starts a new one, so a front end that gates a channel's
  samples (squelch) must keep delivering every sample while the far end
  transmits.


Power
-----

- Supplies are ``vccd1`` (1.8 V) and ``vssd1``, the standard cells' and the
  macros' alike.
- The block's supply pins are the ends of the met5 horizontal straps on the
  west and east edges. The chip grid must join both ends; the static IR-drop
  analysis of the block feeds from those points alone, and the 3% limit is
  the block's share of the chip's drop.
- The block's signals use met1 to met4, and met4 and met5 carry its grid.


Scan and test
-------------

- Full scan with 16 chains, ``scan_in[i]`` to ``scan_out[i]``, each chain on
  one clock. Shift with ``scan_en = 1`` and ``test_mode = 1``.
- ``test_mode`` bypasses the three reset synchronizers, so the reset pins
  act directly in test.
- While ``scan_en`` is high every macro is deselected, so shifting never
  writes a memory. The macros hold their contents through a scan session,
  but the context-valid flags are flip-flops: apply ``rst_n`` after scan so
  that every channel reloads its defaults.
- In functional mode tie ``scan_en`` and ``test_mode`` low.


Hand-off views
--------------

``make views`` writes them into ``build/views/`` from the routed database
after the ECO:

==========================  ===================================================
file                        contents
==========================  ===================================================
``rxeq.gds``                the layout, cells and SRAMs merged, pins on
                            datatypes 16 and 20
``rxeq.lef``                abstract, every used layer blocked over the die
``rxeq_ss.lib``             timing view at ss_100C_1v60, long-life derates
``rxeq_ff.lib``             timing view at ff_n40C_1v95
``rxeq.v``                  routed netlist
``rxeq.spef``               parasitics from the flow's extraction rules
``rxeq_func.sdc``           constraints of func mode
``rxeq_scan.sdc``           constraints of scan shift
==========================  ===================================================

Each timing view comes from a session with that one corner loaded, so that
the fast view cannot carry the slow corner's delays. The views are written
without port drivers, which the integration sets. Figures that rest on the
SRAM macros' typical-only views are estimates. The block is not signed off:
``signoff/pending`` lists what is open.
