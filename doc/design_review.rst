rxeq design review
==================

The plan was read against the requirements by reviewers who had no part in
it. They worked concrete cases through the plan and reported only faults
they could show. The plan was fixed as the last two columns say, and every
finding has a run or test that covers it. Runs named here are testbench runs
(``tb/README.rst``), model runs (``model/README.rst``) or flow runs
(``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Channel 3 reruns two entries back to back with no live traffic. Its
       context for the second pass is read during the first, before the
       first's results exist, and the first's write-back is then overwritten,
       so every other update is lost. A, B, A reads a word in the cycle it is
       written.
     - high
     - A pass of the running channel keeps the working registers. The next
       channel is loaded at cycle 40 while the previous context is written
       back; a channel still in the write-back set is copied from it, never
       read. No macro sees a read and a write of one address in one cycle.
     - bench ``same_channel`` (four queued samples, rerun without live
       traffic, A-B-A, burst during retraining); bench ``fullscale``
       compares every context word
   * - R2
     - At rated load a sample waits up to 576 cycles and a transmit symbol
       comes every 2,857, so about one sample in five saw the ring pointer
       one symbol later than at light load: the regressor shifts by two taps.
     - high
     - The ring is addressed from the channel's received-sample count ``n``
       and the per-channel offset register, symbol ``k`` at slot
       ``k mod 256``. The integration notes require one timing reference and
       bound the transmit lead. Since S1 the address comes from a stamp
       taken when the sample reaches the core side, which keeps it
       independent of the load.
     - bench ``load_low`` and ``load_full``: the same streams and the same
       expected decisions at both loads
   * - R3
     - With the decision on the newest tap, a 0.25 symbol-spaced precursor
       at 64-QAM leaves 1.75 of interference per rail against a half spacing
       of 1, so decisions fail without noise.
     - high
     - Decision delay ``D`` (register, cursor near tap 8); training target
       and slicer aligned ``D`` entries back; capture limit of ``32 - D/2``
       symbols stated.
     - model run (``model/README.rst``): clean at ``D = 8``, errors at
       ``D = 0``; bench ``precursor`` at ``D = 8``
   * - R4
     - At 100 ppm the interpolator fraction wraps every 10,000 samples and
       one entry per pass repeats or drops an instant: a burst of errors
       every 0.18 s.
     - medium
     - Strobe-driven interpolator adding 0, 1 or 2 entries per pass;
       decisions follow the centre strobes.
     - bench ``ppm`` (+100 and -100 ppm)
   * - R5
     - With the echo as strong as the far end and a step near ``2^-9``,
       16-bit increments round to zero below an error of about -12 to
       -18 dBFS, so echo reduction stops short of the 28 dB that 64-QAM
       needs.
     - medium
     - Dithered rounding of every increment; the model derives the
       residual-echo floor and the specification states it.
     - model run (``model/README.rst``); bench ``echo``
   * - R6
     - A midway register added to the outer lanes after placement would
       change the pipeline after the RTL and the update delay were fixed.
     - medium
     - Two registers each way on every lane bus, fixed in the
       specification's pipeline table.
     - every bench run (bit-exact decisions depend on the pipeline depth)
   * - R7
     - ``srst_n`` alone with three entries queued cleared only the write
       pointer, so the read side counted 22 stale entries; ``rst_n`` alone
       replayed 10.
     - high
     - Either reset clears both pointers; each side is released on its own
       clock when both resets are released; the port takes nothing until
       then.
     - bench ``reset_smp`` (ten entries queued) and ``reset_core``, each
       with a sample from the first cycle the port takes one
   * - R8
     - Nothing initialized the macros and scan shift wrote random words: the
       first sample on channel 5 loads 32 unwritten context words and
       ``dec_valid`` goes unknown.
     - high
     - Context-valid flags cleared by ``rst_n``; defaults and initial taps on
       a channel's first pass, no decision from it; unwritten ring and
       capture entries count as zero; macros deselected while ``scan_en`` is
       high.
     - bench ``init`` (scan shift, reset, one sample per channel); the
       four-state reset check (``scripts/reset_xcheck``)
   * - R9
     - A 12-bit capture word could not hold a rotated or echo-subtracted
       sample: (2047, 2047) at 45 degrees is (0, 2895).
     - medium
     - One 13-bit post-rotator format for history and capture, capture word
       ``{tsym[5:0], q[12:0], i[12:0]}``.
     - bench ``fullscale``
   * - R10
     - The macros' 0.04 ns transition limit on 152 address and mask pins
       cannot be met at ss: the fastest cell, a ``buf_12``, gives 0.0455 ns
       into the pin's 6.89 fF alone.
     - high
     - Each pin is driven by a ``buf_12`` of its own beside the macro,
       itself driven by a ``buf_4``, and sign-off holds the pins to the
       kit's 0.04 ns; the flow reads a run-time copy of the view without
       the limit, on which repair would stop. Run 23 misses at ss alone,
       which stands in ``signoff/pending``.
     - sign-off ``electrical`` on the routed layout at every corner
   * - R11
     - The unit figures left no room for what physical design adds (ports,
       clock leaves, repeaters, scan-enable and reset trees, at least 1,150
       cells).
     - high
     - Synthesized logic budgeted at about 36,000 cells; ``LANES`` chosen on
       the projected placed count.
     - first synthesis and placement counts in ``runs/``
   * - R12
     - 32 context words per channel could not hold the planned contents
       (34 to 35 words).
     - medium
     - The specification's word map packs decisions into history words,
       keeps the retraining MSE in the sequencer and recomputes energies.
     - bench ``fullscale`` compares every context word after many swaps
   * - R13
     - Balanced by wire length, a clock gate (0.53 ns at ss after derate)
       plus east-west variation (0.33 ns) gives 0.86 ns of skew between a
       west macro pin and a gated lane-3 register.
     - medium
     - Balance by derated delay at ss; every sink through one gate stage;
       0.35 ns kept for variation. Every register now passes one gate, with
       always-enabled gates for the units without an enable (runs 6 to 8).
     - the insertion and skew script over every ``clk`` sink, after the
       tree and after routing, which also fails on a sink that does not
       pass exactly one gate
   * - R14
     - The first outline was 4.6:1 and the plan wrongly called that the best
       that one row allows.
     - medium
     - 40 um channels, all macros R0 with the port-0 corner toward the west
       channel, 30 um ends: about 4.45:1, the difference from 4:1 recorded.
     - ``scripts/check_floorplan.py`` (aspect ratio, channels); global
       route overflow in the channels

The reviewers also worked the macro read to its register (about 5 ns left),
the feedback loop (about 8 ns of ss logic against 10.6 ns), the 2.2 mm lane
sum (about 2.3 ns derated), the pin counts per edge (144, 30 and 33), the IR
drop with both ends of met5 fed (about 20 um of strap width per rail keeps
50 mA within 3%) and the tracks for the north-band buses, without finding a
fault.


Later findings
--------------

These were found after the review, by the model, the RTL and the bench, and
are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - After a pass that pushed no entry, the same centre was decided a
       second time: two decisions for one symbol.
     - high
     - A decision needs an entry pushed by the previous pass.
     - every bench run (decisions compared one for one)
   * - L2
     - With the dither generator loaded straight from its seed, the constant
       low bits biased the rounding of taps 0 to 7 by up to 0.43 of a step
       on every pass, and the echo canceller drifted away (-7 dB).
     - high
     - The generator starts 16 steps after the seed, so every state bit
       depends on ``n``.
     - model self-check of the dither mean (``model/test_model.py``)
   * - L3
     - A pass with two outputs, centre first, left that centre undecided:
       a lost symbol, that is a framing slip, about every 10,000 samples at
       100 ppm (10 in a 24,000-sample model run).
     - high
     - The next pass decides on ``H[1]`` with the feedforward sum over
       ``H[1..16]``; the lagged shift ``S = o + A`` and a 19th history entry
       keep the update exact. No decision was lost in the same run after.
     - bench ``ppm`` (16 decisions with offset 1)
   * - L4
     - With the echo as strong as the far end, the dithered canceller settles
       at about 16 dB of echo reduction (model, ``MU_ECHO`` 6, 160,000
       samples), short of the 28 dB that 64-QAM needs.
     - high
     - Partly fixed, still open. Measured alone at 64-QAM, the dither on the
       taps leaves -14.5 dB, the misadjustment -19.1 dB and the replica shift
       -35 dB. ``ECHO_FINE`` gives finer coefficient steps at the cost of echo
       range, and ``ECHO_BOOST`` a step that starts large and halves with each
       doubling of ``n``. With 64-QAM transmit symbols, at ``MU_ECHO`` 9,
       ``ECHO_FINE`` 4 and ``ECHO_BOOST`` 7, the canceller reaches 24 dB
       within 400,000 samples and holds 25.5 dB. Exact taps pass 28 dB, so
       the rest needs a wider coefficient word than the banks hold. Smaller
       transmit constellations need a smaller ``ECHO_FINE`` (V2).
     - model study ``python3 model/cases.py --study echo``; model test
       ``test_echo_schedule`` (fails with the step held at ``MU_ECHO``);
       bench ``echo`` (both fields, the step rising at ``n = 512``, the
       settled flag written through the window and kept across passes,
       failed on the old RTL). No run reaches the wrap of ``n`` at which the
       design sets the flag itself (V1).
   * - L5
     - The synthesized netlist has 58,283 cells and the placed one 72,707,
       against about 38,000 placed cells required. The sequencer's two
       1024-bit context sets, the tail's datapath and placement's repeaters
       make most of it.
     - high
     - Open. ``LANES`` stays 4. The third freeze with the ``PASS_MAX``
       mend synthesizes to 61,527 cells and run 26 places 83,348; the
       specification's section *Size*
       corrects the planned size to these and breaks them down by unit and
       by physical addition.
     - run 1 (``runs/run1_trial_placement.rst``), runs 14 to 16, 22 to 26,
       ``make cell-counts``
   * - L6
     - In 24,000-sample model runs at 100 ppm, symbol errors rise after
       about symbol 7,000, with and without the L3 fix (172 errors). Seeded
       from ``n mod 512``, each dither generator gives its slot 512 states,
       which leave the low bits unbalanced for many echo taps at shifts 7 to
       9 and for every tap from 10 on. The dithered rounding of those taps
       is biased and they drift. The replica of a channel without echo
       reaches -13 dB of the input, and -6 dB with 25,685 errors over 96,000
       samples at 0 ppm.
     - medium
     - ``n`` is kept modulo 2^17 (``n[16:9]`` in the spare bits of context
       word 30) and ``n[16:9]`` is XORed into the low byte of every live
       pass's seeds, so each slot sees every state equally often over 2^17
       passes. Reruns keep the entry index. The runs give 5 errors at +100
       ppm and 338 over 96,000 samples, and what remains is L4.
     - model study ``python3 model/cases.py --study dither``; model
       self-check of the dither states (``model/test_model.py``); bench
       ``ppm`` (channel 3 past 512 passes, taps and context word 30)
   * - L7
     - Every wire between the north and south bands passes through the 40 um
       channels between the macros. Global routing of the first routed
       layout overflowed by 13,221 tracks, worst between u_txhist and
       u_context; logic gathers in the centre and lanes 0 and 3 sit about
       1 mm from their banks.
     - high
     - Fixed in the floorplan: the row sits near the south edge (90% of the
       free rows north of it), the channels beside u_context are 80 um, and
       the layer adjustments are 0.2, 0.1, 0.05 and 0. Overflow fell to 72
       tracks on the same netlist and to 340 on the frozen one, and the
       detailed route closes in 2 to 3 minutes with no marker. Lane regions
       over the banks were tried and made it worse (run 4). With the second
       freeze's netlist the wide channel east of u_context moved to the west
       of u_txhist, and overflow fell from 152 to 4 tracks (run 15) in
       the first global route; the later global routes of the route stage
       and the ECO, counted from run 18 on, overflowed by 15 tracks, each
       edge a track over. With the met3 tracks midway between the rails
       (run 19) the first global route and the ECO's have none, and the route
       stage's last one 4 tracks. In run 26, with clk's tree laid as a
       spine along the strip, the route stage counts 4 tracks in its first
       global route and 11 in its last, mostly at the mouth of the channel
       between u_txhist and u_context; the ECO's route none; and the ECO's
       trunk repair routes up to 105, in its first round of 40 trunk nets
       (run 25: 5, 7, 16 and 132). The detailed routes close with no
       marker. Still open (``signoff/pending``).
     - runs 3, 4 and 8 (``runs/run4_floorplan.rst``), runs 19, 20 and 22
       to 26

Second review
-------------

A second reading of the plan against the requirements raised the cases
below. Each got a directed test, run on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The ring was read at the channel's sample count and written at its
       transmit count. Idle time between bursts, while the local transmitter
       goes on, or samples lost at a full FIFO or in a sample-side reset,
       shifted the echo alignment for good, and the next burst's taps added
       an unrelated replica.
     - high
     - Fixed. Each sample takes a stamp of its channel's transmit count and
       half-symbol flag when it reaches the core side of the FIFO, and the
       echo canceller reads the ring at the stamp. The echo lag is cleared
       at a burst start. A sample lost inside a burst still costs one echo
       update on regressors one position off.
     - model test ``test_echo_after_gap`` (failed on the old rule: 2.6 dB
       of echo reduction before the gap, -0.8 dB after); bench ``echo``
       (second burst after an idle gap, failed on the old RTL)
   * - S2
     - A pass that pushes a centre and then a midpoint must decide from the
       window ending at the centre, or the decision is made half a symbol
       late.
     - high
     - None needed. The window starts at ``H[o]`` and the lagged update uses
       ``H[k + S]`` (L3).
     - model test ``test_centre_first_pairs`` (failed when the window was
       made to end at the newest entry); bench ``ppm`` (10 decisions after
       such passes)
   * - S3
     - A reset of one domain cleared registers of a running domain
       asynchronously: ``srst_n`` cleared the sample FIFO's core-side
       pointers between clk edges, ``rst_n`` its sample side, and
       ``aresetn`` configuration that clk logic reads. The sequencer could
       take a half-changed empty flag.
     - high
     - Fixed. A reset pin clears only its own domain. The FIFO's sides
       learn of the other's reset through synchronized restart flags and an
       acknowledge, clear while the other side is held and run again when
       both are clear; configuration is cleared on aclk from a synchronized
       ``aresetn``. Still open: registers that ``rst_n`` clears and aclk
       logic reads (the window's acknowledge and read word, the core status
       and counters) can give one torn AXI read at an ``rst_n`` assertion.
     - unit check ``make reset-isolation`` (failed on the old RTL on all 8
       seeds, 74 to 92 changes off a clock edge each); bench ``reset_smp``,
       ``reset_core`` and ``reset_axi``
   * - S4
     - A burst's last symbols are decided only by passes of later samples,
       so with the samples ending at the last symbol five symbols of a
       100-symbol burst at ``D = 8`` were never decided.
     - high
     - Settled at the sample port: the front end delivers ``D + 5`` samples
       after the centre of a burst's last symbol. The extra decisions are
       output and the deframer discards them by frame length.
     - model test ``test_burst_tail`` (all 100 decided with the tail,
       exactly 5 lost without)
   * - S5
     - Nothing said what happens when ``dec_ready`` stays low and the
       decision FIFO fills.
     - medium
     - None needed in the design, which drops the new decision, counts it in
       ``DEC_DROPS`` and never stalls. The interface now gives the longest
       stall that loses nothing at the rated load (45 us) and how a
       deframer finds a loss per channel with ``CH_COUNT``.
     - bench ``reset_axi`` (``dec_hold``: 27 drops counted, no sample lost)

Review of the echo step change
------------------------------

The change that added ``ECHO_FINE``, ``ECHO_BOOST`` and the settled flag
for L4 was reviewed by an engineer who did not write it, against the
requirements and the specification. Cases were worked through the model and
the RTL, and no bit-exactness fault was found in these:

- the reset value of ``CH_STEP`` (0x448) and its read-back, where
  0xFFFFFFFF reads 0x7FFFF and ``ECHO_FINE`` 7 reads 7,
- the step exponent for every ``n`` below 2^17, with the boost,
  ``MU_ECHO`` 0 to 15 and the flag at 0 and 1, from a transcription of the
  RTL expression compared with the model,
- the limit of ``ECHO_FINE`` and the saturation of the echo taps, in a
  directed bench case,
- the settled flag across a context swap, a burst start and a retraining,
  in a directed bench case,
- the timing of the registers loaded at prepare against the context swap,
  and the flag at 0 after reset,
- the rows of the model's echo study, run again.

Seven changed copies of the tail were run. Six fail the ``echo`` run or
the directed cases. The copy that never sets the flag at the wrap of ``n``
fails only the wrap case (V1). The directed cases are not in
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - V1
     - No run reaches the live pass with ``n = 2^17 - 1``, so the design's
       own setting of the settled flag is not checked. A copy of the RTL
       whose tail writes the old flag back unchanged at the wrap passes all
       twelve runs, and L4 claimed the ``echo`` run covered the flag.
     - medium
     - Open. A directed case of 131,676 samples on one channel
       (``MU_ECHO`` 9, ``ECHO_BOOST`` 7, ``ECHO_FINE`` 4) passes on the
       design and fails on that copy at decision 65,540 of channel 0. It
       needs at least 131,072 samples on one channel, 3.2 MB of vectors and
       75 s in the bench, so it is not among the twelve runs. L4 now says
       what the ``echo`` run covers, and the testbench notes list the miss.
     - directed case ``echo_wrap`` (not committed)
   * - V2
     - ``ECHO_FINE`` 4 saturates the echo taps when the local transmitter
       sends 16-QAM or QPSK at the echo level of the study, and nothing said
       how to choose the field. In model runs the echo reduction falls to
       21.7 dB (16-QAM) and 7.0 dB (QPSK).
     - medium
     - Fixed in the documents. The specification, section *Echo range*,
       derives the choice from the transmit constellation and the echo
       level and gives the runs behind it.
     - model runs in the conditions of the echo study with the transmit
       constellation changed (not committed)
   * - V3
     - A change of ``ECHO_FINE`` on a channel whose taps have adapted scales
       the replica by a power of two, and ``aresetn`` returns ``CH_STEP`` to
       0x448 while the taps are kept. Neither was stated.
     - low-medium
     - Fixed in the documents. The interface allows the field to change
       only before a channel's first burst or with its echo taps cleared,
       and requires ``CH_STEP`` to be written again after ``aresetn``
       before ``EN`` is set. The specification gives the effect.
     - model run of a change from 4 to 3 (not committed); a rule of the
       host, not checked by the bench
   * - V4
     - A window write of context word 30 changes ``n`` in the model but not
       in the RTL, whose sequencer keeps ``n`` and writes its own count into
       the word. A directed case that writes word 30 fails on the RTL at
       decision 202 of channel 0. Since L4, ``n`` also sets the echo step
       and the settled flag.
     - low-medium
     - Open. The specification now takes the RTL's behaviour as the rule
       (section *Context word map*). The model still takes ``n`` from the
       written word, and no run writes word 30.
     - directed case ``echo_window_30`` (not committed, fails until the
       model follows)
   * - V5
     - *Processing* still said that the echo canceller does not use ``n``,
       and *Echo step schedule* that a window write of word 24 clears the
       flag, where it sets the flag to bit 31 of the written word. The
       limit of ``ECHO_FINE`` and the schedule stood in both the interface
       and the specification.
     - low
     - Fixed in the documents. Both sections are corrected, and the limit
       and the schedule are given in the specification only.
     - bench ``echo`` (flag set through the window); directed case
       ``echo_window_24`` (not committed)
   * - V6
     - Synthesis of the changed RTL gives 60,924 cells (run 13) against
       60,426 before. *Size* and L5 still give the older counts.
     - low
     - Noted. The counts are updated with the next layout run.
     - run 13, not recorded in ``runs/``
   * - V7
     - ``test_echo_schedule`` passes at 10.2 dB against its bound of
       10.0 dB, a thin margin, and gives 0.5 dB with the step held at
       ``MU_ECHO``, so it does fail as claimed. The comment of the replica
       register in the RTL gave its shift as ``5 + ECHO_FINE`` without the
       limit at 4.
     - low
     - Comment fixed. The bound is kept. A change of the stimulus or of the
       seeds of that test can make it fail without a fault in the design.
     - model test ``test_echo_schedule``
