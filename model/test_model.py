import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cases import Case, case_echo, check_symbol_order, echo_floor, ff_init_for
from channel import Link, quantize, random_symbols
from rxeq_model import (COUNT_BITS, ECHO_TAPS, FB_TAPS, FF_TAPS, HIGH_DITHER, LANES, SLOTS, TAP_DITHER,
                        FEEDBACK_DITHER, Channel, Rxeq, derotate, dither_next, dither_sequence, echo_step, interpolate,
                        pass_dither, port_levels, power_step, slice_rail, step_exponents, training_levels,
                        update_taps)
from tables import SIN, TRAIN


# HELPERS

def worst_dither_bias(table, length):
    worst = 0.0
    for index in range(length):
        states = [table[p][index] for p in range(512)]
        for bits in range(1, 17):
            mask = (1 << bits) - 1
            mean = sum(state & mask for state in states) / len(states)
            worst = max(worst, abs(mean - mask / 2) / (1 << bits))
    return worst


def receiver(**settings):
    case = Case("check")
    case.configure(0, **settings)
    case.control(retrain=False, idle_ticks=0xFF)
    model = Rxeq()
    model.run(case.steps)
    return model


def feedforward_sum(taps, window):
    return (sum(w[0] * h[0] - w[1] * h[1] for w, h in zip(taps, window)),
            sum(w[0] * h[1] + w[1] * h[0] for w, h in zip(taps, window)))


# The burst's first symbol is centred on its first sample. Entry 0, cleared at the burst start, gives
# one extra decision ahead of it, so symbol k is decision k + 1.
def burst_with_tail(symbols, trailing, dhalf):
    link = Link(1301, const=2, amplitude=200.0, transmit=False)
    sent = random_symbols(link.rng, 2, symbols)
    samples = quantize(link.far_signal(sent, np.arange(2 * symbols + trailing) / 2.0)).tolist()
    model = receiver(const=2, dhalf=dhalf, train_len=0, ff_init=ff_init_for(200.0))
    for sample_i, sample_q in samples:
        model.apply(("S", 0, sample_i, sample_q, 30))
    return sent, [port_levels(symbol) for symbol, _ in model.decisions[0][1:]]


def echo_reduction(echo, records):
    replica = np.array([complex(*record["replica"]) for record in records])
    return 10 * np.log10(np.mean(np.abs(echo) ** 2) / np.mean(np.abs(echo - replica) ** 2))


# CHECKS

def test_slicer():
    assert [slice_rail(v, 4) for v in (-100000, -513, -512, -1, 0, 511, 512, 100000)] == [-3, -3, -1, -1, 1, 1, 3, 3]
    assert [slice_rail(v, 2) for v in (-300, 0, 300)] == [-1, 1, 1]
    assert [slice_rail(v, 8) for v in (1536, 1535, -1537, 32767)] == [7, 5, -7, 7]


def test_exponents():
    assert step_exponents((1000, -3), 14, 4, 1 << 20) == (1, -1, -1, -9)
    assert step_exponents((0, 32767), 5, 0, 0) == (0, 3, 1, 3)
    assert step_exponents((1, -32768), 4, 15, 1 << 30) == (1, -16, -1, -16)


def test_dither_mean():
    assert worst_dither_bias(TAP_DITHER, SLOTS * 4) == 0.0
    assert worst_dither_bias(FEEDBACK_DITHER, FB_TAPS) == 0.0


