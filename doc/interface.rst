rxeq interface
==============

This note gives what is seen at the ports and registers of ``rxeq``, fully
enough to verify from. The processing behind them is in the specification.


Ports
-----

==================  ====  =====  ========  ==========================================
port                dir   bits   clock     meaning
==================  ====  =====  ========  ==========================================
clk                 in    1      -         core clock, 80 MHz
rst_n               in    1      -         core reset, low active, asserted asynchronously
aclk                in    1      -         AXI clock, clk divided by two, edges aligned
aresetn             in    1      -         AXI reset, low active
s_axi_awaddr        in    12     aclk      write address (byte address, bits 1:0 ignored)
s_axi_awvalid       in    1      aclk
s_axi_awready       out   1      aclk
s_axi_wdata         in    32     aclk
s_axi_wstrb         in    4      aclk      byte enables
s_axi_wvalid        in    1      aclk
s_axi_wready        out   1      aclk
s_axi_bresp         out   2      aclk      always 00 (OKAY)
s_axi_bvalid        out   1      aclk
s_axi_bready        in    1      aclk
s_axi_araddr        in    12     aclk
s_axi_arvalid       in    1      aclk
s_axi_arready       out   1      aclk
s_axi_rdata         out   32     aclk
s_axi_rresp         out   2      aclk      always 00 (OKAY)
s_axi_rvalid        out   1      aclk
s_axi_rready        in    1      aclk
scan_en             in    1      -         scan shift enable, 0 in func mode
test_mode           in    1      -         reset synchronizer bypass, 0 in func mode
scan_in             in    16     -         chain inputs
scan_out            out   16     -         chain outputs (0 in func mode before stitching)
sclk                in    1      -         sample clock, 24.576 MHz, asynchronous
srst_n              in    1      -         sample-side reset, low active
smp_i, smp_q        in    12     sclk      sample rails, signed
smp_tag             in    3      sclk      channel
smp_valid           in    1      sclk      one sample per sclk edge while high
tx_sym              in    8      clk       ``{q[3:0], i[3:0]}``, signed odd levels
tx_tag              in    3      clk       channel
tx_valid            in    1      clk       one symbol per clk edge while high
dec_sym             out   8      clk       ``{q[3:0], i[3:0]}`` slicer decision
dec_quality         out   8      clk       255 - min(255, (abs(e.r) + abs(e.i)) >> 2)
dec_tag             out   3      clk       channel
dec_valid           out   1      clk
dec_ready           in    1      clk
==================  ====  =====  ========  ==========================================


Sample port
-----------

A sample is taken on each rising ``sclk`` edge with ``smp_valid`` high. It
enters a 16-entry FIFO towards the core clock. When the FIFO is full the
sample is dropped, ``SMP_DROPS`` counts it and ``STATUS.SMP_OVERFLOW`` is
set. Each drop flips a flag that the core side follows on ``clk``, so drops
are counted exactly while ``clk`` runs; of several drops while ``clk`` is
stopped, an even number leaves no trace. The port has no ready, so the FIFO must not fill at the rated load of
eight channels at 28 kbaud (448,000 samples per second against one pass per
72 cycles, 1.11 M per second).

A channel's samples must go on after the last symbol of a burst, because a
symbol is decided only once the centre ``D/2`` symbols later has been pushed
(see the specification, section *Retraining*). After the sample at the
centre of a burst's last symbol, the front end must deliver at least
``D + 5`` further samples of the channel at its usual rate, 13 at ``D = 8``.
With nominal timing ``D + 3`` samples are enough. One more allows for the
timing loop, which may take that centre from the next sample, and one for a
far end at -100 ppm. Its symbols are longer than the two samples that the
front end counts for each, and over a burst of 5,000 symbols the last centre
moves by one sample. A longer burst needs one more sample for every further
5,000 symbols. The decisions that these samples give beyond the burst's last
symbol are output and counted like any other, and the deframer, which knows
its frame length, discards them.

While ``srst_n`` or ``rst_n`` is asserted, and until both are released and
the sample side has let go, samples are ignored and not counted. After
pulses of at least ten ``sclk`` periods with both clocks running, the sample
side leaves reset on the second ``sclk`` edge after the later of the two
releases, and a sample on any later edge (from the third edge on) is taken.
After a shorter pulse the sample side can stay in reset for up to twelve
``sclk`` periods after the release, and after ``srst_n`` it stays in reset
while ``clk`` is stopped.

