rxeq specification
==================

rxeq is the receive equalizer and echo canceller of the power-line carrier
teleprotection terminal. It takes channelized complex baseband at two samples
per symbol for up to eight carrier channels, cancels the echo of the local
transmitter, recovers carrier and symbol timing, equalizes with a fractionally
spaced feedforward filter and a six-tap decision feedback filter, and delivers
one decision per received symbol. After each burst it retrains the channel on
the captured preamble until the mean-square error settles.

The block is one flat level, ``rxeq``, on sky130hd at 80 MHz under the
long-life derate. It has four multiply-accumulate lanes (parameter ``LANES``),
seven SRAM macros and about 82,000 placed cells (see *Size*).

Every number that verification needs is given once in this document. The
reference model in ``model/`` follows it bit for bit, and where the two differ
the document is corrected first.


Processing
----------

The engine runs one *pass* for each received sample of one channel. A pass
applies every tap of that channel once and writes every tap back updated.

We number the samples of channel ``c`` from 0. ``n`` is the number of samples
of the channel received before the current one, kept modulo 2^17. The dither
seeds and the echo step schedule use all 17 bits of it. The echo canceller
reads the transmit ring at the stamp that each sample takes from the
transmit count (see *Echo canceller*), not at ``n``.

A live pass does the following, in this order.

1. The lanes form the echo replica from the 240 echo taps and the transmit
   ring, and the feedforward sum from the 16 feedforward taps and the 16
   history entries from the newest centre on, as the history stood before
   the pass.
2. If the previous pass of the channel pushed the newest centre and the
   burst has pushed enough entries to reach back ``D`` entries from it, the
   feedback sum is subtracted, the slicer decides and the error is formed.
   The carrier loop is updated from the decision.
3. The residual (sample less replica) goes through the timing interpolator,
   which gives 0, 1 or 2 new entries. Each is derotated by the carrier phase
   and pushed into the history. A pushed centre updates the timing loop.
4. The errors and regressor energies of this pass become the lagged update
   of the next pass of the same channel.

The taps written back in pass ``k`` of a channel carry the error and
regressor of pass ``k - 1`` of the same channel. All three filters compute
their sums with the taps as they were before the update of the pass.


Number formats
--------------

All values are two's complement integers. ``>>`` is an arithmetic shift
right (floor division by a power of two). ``sat_w(v)`` clamps ``v`` to the
range of a ``w``-bit signed number. A complex value ``a`` has rails ``a.r``
and ``a.i``, and complex products are ``(a.r*b.r - a.i*b.i, a.r*b.i + a.i*b.r)``.

============================  =====  ==========================================
quantity                      bits   note
============================  =====  ==========================================
input sample ``x``            12     ``smp_i``, ``smp_q``
transmit symbol ``t``         4      odd levels -7 to 7 per rail
residual ``r``                13     ``sat13(x - (E >> ES))``
history entry ``H[j]``        13     post-rotator, also the capture format
coefficient                   16     echo ``h``, feedforward ``w``, feedback ``b``
equalizer output ``z``        16     one level unit is 256
error ``e``                   16     ``sat16(target*256 - z)``
carrier phase ``theta``       24     unsigned, 2^24 is one turn
carrier frequency ``f``       24     signed, phase per history entry
timing position ``c``         18     unsigned, 65536 is one input sample
timing integrator ``ti``      14     signed, 1/16 of a ``c`` unit
============================  =====  ==========================================

Constellations are QPSK, 16-QAM and 64-QAM. The fed-back symbols in the
context and the training symbols are stored as a level index
``{q[2:0], i[2:0]}``, where rail index ``v`` stands for level ``2*v - 7``.
For 16-QAM the used levels are -3 to 3, for QPSK -1 and 1. On the ports a
symbol is ``{q[3:0], i[3:0]}``, each rail its level as a 4-bit signed number.


Tap engine
----------

Tap ``j`` (0 to 255) of a channel is served by lane ``j mod LANES`` in slot
``j div LANES``. With four lanes a pass has 64 slots: slots 0 to 59 hold the
240 echo taps, slots 60 to 63 the 16 feedforward taps (feedforward tap ``k``
is tap ``240 + k``). The coefficient of slot ``s`` of channel ``c`` lies at
address ``{c, s}`` of the lane's bank.

Echo canceller
~~~~~~~~~~~~~~

The echo taps are spaced T/2 over the channel's local transmit symbols, each
symbol held for two sample periods. Tap ``j`` sees the symbol of position
``p = (stamp - j) mod 512``, where ``stamp`` is the 9-bit echo position of
the sample::

    u    = p >> 1                      symbol index modulo 256
    slot = (u - TX_OFFSET[c]) mod 256  place in the channel's ring
    t[j] = ring[c][slot], or 0 if that slot was never written since reset

Symbol ``k`` of a channel is written at ring slot ``k mod 256``. The replica
and residual are::

    E  = sum over j < 240 of h[j] * t[j]
    ES = 5 + min(ECHO_FINE[c], 4)
    r  = sat13(x - (E >> ES))          each rail apart

``ECHO_FINE`` trades the echo range for finer coefficient steps. One echo
coefficient step is ``2^-ES`` of a sample unit per symbol level, and a tap
holds at most ``2^(15 - ES)`` sample units per level (1024 at ``ES = 5``, 64
at ``ES = 9``). A stronger echo path saturates its taps. How to choose
``ECHO_FINE`` is given in *Echo range*.

A ring slot counts as written once the channel's transmit count since reset
has passed it (count >= 256, or slot < count).

Each channel keeps its transmit count ``K`` (symbols written since
``rst_n``) and a half flag ``h``. A transmit symbol of the channel increments
``K`` and clears ``h``. A sample takes its stamp once it has reached the core
side of the sample FIFO, where the synchronized write pointer passes its
entry two to three ``clk`` edges after its ``sclk`` edge. The stamp is
registered two edges later, from ``K`` and ``h`` of the sample's channel as
they stand before that edge::

    stamp = (2*K + h - 2) mod 512

and the same edge sets ``h`` of the channel, unless a symbol of the channel
clears it in that cycle. Every sample that reaches the core side is stamped,
also one that is dropped later because its channel's ``EN`` is 0. Samples
dropped at a full FIFO, or ignored during a reset, never reach it.

In normal operation the transmit copy writes symbol ``k`` of a channel
between the channel's two samples of period ``k - 1`` and its first sample of
period ``k``, so the two samples of period ``k`` take stamps ``2k`` and
``2k + 1``. ``TX_OFFSET`` is the delay of the echo path in symbols against
that timing. The alignment follows the local symbol timing and does not
depend on how long a sample waited, how long the channel was idle or how many
of its samples were lost.

The ring must still hold what a pass reads. With ``u0`` the symbol index
of the stamp (``stamp >> 1``), a pass reads the slots of symbols
``u0 - TX_OFFSET - 120`` to ``u0 - TX_OFFSET``, and the oldest of them is
overwritten by symbol ``u0 - TX_OFFSET + 136``. When the copy has written
``A`` symbols after the stamp by the end of the pass's ring reads, the newest
symbol written is ``u0 + A``, so the ring holds the span while::

    TX_OFFSET + A <= 135

A stamped sample waits behind at most 15 others and the pass in flight, 16
passes of 72 cycles, and its own pass ends its ring reads within 70 cycles
of its issue, about 1,250 cycles or 15.6 us in all. At 28 kbaud a symbol
lasts 35.7 us, so a copy on the symbol timing writes at most one symbol in
that time and ``TX_OFFSET`` may reach 134. We keep ``TX_OFFSET`` at 128 or
less, which also covers a transmit path that hands over up to seven symbols
at once.

Feedforward filter
~~~~~~~~~~~~~~~~~~

The history ``H[0..18]`` holds the newest 19 entries, ``H[0]`` the newest.
The newest centre is ``H[o]``. The offset ``o`` is 0 when ``H[0]`` is a
centre and 1 when it is a midpoint. The filter uses ``H[o..o+15]``, and the
older entries are kept for the lagged update. With ``w[k]`` the feedforward
tap multiplying ``H[k + o]``::

    Y = sum over k < 16 of w[k] * H[k + o]

Decision and feedback
~~~~~~~~~~~~~~~~~~~~~

``d[1..7]`` are the channel's last seven fed-back symbols, ``d[1]`` the
newest, as levels. With ``b[1..6]`` the feedback taps::

    F = sum over i of b[i] * d[i]      (i = 1 to 6)
    z = sat16((Y >> 14) - (F >> 4))    each rail apart

The slicer decides each rail with ``M`` levels per rail (2, 4 or 8)::

    level(v) = clamp(2 * (v >> 9) + 1, -(M - 1), M - 1)

The decision delay ``D = 2 * DHALF[c]`` (0 to 14) sets which symbol is
decided. At a decision the newest centre ``H[o]`` belongs to symbol ``m0``,
and the decision belongs to symbol ``s = m0 - D/2``, whose centre lies at
``H[D + o]``. The initial cursor tap is ``w[D]``. While ``s < TRAIN_LEN[c]``
the target is the training symbol ``TRAIN[s]``, otherwise the decision. The
error is ``e = sat16(target*256 - z)`` per rail. The fed-back symbol pushed
into ``d`` is the target (the training symbol while training).