# Pass k of a channel seeds from p = k mod 2^COUNT_BITS. A rounding at shift s is unbiased only when
# the low s bits take every value equally often, so over 2^17 passes every slot must see each 16-bit
# state exactly twice. A mean over the low bits cannot show this.
def test_dither_states():
    passes = np.arange(1 << 17) & ((1 << COUNT_BITS) - 1)
    low, high = passes & 511, passes >> 9
    high_states = np.array(HIGH_DITHER)
    for table, slot_of in ((np.array(TAP_DITHER), lambda tap: tap // LANES), (np.array(FEEDBACK_DITHER), int)):
        for tap in range(table.shape[1]):
            counts = np.bincount(table[low, tap] ^ high_states[high, slot_of(tap)], minlength=1 << 16)
            assert counts.min() == counts.max() == 2, f"tap {tap}: states occur {counts.min()} to {counts.max()}"


def test_dither_seed():
    for p in (0, 1, 511, 512, 513, 70000, (1 << 17) - 1):
        taps, swapped, feedback, feedback_swapped = pass_dither(p)
        for lane in range(LANES):
            seed = (((p & 511) << 7) | (lane << 4) | 0b1011) ^ (p >> 9)
            assert taps[lane::LANES] == dither_sequence(seed, SLOTS)
        assert feedback == dither_sequence((((p & 511) << 7) | 0b1111011) ^ (p >> 9), FB_TAPS)
        assert swapped[5] == ((taps[5] & 0xFF) << 8) | (taps[5] >> 8)
        assert feedback_swapped[2] == ((feedback[2] & 0xFF) << 8) | (feedback[2] >> 8)


def test_dithered_increment():
    for value in (-7, -3, 1, 5):
        for exponent in (-1, -4, -9):
            mean = sum(power_step(value, exponent, TAP_DITHER[p][17]) for p in range(512)) / 512
            assert abs(mean - value * 2.0 ** exponent) < 2.0 ** exponent * 0.01 + 0.002


def test_generator():
    state = 0xACE1
    for _ in range(65535):
        state = dither_next(state)
    assert state == 0xACE1


def test_interpolator_ramp():
    for step in (-700, -1, 3, 1000):
        for u in (0, 1, 511, 512, 1023):
            expected = step + ((step * u + 512) >> 10)
            assert interpolate(0, step, 2 * step, 3 * step, u) == expected


def test_interpolator_saturates():
    assert interpolate(-4096, 4095, 4095, -4096, 512) == 4095


def test_rotator():
    assert SIN[0] == 0 and SIN[128] == 11585 and SIN[256] == 16384
    assert derotate((2047, 2047), 1 << 21) == (2895, 0)
    assert derotate((1000, 0), 1 << 22) == (0, -1000)


def test_training_symbols():
    assert len(TRAIN) == 64 and all(0 <= value < 64 for value in TRAIN)
    for raw in TRAIN:
        assert all(level in (-1, 1) for level in training_levels(0, raw))
        assert all(level in (-3, -1, 1, 3) for level in training_levels(1, raw))


# The channels of the echo run stay idle for 96 symbol periods while their transmit copies go on.
# With the echo position taken from the sample count the ring is read 96 symbols off after the gap,
# and the trained taps add an unrelated replica.
def test_echo_after_gap():
    case = case_echo()
    model = Rxeq()
    records = {channel: [] for channel in range(3)}
    for step in case.steps:
        model.apply(step)
        if step[0] == "S" and step[1] in records:
            records[step[1]].append(model.last_record)
    before, after = case.gap_bursts
    for channel, passes in records.items():
        first, second = passes[:len(before[channel])], passes[len(before[channel]):]
        assert len(second) == len(after[channel])
        settled = echo_reduction(before[channel].echo[-250:], first[-250:])
        resumed = echo_reduction(after[channel].echo, second)
        assert resumed > settled - 0.5, f"channel {channel}: echo reduction {settled:.1f} dB before the gap, " \
                                        f"{resumed:.1f} dB after it"
    decided = [record["decision"] for record in records[2][len(before[2]):] if "decision" in record]
    wrong = sum(tuple(decision) != tuple(after[2].symbols[k]) for k, decision in enumerate(decided) if k >= 32)
    assert wrong == 0, f"channel 2: {wrong} wrong decisions after the preamble"


# The step exponent follows n until the channel has settled. Held at MU_ECHO from the first pass,
# as before the schedule, a step of 2^-9 leaves the canceller near 0 dB after 6,000 samples.
def test_echo_schedule():
    config = receiver(const=2, mu_echo=12, echo_boost=9).registers.config(0)
    state = Channel()
    steps = [echo_step(state, config, n) for n in (0, 255, 511, 512, 1 << 16, (1 << 17) - 1)]
    assert steps == [3, 3, 3, 4, 11, 11], f"step exponents {steps}"
    state.settled = 1
    assert echo_step(state, config, 5) == 12
    state.settled = 0
    assert echo_step(state, receiver(mu_echo=2, echo_boost=5).registers.config(0), 0) == 0

    model = receiver(const=2, mu_echo=12, echo_boost=9)
    model.apply(("S", 0, 100, -100, 30))
    channel = model.channels[0]
    channel.count = (1 << 17) - 2
    for _ in range(2):
        assert not channel.settled and not channel.context_words()[24] >> 31
        model.apply(("S", 0, 100, -100, 30))
    assert channel.settled and channel.count == 0 and channel.context_words()[24] >> 31

    _, reductions, _ = echo_floor(0, samples=6000, mu_echo=9, echo_boost=7, echo_fine=4)
    assert reductions[-1] > 10.0, f"echo reduction {reductions[-1]:.1f} dB after 6,000 samples"


def test_symbol_order():
    check_symbol_order([("S", 0, 5, -5, 2), ("T", 0, (1, -1)), ("S", 1, 0, 0, 2), ("T", 1, (3, 3))])
    check_symbol_order([("S", 0, 5, -5, 1), ("S", 1, 0, 0, 1), ("T", 0, (1, -1))])
    try:
        check_symbol_order([("S", 0, 5, -5, 1), ("T", 1, (1, 1)), ("T", 0, (1, -1))])
    except AssertionError:
        return
    raise AssertionError("a symbol 39 ns after the sample edge of its channel was accepted")


def test_context_round_trip():
    state = Channel()
    state.fb = [(k * 1000 - 3000, -k) for k in range(FB_TAPS)]
    state.history = [(k * 200 - 1800, 4095 - k) for k in range(18)] + [(-4096, 2731)]
    state.decided = [9 * k % 64 for k in range(7)]
    state.inputs = [(-4096, 4095), (1, -1), (0, 7)]
    state.next_centre, state.entries, state.theta = 0, 127, 0xABCDEF
    state.centres, state.frequency = 63, -12345
    state.integrator, state.position = -8192, 262143
    state.count = 0x1A5C3
    state.echo_lag, state.ff_lag, state.fb_lag, state.shift = (1, -16, -1, 3), (0, -1, 1, -7), None, 3
    words = state.context_words()
    copy = Channel()
    for index, word in enumerate(words):
        copy.write_context_word(index, word)
    assert copy.context_words() == words
    assert copy.history == state.history
    assert words[27] == 0x7FABCDEF and words[29] == (0x2000 << 18) | 262143
    assert words[30] >> 15 == (0x1C3 << 8) | 0xD2


# At 6,000 ppm about one pass in 170 pushes two entries, and about half of those push the centre first.
# The 64-QAM integrator gain would take longer than the run to pull in that rate, so ti starts at it, as
# after an earlier burst. The next pass must decide on H[1] with the window H[1..16], and the pass after
# that must update with the same window, found at H[S..S+15].
def test_centre_first_pairs():
    ppm = 6000.0
    link = Link(1300, const=2, amplitude=200.0, ppm=ppm, snr_db=40, transmit=False)
    stream = link.burst(3000)
    model = receiver(const=2, dhalf=4, ff_init=ff_init_for(200.0))
    state = model.channels[0]
    pair = window = None
    checked = 0
    for number, (sample_i, sample_q) in enumerate(stream.samples):
        history, taps, lag, shift = list(state.history), list(state.ff), state.ff_lag, state.shift
        index = len(model.decisions[0])
        model.apply(("S", 0, sample_i, sample_q, 30))
        record = model.last_record
        if number == 0:
            state.integrator = round(16 * 65536 * (1 - 1 / (1 + ppm * 1e-6)))

        if window is not None:
            assert history[shift:shift + FF_TAPS] == window, f"sample {number}: lagged regressors moved"
            dither = pass_dither(record["n"])
            assert state.ff == update_taps(taps, window, lag, dither[0][ECHO_TAPS:], dither[1][ECHO_TAPS:]), \
                f"sample {number}: lagged update not on the decision's window"
            window = None

        if pair is not None:
            assert "z" in record, f"sample {number}: no decision after a centre-first pair"
            assert history[1] == pair[0] and history[0] == pair[1]
            window = history[1:1 + FF_TAPS]
            assert record["Y"] == feedforward_sum(taps, window), f"sample {number}: window not at H[1]"
            decided = port_levels(model.decisions[0][index][0])
            assert decided == tuple(stream.symbols[index]), f"sample {number}: symbol {index} decided wrong"
            checked += 1
        pair = record["entries"] if len(record["entries"]) == 2 and state.next_centre else None

    assert checked >= 6, f"only {checked} centre-first pairs"
    wrong = [k for k, (symbol, _) in enumerate(model.decisions[0])
             if k >= 32 and port_levels(symbol) != tuple(stream.symbols[k])]
    assert not wrong, f"symbols {wrong[:8]} decided wrong after training"


# The symbol centred on sample j is decided in the pass of sample j + D + 3, and the sample port asks for
# D + 5 samples after the last centre. Without them the last D/2 + 1 symbols of the burst are lost.
def test_burst_tail():
    symbols, dhalf = 100, 4
    delay = 2 * dhalf
    last_centre = 2 * (symbols - 1)
    required = last_centre + 1 + delay + 5 - 2 * symbols

    sent, decided = burst_with_tail(symbols, required, dhalf)
    assert decided[:symbols] == sent, f"{len(decided)} decisions with {required} trailing samples"
    assert len(decided) == symbols + 1

    sent, decided = burst_with_tail(symbols, delay + 2, dhalf)
    assert decided == sent, f"{len(decided)} decisions with D + 2 trailing samples"
    sent, decided = burst_with_tail(symbols, delay + 1, dhalf)
    assert decided == sent[:-1], f"{len(decided)} decisions with D + 1 trailing samples"

    sent, decided = burst_with_tail(symbols, 0, dhalf)
    lost = symbols - len(decided)
    assert decided == sent[:len(decided)] and lost == dhalf + 1, f"{lost} symbols lost"


# TRAIN_LEN 2 captures entries 0 to 3, and TRAIN_LEN 20 from the thirteenth pass on entries 12 to 39.
# The retraining reruns the four entries before the gap.
def test_capture_gap():
    case = Case("check")
    case.source(0, 1400, const=0, snr_db=30, transmit=False)
    case.configure(0, const=0, dhalf=1, train_len=2, retrain=True)
    case.control(retrain=True, iter_limit=1, idle_ticks=8)
    events = case.events(0, case.bursts({0: 50}, train_len=20)[0])
    case.play(events[:12], 30)
    case.wait(300)
    case.write(0x100, case.ctrl_word(True, 0, 1, 20, True, True, True))
    case.play(events[12:], 30)
    case.settle()
    model = Rxeq()
    model.run(case.steps)
    assert model.rerun_passes == 4, f"{model.rerun_passes} reruns"


# The second of two samples on consecutive sclk edges waits for the first pass.
def test_pass_max():
    case = Case("check")
    for channel in (0, 1):
        case.source(channel, 1410 + channel, const=1, snr_db=30, transmit=False)
        case.configure(channel, const=1)
    case.control(retrain=False, idle_ticks=8)
    case.wait(400)
    case.write(0x01C, 0)
    case.read(0x01C)
    pair = case.bursts({0: 1, 1: 1})
    case.play(case.interleave(case.events(0, pair[0]), case.events(1, pair[1])), 1)
    case.flush()
    case.read(0x01C)
    model = Rxeq()
    model.run(case.steps)
    reads = [line for line in model.stim if line.startswith("R 01c")]
    assert reads == ["R 01c 00000000 ffffffff", "R 01c 00000048 ffffffff"], reads


# A sample that reaches the core side late in the pass before it may or may not count 72, so only the
# bits that 0 and 72 share are compared.
def test_pass_max_uncertain():
    case = Case("check")
    for channel in (0, 1):
        case.source(channel, 1420 + channel, const=1, snr_db=30, transmit=False)
        case.configure(channel, const=1)
    case.control(retrain=False, idle_ticks=8)
    case.wait(400)
    case.write(0x01C, 0)
    pair = case.bursts({0: 1, 1: 1})
    case.play(case.interleave(case.events(0, pair[0]), case.events(1, pair[1])), 21)
    case.wait(200)
    case.known_bits(0x01C)
    model = Rxeq()
    model.run(case.steps)
    reads = [line for line in model.stim if line.startswith("R 01c")]
    assert reads == ["R 01c 00000000 ffffffb7"], reads


if __name__ == "__main__":
    failures = 0
    for name, check in sorted(globals().items()):
        if name.startswith("test_") and callable(check):
            try:
                check()
                print(f"pass  {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL  {name} {error}")
    sys.exit(1 if failures else 0)