Every sample that reaches the core side of the FIFO takes a stamp, its echo
position, from the transmit symbols of its channel (see *Transmit port*).
A sample of a channel whose ``CH_CTRL.EN`` is 0 at the time it leaves the
FIFO is dropped without a pass and does not count in ``n``, but it has been
stamped. A sample dropped at a full FIFO, or ignored during a reset, takes no
stamp.


Transmit port
-------------

Each ``clk`` edge with ``tx_valid`` high writes ``tx_sym`` as the next symbol
of channel ``tx_tag``: symbol ``k`` (counted from 0 since ``rst_n``) goes to
ring slot ``k mod 256``. The port has no ready and takes one symbol per
cycle. While ``rst_n`` is asserted, or before the core side's reset has been
released, symbols are ignored.

The symbols also set the echo position of the channel's samples (see the
specification, section *Echo canceller*). A symbol counts for every sample
of its channel whose ``sclk`` edge comes after the symbol's ``clk`` edge, and
for none whose ``sclk`` edge comes at least four ``clk`` cycles (50 ns)
before it. Nearer than that the order is free.

The transmit copy and the front end share the local symbol timing. In normal
operation the copy writes symbol ``k`` of a channel between the channel's two
samples of period ``k - 1`` and its first sample of period ``k``.
``TX_OFFSET`` is the delay of the echo path in symbols against that timing,
from 0 to 128 (the specification derives this limit from the ring size).

The copy must keep running while the channel receives, with zero symbols (0
on both rails) while the transmitter is silent. If it stops, every later
sample of the channel takes the same stamp, so the canceller subtracts a
replica of the last symbols sent from each of them and adapts its taps to
it. When the copy resumes, the echo stays off by the symbols it missed until
the next ``rst_n``.


Decision port
-------------

Every decision of a live pass is queued in a 16-entry FIFO and offered with
``dec_valid``. A transfer takes place on a ``clk`` edge with ``dec_valid`` and
``dec_ready`` both high. ``dec_sym``, ``dec_quality`` and ``dec_tag`` stay
stable while ``dec_valid`` is high and ``dec_ready`` low. When the FIFO is
full (``dec_ready`` held low), a new decision is dropped, ``DEC_DROPS``
counts it and ``STATUS.DEC_DROP`` is set. The engine never stalls on the
decision port. Decisions of one channel leave in the order of its symbols.
Decisions of different channels leave in the order the passes ran.

At the rated load each channel decides once per symbol period of 35.7 us,
224,000 decisions per second in all, so the 16 entries hold two decisions of
every channel, and a stall of ``dec_ready`` loses nothing while it meets no
more than two decisions of any channel. Two effects bring a channel's
decisions closer together than its symbols:

- A sample may wait up to 7.6 us for the passes ahead of it (the rest of a
  running pass, a rerun and the passes of the seven other channels, whose
  samples may arrive with it), while the channel's next sample starts at
  once.
- A strobe slip gives a channel two decisions half a symbol apart, about
  once every 10,000 samples at 100 ppm.

Three decisions of one channel can therefore fall within
1.5 x 35.7 - 7.6 = 46.0 us, and ``dec_ready`` may be held low for at most
45 us (3,600 ``clk`` cycles) at the rated load. It must have been high for
at least 16 ``clk`` cycles before the stall, so that the FIFO holds no more
than the decision just queued when the stall starts. Without slips the
limit would be 2 x 35.7 - 7.6 = 63.8 us.

``DEC_DROPS`` and ``STATUS.DEC_DROP`` do not say which channel lost a
decision. A deframer finds a loss on a channel by counting the decisions it
takes with that ``dec_tag`` and comparing its count with
``CH_COUNT[31:16]`` modulo 2^16, once the channel's burst has ended and its
decisions have left the FIFO.


AXI4-Lite port
--------------

The register file takes one write and one read at a time. A write is taken
once both its address and data have arrived, in either order or together, and
the next write is taken after ``bready``. A read is taken when ``arvalid`` is
high, and the next read after ``rready``. ``bvalid`` and ``rvalid`` are high
from the first ``aclk`` edge after the one that takes the transfer. A read
taken together with a write waits one cycle, so its ``rvalid`` comes an edge
later and it returns the new value. Reads and writes are taken independently
of each other's pending response. Bytes whose ``wstrb`` bit is 0 keep their
value. Writes to read-only registers and to unmapped addresses are ignored,
and reads of unmapped addresses return 0. Both responses are always OKAY.

While ``aresetn`` is asserted, ``awready``, ``wready`` and ``arready`` are
low and ``bvalid`` and ``rvalid`` are low. The AXI side leaves reset on the
second ``aclk`` edge after ``aresetn`` rises, and a transfer offered from the
third edge on is taken normally. The core side leaves ``rst_n`` the same way
on ``clk``: a transmit symbol from the third ``clk`` edge on is taken.