A pass decides when ``S > o`` and the burst has pushed at least
``D + 1 + o`` entries, where ``S`` is the shift that the previous pass left
in context word 31 (see *Lagged regressors*). ``S > o`` holds exactly when
the previous pass pushed ``H[o]``. The newest centre is ``H[0]`` when that
pass pushed it last, and ``H[1]`` when it pushed the centre and then a
midpoint. A pass that follows a pass without output finds the same newest
centre and does not decide again. From the centre of symbol ``D/2`` on,
every centre therefore leads to exactly one decision, made in the next pass
of its channel. How a burst's last symbols are decided is given in
*Retraining*.

Clearing the fed-back symbols sets their level indices to 0, so until six
decisions have been pushed the feedback filter sees level -7 on both rails
in the unused places. This costs no state. The first decisions of a burst
carry that error, and they fall in the preamble.

The newest feedback term, the subtraction and the slicer form one cycle in
the RTL: the decision register drives a selection among precomputed
multiples of ``b[1]`` (1, 3, 5 and 7 times), the sum of the other five terms
is ready beforehand, and the slicer output is registered.

The decision output carries the slicer decision, the channel and a quality
of ``255 - min(255, (|e.r| + |e.i|) >> 2)``.

Training symbols
~~~~~~~~~~~~~~~~

``TRAIN[0..63]`` is a fixed table. It is the output of the sequence
generator ``x^9 + x^5 + 1``, started at all ones; each step computes
``fb = s[8] xor s[4]``, ``s = (s << 1 | fb) mod 512`` and emits ``fb``. Six
steps make one symbol index, most significant bit first (``q`` bits before
``i`` bits). For 16-QAM rail index ``v`` is used as ``(v >> 1) + 2`` (levels
-3 to 3), and for QPSK as ``(v >> 2) + 3`` (levels -1 and 1), so that
training symbols are points of the configured constellation. The far end
sends ``TRAIN[0..N-1]`` as the first ``N`` symbols of each burst.

Quarter-wave sine table
~~~~~~~~~~~~~~~~~~~~~~~

``SIN[k] = round(16384 * sin(pi/2 * k/256))`` for ``k`` = 0 to 256. Both
tables are written into the RTL by ``model/tables.py``.


Timing recovery
---------------

The interpolator keeps the last three residuals ``x[-1]``, ``x[-2]``,
``x[-3]``. A pass shifts the new residual in as ``x[0]`` and interpolates
between ``p1 = x[-2]`` and ``p2 = x[-1]`` with ``p0 = x[-3]`` and
``p3 = x[0]``, as a cubic (Catmull-Rom) in Horner form, each rail apart::

    A3 = -p0 + 3*p1 - 3*p2 + p3
    A2 = 2*p0 - 5*p1 + 4*p2 - p3
    A1 = p2 - p0
    q  = A2 + ((A3 * u) >> 10)
    q  = A1 + ((q * u) >> 10)
    y  = sat13(p1 + ((q * u + 1024) >> 11))

``u`` is the 10-bit fraction ``c[15:6]``. The strobe logic at each pass,
with ``P = 65536 - (ti >> 4)``::

    c = c - 65536
    while c < 65536:  output at u = c[15:6], then c = c + P

``c`` starts at 65536 at a burst start, so it stays between 0 and 147455 and a
pass gives 0, 1 or 2 outputs while ``|ti >> 4| <= 16384``. The outputs
alternate between symbol centres and midpoints. The first after a burst
start is a centre.

When a centre is pushed and the burst has pushed at least three entries
(after this push), the Gardner detector gives::

    g  = H[1].r * (H[0].r - H[2].r) + H[1].i * (H[0].i - H[2].i)
    ti = sat14(ti + (g >> TKI[c]))
    c  = min(max(c - clamp(g >> TKP[c], -8192, 8191), 65536), 262143)

``g`` is positive when the centre is sampled late. This is applied after all
outputs of the pass. With ``TLOOP[c] = 0`` the timing loop is frozen
(``ti`` and ``c`` follow only the strobe logic).


Carrier recovery
----------------

Each interpolator output ``y`` is derotated by the phase ``theta`` before it
is pushed, and ``theta`` then advances by ``f``::

    a = theta[23:14], quadrant a[9:8], index k = a[7:0]
    quadrant 0:  s =  SIN[k],       co =  SIN[256-k]
    quadrant 1:  s =  SIN[256-k],   co = -SIN[k]
    quadrant 2:  s = -SIN[k],       co = -SIN[256-k]
    quadrant 3:  s = -SIN[256-k],   co =  SIN[k]
    H.r = sat13((y.r*co + y.i*s + 8192) >> 14)
    H.i = sat13((y.i*co - y.r*s + 8192) >> 14)
    theta = (theta + f) mod 2^24

At each decision of a live pass, before the pass's outputs are derotated::

    pe    = z.i * target.r - z.r * target.i
    theta = (theta + ((pe << 8) >> CKP[c])) mod 2^24
    f     = sat24(f + (pe >> CKI[c]))

With ``CLOOP[c] = 0`` the carrier loop is frozen (``f`` and the decision
kick stay out, ``theta`` still advances by ``f``).

The loop acquires only a limited start within a preamble. The model study
``python3 model/acquisition.py`` runs a first burst after reset with 32
training symbols, ``D = 8``, ``MU_FF`` 4 and 30 dB SNR, from a far end at a
constant phase or at a constant frequency offset (the other 0). The table
gives the largest phase and offset of either sign at which, with each of
three seeds, every decision from the end of the preamble on is right, and the
symbol from which all decisions are right at the latest. The first row of
each constellation holds the gains of the model's runs. Offsets in Hz are at
28 kbaud.

=========  ===  ===  =============  =========================  ==========
far end    CKP  CKI  phase (turns)  offset (turns per symbol)  right from
=========  ===  ===  =============  =========================  ==========
QPSK       1    0    0.225          0.003 (84 Hz)              symbol 30
QPSK       0    0    0.3            0.004 (112 Hz)             symbol 30
16-QAM     3    2    0.1            0.0015 (42 Hz)             symbol 23
16-QAM     1    2    0.275          0.004 (112 Hz)             symbol 18
64-QAM     5    4    0.025          0.0005 (14 Hz)             symbol 10
64-QAM     3    4    0.15           0.001 (28 Hz)              symbol 22
=========  ===  ===  =============  =========================  ==========

A start outside these ranges is not acquired within the preamble. Just
outside them some seeds still lock, later or after a few errors. Further out
QPSK settles a multiple of a quarter turn off, where the phase error is near
zero, and 16-QAM and 64-QAM do not lock within the burst. A first burst whose
far end has an unknown phase is therefore acquired only by chance, more often
with the smaller ``CKP``.


NLMS update
-----------

Every update uses the power-of-two NLMS step of "A Low Power Normalized-LMS
Decision Feedback Equalizer for a Wireless Packet Modem", section 2.2, with
the energy of each filter's own regressor. For a filter with output shift
``S`` (echo ``ES``, feedforward 14, feedback 4), step exponent ``MU``,
error ``e`` and regressor energy ``P``::

    lg(v)  = position of the most significant one of v, or -1 when v = 0
    lgP    = lg(P)
    a      = clamp(lg(|e.r|) + S - MU - lgP, -16, 3)
    b      = clamp(lg(|e.i|) + S - MU - lgP, -16, 3)
    sr, si = sign of e.r, e.i (+1, -1, or 0 for a zero rail)

The error of the echo canceller is the residual ``r`` with ``P`` the sum of
``t.r^2 + t.i^2`` over its 240 regressor symbols. The feedforward filter uses
``e`` with ``P`` the sum of ``H.r^2 + H.i^2`` over ``H[o..o+15]`` before the
pass. The feedback filter uses ``-e`` with ``P`` the sum of
``d.r^2 + d.i^2`` over ``d[1..6]`` before the decision. Each lagged update
keeps ``(sr, a, si, b)`` and its validity. Every pass also keeps its shift
``S``. A lagged update that is not valid is stored as all zeros.

