import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cases import case_echo, check_symbol_order
from rxeq_model import (COUNT_BITS, ECHO_SHIFT, FB_TAPS, HIGH_DITHER, LANES, SLOTS, TAP_DITHER, FEEDBACK_DITHER,
                        Channel, Rxeq, derotate, dither_next, dither_sequence, interpolate, pass_dither, power_step,
                        slice_rail, step_exponents, training_levels)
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


def echo_reduction(echo, records):
    replica = np.array([complex(record["E"][0] >> ECHO_SHIFT, record["E"][1] >> ECHO_SHIFT) for record in records])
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