Registers
---------

Addresses are byte addresses. Fields not listed read 0.

Global registers
~~~~~~~~~~~~~~~~

=======  ============  ======  ==========================================  =========
address  name          access  fields                                      reset
=======  ============  ======  ==========================================  =========
0x000    ID            RO      0x52584551                                  
0x004    CONFIG        RO      [3:0] LANES, [11:8] channels - 1            0x704
0x008    CTRL          RW      [0] ENABLE, [1] RETRAIN, [3:2] THRESH,      0x100
                               [9:4] ITER_LIMIT
0x00C    IDLE_TIMEOUT  RW      [7:0] ticks of 256 engine cycles            0x40
0x010    STATUS        RO/W1C  [0] SMP_OVERFLOW (W1C), [1] DEC_DROP         0
                               (W1C), [2] RETRAIN_BUSY, [6:4] RETRAIN_CH,
                               [7] CORE_RESET, [15:8] CTX_VALID,
                               [23:16] BURST_ACTIVE
0x014    SMP_DROPS     RO, WC  [15:0] dropped samples, stops at 65535      0
0x018    DEC_DROPS     RO, WC  [15:0] dropped decisions, stops at 65535    0
0x01C    PASS_MAX      RO, WC  [7:0] most engine cycles between the        0
                               first-slot issues of two passes when the
                               second was waiting
0x020    LIVE_PASSES   RO      [31:0] live passes since reset              0
0x024    RERUN_PASSES  RO      [31:0] rerun passes since reset             0
0x030    MEM_ADDR      RW      [8:0] word, [14:12] memory                  0
0x034    MEM_WDATA     RW      [31:0]                                      0
0x038    MEM_CMD       RW      write: [0] GO, [1] WRITE; read: [0] BUSY,   0
                               [1] DROPPED
0x03C    MEM_RDATA     RO      [31:0] word of the last window read         0
=======  ============  ======  ==========================================  =========