A tap with coefficient ``w`` and lagged regressor ``x`` is updated as::

    T(v, a, dith) = v << a                      for a >= 0
                  = (v + (dith mod 2^-a)) >> -a  for a < 0
    dr = T(sr*x.r, a, L) + T(si*x.i, b, L')
    di = T(si*x.r, b, L') + T(-sr*x.i, a, L)
    w' = sat16(w + dr), sat16(w + di) per rail

``L`` is the lane's 16-bit dither state and ``L'`` is ``L`` with its bytes
swapped. The dither makes the expected increment equal the exact one, so that
increments below one coefficient step are not lost (see *Residual echo
floor*).

Echo step schedule
~~~~~~~~~~~~~~~~~~

``MU`` is ``MU_FF[c]`` and ``MU_FB[c]`` for the equalizer. The echo canceller
takes a step that starts ``ECHO_BOOST[c]`` below ``MU_ECHO[c]`` and rises by
one with each doubling of the pass's ``n``, until the channel has *settled*::

    boost = 0                                   settled
          = min(ECHO_BOOST, 17 - lg(n))         otherwise (lg(0) = -1)
    MU    = max(MU_ECHO - boost, 0)

The settled flag is bit 31 of context word 24. The live pass with
``n = 2^17 - 1`` sets it for the passes after it, so it stays set once ``n``
has wrapped. The context's clear at a channel's first pass after ``rst_n``
clears it, and a window write of word 24 sets it to bit 31 of the written
word. A burst start and a retraining keep it, because they keep the echo
taps. With ``ECHO_BOOST = 0`` the step is ``MU_ECHO`` throughout.

Dither sequence
~~~~~~~~~~~~~~~

Each lane has a 16-bit generator ``x^16 + x^15 + x^13 + x^4 + 1``: the next
state is ``(L << 1 | fb) mod 2^16`` with ``fb = L[15] xor L[14] xor L[12]
xor L[3]``. At slot 0 of a pass it holds the state that 16 steps give from
the seed ``{p[8:0], lane[2:0], 4'b1011} xor p[16:9]``, with ``p[16:9]`` in
the low byte (a fixed XOR network on ``p``), and it steps once after every
slot. ``p`` is ``n`` for a live pass and the entry index for a rerun. The tap
of slot ``s`` uses the state after ``s`` further steps. The feedback filter
has its own generator, which starts from the state 16 steps after
``{p[8:0], 3'b111, 4'b1011} xor p[16:9]`` and serves ``b[1]`` to ``b[6]`` in
order, stepping after each.

The 16 steps are needed because the seed's constant bits would otherwise
stay in the low bits of the first slots: with the seed itself, the rounding
of taps 0 to 7 is biased by up to half a coefficient step on every pass, and
the echo canceller drifts away from the echo.

A dithered rounding at shift ``k`` is unbiased only when the low ``k`` bits
of the state take all ``2^k`` values equally often. The 512 values of
``p[8:0]`` cannot give that from shift 10 on, and at shifts 7 to 9 they miss
it for 24, 44 and 100 of the 240 echo taps in ``L`` alone. The regressor of an
echo tap is a level of at most 7, far below one step at these shifts, so such
a tap moves by a fixed fraction of a step on every pass, and over tens of
thousands of passes the canceller builds a replica where there is no echo.
With ``p[16:9]`` in the low byte, the seeds of 2^17 consecutive live passes
take every 16-bit value exactly twice. The generator's steps are one to one,
so every slot also sees each state exactly twice and the rounding is unbiased
at every shift. Over shorter spans the bias of one block of 512 passes
changes with the next and averages out. For its first 512 passes a channel
gets the same states as from ``p[8:0]`` alone.

A rerun's ``p`` is the entry index, below 64, so nothing is XORed into its
seeds and they are those of the first 64 live passes. The same limit applies
to reruns, but it does no harm there. A retraining makes at most 63
iterations and updates only the feedforward and feedback taps, whose
regressors are history entries in the hundreds or levels at increments of a
step or more, and these spread the rounding fraction. Retrainings with these
seeds end in the same range of MSE as with a uniform random dither (see
*rxeq reference model*, section *L6*).

Lagged regressors
~~~~~~~~~~~~~~~~~

- Echo tap ``j``: the symbol of position ``(stamp - 1 - j) mod 512``, which
  is the previous pass's position of the same tap while the channel's
  samples are continuous.
- Feedforward tap ``k``: ``H[k + S]``, the entry that was ``H[k + o]`` in
  the previous pass. That pass's shift is ``S = o + A``, its own offset plus
  the number ``A`` of entries it pushed (0 to 2, 1 for a rerun), so ``S`` is
  0 to 3 and ``H[18]`` is needed.
- Feedback tap ``i``: ``d[i + 1]`` (the previous pass pushed one decision).

A lagged feedforward and feedback update exists only after a pass that
decided. The echo update exists after every live pass of the burst, and a
burst start clears it, so no echo update spans the gap before a burst. A
rerun pass neither applies nor replaces the lagged echo update.

A sample lost at a full FIFO within a burst remains a known weakness. The
stamps skip one position there, and the next lagged echo update applies the
lag of the pass before the loss to regressors one position later. The rated
load never fills the FIFO.


Channel sequencer
-----------------

Pass schedule
~~~~~~~~~~~~~

A pass issues one slot per cycle for 64 cycles and the next pass issues its
first slot 72 cycles after the previous one at the earliest. The 8 further
cycles leave the banks' write ports and the lane-sum path time to finish, and
they serve the memory window. One sample therefore takes at most 72 engine
cycles from the issue of its first tap to the issue of the next pass's first
tap (``PASS_MAX``), and eight channels at 28 kbaud take
8 x 56,000 x 72 = 32.3 M cycles per second, 40% of the engine.

Live samples always go first. A rerun pass is issued only when no live sample
is waiting at the moment the next pass is chosen (cycle 43 of the running
pass, or at once when the engine is idle).

Pipeline
~~~~~~~~

Cycles are counted from the issue of slot 0 of a pass at the lanes. Each step
works in the cycle given and registers its result at the end of it. The
sequencer issues a pass 8 cycles before its slot 0, so that the transmit
window can fill, and the pass reaches the lanes through the two bus
registers.

=====================  =========  =============================================
step                   cycle      note
=====================  =========  =============================================
bank read request      s          slot ``s`` at the wrapper's input register
macro read             s + 2      data after the falling edge, registered
multiply               s + 3      each product in two halves
complex sum            s + 4
accumulate             s + 5      last slot accumulates at 68
lane sum, two stages   69, 70     two registers each way on every lane
tail                   71 to 111  lane sums at the tail in cycle 71
echo lag at the tail   77         at the latest
echo lag bus, two      78, 79     in the lane's lag register at 80
dither add             s + 8      first step of the update
shift                  s + 9
increment              s + 10
update add             s + 11     coefficient delayed through 8 registers
write request          s + 12     from the lane's write data register
macro write            s + 14     first write-back of a pass at cycle 14
=====================  =========  =============================================

When two passes of the same channel follow each other, the echo lag of the
first leaves the tail by cycle 77 and is in the lanes' lag register in cycle
80, the cycle in which slot 0 of the second pass (issued at 72) begins its
update. The 8 registers between read data and update add hold the
coefficient until then, so passes need no bubble. The tail must therefore
deliver the echo lag no later than 6 cycles after the lane sums. The
feedforward lag is written into the context by the end of the tail (cycle
111 at the latest), well before the feedforward slots of the next pass take
it in cycle 72 + 68. The feedforward slots take ``H[k + o]`` and the lagged
``H[k + S]`` from the work set, with ``o`` from ``next_centre`` in word 27
and ``S`` from word 31 as the previous pass left them.

Tail and context swap
~~~~~~~~~~~~~~~~~~~~~

The tail (decision, interpolation, derotation, loops, exponents) of pass
``k`` takes the lane sums in cycle 71 and finishes by cycle 111, while pass
``k + 1`` is in its slots. The swap of pass ``k + 1`` in its cycle 42 (cycle
114) leaves two cycles of margin. Two context register sets are
used:

- *work*: the channel in the tail, and of the feedforward slots after the
  swap,
- *next*: the context of the pass chosen to follow.

In cycle 42 of each pass the pass moves to the tail and, if it has another
channel than *work*, *next* is copied into *work*. The tail has the
descriptor and the context from cycle 43. The next pass is chosen from cycle
43 on. Its context is read into *next* in word order 30, 31, 0 to 29, one
word per cycle, or cleared for a channel's first pass. When its channel is
the one in *work*, nothing is read and the working registers are kept.

The tail writes every finished word into *work* and into the context memory
in the same cycle, so the memory holds a channel's context once its tail is
done. A channel that returns after one other pass (A, B, A) was last written
by cycle 111 of its pass, which is cycle 39 of the pass in between, and its
read starts no earlier than cycle 44 of that pass. A read and a write of one
address therefore never fall in one cycle on any macro. An idle engine
issues slot 0 of a chosen pass 9 cycles after the choice.

Retraining
~~~~~~~~~~

A burst starts with a channel's first sample after it has been idle (and at
its first sample after reset). It ends when no sample of that channel has come
for ``IDLE_TIMEOUT`` ticks of 256 engine cycles. Only samples that make a
pass keep a burst going. At a burst start the history, the fed-back symbols,
the interpolator inputs and the lagged echo, feedforward and feedback updates
are cleared, ``c`` is set to 65536 and the next entry is a centre. Taps,
``theta``, ``f`` and ``ti`` are kept.

The first ``N = TRAIN_LEN[c]`` symbols of a burst (at most 32) are the
preamble. Entry ``i`` of the burst is written to the capture memory at
``{c, i}`` while ``i < min(2N, 64)`` for the ``N`` of the pass that pushes
it, as ``{tsym[5:0], q[12:0], i[12:0]}``, with ``tsym = TRAIN[i/2]`` for a
centre and 0 for a midpoint. The capture holds 64 entries per channel, so
with decision delay ``D`` at most ``32 - D/2`` training symbols take part in
a rerun (28 at ``D = 8``).

While each pass gives one output, entry ``i`` of a burst is input sample
``i - 2`` of the burst, because the interpolator inputs are cleared at its
start. Training symbol ``s`` is therefore labelled on the entry of sample
``2s - 2``, and the far end's symbols line up with the labels when the
centre of ``TRAIN[1]`` is the first sample of the burst. ``TRAIN[0]`` then
falls on a cleared entry, and its decision is meaningless.

A symbol is decided by the pass after the one that pushes the centre
``D/2`` symbols later. A centre pushed by the last pass of a burst therefore
leads to no decision, and the symbols of the last ``D/2`` centres that a
burst pushes are not decided. With one output per pass, the symbol centred
on sample ``j`` of a burst is decided in the pass of sample ``j + D + 3``
(symbol ``s`` in the pass of sample ``2s + D + 1``), so the last symbols of a
burst are decided only by samples that follow it. The sample port requires
the front end to deliver them (see *rxeq interface*, section *Sample port*).
They belong to the burst, which ends ``IDLE_TIMEOUT`` after the last of them.

When a burst ends and retraining is enabled for the channel, the channel joins
the retraining queue (order of burst end). One channel retrains at a time. An
*iteration* reruns the first ``E`` captured entries, one rerun pass per entry.
``E`` is the number of entries the burst captured from entry 0 without a gap.
The start of an iteration clears what a burst start clears except the
interpolator inputs, the echo lag and ``c``: the history, the fed-back
symbols, the lagged feedforward and feedback updates, ``entries`` and ``m``,
and the next entry is a centre. The rerun pass of entry ``e`` decides when
``e - 1 >= D`` and ``e - 1`` is even (the live rule gives the same), with the
training symbol of capture entry ``e - 1 - D`` as target, mapped to the
constellation as for a live pass. It updates the feedforward and feedback taps
as a live pass does, adds ``(e.r^2 + e.i^2) >> 8`` to the iteration's MSE
(saturating at 2^32 - 1), and then pushes entry ``e``, counting it in
``entries``, ``m`` and ``next_centre`` as a live push. Reruns apply only the
feedforward and feedback taps. The echo taps and the echo lag, both loops
(``theta``, ``f``, ``ti``, ``c``), the interpolator inputs, ``n`` and the
decision output are frozen.

After each iteration ``i >= 2`` the MSE is compared with the previous one,
as in section 2.3 of the same paper. Retraining stops as converged when
``|MSE(i-1) - MSE(i)| < thr(MSE(i))``, with ``thr`` one of
``(m >> 4) + (m >> 5)``, ``m >> 4`` and ``m >> 5`` (9.375, 6.25 and
3.125%, register choice), or at the iteration limit (1 to 63). If both hold,
it stops as converged. A new burst on the channel ends its retraining at the
next pass boundary (aborted). A burst whose ``E`` is below ``D + 2`` is not
rerun (skipped), since no rerun pass of it could decide. ``E`` and the skip
test are taken when the retraining starts, ``THRESH`` and ``ITER_LIMIT`` at
the end of each iteration. Rerun passes take the channel's registers at
issue, as every pass does.

Responses to a new burst do not depend on the engine load. Retraining does:
only its end result is load-independent, and only when it finishes before the
channel's next burst.


Memories
--------

Every macro reads on port 1 and writes on port 0. Every macro input is
driven from a register and the read data is registered before any logic.
All macros are deselected while ``scan_en`` is high.

==========================  ==================================  ===========================
instance                    macro                               contents
==========================  ==================================  ===========================
g_lane[k].u_lane.u_coef     sky130_sram_2kbyte_1rw1r_32x512_8   lane ``k``: ``{coef.q, coef.i}`` at ``{c, s}``
u_tx.u_txhist               sky130_sram_2kbyte_1rw1r_32x512_8   ring: four symbols at ``{c, slot[7:2]}``, byte ``slot[1:0]`` holds ``tx_sym`` as taken
u_seq.u_capture             sky130_sram_2kbyte_1rw1r_32x512_8   ``{tsym, q, i}`` at ``{c, index}``
u_seq.u_context             sky130_sram_1kbyte_1rw1r_32x256_8   32 words per channel at ``{c, word}``
==========================  ==================================  ===========================

Each wrapper holds the macro itself as ``u_macro``. Elsewhere this document
calls the banks u_coef[0] to u_coef[3].

Transmit symbols are written with the byte mask, one per cycle, so the ring
needs no read-modify-write.

Transmit window
~~~~~~~~~~~~~~~

A slot needs the symbols of positions ``stamp - 4s - 4`` to ``stamp - 4s``
(current and lagged), that is the three ring slots ``r - 2s`` to
``r - 2s - 2``, where ``r`` holds the newest. The reader fetches the word
holding ``r`` in cycle -6 and the words below it every other cycle after
that, keeps the last two words (eight symbols) in registers and selects the
three symbols of slot ``s`` in cycle ``s``, so every lane gets its symbol in
every cycle whatever the alignment of the ring pointer. Unwritten slots are
judged by the channel's transmit count at the start of the pass.

A transmit write to the word that the reader fetches in the same cycle is
held back in a queue of four entries, so a macro row is never read and
written in one cycle. This only happens when the transmit copy leads the
pass by less than a word.

Context word map
~~~~~~~~~~~~~~~~

A straightforward count comes to 36 words (19 history, 6 feedback, 3
interpolator, 7 decisions, phase, frequency, timing, two lagged words and the
counts). The map below packs the decisions and the oldest history entry into
the spare bits of history words, keeps the MSE and iteration count of the
retraining channel in the sequencer, recomputes the energies in the pass and
packs the lagged words, which leaves 59 spare bits and no spare word.

======  =====================================================================
word    contents
======  =====================================================================
0-5     ``b[1..6]`` as ``{q[15:0], i[15:0]}``
6-23    ``H[0..17]`` as ``{aux[5:0], q[12:0], i[12:0]}``; aux of ``H[0..6]``
        holds ``d[1..7]`` as level indices, aux of ``H[7..11]`` holds
        ``H[18]``, the others 0
24      ``x[-1]`` as ``{settled, 5'b0, q[12:0], i[12:0]}``
25-26   ``x[-2]``, ``x[-3]`` as ``{6'b0, q[12:0], i[12:0]}``
27      ``{next_centre, entries[6:0], theta[23:0]}``
28      ``{m[5:0], 2'b0, f[23:0]}``
29      ``{ti[13:0], c[17:0]}``
30      ``{n[8:0], n[16:9], echo lag[14:0]}``
31      ``{S[1:0], fb lag[14:0], ff lag[14:0]}``
======  =====================================================================

A lag field is ``{valid, sr[1:0], a[4:0], si[1:0], b[4:0]}`` with a sign
coded 00 zero, 01 plus, 11 minus, and all zeros when not valid. ``H[18]`` is
held as the 26-bit value ``{q[12:0], i[12:0]}``, whose bits ``6j`` to
``6j + 5`` are the aux of ``H[7 + j]``, so the top four aux bits of
``H[11]`` are 0. ``S`` is the shift of the pass. ``n`` is the channel's
sample count including the pass, that is the ``n`` of its next pass. Its
high byte sits below ``n[8:0]`` and is 0 for the first 512 passes of a
channel.
``entries`` counts the entries pushed since the burst start and stops at 127;
``m`` counts the pushed centres and stops at 63.

The sequencer keeps ``n`` of every channel and writes its own count into
word 30 with each live pass. A window write of word 30 therefore changes
only the echo lag, never ``n``, and only ``rst_n`` restarts ``n``. The
reference model does not follow this rule yet. It takes ``n`` from a
written word 30 (see *rxeq design review*, V4).

Initial state
~~~~~~~~~~~~~

Resets clear flip-flops, not the macros. Eight context-valid flags are
cleared by ``rst_n``. The first pass of a channel after reset uses a context
of zeros (with ``c = 65536`` and ``next_centre = 1``), takes the initial
taps in place of the bank words (echo taps 0, feedforward ``w[D] =
FF_INIT[c]``, the others 0, feedback taps 0), writes them into its bank slots
and emits no decision. Ring and capture entries not written since reset count
as zero.


Size
----

The requirements estimate about 38,000 placed cells, and the architecture's
budgets come to 38,500 cells by unit, of which about 2,000 were to be added
by layout. Both were estimates until trial synthesis. With ``LANES`` at 4,
the RTL of the third freeze, with the ``PASS_MAX`` mend of ``49558ac``,
synthesizes to 61,527 cells, 13,484 of them registers, and the layout after
the ECO holds 83,348 placed cells (run 26; taps, fill and macros not
counted). The planned size is therefore about 61,500 synthesized and 83,500
placed cells. The function is neither padded
nor cut to reach a figure. Five lanes would add a lane and its bank as an
eighth macro, so ``LANES`` is fixed at 4, and any other value is refused at
elaboration and in synthesis.

Both tables below are generated by ``scripts/cell_counts.py`` (``make
cell-counts``) from the synthesized netlist, the DEF of each stage of run 26
and the list of nets that ``scripts/fanout_nets.tcl`` reads on the global
placement.

Synthesized cells by unit
~~~~~~~~~~~~~~~~~~~~~~~~~

In the flat netlist only registers, clock gates and macros keep their
hierarchical names. Every other cell is counted with the unit of the named
cells that its output reaches first through unnamed logic, and with the
majority where several are equally near. Logic that reaches only ports goes
with the unit that drives it. Logic is therefore counted where it is
registered: the regressor selection that the sequencer computes for the
lanes lands in the lane buses. The plan column holds the architecture's
budgets.

============================  =================  =========  ===========  ======  ======  =====
unit                          instances          registers  other cells  cells   plan    ratio
============================  =================  =========  ===========  ======  ======  =====
register file                 u_regs             901        4,195        5,096   3,000   1.7
sample FIFO                   u_smp              650        303          953     1,000   1.0
timing recovery               u_dfe.u_timing     282        2,704        2,986   3,000   1.0
carrier recovery              u_dfe.u_carrier    147        1,834        1,981   3,000   0.7
lane 0                        g_lane[0].u_lane   1,155      4,739        5,894   5,000   1.2
lane 1                        g_lane[1].u_lane   1,155      4,751        5,906   5,000   1.2
lane 2                        g_lane[2].u_lane   1,155      4,745        5,900   5,000   1.2
lane 3                        g_lane[3].u_lane   1,155      4,756        5,911   5,000   1.2
lane buses                    g_lane[k] in rxeq  1,560      2,198        3,758   none
tail                          u_dfe, other       779        9,869        10,648  4,000   2.7
sequencer                     u_seq              3,621      6,311        9,932   3,500   2.8
transmit ring, decision FIFO  u_tx, u_dec        918        1,607        2,525   1,000   2.5
top level                     rxeq               6          31           37      none
all units                                        13,484     48,043       61,527  38,500  1.6
============================  =================  =========  ===========  ======  ======  =====

Every unit but timing recovery, carrier recovery and the sample FIFO is
over its budget:

- Sequencer (2.8 times). The work and next context sets are 2 x 32 words of
  32 bits in flip-flops, 2,048 registers with their word gates, loaded and
  written back a word a cycle through 32-way multiplexers. The budget took
  the context to stay in its macro during a pass. The per-channel counts,
  decision counts, MSE, idle timers and iteration counts add eight copies
  each, and the pass registers select each channel's settings from all
  eight.
- Tail (2.7 times). The lane-sum adder over four complex lane sums, the
  shared multiplier pair, the precomputed multiples of ``b[1]`` that keep
  the feedback loop in one cycle, the error, the NLMS exponents and the
  selection of every context word for the write-back. Only 768 of its cells
  are registers.
- Transmit ring and decision FIFO (2.5 times). The symbol window keeps two
  ring words and selects three symbols for every lane in every cycle, the
  write queue holds four entries, and the decision FIFO holds 16 entries of
  19 bits in flip-flops.
- Register file (1.7 times). Five read-write registers for each of eight
  channels, the global registers and counters, and a 32-bit read
  multiplexer over all of them.
- Lanes (1.2 times each). Of 1,155 registers a lane, 256 are the
  eight-stage coefficient delay that lets two passes of one channel follow
  without a bubble.
- Lane buses (no budget). Two registers each way on every lane, 390 a lane,
  with the regressor selection in front of them. The architecture counted
  the buses among the cells that layout adds.

Placed cells by physical addition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each column is one stage's database. A cell that keeps its synthesized name
counts as synthesized whatever its size, and a scan flop keeps the name of
the register that it replaced, so the scan swap adds nothing. Design rule
repair is split by the root of its buffer tree: the ``scan_en`` port, nets
whose loads are mostly reset pins, and all other nets.

====================================================  =======  ======  =======  =======
cells                                                 3_place  4_cts   5_route  7_eco
====================================================  =======  ======  =======  =======
synthesized                                           61,527   61,527  61,527   61,527
removed by repair                                     -2,547   -4,072  -4,072   -4,072
tie cells split by repair                             29       29      29       29
port buffers                                          194      194     194      194
SRAM input buffers                                    304      304     304      304
design rule repair, scan-enable tree                  791      902     907      914
design rule repair, reset trees                       230      252     273      299
design rule repair, other nets                        4,303    4,024   4,119    4,127
setup repair, buffers                                 7,758    7,867   7,867    7,867
setup repair, rebuilt logic                           4,230    5,932   5,932    5,932
clock tree buffers and inverters                      0        223     223      223
clock gate copies and their ties                      0        1,801   1,801    1,801
clock leaf buffers                                    0        1,231   1,231    1,231
clock delay cells at the aclk and sclk roots          0        9       9        9
clock delay cells of the clk spine                    0        182     182      182
data net splits of the ECO                            0        0       0        51
SRAM read buffers of the ECO                          0        0       0        10
hold buffers                                          0        660     1,888    2,600
antenna diodes                                        0        0       41       47
antenna repair buffers                                0        0       57       57
scan input delay cells                                0        0       0        16
placed cells                                          76,819   81,065  82,512   83,348
taps (not counted)                                    54,836   54,836  54,836   54,836
fill (not counted)                                    0        0       423,542  423,367
repair cells on nets that miss only the fanout bound  600      433     462      462
====================================================  =======  ======  =======  =======

Layout adds 21,821 cells net against the 2,000 planned:

- Setup repair adds the most, 7,867 buffers and 5,932 cells of rebuilt
  logic, and repair removes 4,072 synthesized cells. Detailed placement
  repairs 295 failing endpoints and then sizes every cell together, most of
  them on paths that already met, so the placed slack ends at +0.977 ns;
  the clock stage's repair adds 109 buffers and 1,702 cells of rebuilt
  logic and removes 1,525 more.
- Design rule repair adds 5,340 buffers, of which 914 build the
  scan-enable tree and 299 the reset trees.
- The clock trees take 1,801 gate copies with their ties, 1,231 leaf
  buffers, 223 tree inverters and buffers (clk's spine and the aclk and
  sclk trees), 182 delay cells that balance clk's spine and 9 delay cells
  at the aclk and sclk roots.
- Hold repair adds 660 buffers at the clock stage and 1,940 after routing.
- Each of the 152 SRAM address and mask pins has a buf_12 and a buf_4 of
  its own (304 cells), and the ECO gives 10 SRAM read pins a buf_2 of
  their own.
- Antenna repair adds 47 diodes and 57 buffers. Port buffers (194), tie
  cells split by repair (29), the ECO's splits of long nets (51) and the
  delay cells behind the scan inputs (16) make the rest.

Some of these serve no function of the block. The fanout bound of 16, set
for the whole design so that the reset and scan-enable nets come out as
trees, also applies to data nets. On the global placement 884 nets have
more than 16 loads, and 598 of them (18,552 loads) meet their slew and
capacitance limits unbuffered. 462 design rule repair cells of the final
layout sit in the trees of those nets, as the last row of the table
shows. The flow is unchanged, and the count stands as measured.


Clocks, resets and modes
------------------------

=======  ======  ==========  ===============================================
clock    port    period      relation
=======  ======  ==========  ===============================================
clk      clk     12.5 ns     core
aclk     aclk    25.0 ns     clk divided by two upstream, rising edges aligned
sclk     sclk    40.690 ns   asynchronous (24.576 MHz)
=======  ======  ==========  ===============================================

Scan shift drives every clock port at 20 MHz. Each domain has its own reset
(``rst_n``, ``aresetn``, ``srst_n``), asserted asynchronously and released
through a two-flop synchronizer, which ``test_mode`` bypasses. In the
sample FIFO and in the registers that the engine reads, no reset acts
asynchronously on a flip-flop that another domain reads. The other domain
takes the reset as a request through a plain two-flop synchronizer, which
``test_mode`` leaves in place, and acts on edges of its own clock.

=========  ================================================================
reset      what it does alone
=========  ================================================================
rst_n      clears the engine, the context-valid flags, the retraining queue,
           the decision FIFO, the counters and both sides of the sample FIFO;
           the register values are kept; the decision port shows no valid
           and the memory window drops a request made during it
aresetn    returns the AXI interface and every read-write register to its
           reset value and also clears ``MEM_RDATA`` and ``DROPPED``; the
           engine goes on with the reset values (all channels disabled, so
           samples are dropped without a pass) and sees them change on a
           clk edge; the core side's status flags and counters are kept;
           an open window request is withdrawn
srst_n     clears both sides of the sample FIFO; the engine finishes the pass
           it has and then sees an empty FIFO
=========  ================================================================

The sample FIFO's pointers have no reset. ``srst_n`` holds the sample side
at once and ``rst_n`` the core side, and each raises a restart flag that the
other side sees through a synchronizer. A side clears its pointer only while
the other side is known to be held, and then signals back. The release rule
is that neither side runs again until both have cleared their pointers while
the other was held, after the later of the resets. A reset pulse too short
for the other side to see, or one while the other side's clock is stopped,
still clears both sides before either runs again. A stopped clock holds the
other side until it runs again.

The sample side also follows the ``rst_n`` level through a synchronizer.
After pulses of at least ten sclk periods with both clocks running, it
leaves reset on the second sclk edge after the later release. After a
shorter pulse it waits for the handshake, at most twelve sclk periods once
both clocks run. The sample port takes nothing until then.

The registers that clk logic reads are cleared on aclk edges while the AXI
reset, synchronized to aclk, is seen, the last time on the third aclk edge
after ``aresetn`` rises. A write is stored from its held copy one aclk edge
after the port takes it, so a write taken from the third edge on is kept,
and a write that meets the assertion of ``aresetn`` is stored whole or not
at all. No asynchronous reset reaches those registers or the window request.
A ``GO`` reaches the core one aclk edge after it is stored. ``aresetn``
withdraws an open request on the third aclk edge after it falls, and until
then the core may still carry it out.
The AXI port takes no transfer while ``aresetn`` is asserted (``awready``,
``wready`` and ``arready`` low), nor before the first clear. The AXI side
sees ``rst_n`` through a synchronizer on its assertion, so ``CORE_RESET``
rises two to three clk cycles after ``rst_n`` falls and falls when the core
side leaves reset. A pulse of two clk cycles or less may not show there at
all, and then an open window request runs again after it instead of being
dropped.

Modes are *func* (``scan_en = 0``, ``test_mode = 0``) and *scan* (both 1).
Full scan has 16 chains, each on one clock, none ending on a synchronizer's
first stage. Chains 0 to 13 run on ``clk``, chain 14 on ``aclk`` and chain 15
on ``sclk``. The tester holds every reset inactive while it shifts. The 14
select flops of the SRAM wrappers are set by ``scan_en`` and stay out of the
chains. Every register and SRAM clock pin passes exactly one clock gate.
The lanes and the sequencer's context sets have gates with their own
enables. Every other unit, and each lane for its other registers, has an
always-enabled gate of its own. Every gate takes ``scan_en`` on its test
enable.


Floorplan
---------

The block is a strip between the receive front end (north) and the
transmitter and deframer (south), with the clock, reset, AXI and scan pins on
the west edge.

The macros fix the length. Six 683.1 x 416.5 um macros and one
479.8 x 397.5 um macro in one row, with 80 um channels on both sides of
u_txhist, 40 um channels elsewhere and 30 um at each end, take::

    6 x 683.1 + 479.8 + 4 x 40 + 2 x 80 + 2 x 30 = 4958.4 um

Utilization is counted as (cells + taps + macros) / core. The plan assumed
about 0.5 mm^2 of cells, which with 1.90 mm^2 of macros gives a 5.3 mm^2 core
at 45%, 1.09 mm high, an aspect ratio of 4.45:1. Rotating macros by 90
degrees would put their met4 pins on side edges, so the length stays fixed
and the height follows from the cell area.

The trial netlist measured 0.64 mm^2 of cells and 0.06 mm^2 of taps (run 1 in
``runs/``), so 45% needs a 5.93 mm^2 core: 447 rows of 2.72 um. With the
wider centre channels (run 4) the core is 4959.7 x 1215.8 um and the die
4980 x 1237.6 um, an aspect ratio of 4.02:1.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``d657c71``, with one later mend. The first freeze, at ``318384e``,
was lifted for one change: the echo step schedule and the finer replica of
``da0eede``, made because the model study found the residual echo at 13 dB
against the 28 dB that 64-QAM needs (L4), and reviewed as V1 to V7 in
``doc/design_review.rst``. The second, at ``bc9b8c1``, was lifted for six
faults against these documents, each shown by a test that failed
before the mend: window writes to a context that the sequencer still held,
a register write on the third aclk edge after ``aresetn`` undone by the
clear, the window request and the configuration registers reached by
``aresetn`` asynchronously, the capture count past a gap, ``PASS_MAX``'s
waiting pass, and ``LANES`` other than 4. The layout was built again from
the new netlist. Later changes to ``rtl/`` need a reason from a report, a
review or a failing test. One has followed: ``49558ac`` counts a pass for
``PASS_MAX`` only when it was chosen by cycle 71 of the pass before it,
after a test of a late sample in cycle 72 read 73.

The outline below was derived on the first freeze and holds for the
second, which adds about 500 cells.

The frozen outline follows from that commit's floorplan stage, which
measured 2,709,086 um^2 of cells, taps and macros after the scan swap, of
which the macros are 1,897,943 um^2. At 45% this needs a core of
6,020,191 um^2. The macro row fixes the core's length at 4959.7 um, so the
core needs 1213.8 um, rounded up to 447 rows of 2.72 um (1215.8 um). With
9.66 um between core and die on the west and east and 10.88 um on the south
and north, the frozen die is:

===========  ===================
width        4980.0 um
height       1237.6 um
area         6,163,248 um^2
aspect       4.02:1
core         4959.7 x 1215.8 um
utilization  44.9% at the floorplan
===========  ===================

- Macro row, west to east: u_coef[0], u_coef[1], u_txhist, u_context,
  u_capture, u_coef[2], u_coef[3], all R0, near the south edge so that the
  north band gets about 90% of the free rows. Each port-0 corner faces the
  channel to its west, which carries that macro's write signals. With the
  row at 40% from the south, 524 nets crossed it and global routing
  overflowed in the channels (run 3). At 10%, 304 cross, and the two
  channels that carried the most are twice as wide. With the netlist of
  the second freeze the 40 um channel between u_coef[1] and u_txhist held
  nearly all of the global route's overflow (run 14: 152 tracks), and the
  nets that detoured round it missed their transition limit at sign-off.
  It now has the 80 um of the channel between u_context and u_capture, so
  both channels beside u_txhist are wide: 4 tracks of overflow in the first
  global route (run 15), and 15 in the last global routes of the route
  stage and the ECO, counted from run 18 on. With the met3 tracks midway
  between the rails (see Clock below) the supply straps' via stacks block
  half as many met3 tracks. In run 19 the first global route had no
  overflow, the route stage's last one 4 tracks and the ECO's none. In run
  20, with the gates mirrored to face their leaf buffers, the route stage's
  routes count 1, 1 and 7 tracks, the last along the macro row's north
  edge at u_txhist's north-east corner, over u_context and at the north
  mouth of the channel between u_capture and u_coef[2], the ECO's route 12
  tracks on 11 edges, each with a trunk net among its wires, and the routes of the ECO's trunk repair 75,
  46, 10, 0, 1, 0, 0 and 0 tracks. In run 26, with clk's tree laid as a
  spine along the strip, the route stage's routes count 4, 4 and 11 tracks,
  most at the mouth of the channel between u_txhist and u_context (x = 2,201
  to 2,236 um, y = 497 to 587 um), the ECO's route none, and the routes of
  the ECO's trunk repair at most 105 tracks, in its first round. The
  detailed routes close with no marker.
- North band: the lanes over their banks, and in the centre the sample FIFO
  under the sample pins, timing and carrier recovery, the history, the lane
  adder, feedback and slicer, and the sequencer. South band: the write-back
  registers at each port 0, the transmit interface under u_txhist and the
  decision FIFO under the centre.
- Power: met1 rails, met4 vertical straps, met5 horizontal straps over the
  whole length joined to the macros' met4 supply pins. The supply pins are
  the met5 strap ends on the west and east edges.
- Clock: a tree from the west pin with trunks on met3 and met4 at twice the
  minimum width and spacing, balanced by derated delay at ss. Every sink
  passes one gate stage. Each gate is copied once for every group of its
  registers under 0.15 pF of pins and wire and within 200 um, and each copy
  drives its group through one clkbuf_16, so every register clock pin gets
  an edge of about 130 ps at tt (sign-off's bar is 150 ps). A gate that
  clocks SRAMs keeps its own instance for their clock pins, since sign-off
  compares macro inputs with the RTL, where a copy's latch has no match:
  it stands above the macro row at the point nearest to its macro pins,
  with one clkbuf_16 beside it for each pin. With these loads such a gate
  is slower than a register gate, so the ECO gives an SRAM gate within
  0.15 ns of clk's latest register an earlier clock: another leaf net
  nearby that arrives earlier by what it is late, or the net above its
  leaf inverter through a clkinv_4 of its own beside that inverter. Above
  the gates, clk's tree is laid by script: a spine of three clkinv_16
  segments along y = 700 um, north of the macro row, from a root 30 um
  inside the west edge, with the inner inverters at x = 1,770 and
  2,885 um, where the routed wire gives each segment about the same load
  (the middle one runs over the lanes, where each um of wire weighs about
  half as much again); a tap, a clkinv_16 or clkbuf_16 chosen so that
  every gate sees the pin's edge, for each chunk of up to four leaf
  inverters in a 320 um column, hung on the spine through a clkbuf_2 west
  of x = 3,100 um, the tap and its clkbuf_2 5.44 um off the spine's row
  (north of it for the leaves to the north), so that the spine's wide met3
  over its own row leaves their pins free and reaches each clkbuf_2 by a
  drop on met4; a clkinv_16 leaf inverter for each group of up to 24
  gates in a bin of 160 by 180 um, at most 450 um from the spine's row;
  and delay cells (clkdlybuf4s50_2, clkdlybuf4s25_2, clkbuf_2) that bring
  each tap within 0.15 ns of the latest register of the first estimate and each gate whose earliest
  register is more than 0.25 ns early within that, by derated delay at ss.
  The script counts the inverting cells from the port to every gate and
  stops the flow on an odd count. The tree builder builds the aclk and
  sclk trees of 16-size inverters, and their roots too stand 30 um inside
  the edge by their pins. aclk's root buffers aim its mean insertion
  0.15 ns under clk's. The route stage moves the met3 tracks by half a
  pitch, so that one lies midway between two rails. A trunk wire, 0.6 um
  wide at 0.6 um spacing, clears the met3 pads of the straps' via stacks
  only from 1.065 um off a rail. On the platform's tracks, 1.02 and 1.70 um
  from the rails, it changed track at every strap through two via3, and
  clk's root net had 1,371 ohm on 1.9 mm. On the midway track it runs
  straight (450 ohm). A gate's clock input lies 2.3 um from its output in
  the cell, so where the gate's output ran to its leaf buffer over its own
  input, the two wide wires could not share the row's middle track and the
  input was reached by met2 from the next row. After the tree is built, each
  gate and its leaf buffer are mirrored in place where that keeps the
  output's way clear of the input, or else shorter; no cell moves, so the
  tree stays as built. The clk and aclk ports are 0.6 by 2.4 um, the
  trunk's width, on a midway met3 track. The ECO holds the trunk cells in
  place while it legalizes, makes a tap's or gate's delay cell one step
  faster where its latest register lies after 3.80 ns on the routed wires,
  and holds the spine's own nets as special nets while it routes, so that
  the router cannot move them. It ends with a trunk repair: round by round
  it takes up at most 40 of the trunk nets that the trunk report faults,
  those with the most faulty pieces first, with every other signal net
  within 2 um of a faulty piece, and routes them again with the trunks
  first; a round stays only if it leaves fewer faulty pieces than the best
  before it, and each draws the router's choices anew. Nets of more than
  eight pins, nets that the ECO has routed and nets within 30% of their
  transition limit keep their wires, since nothing times them after a
  detour. A narrowed piece that the repair leaves takes the trunk rule
  again where the wide wire keeps 0.6 um from all other metal. Insertion at
  most 4.0 ns and skew at most 0.7 ns; run 26 reaches a mean of 3.57 ns, a
  skew of 0.60 ns and 3.760 ns at a sequencer register, and the trunk
  report finds 47 faults. The trunk report judges a wire by its rule;
  measured, 130 trunk wires on the rule lie nearer than 0.6 um to other
  metal (``make trunk-spacing``). Every input pin on the clock trees stays
  within the 0.5 ns that clock nets are allowed, 0.495 ns at worst at ss
  (``make clock-net-slews``).

The block is one flat level, so flat timing across a hierarchy has nothing to
check.


Timing budgets
--------------

Long-life timing is checked at ss_100C_1v60 for setup and at ss and
ff_n40C_1v95 for hold. Cells take a late derate of 1.05 x 1.08 = 1.134 (data
and clock) and nets 1.05; early derates are 0.95. Uncertainty is 0.4 ns for
setup and 0.05 ns for hold.

The macros have typical views only (TT, 1.80 V, 25 C), so figures that rest on
them are estimates. We derive their slow corner from the kit's views of its
one characterized sibling, sram_1rw1r_32_256_8, each one parameter away from
typical. The largest ratio of any delay or check table entry to the typical
view's gives:

=======================  ============  ============
view                     delays        checks
=======================  ============  ============
SS, 1.80 V, 25 C         1.100         1.101
TT, 1.70 V, 25 C         1.060         1.059
TT, 1.80 V, 100 C        13.18         13.17
=======================  ============  ============

The supply factor is taken twice for 1.60 V (1.124 and 1.121). The
constraints time the macros at the process and supply factors with OCV and
end of life, 1.100 x 1.124 x 1.05 x 1.08 = 1.40 late on delays and on checks,
and 0.90 early. With the temperature factor as well the corner comes to 18.5,
under which a read word leaves the macro up to 9.8 ns after the falling clock
edge and no register can take it within the cycle. That factor rests on one
table of another macro, so we time it apart from sign-off as an estimate of
the corner (``make macro-corner``) and list its miss. At that factor the
macro's clock-to-output grows by about 0.1 ns for each fF on a read pin
(5.65 ns per pF in its table), so the ECO gives each read pin that misses
the estimate by more than 4.5 ns, and drives more than 0.007 pF of pins and
wire, a buf_2 of its own just outside the macro; run 26 has 10 of them and
reads -4.616 ns on the estimate, where run 25 read -4.746 ns with 42.

The address and mask pins of the macros carry the kit's transition limit of
0.04 ns. No cell meets it at ss: the fastest, a buf_12, gives 0.0455 ns into
the pin's 6.89 fF alone. Each of these 152 pins is driven by a buf_12 of its
own, placed beside the macro's edge and driven in turn by a buf_4 beside it,
which keeps the buf_12's input edge sharp.

===================================  ==========================================
path                                 budget
===================================  ==========================================
macro read data to its register      half a period less the access, about 5 ns
feedback loop (one cycle)            12.5 - 0.4 = 12.1 ns, 10.6 ns of ss logic
                                     after the clock derate
lane sum from the farthest lane      two register stages, about 2.3 ns of
                                     derated wire each
write-back around a macro (0.7 mm)   one cycle
tx_* to the first register           12.5 - 5.0 - 0.4 = 7.1 ns
register to dec_*                    12.5 - 5.6 - 0.4 = 6.5 ns
===================================  ==========================================

Placed timing at ss with scan, clock gates, derates and uncertainty must be
within 5% of the period (worst slack -0.625 ns or better) before routing.


Residual echo floor
-------------------

The echo canceller adapts on a residual that holds the whole far-end signal,
and its coefficients are 16-bit words whose increments mostly fall below one
step. The model study ``python3 model/cases.py --study echo`` measures the
floor with a 64-QAM far end, 64-QAM transmit symbols, an echo as strong as
the far end and 40 dB SNR, at an input level where 0.05% of the rails clip,
because clipping adds a floor of its own. Each cause is measured alone by
making one part of the datapath exact. The figures are the echo reduction
over the last quarter of 160,000 samples at ``MU_ECHO = 6`` and ``ES = 5``.

==============================  ==============  =========================
run                             echo reduction  residual of the cause
==============================  ==============  =========================
exact taps, exact replica       19.1 dB         -19.1 dB (misadjustment)
dithered taps, exact replica    13.2 dB         -14.5 dB (dither)
exact taps, shifted replica     19.0 dB         -35 dB (replica shift)
design                          13.1 dB
==============================  ==============  =========================

The misadjustment of the NLMS step falls by about 3 dB for each step of
``MU_ECHO`` (13.0 dB at ``MU_ECHO = 4``), but a smaller step converges more
slowly. The dither noise dominates and does not fall with the step: an
increment far below one coefficient step is rounded up with a probability
equal to its size, so its noise grows with the step as the restoring force
of the update does. Only a finer coefficient step lowers it. The replica's
shift and the 13-bit residual cost nothing measurable. Without the dither the
taps do not move at all (0.1 dB).

The fix therefore has two parts, both per channel in ``CH_STEP``.
``ECHO_FINE`` makes the coefficient step finer at the cost of echo range, and
``ECHO_BOOST`` lets a small final step start large after reset (see *Echo
step schedule*). The same study runs 2,400,000 samples (43 s of one channel)
at ``MU_ECHO = 9`` and gives the echo reduction over each twelfth of the run.

==================================  ===========  ===========  ===========  ===========
run                                 2nd twelfth  5th twelfth  last         largest tap
==================================  ===========  ===========  ===========  ===========
``ECHO_FINE`` 4, ``ECHO_BOOST`` 7   24.0 dB      25.0 dB      25.5 dB      19,315
``ECHO_FINE`` 3, ``ECHO_BOOST`` 7   22.3 dB      22.4 dB      23.0 dB      9,882
``ECHO_FINE`` 4, no boost           15.5 dB      23.1 dB      25.3 dB      19,666
same as the first, exact taps       25.5 dB      27.3 dB      28.9 dB      19,431
==================================  ===========  ===========  ===========  ===========

With ``ECHO_FINE = 4`` and ``ECHO_BOOST = 7`` the canceller reaches 24 dB
within 400,000 samples (7 s at 28 kbaud) and stays between 25.3 and 25.7 dB
from 1,000,000 samples on (18 s). Without the boost it needs twice as long to
pass 25 dB. This is short of the 28 dB that 64-QAM needs, which stays an open
item. With exact taps the same schedule passes 28 dB from the seventh twelfth
on, so what remains is the 16-bit coefficient word. One more step of
``ECHO_FINE`` would lower the dither again, but it would double this echo
path's largest tap beyond the coefficient range.

The echo path of the study sits in its first 46 taps, and taps 26 and
later hold under 1% of its energy and at most 3.9 sample units per level.
A finer step on those tail taps alone lowers the dither there without
touching the range of the large head taps. The model study takes it as an
option (``tail_start`` and ``tail_extra``): the tail taps' coefficient step
is ``2^tail_extra`` finer, their update exponent may reach
``3 + tail_extra``, and the replica sums the head taps shifted left by
``tail_extra`` with the tail taps before one shift of ``ES + tail_extra``.
With exact taps it gives the plain model's replicas exactly. Over 400,000
samples (last twelfth, same stream):

======================================  ==============  ===========
run                                     echo reduction  largest tap
======================================  ==============  ===========
``ECHO_FINE`` 4, ``ECHO_BOOST`` 7       24.2 dB         20,753
same, taps from 26 a step finer         25.2 dB         20,802
same, taps from 26 two steps finer      25.5 dB         20,794
======================================  ==============  ===========

Two steps finer gain 1.3 dB at this length. If the dither noise falls in
proportion to the mean coefficient step over the 240 taps (to a third), the
floor of 2,400,000 samples would come to about 27.5 dB, still short of
28 dB. That run has not been made, and the option is not in the RTL.


Echo range
----------

An echo tap holds at most ``2^(10 - ECHO_FINE)`` sample units per symbol
level (see *Echo canceller*). For the same echo power a smaller transmit
constellation has smaller levels and needs larger taps, in the ratio of the
rms levels per rail (``sqrt(21)``, ``sqrt(5)`` and 1 for 64-QAM, 16-QAM and
QPSK). The echo path of the echo study, as strong as the far end, has a
largest tap rail of 38 sample units per level with 64-QAM transmit symbols,
78 with 16-QAM and 175 with QPSK, so at ``ECHO_FINE = 4`` (64 units) only
64-QAM fits.

Model runs in the conditions of the echo study with the local transmit
constellation changed, each of 400,000 samples at ``MU_ECHO = 9`` and
``ECHO_BOOST = 7``, give the echo reduction over the last quarter and the
largest tap rail at the end.

========  =========  ==============  =================================
transmit  ECHO_FINE  echo reduction  largest tap
========  =========  ==============  =================================
64-QAM    4          24.1 dB         20,753
16-QAM    4          21.7 dB         32,765
16-QAM    3          23.4 dB         21,325
QPSK      4          7.0 dB          32,768 (two rails at the limit)
QPSK      2          24.0 dB         23,519
========  =========  ==============  =================================

``ECHO_FINE`` is therefore set to the largest value at which the echo
path's largest tap rail stays within ``2^(10 - ECHO_FINE)`` sample units per
level with about 10% to spare, because the adapted taps come out 5 to 7%
above the path. At the echo level of the study this is 4 for 64-QAM
transmit symbols, 3 for 16-QAM and 2 for QPSK, which fill 63 to 72% of the
range. An echo more than about 3 dB stronger needs one step less, and each
step less covers twice the echo amplitude. The coarser step raises the
dither floor of *Residual echo floor*, and 16-QAM and QPSK transmit still
reach 23 to 24 dB.

The taps keep their values when ``ES`` changes, so a change of
``ECHO_FINE`` on a channel whose taps have adapted scales the replica by two
for each step of the change. In the same conditions with 64-QAM transmit
symbols, a change from 4 to 3 after 40,000 samples took the echo reduction
from 19.1 dB over the last 4,000 samples before it to 0.2 dB over the first
1,000 after it, and to 1.2 dB over the last 1,000 of the next 4,000.
``aresetn`` has the same effect, because it returns ``ECHO_FINE`` to 0 and
keeps the taps. The rules that avoid both are given in *rxeq interface*,
section *Channel registers*.


Decision delay
--------------

The model study ``python3 model/cases.py --study precursor`` (64-QAM, a
symbol-spaced precursor of 0.25, 40 dB SNR) shows why ``D`` exists. At
``D = 8`` there are no errors in 1,896 decisions after training; at ``D = 0``
1,521 of 1,900 decisions are wrong, because the precursor cannot be
cancelled when the decided symbol is the newest entry.


Verification
------------

The reference model (``model/``) runs the processing above per channel, pass
by pass, and writes the testbench's vectors into ``tests/cases/``. It does not
model cycles: per channel the decisions, taps and contexts depend only on the
channel's samples, transmit symbols and registers, on the order of its
samples and symbols, which sets the stamps, and on retraining only once it
has finished. The testbench in ``tb/`` drives the ports from these files,
checks every decision against them and prints ``BENCH PASS``.

The model stamps a sample at its ``S`` line, with the ``T`` lines of its
channel that come before it. A ``T`` line after an ``S`` line of the same
channel must therefore keep the margin that the transmit port gives between
a sample and a later symbol (see *rxeq interface*, section *Transmit port*).
The generator checks every case for this and lengthens the sample's gap
where a symbol follows it too closely.

A case is a folder with two files, read in order. Numbers in both are
hexadecimal without a prefix unless marked. ``stim.txt`` holds one action a
line::

    W addr data            AXI write
    R addr data mask       AXI read, compare under the mask
    T ch sym               transmit symbol on the next clk edge
    S ch i q gap           sample (i and q decimal), then gap sclk cycles
    I cycles               wait this many clk cycles (decimal)
    F                      wait until the FIFO is empty, no pass runs and
                           the retraining queue is empty with none running
                           (timeout 2,000,000 cycles)
    X name                 a step that the testbench carries out itself

==============  ===============================================================
X name          step
==============  ===============================================================
core_reset      ``rst_n`` low for 20 clk cycles, then a read of ``STATUS`` in
                the first cycle after the core side leaves reset
axi_reset       ``aresetn`` low for 20 aclk cycles, then a read of ``ID`` from
                the third aclk edge after release
smp_reset       ``srst_n`` low for 20 sclk cycles
scan_shift      ``scan_en`` = ``test_mode`` = 1 for 300 clk cycles with random
                ``scan_in``, then both 0, then a pulse on ``rst_n``
test_reset      ``test_mode`` high, a pulse on ``srst_n`` between clk edges,
                ``test_mode`` low again after four sclk edges
clk_stop        clk and aclk stay low until ``clk_start``; only samples come
                in between
dec_hold        ``dec_ready`` low until ``dec_release``, starting after
                ``dec_valid`` has been low for 64 cycles
axi_overlap     writes with partial strobes, each with a read offered in the
                same cycle, and write-clears with a single strobe
==============  ===============================================================

``expect.txt`` holds the decisions, one a line, ``D ch sym quality`` (quality
decimal), grouped by channel and in the order the channel produced them. The
testbench compares each channel's decisions in order and not how channels
interleave. After them come the memory words that must hold at the end,
``M mem addr data``, read through the memory window with the engine idle. A
line ``P ch count``, placed before the decisions, says that the channel's
``count`` listed decisions are checked as a prefix only: the channel may give
fewer (it was reset in mid-traffic) or more (its taps became unknown, after a
retraining was aborted), and only its first ``count`` decisions are
compared. Such a channel gets no later traffic that is checked.

The runs are:

==============  ===============================================================
run             content
==============  ===============================================================
workload        all eight channels at 28 kbaud, sustained, mixed
                constellations; prints ``FIGURE sample_cycles`` from
                ``PASS_MAX``; gives the activity for power
reset_core      ``rst_n`` alone in mid-traffic, an AXI access and a sample in
                the first cycle after release, fresh traffic after
reset_axi       ``aresetn`` alone in mid-traffic, an access in the first cycle
                after release
reset_smp       ``srst_n`` alone with ten samples queued, a sample in the
                first cycle after release
same_channel    one channel with four samples queued back to back, a rerun
                with no live traffic, two channels alternating, a burst
                during retraining
load_low        the load_full streams at low load: identical replicas and
                decisions
load_full       two channels at full load with retraining
precursor       a 0.25 precursor at 64-QAM with ``D = 8``
ppm             far end at +100 ppm on one channel and -100 ppm on another
echo            echo as strong as the far-end signal on three channels with
                finer echo steps and the step schedule, then a gap of 96
                symbol periods with the transmit copies running and a second
                burst
init            reset, one sample per channel, scan shift, functional reset,
                traffic
fullscale       full-scale input at 45 degrees through the live path and a
                rerun, many context swaps, every context and tap compared
==============  ===============================================================