WC: any write clears the register, whatever its byte enables. ``ENABLE`` 0
stops new passes, and samples that leave the FIFO are then dropped.
``RETRAIN`` 0 keeps every channel, and ``RETRAIN_EN`` 0 its channel, out of
the retraining queue (channels already queued, and a running retraining, go
on). ``THRESH`` selects 9.375, 6.25 or 3.125% (3 acts as 2). ``ITER_LIMIT``
and ``IDLE_TIMEOUT`` 0 act as 1. For ``PASS_MAX`` the second pass was
waiting when its sample or rerun was ready, with ``ENABLE`` 1, from cycle 71
of the first pass or earlier until its issue, cycle 0 being the first pass's
first-slot issue. ``CORE_RESET`` reads 1 while the core side is in reset.
The core-side fields read their reset values while ``rst_n`` is asserted.

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` (0 to 7) has its registers at ``0x100 + 0x20*c``.

======  ==========  ======  ================================================  ======
offset  name        access  fields                                            reset
======  ==========  ======  ================================================  ======
0x00    CH_CTRL     RW      [0] EN, [2:1] CONST (0 QPSK, 1 16-QAM, 2 and 3     0
                            64-QAM), [5:3] DHALF, [11:6] TRAIN_LEN (above
                            32 acts as 32), [12] RETRAIN_EN, [13] CLOOP,
                            [14] TLOOP
0x04    CH_STEP     RW      [3:0] MU_ECHO, [7:4] MU_FF, [11:8] MU_FB,         0x448
                            [15:12] ECHO_BOOST, [18:16] ECHO_FINE
0x08    CH_LOOP     RW      [3:0] CKP, [8:4] CKI, [12:9] TKP, [17:13] TKI     0
0x0C    CH_TXOFF    RW      [7:0] TX_OFFSET                                   0
0x10    CH_FFINIT   RW      [15:0] FF_INIT, signed                            0x4000
0x14    CH_STATUS   RO      [0] ACTIVE, [1] QUEUED, [2] RETRAINING,            0
                            [3] CONVERGED, [4] LIMIT, [5] ABORTED,
                            [6] SKIPPED, [13:8] ITERATIONS
0x18    CH_MSE      RO      MSE of the last completed iteration               0
0x1C    CH_COUNT    RO      [8:0] n modulo 512 (the count has 17 bits),       0
                            [31:16] decisions of live passes, those
                            dropped at the decision FIFO included
======  ==========  ======  ================================================  ======

``MU_ECHO`` is the final step exponent of the echo canceller.
``ECHO_BOOST`` makes the step start larger after ``rst_n`` and come down to
``MU_ECHO`` as the channel's sample count grows (see the specification,
section *Echo step schedule*). ``ECHO_FINE`` makes the echo coefficient step
finer and the echo range smaller by the same power of two (specification,
section *Echo canceller*). Both reset to 0, which gives the fixed step ``MU_ECHO`` and the
full echo range. ``ECHO_FINE`` is chosen from the local transmit
constellation and the echo level as the specification gives in section
*Echo range*.

The echo taps hold the echo path scaled by the ``ECHO_FINE`` they adapted
at, so the host must keep to these rules:

- Set ``ECHO_FINE`` only before the channel's first burst after ``rst_n``,
  or while its echo taps are cleared (``EN`` 0 and zeros written to its 240
  echo slots through the memory window). Clearing the taps does not restart
  the step schedule, which follows ``n`` until ``rst_n``.
- ``aresetn`` returns ``CH_STEP`` to 0x448 and keeps the taps. Write
  ``CH_STEP`` again, with the channel's ``ECHO_FINE``, before setting
  ``EN``.

A pass samples its channel's registers when it is issued. A change made
during a pass applies from the next pass of that channel, so reconfiguring
or disabling a channel mid-pass never splits a pass. ``CONVERGED``,
``LIMIT``, ``ABORTED`` and ``SKIPPED`` give how the last retraining ended and
are cleared when the channel joins the queue again; ``ITERATIONS`` counts its
completed iterations.

Memory window
~~~~~~~~~~~~~

``MEM_ADDR`` selects a memory (0 to 3 u_coef[0..3], 4 u_txhist, 5 u_capture,
6 u_context, 7 none) and a word. Writing ``MEM_CMD`` with ``GO`` starts a
read, or a write of ``MEM_WDATA`` with ``WRITE``; ``BUSY`` is 1 until it is
done, and ``GO`` while busy is ignored. A request uses ``MEM_ADDR`` and
``MEM_WDATA`` as they stood at its ``GO``. A read is made on port 1 in a cycle
where the engine does not read that macro, a write on port 0 in a cycle where
neither the engine nor the transmit port writes it. While passes run back to
back, each pass leaves eight such cycles, so an access ends within about 80
engine cycles. A request made while ``rst_n`` is asserted is dropped
(``DROPPED``). For memory 7 a read returns 0.


Requests that meet
------------------

=============================================  ===================================
case                                           outcome
=============================================  ===================================
AXI write and read in the same cycle           write first, read returns the new value
AXI write and read of one register             as above
window read against the engine's write-back    order free: old or new word
of that word
window write against the engine                order free; the engine's next
                                               write-back of that word wins. Write
                                               only to channels with ``EN`` 0 and
                                               no pass in flight
transmit write against echo reads of the ring  different cycles on different
                                               ports; a read sees the symbol if it
                                               was written before the pass began
transmit write against a sample of the same    the write counts for the sample if
channel                                        the sample's ``sclk`` edge comes
                                               after the write's ``clk`` edge, not
                                               if it comes four ``clk`` cycles or
                                               more before; order free in between
transmit write against a window write of       the transmit write goes first, the
u_txhist                                       window write waits
sample FIFO full                               new sample dropped and counted
decision FIFO full (``dec_ready`` held low)    new decision dropped and counted;
                                               the engine does not stall
channel reconfigured or disabled mid-pass      the pass finishes with the old
                                               values
new burst on a retraining channel              retraining ends at the next pass
                                               boundary, ``ABORTED``; the live
                                               pass runs next
new burst on a queued channel                  it leaves the queue, ``ABORTED``,
                                               ``ITERATIONS`` 0; the live pass
                                               runs
samples of two channels in the FIFO            passes run in FIFO order
samples waiting and a rerun due                the live sample goes first
=============================================  ===================================


Resets
------

What each reset does alone is given in the specification, section *Clocks,
resets and modes*. At the ports:

- ``rst_n``: ``dec_valid`` falls at once; samples and transmit symbols are
  ignored; the AXI port keeps working and core-side registers read their
  reset values. ``CORE_RESET`` rises, and window requests start to be
  dropped, two to three ``clk`` cycles after ``rst_n`` falls.
- ``aresetn``: the AXI port takes nothing; read-write registers return to
  their reset values and ``MEM_RDATA`` and ``DROPPED`` are cleared, while the
  core side's status flags and counters are kept;
  the decision port keeps its queued decisions. After a pulse shorter than
  one ``aclk`` period the AXI side can leave reset one edge later than the
  AXI4-Lite port section gives.
- ``srst_n``: the sample port takes nothing; queued samples are lost without
  being counted.
