#!/usr/bin/env python3

import argparse
import math
import os
import sys

import numpy as np

from channel import Link
from rxeq_model import (CHANNELS, CH_COUNT, CH_CTRL, CH_FFINIT, CH_LOOP, CH_MSE, CH_STATUS, CH_STEP, CH_TXOFF,
                        MEM_TXHIST, REG_CONFIG, REG_CTRL, REG_DEC_DROPS, REG_ID, REG_IDLE_TIMEOUT, REG_LIVE_PASSES,
                        REG_MEM_ADDR, REG_MEM_CMD, REG_MEM_RDATA, REG_MEM_WDATA, REG_PASS_MAX, REG_RERUN_PASSES,
                        REG_SMP_DROPS, REG_STATUS, ECHO_TAPS, PASS_CYCLES,
                        TICK_CYCLES, BURST_MARGIN, WINDOW_CYCLES, Rxeq, channel_register, pack_lag, port_levels, signed)


REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASE_DIR = os.path.join(REPOSITORY, "tests", "cases")

FULL_LOAD_GAP = 23       # sclk cycles, just above one pass of 72 engine cycles
RATED_GAP = 55           # eight channels at 28 kbaud

# BENCH TIMING (ns)
# A transmit symbol must come at least four clk cycles after the sclk edge of every earlier
# sample of its channel, or the order of the two is free. These are the shortest times the
# bench takes: a sample's edge lies half an sclk cycle into its step, a symbol's edge half a
# clk cycle into its own, and AXI accesses and bench steps count as nothing.
CLK_NS = 12.5
SCLK_NS = 40.690
SYMBOL_AFTER_SAMPLE_NS = 4 * CLK_NS

# loop gains per constellation: (CKP, CKI, TKP, TKI)
LOOP_GAINS = {0: (1, 0, 6, 10), 1: (3, 2, 8, 12), 2: (5, 4, 10, 14)}
AMPLITUDE = {0: 256.0, 1: 256.0, 2: 200.0}

# The echo taps adapt on a residual that holds the whole far-end signal, so their gradient noise
# is about 2^-MU_ECHO of it. 64-QAM needs the smaller step.
MU_ECHO = {0: 8, 1: 8, 2: 9}


def ff_init_for(amplitude):
    return min(int(round(16384 * 256.0 / amplitude)), 0x7FFF)


# SOURCES

class FullScale:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.sent = 0
        self.tx = []
        self.n = 0

    def tx_symbol(self, k):
        while len(self.tx) <= k:
            self.tx += list(zip(self.rng.choice([-7, 7], 64).tolist(), self.rng.choice([-7, 7], 64).tolist()))
        return self.tx[k]

    def needed(self, n):
        return n // 2

    def burst(self, count, train_len=32):
        rails = self.rng.choice([-2048, 2047], size=(count, 2)).tolist()
        first = self.n
        self.n += count
        return Stream(first, [tuple(pair) for pair in rails])


class Constant:
    def __init__(self, value):
        self.value = value
        self.sent = 0
        self.n = 0

    def needed(self, n):
        return -1

    def burst(self, count, train_len=32):
        first = self.n
        self.n += count
        return Stream(first, [self.value] * count)


class Stream:
    def __init__(self, first, samples):
        self.first = first
        self.samples = samples
        self.symbols = []

    def __len__(self):
        return len(self.samples)


# CASE BUILDER

class Case:
    def __init__(self, name):
        self.name = name
        self.steps = []
        self.memory = []
        self.sources = {}
        self.idle_ticks = 0x40
        self.last_sample = {}
        self.gap_bursts = None

    def write(self, address, data):
        self.steps.append(("W", address, data))

    def read(self, address, mask=0xFFFFFFFF):
        self.steps.append(("R", address, mask))

    def known_bits(self, address):
        self.steps.append(("R", address, None))

    def wait(self, cycles):
        self.steps.append(("I", int(cycles)))

    def flush(self):
        self.steps.append(("F",))

    def special(self, name):
        self.steps.append(("X", name))

    def settle(self):
        self.wait((self.idle_ticks + 2) * TICK_CYCLES + 2 * BURST_MARGIN)
        self.flush()

    def configure(self, channel, source=None, const=1, dhalf=4, train_len=32, retrain=False, cloop=True,
                  tloop=True, mu_echo=None, mu_ff=4, mu_fb=4, gains=None, tx_offset=4, ff_init=0x4000,
                  enable=True, echo_boost=0, echo_fine=0):
        ckp, cki, tkp, tki = gains if gains is not None else LOOP_GAINS[min(const, 2)]
        if mu_echo is None:
            mu_echo = MU_ECHO[min(const, 2)]
        if source is not None:
            self.sources[channel] = source
        self.write(channel_register(channel, CH_STEP),
                   mu_echo | (mu_ff << 4) | (mu_fb << 8) | (echo_boost << 12) | (echo_fine << 16))
        self.write(channel_register(channel, CH_LOOP), ckp | (cki << 4) | (tkp << 9) | (tki << 13))
        self.write(channel_register(channel, CH_TXOFF), tx_offset)
        self.write(channel_register(channel, CH_FFINIT), ff_init & 0xFFFF)
        self.write(channel_register(channel, CH_CTRL), self.ctrl_word(enable, const, dhalf, train_len, retrain,
                                                                      cloop, tloop))

    @staticmethod
    def ctrl_word(enable, const, dhalf, train_len, retrain, cloop, tloop):
        return (int(enable) | (const << 1) | (dhalf << 3) | (train_len << 6) | (int(retrain) << 12)
                | (int(cloop) << 13) | (int(tloop) << 14))

    def control(self, enable=True, retrain=False, thresh=1, iter_limit=8, idle_ticks=None):
        if idle_ticks is not None:
            self.idle_ticks = idle_ticks
            self.write(REG_IDLE_TIMEOUT, idle_ticks)
        self.write(REG_CTRL, int(enable) | (int(retrain) << 1) | (thresh << 2) | (iter_limit << 4))

    def source(self, channel, seed, const=1, **options):
        options.setdefault("amplitude", AMPLITUDE[min(const, 2)])
        link = Link(seed, const=const, **options)
        self.sources[channel] = link
        return link

    # TRAFFIC

    def play(self, events, gap):
        for position, (channel, n, value) in enumerate(events):
            source = self.sources[channel]
            if source.sent <= source.needed(n):
                self.make_room_for_symbol(channel)
            while source.sent <= source.needed(n):
                self.steps.append(("T", channel, source.tx_symbol(source.sent)))
                source.sent += 1
            step_gap = gap(position) if callable(gap) else gap
            self.last_sample[channel] = len(self.steps)
            self.steps.append(("S", channel, value[0], value[1], step_gap))

    # A symbol right behind a sample of its channel lengthens that sample's gap.
    def make_room_for_symbol(self, channel):
        index = self.last_sample.get(channel)
        if index is None:
            return
        kind, _, sample_i, sample_q, gap = self.steps[index]
        short = SYMBOL_AFTER_SAMPLE_NS - symbol_distance(self.steps, index, len(self.steps))
        if short > 0:
            self.steps[index] = (kind, channel, sample_i, sample_q, gap + math.ceil(short / SCLK_NS))

    def lead(self, channel, count):
        source = self.sources[channel]
        for _ in range(count):
            self.steps.append(("T", channel, source.tx_symbol(source.sent)))
            source.sent += 1

    # The channels receive nothing for this many symbol periods while their transmit copy goes on.
    def copy_through_idle(self, channels, symbols, period):
        for _ in range(symbols):
            for channel in channels:
                self.lead(channel, 1)
            self.wait(period)
        for channel in channels:
            self.sources[channel].idle(symbols)

    @staticmethod
    def events(channel, stream):
        return [(channel, stream.first + j, value) for j, value in enumerate(stream.samples)]

    @staticmethod
    def interleave(*lists):
        merged = []
        longest = max(len(items) for items in lists)
        for index in range(longest):
            for items in lists:
                if index < len(items):
                    merged.append(items[index])
        return merged

    def bursts(self, counts, train_len=32):
        return {channel: self.sources[channel].burst(count, train_len) for channel, count in counts.items()}

    # CHECKS

    def status_reads(self, channels, retrained=()):
        self.read(REG_STATUS, 0x00FFFF87)
        self.read(REG_SMP_DROPS, 0xFFFF)
        self.read(REG_DEC_DROPS, 0xFFFF)
        for channel in channels:
            self.read(channel_register(channel, CH_COUNT))
            if channel in retrained:
                self.read(channel_register(channel, CH_STATUS), 0x3F7F)
                self.read(channel_register(channel, CH_MSE))

    def coefficients(self, *channels):
        self.memory += [("coef", channel) for channel in channels]

    def contexts(self, *channels):
        self.memory += [("context", channel) for channel in channels]

    def captures(self, *channels):
        self.memory += [("capture", channel) for channel in channels]

    # MEMORY WINDOW

    def window_write(self, memory, word, data):
        self.write(REG_MEM_ADDR, (memory << 12) | word)
        self.write(REG_MEM_WDATA, data)
        self.write(REG_MEM_CMD, 3)

    def window_read(self, memory, word):
        self.write(REG_MEM_ADDR, (memory << 12) | word)
        self.write(REG_MEM_CMD, 1)
        self.wait(WINDOW_CYCLES)
        self.read(REG_MEM_CMD, 3)
        self.read(REG_MEM_RDATA)

    def window_done(self):
        self.wait(WINDOW_CYCLES)
        self.read(REG_MEM_CMD, 3)


# SYMBOL ORDER

def least_ns(step):
    if step[0] == "S":
        return step[4] * SCLK_NS
    if step[0] == "T":
        return CLK_NS
    if step[0] == "I":
        return max(step[1] - 1, 0) * CLK_NS
    return 0.0


# Shortest time from the sclk edge of the sample at index first to the clk edge of a symbol
# placed at index last.
def symbol_distance(steps, first, last):
    between = sum(least_ns(step) for step in steps[first + 1:last])
    return (steps[first][4] - 0.5) * SCLK_NS + between + CLK_NS / 2


def check_symbol_order(steps):
    last_sample = {}
    for index, step in enumerate(steps):
        if step[0] == "S":
            last_sample[step[1]] = index
        elif step[0] == "T" and step[1] in last_sample:
            distance = symbol_distance(steps, last_sample[step[1]], index)
            if distance < SYMBOL_AFTER_SAMPLE_NS:
                raise AssertionError(f"step {index}: symbol of channel {step[1]} only {distance:.1f} ns after "
                                     f"the edge of the channel's last sample")


# RUNS

def case_init():
    case = Case("init")
    consts = [0, 1, 2, 1, 0, 2, 1, 2]
    for channel, const in enumerate(consts):
        case.source(channel, 100 + channel, const=const, snr_db=30, echo=0.1)
        case.configure(channel, const=const, dhalf=2 + channel % 3, ff_init=ff_init_for(AMPLITUDE[const]))
    case.control(retrain=False, idle_ticks=0x40)
    first = case.bursts({channel: 1 for channel in range(CHANNELS)})
    case.play(case.interleave(*[case.events(c, first[c]) for c in range(CHANNELS)]), 30)
    case.wait(3000)

    case.special("scan_shift")
    case.special("axi_reset")
    case.special("smp_reset")
    case.read(REG_ID)
    for channel, const in enumerate(consts):
        case.source(channel, 200 + channel, const=const, snr_db=30, echo=0.1)
        case.configure(channel, const=const, dhalf=2 + channel % 3, ff_init=ff_init_for(AMPLITUDE[const]))
    case.control(retrain=False, idle_ticks=0x40)
    traffic = case.bursts({channel: 60 for channel in range(CHANNELS)})
    case.play(case.interleave(*[case.events(c, traffic[c]) for c in range(CHANNELS)]), 30)
    case.settle()
    case.status_reads(range(CHANNELS))
    case.coefficients(*range(CHANNELS))
    case.contexts(*range(CHANNELS - 1))
    return case


def case_workload(samples=160):
    case = Case("workload")
    consts = [2, 1, 0, 2, 1, 2, 0, 1]
    for channel, const in enumerate(consts):
        case.source(channel, 300 + channel, const=const, snr_db=32, echo=0.1, tx_const=channel % 3,
                    tx_offset=3 + channel)
        case.configure(channel, const=const, dhalf=(3, 4, 2, 4, 3, 4, 1, 2)[channel], retrain=True,
                       tx_offset=3 + channel, ff_init=ff_init_for(AMPLITUDE[const]))
    case.control(retrain=True, thresh=1, iter_limit=3, idle_ticks=10)
    traffic = case.bursts({channel: samples for channel in range(CHANNELS)})
    case.play(case.interleave(*[case.events(c, traffic[c]) for c in range(CHANNELS)]), RATED_GAP)
    case.settle()
    case.read(REG_SMP_DROPS, 0xFFFF)
    case.read(REG_LIVE_PASSES)
    case.read(REG_RERUN_PASSES)
    case.status_reads(range(CHANNELS), retrained=range(CHANNELS))
    return case


def case_reset_core():
    case = Case("reset_core")
    for channel in range(CHANNELS):
        const = (1, 2, 0, 1)[channel % 4]
        case.source(channel, 400 + channel, const=const, snr_db=30, echo=0.1)
        case.configure(channel, const=const, dhalf=2 + channel % 3, ff_init=ff_init_for(AMPLITUDE[const]))
    case.control(retrain=False, idle_ticks=0x40)
    before = case.bursts({channel: 70 for channel in range(4)})
    case.play(case.interleave(*[case.events(c, before[c]) for c in range(4)]), FULL_LOAD_GAP)
    case.special("core_reset")
    after = case.bursts({channel: 80 for channel in range(4, CHANNELS)})
    case.play(case.interleave(*[case.events(c, after[c]) for c in range(4, CHANNELS)]), 30)
    case.settle()
    case.status_reads(range(4, CHANNELS))
    case.coefficients(*range(4, CHANNELS))
    case.contexts(4, 5, 6)
    return case


def case_reset_axi():
    case = Case("reset_axi")
    for channel in range(4):
        const = (1, 2, 0, 1)[channel]
        case.source(channel, 500 + channel, const=const, snr_db=30, echo=0.1)
        case.configure(channel, const=const, dhalf=2 + channel % 3, ff_init=ff_init_for(AMPLITUDE[const]))
    case.control(retrain=False, idle_ticks=0x40)
    before = case.bursts({channel: 70 for channel in range(4)})
    case.play(case.interleave(*[case.events(c, before[c]) for c in range(4)]), FULL_LOAD_GAP)
    case.special("axi_reset")
    for channel in range(4, CHANNELS):
        const = (2, 1, 0, 2)[channel - 4]
        case.source(channel, 500 + channel, const=const, snr_db=30, echo=0.1)
        case.configure(channel, const=const, dhalf=2 + channel % 3, ff_init=ff_init_for(AMPLITUDE[const]))
    case.control(retrain=False, idle_ticks=0x40)
    after = case.bursts({channel: 80 for channel in range(4, CHANNELS)})
    case.play(case.interleave(*[case.events(c, after[c]) for c in range(4, CHANNELS)]), 30)
    case.settle()

    # DECISION FIFO OVERFLOW
    # With dec_ready held low from an empty FIFO, the first sixteen decisions are kept and the rest dropped.
    case.special("dec_hold")
    held = case.bursts({4: 50, 5: 50})
    case.play(case.interleave(case.events(4, held[4]), case.events(5, held[5])), 30)
    case.flush()
    case.read(REG_STATUS, 0x3)
    case.read(REG_DEC_DROPS)
    case.special("dec_release")
    case.write(REG_STATUS, 0x2)
    case.read(REG_STATUS, 0x3)
    case.write(REG_DEC_DROPS, 0)
    case.read(REG_DEC_DROPS)
    case.status_reads(range(4, CHANNELS))
    case.coefficients(*range(4, CHANNELS))
    waiting_passes(case)
    window_at_axi_reset(case)
    writes_at_release(case)
    spacing_sweep(case)
    return case


def enable_channels(case, channels):
    for channel in channels:
        const = (1, 2, 0, 1)[channel]
        case.configure(channel, const=const, dhalf=2 + channel % 3, ff_init=ff_init_for(AMPLITUDE[const]))
    case.control(retrain=False, idle_ticks=0x40)


# PASS_MAX
# Two samples on consecutive sclk edges reach an idle engine, so the second waits for the first pass.
# Then six samples back to back are cut short by srst_n and by aresetn. The pass after each reset
# starts from an idle engine and must not count, while the later two of three samples wait again.
def waiting_passes(case):
    enable_channels(case, range(4))
    case.wait(400)
    case.write(REG_PASS_MAX, 0)
    pair = case.bursts({0: 1, 1: 1})
    case.play(case.interleave(case.events(0, pair[0]), case.events(1, pair[1])), 1)
    case.flush()
    case.read(REG_PASS_MAX)

    for reset in ("smp_reset", "axi_reset"):
        case.write(REG_PASS_MAX, 0)
        queued = case.bursts({channel: 2 if channel < 2 else 1 for channel in range(4)})
        events = case.interleave(*[case.events(c, queued[c]) for c in range(4)])
        case.play(events, lambda position: 40 if position == len(events) - 1 else 1)
        case.special(reset)
        if reset == "axi_reset":
            enable_channels(case, range(4))
        case.wait(500)
        later = case.bursts({channel: 1 for channel in range(3)})
        case.play(case.interleave(*[case.events(c, later[c]) for c in range(3)]), 1)
        case.flush()
        case.read(REG_PASS_MAX)


# WINDOW REQUEST AT ARESETN
# A window write to a bank, while passes run back to back, waits for a free write cycle. aresetn right
# after its response must withdraw it, and the next read and write must be served on their own. The
# read before the traffic leaves MEM_RDATA different from the word read after the reset. The delays
# place the write's request early in the bank's busy cycles, and the read's request three to five
# cycles before its free read cycles, so that aresetn meets the read after its grant.
WITHDRAWN_WORD = (7 << 6) | 60
READ_WORD = (7 << 6) | 60
WRITTEN_WORD = (7 << 6) | 61
WITHDRAW_DELAY = 195
WITHDRAWN_READ_DELAY = 250


def window_at_axi_reset(case):
    case.window_write(2, WITHDRAWN_WORD, 0x0123_4567)
    case.window_done()
    case.window_write(3, READ_WORD, 0x0765_4321)
    case.window_done()
    case.window_read(2, WITHDRAWN_WORD)

    enable_channels(case, range(4))
    burst = case.bursts({0: 2, 1: 2, 2: 2, 3: 1})
    case.play(case.interleave(*[case.events(c, burst[c]) for c in range(4)]), 1)
    case.wait(WITHDRAW_DELAY)
    case.write(REG_MEM_ADDR, (2 << 12) | WITHDRAWN_WORD)
    case.write(REG_MEM_WDATA, 0x5A5A_A5A5)
    case.steps.append(("withdraw_go",))
    case.write(REG_MEM_CMD, 3)
    case.special("axi_pulse")
    case.window_read(3, READ_WORD)
    case.window_write(3, WRITTEN_WORD, 0x3C3C_C3C3)
    case.window_done()
    case.flush()

    enable_channels(case, range(4))
    burst = case.bursts({0: 2, 1: 2, 2: 2, 3: 1})
    case.play(case.interleave(*[case.events(c, burst[c]) for c in range(4)]), 1)
    case.wait(WITHDRAWN_READ_DELAY)
    case.write(REG_MEM_ADDR, (3 << 12) | WRITTEN_WORD)
    case.steps.append(("withdraw_go",))
    case.write(REG_MEM_CMD, 1)
    case.special("axi_pulse")
    case.window_read(2, WITHDRAWN_WORD)
    case.flush()


# WRITES AT THE RELEASE OF ARESETN
# Each write is offered from before the release and taken from the third aclk edge on, so it must
# not be undone by the clear that the reset leaves behind. The GO reads memory 0 word 0, since
# MEM_ADDR is back at 0.
def writes_at_release(case):
    case.window_write(0, 0, 0x2468_ACE1)
    case.window_done()
    for address, value in ((REG_CTRL, 0x101), (REG_IDLE_TIMEOUT, 0x23), (channel_register(5, CH_TXOFF), 0x5A),
                           (channel_register(6, CH_STEP), 0x3_1234)):
        case.special("axi_reset_write")
        case.write(address, value)
        case.read(address)
    case.special("axi_reset_write")
    case.write(REG_MEM_CMD, 1)
    case.window_done()
    case.read(REG_MEM_RDATA)


# PASS_MAX AT THE SPACING
# Each trial offers a chain of samples on consecutive sclk edges while clk is stopped, restarts clk and
# then offers a late sample. The late sample reaches the sequencer in one of the cycles 60 to 75 of the
# chain's last pass, with nothing else waiting. It waited only when it was ready by cycle 71, and then
# it counts 72, so a trial reads 0 or 72. clk restarts on an sclk edge, so the cycle that a trial meets
# does not depend on the steps before it. A late sample offered n cycles after the restart is chosen
# about n + 3 cycles after the first issue, but its sclk edge moves in steps of 3.26 cycles and each
# chained pass shifts that pattern by 72 cycles. Each cycle therefore gets the shortest chain that
# meets it.
SPACING_CHAINS = {60: 1, 61: 5, 62: 3, 63: 1, 64: 6, 65: 3, 66: 1, 67: 7,
                  68: 4, 69: 1, 70: 7, 71: 5, 72: 2, 73: 1, 74: 5, 75: 3}
CHOICE_AFTER_WAIT = 3
ZERO_OR_72 = 0xFFFF_FFB7               # 0 and 72 differ in bits 3 and 6 only


def spacing_sweep(case):
    enable_channels(case, range(4))
    for trial, (cycle, length) in enumerate(SPACING_CHAINS.items()):
        channels = [(trial + index) % 4 for index in range(length + 1)]
        streams = case.bursts({channel: channels.count(channel) for channel in set(channels)})
        samples = {channel: iter(case.events(channel, stream)) for channel, stream in streams.items()}
        events = [next(samples[channel]) for channel in channels]

        case.write(REG_PASS_MAX, 0)
        send_symbols_ahead(case, events)
        case.special("clk_stop")
        case.play(events[:-1], 1)
        case.special("clk_start")
        case.wait(PASS_CYCLES * (length - 1) + cycle - CHOICE_AFTER_WAIT)
        case.play(events[-1:], 1)
        case.wait(200)

        # A chain counts 72 by itself, so only a lone pass may leave 0.
        case.read(REG_PASS_MAX, ZERO_OR_72 if length == 1 else 0xFFFF_FFFF)


# Only samples can be offered while clk is stopped, so the symbols that the samples of a trial need
# go out before the stop.
def send_symbols_ahead(case, events):
    for channel, n, _ in events:
        source = case.sources[channel]
        case.lead(channel, source.needed(n) + 1 - source.sent)


def case_reset_smp():
    case = Case("reset_smp")
    for channel in range(4):
        const = (2, 1, 1, 0)[channel]
        case.source(channel, 600 + channel, const=const, snr_db=30, echo=0.1)
        case.configure(channel, const=const, dhalf=3, ff_init=ff_init_for(AMPLITUDE[const]))
    case.control(retrain=False, idle_ticks=0x40)
    before = case.bursts({0: 60, 1: 60})
    events = case.interleave(case.events(0, before[0]), case.events(1, before[1]))
    case.play(events, lambda position: 1 if position >= len(events) - 10 else 40)
    case.special("smp_reset")
    after = case.bursts({2: 100, 3: 100})
    case.play(case.interleave(case.events(2, after[2]), case.events(3, after[3])), 30)
    case.settle()
    case.status_reads((2, 3))

    # OVERFLOW WITH CLK RUNNING
    case.source(4, 604, const=1, snr_db=30, transmit=False)
    case.configure(4, const=1, dhalf=3)
    flood = case.events(4, case.bursts({4: 60})[4])
    case.play(flood[:20], 30)
    case.steps.append(("allow_overflow", 4))
    case.play(flood[20:], 1)
    case.flush()
    case.read(REG_STATUS, 0x3)
    case.known_bits(REG_SMP_DROPS)
    case.special("core_reset")
    case.read(REG_SMP_DROPS)

    # DROP TOGGLE AT RST_N
    # One drop with clk stopped leaves the sample side's drop toggle at 1. rst_n alone must then clear
    # the count and the flag, and the toggle that the handshake clears must not come back as a drop.
    case.source(5, 615, const=1, snr_db=30, transmit=False)
    case.configure(5, const=1, dhalf=3)
    toggled = case.events(5, case.bursts({5: 17})[5])
    case.flush()
    case.special("clk_stop")
    case.play(toggled, 1)
    case.special("clk_start")
    case.flush()
    case.read(REG_SMP_DROPS)
    case.read(REG_STATUS, 0x3)
    case.special("core_reset")
    case.wait(200)
    case.read(REG_SMP_DROPS)
    case.read(REG_STATUS, 0x3)

    more = case.bursts({2: 40, 3: 40})
    case.play(case.interleave(case.events(2, more[2]), case.events(3, more[3])), 30)
    case.flush()
    case.read(REG_SMP_DROPS)
    case.read(REG_STATUS, 0x3)

    # OVERFLOW WITH CLK STOPPED
    # Nothing leaves the FIFO while clk is stopped, so the seventeenth sample is the one dropped. The
    # srst_n pulse in test mode then clears the FIFO with no clk edge in reset and must add no count.
    case.source(5, 605, const=1, snr_db=30, transmit=False)
    case.configure(5, const=1, dhalf=3)
    held = case.events(5, case.bursts({5: 50})[5])
    case.play(held[:10], 30)
    case.flush()
    case.special("clk_stop")
    case.play(held[10:27], 1)
    case.special("clk_start")
    case.flush()
    case.play(held[27:], 30)
    case.flush()
    case.read(REG_SMP_DROPS)
    case.read(REG_STATUS, 0x3)
    case.special("axi_overlap")
    case.read(REG_STATUS, 0x3)
    case.write(REG_STATUS, 0x1)
    case.read(REG_STATUS, 0x3)
    case.special("test_reset")
    case.wait(100)
    case.read(REG_SMP_DROPS)
    case.read(REG_STATUS, 0x3)

    # REGISTER MAP CORNERS
    # Writes to read-only and unmapped addresses change nothing, unmapped addresses read 0, and a
    # write-clear of PASS_MAX with the engine idle leaves 0.
    case.read(REG_CONFIG)
    case.write(REG_MEM_ADDR, 0xFFFFFFFF)
    case.read(REG_MEM_ADDR)
    case.write(REG_MEM_ADDR, 0)
    for address in (REG_ID, REG_CONFIG, REG_LIVE_PASSES, REG_MEM_RDATA, 0x028, 0x040, 0x0FC, 0x200, 0xFFC,
                    channel_register(2, CH_STATUS), channel_register(2, CH_MSE), channel_register(2, CH_COUNT)):
        case.write(address, 0xFFFFFFFF)
    for address in (REG_ID, REG_CONFIG, REG_MEM_RDATA, 0x028, 0x02C, 0x040, 0x0FC, 0x200, 0x7F0, 0xFFC):
        case.read(address)
    case.known_bits(REG_LIVE_PASSES)
    case.known_bits(channel_register(2, CH_STATUS))
    case.read(channel_register(2, CH_COUNT))
    case.write(REG_PASS_MAX, 0)
    case.read(REG_PASS_MAX)

    # STALE FIFO HEAD
    # The reset leaves both pointers at entry 0, which now gets a sample of the disabled channel 7. After
    # sixteen samples the empty FIFO shows that entry again while channel 6 retrains, and the sample of
    # channel 5 makes the first rerun read channel 6's context from memory.
    case.source(6, 606, const=1, snr_db=30, transmit=False)
    case.configure(6, const=1, dhalf=2, retrain=True)
    case.control(retrain=True, thresh=1, iter_limit=2, idle_ticks=0x40)
    case.sources[7] = Constant((100, -100))
    case.play(case.events(7, case.bursts({7: 1})[7]), 30)
    case.play(case.events(6, case.bursts({6: 14})[6]), 30)
    case.play(case.events(5, case.bursts({5: 1})[5]), 30)
    case.settle()
    case.status_reads((2, 3, 5, 6), retrained=(6,))
    case.coefficients(2, 3, 5, 6)
    case.contexts(2, 3)
    return case


def case_same_channel():
    case = Case("same_channel")
    case.source(0, 700, const=1, snr_db=30, echo=0.1)
    case.configure(0, const=1, dhalf=2, retrain=True)
    case.source(1, 701, const=0, snr_db=25)
    case.configure(1, const=0, dhalf=2)
    case.source(2, 702, const=1, snr_db=30)
    case.configure(2, const=1, dhalf=3)
    case.source(3, 703, const=2, snr_db=34, echo=0.15)
    case.configure(3, const=2, dhalf=4, retrain=True, ff_init=ff_init_for(AMPLITUDE[2]))
    case.control(retrain=True, thresh=2, iter_limit=6, idle_ticks=8)

    queued = case.bursts({0: 120})
    case.play(case.events(0, queued[0]), lambda position: 300 if position % 4 == 3 else 1)
    case.wait((case.idle_ticks + 2) * TICK_CYCLES + 2 * BURST_MARGIN)
    clear_pass_max(case)
    case.flush()
    case.status_reads((0,), retrained=(0,))

    second = case.bursts({0: 60, 1: 100, 2: 100})
    alternating = case.interleave(case.events(1, second[1]), case.events(2, second[2]))
    mixed = []
    ch0 = case.events(0, second[0])
    for index, event in enumerate(alternating):
        mixed.append(event)
        if index % 3 == 2 and ch0:
            mixed.append(ch0.pop(0))
    mixed += ch0
    case.play(mixed, FULL_LOAD_GAP)
    case.settle()
    case.status_reads((0, 1, 2), retrained=(0,))

    third = case.bursts({3: 100})
    case.play(case.events(3, third[3]), FULL_LOAD_GAP)
    case.wait((case.idle_ticks + 1) * TICK_CYCLES + 3 * BURST_MARGIN)
    case.steps.append(("allow_abort", 3))
    interrupt = case.bursts({3: 40})
    events = case.events(3, interrupt[3])
    case.play(events[:8], FULL_LOAD_GAP)
    case.wait(300)
    case.read(channel_register(3, CH_STATUS), 0x27)
    case.write(channel_register(3, CH_CTRL), case.ctrl_word(True, 2, 4, 32, False, True, True))
    case.play(events[8:], FULL_LOAD_GAP)
    case.settle()
    case.read(channel_register(3, CH_STATUS), 0x7E)

    # ONE-PASS BURSTS
    # With IDLE_TIMEOUT 0 a burst ends at the channel's first tick after its pass, which may come while
    # that pass is still in its slots. A positive ti from the fast far end gives the single pass two
    # entries, which D = 0 can rerun, so a retraining that starts too early finds none and is skipped.
    # The bursts start at sixteen offsets against the 256-cycle tick, so some ticks fall in the slots.
    case.source(4, 704, const=1, ppm=6000.0, snr_db=30, transmit=False)
    case.configure(4, const=1, dhalf=0, gains=(3, 2, 6, 8))
    case.play(case.events(4, case.bursts({4: 120})[4]), 30)
    case.settle()
    case.write(channel_register(4, CH_CTRL), case.ctrl_word(True, 1, 0, 32, True, True, True))
    case.control(retrain=True, thresh=2, iter_limit=2, idle_ticks=0)
    for index in range(16):
        case.wait(16 * index)
        case.play(case.events(4, case.bursts({4: 1})[4]), 30)
        case.settle()
        case.read(channel_register(4, CH_STATUS), 0x3F7F)
        case.read(channel_register(4, CH_MSE))

    # A single pass at D = 2 leaves fewer than D + 2 entries, so its retraining is skipped.
    case.write(channel_register(4, CH_CTRL), case.ctrl_word(True, 1, 1, 32, True, True, True))
    case.play(case.events(4, case.bursts({4: 1})[4]), 30)
    case.settle()
    case.read(channel_register(4, CH_STATUS), 0x3F7F)

    # QUEUED CHANNEL
    # Channel 6 ends its burst right after channel 5 and waits in the queue while channel 5 retrains,
    # until its next sample takes it out as aborted.
    case.control(retrain=True, thresh=2, iter_limit=6, idle_ticks=8)
    case.write(REG_PASS_MAX, 0)
    case.read(REG_PASS_MAX)
    for channel in (5, 6):
        case.source(channel, 700 + channel, const=1, snr_db=30)
        case.configure(channel, const=1, dhalf=2, retrain=True)
    pair = case.bursts({5: 80, 6: 80})
    case.play(case.interleave(case.events(5, pair[5]), case.events(6, pair[6])), FULL_LOAD_GAP)
    case.wait((case.idle_ticks + 2) * TICK_CYCLES + 2 * BURST_MARGIN)
    case.steps.append(("allow_abort", 6))
    again = case.events(6, case.bursts({6: 30})[6])
    case.play(again[:8], FULL_LOAD_GAP)
    case.wait(300)
    case.read(channel_register(6, CH_STATUS), 0x27)
    case.write(channel_register(6, CH_CTRL), case.ctrl_word(True, 1, 2, 32, False, True, True))
    case.play(again[8:], FULL_LOAD_GAP)
    clear_pass_max(case)
    case.settle()
    case.read(channel_register(6, CH_STATUS), 0x7E)
    case.status_reads((4, 5), retrained=(5,))
    case.coefficients(0, 1, 2, 4, 5)
    context_of_last_channel(case)
    training_raised(case)
    return case


def add_to_rail(word, amount):
    return (word & 0xFFFF0000) | ((word + amount) & 0xFFFF)


def context_writes(case, channel, words):
    for index, change in words:
        case.steps.append(("context_write", channel, index, change))


# CONTEXT WRITES TO THE LAST CHANNEL
# Channel 7 is the only one that runs, so the engine still holds its context when the window writes
# it. The next pass must take the written words: the echo lag of word 30 alone, then feedback taps,
# history and loop state within the burst, and feedback taps after a retraining that ran last.
FEEDBACK_WORDS = [(index, lambda word: add_to_rail(word, 0x40)) for index in range(6)]
STATE_WORDS = [(index, lambda word: word ^ 0x155) for index in (6, 7, 8, 13, 21)] + [
    (27, lambda word: (word & 0xFF000000) | ((word + 0x20_0000) & 0xFFFFFF)),
    (28, lambda word: (word & 0xFF000000) | ((word + 0x100) & 0xFFFFFF)),
    (29, lambda word: word + (8 << 18)),
]
ECHO_LAG_WORD = [(30, lambda word: (word & ~0x7FFF) | pack_lag((1, 2, -1, 1)))]


def context_of_last_channel(case):
    ctrl = case.ctrl_word(True, 1, 2, 32, False, True, True)
    case.control(retrain=False, thresh=2, iter_limit=6, idle_ticks=0x40)
    case.source(7, 707, const=1, snr_db=30, echo=0.15)
    case.configure(7, const=1, dhalf=2)
    events = case.events(7, case.bursts({7: 80})[7])
    case.play(events[:40], 30)
    for part, words in ((events[40:60], ECHO_LAG_WORD), (events[60:], FEEDBACK_WORDS + STATE_WORDS)):
        case.wait(300)
        case.flush()
        case.write(channel_register(7, CH_CTRL), ctrl & ~1)
        context_writes(case, 7, words)
        case.write(channel_register(7, CH_CTRL), ctrl)
        case.play(part, 30)
    case.settle()

    retraining = case.ctrl_word(True, 1, 2, 32, True, True, True)
    case.write(channel_register(7, CH_CTRL), retraining)
    case.control(retrain=True, thresh=2, iter_limit=6, idle_ticks=8)
    case.play(case.events(7, case.bursts({7: 40})[7]), 30)
    case.settle()
    case.write(channel_register(7, CH_CTRL), retraining & ~1)
    context_writes(case, 7, FEEDBACK_WORDS)
    case.write(channel_register(7, CH_CTRL), retraining)
    case.play(case.events(7, case.bursts({7: 30})[7]), 30)
    case.settle()
    case.status_reads((7,), retrained=(7,))
    case.coefficients(7)


# TRAIN_LEN RAISED WITHIN A BURST
# At TRAIN_LEN 2 the first passes capture entries 0 to 3. TRAIN_LEN 20 from the thirteenth pass on
# captures entries 12 to 39, and entries 4 to 11 still hold the previous burst's. The retraining must
# rerun only entries 0 to 3.
def training_raised(case):
    case.configure(1, const=0, dhalf=1, train_len=2, retrain=True)
    events = case.events(1, case.bursts({1: 70}, train_len=20)[1])
    case.play(events[:12], 30)
    case.wait(300)
    case.write(channel_register(1, CH_CTRL), case.ctrl_word(True, 0, 1, 20, True, True, True))
    case.play(events[12:], 30)
    case.settle()
    case.status_reads((1,), retrained=(1,))


# Write-clears of PASS_MAX while reruns issue every 72 cycles. A write and its wait take 70 cycles,
# so the clear moves by two cycles against the issue each time and meets it within 36 writes. The
# clear falls on the clk edge after an aclk edge and meets only passes issued on such edges, which is
# why two retrainings carry the writes.
def clear_pass_max(case, count=36):
    for _ in range(count):
        case.write(REG_PASS_MAX, 0)
        case.wait(66)


def load_case(name, gap):
    case = Case(name)
    case.source(0, 800, const=1, snr_db=30, echo=0.15)
    case.configure(0, const=1, dhalf=2, retrain=True)
    case.source(1, 801, const=2, snr_db=34, echo=0.15, tx_offset=6)
    case.configure(1, const=2, dhalf=4, retrain=True, tx_offset=6, ff_init=ff_init_for(AMPLITUDE[2]))
    case.control(retrain=True, thresh=1, iter_limit=4, idle_ticks=12)
    first = case.bursts({0: 100, 1: 240})
    case.play(case.interleave(case.events(0, first[0]), case.events(1, first[1])), gap)
    case.settle()
    second = case.bursts({0: 80, 1: 80})
    case.play(case.interleave(case.events(0, second[0]), case.events(1, second[1])), gap)
    case.settle()
    case.status_reads((0, 1), retrained=(0, 1))
    case.coefficients(0, 1)
    return case


def case_load_low():
    return load_case("load_low", 100)


def case_load_full():
    return load_case("load_full", FULL_LOAD_GAP)


def case_precursor():
    case = Case("precursor")
    amplitude = 150.0
    case.source(0, 900, const=2, amplitude=amplitude, paths=((-1.0, 0.25), (0.0, 1.0)), snr_db=36)
    case.configure(0, const=2, dhalf=4, retrain=True, ff_init=ff_init_for(amplitude))
    case.control(retrain=True, thresh=2, iter_limit=12, idle_ticks=8)
    first = case.bursts({0: 64})
    case.play(case.events(0, first[0]), 30)
    case.settle()
    second = case.bursts({0: 240})
    case.play(case.events(0, second[0]), 30)
    case.settle()

    # RETRAINING TO THE LIMIT
    # Channel 6 captures eight entries and adapts with the largest feedforward and feedback steps, so its
    # MSE keeps moving by more than 3.125% and both retrainings stop at ITER_LIMIT. The limits differ in
    # parity, so that the last writes of ITERATIONS fall on both phases of aclk.
    case.source(6, 906, const=1, snr_db=30)
    case.configure(6, const=1, dhalf=2, train_len=4, retrain=True, mu_ff=0, mu_fb=0)
    for limit in (45, 40):
        case.control(retrain=True, thresh=2, iter_limit=limit)
        burst = case.bursts({6: 16})
        case.play(case.events(6, burst[6]), 30)
        case.settle()
        case.read(channel_register(6, CH_STATUS), 0x3F7F)
        case.read(channel_register(6, CH_MSE))
    case.status_reads((0, 6), retrained=(0,))
    case.coefficients(0, 6)
    return case


# The next pass of the channel gets the centre first (o = 1), decides and finds c at 65536 with a
# positive ti, so it pushes a centre and a midpoint. Its own lagged update and that of the pass after it
# use S = 3 and read H[18]. Live traffic alone never gets there: after two outputs c is at least
# 2P - 8191, so the next pass has one output at most and cannot decide with o = 1.
FF_LAG = pack_lag((1, -6, -1, -7))     # for a channel whose last pass did not decide


def force_two_outputs(case, channel, ctrl):
    case.write(channel_register(channel, CH_CTRL), ctrl & ~1)
    case.wait(400)
    case.steps.append(("context_write", channel, 27, lambda word: word | 1 << 31))
    case.steps.append(("context_write", channel, 29,
                       lambda word: (max(signed(word >> 18, 14), 64) & 0x3FFF) << 18 | 65536))
    case.steps.append(("context_write", channel, 31,
                       lambda word: word | 3 << 30 | (0 if word >> 14 & 1 else FF_LAG)))
    case.write(channel_register(channel, CH_CTRL), ctrl)


# One sine table step per entry, so that theta passes every table index within 256 entries. The far
# end of the sweep channel carries the same offset, twice f/2^24 turns per symbol because a symbol
# spans two entries.
SWEEP_FREQUENCY = 1 << 14
SWEEP_OFFSET = 2.0 * SWEEP_FREQUENCY / (1 << 24)
FREQUENCY_TOP = 0x7FFF00               # 256 below the largest f
FREQUENCY_BOTTOM = 0x800100            # 256 above the smallest


def preset_frequencies(case, settings):
    for channel, ctrl, _ in settings:
        case.write(channel_register(channel, CH_CTRL), ctrl & ~1)
    case.wait(400)
    for channel, _, frequency in settings:
        case.steps.append(("context_write", channel, 28,
                           lambda word, frequency=frequency: (word & ~0xFFFFFF) | frequency))
    for channel, ctrl, _ in settings:
        case.write(channel_register(channel, CH_CTRL), ctrl)


def case_ppm():
    case = Case("ppm")
    case.source(0, 1000, const=1, ppm=100.0, timing=0.04, snr_db=30)
    case.configure(0, const=1, dhalf=2)
    case.source(1, 1001, const=1, ppm=-100.0, timing=-0.03, snr_db=30)
    case.configure(1, const=1, dhalf=2)
    case.source(2, 1002, const=1, ppm=6000.0, snr_db=30, transmit=False)
    case.configure(2, const=1, dhalf=2, gains=(3, 2, 6, 8))
    case.source(3, 1003, const=1, cfo=SWEEP_OFFSET, snr_db=30, echo=0.1)
    case.configure(3, const=1, dhalf=2, train_len=40, cloop=False)
    case.sources[4] = Constant((1200, -700))
    case.sources[5] = Constant((-900, 1100))
    for channel in (4, 5):
        case.configure(channel, const=1, dhalf=2, tloop=False, gains=(15, 0, 0, 0))
    case.control(retrain=False, idle_ticks=0x40)
    opening = case.bursts({3: 1, 4: 1, 5: 1})
    case.play([case.events(c, opening[c])[0] for c in (3, 4, 5)], 30)
    traffic = case.bursts({0: 500, 1: 500, 2: 300})
    events = case.interleave(case.events(2, traffic[2]), case.events(0, traffic[0]), case.events(1, traffic[1]))
    ctrl = case.ctrl_word(True, 1, 2, 32, False, True, True)
    for part in range(10):
        case.play(events[part * 90:(part + 1) * 90], 30)
        if part:
            force_two_outputs(case, 2, ctrl)
    case.play(events[900:], 30)
    case.settle()

    # FREQUENCY SWEEP AND LIMITS
    # Channel 3 runs with the loop frozen at one table step per entry, through more than one quadrant,
    # and past 256 transmit symbols. Channels 4 and 5 start 256 from either end of the f range with
    # CKI 0. A constant input against the training symbols gives phase errors of thousands and of
    # either sign, so f runs into both limits.
    preset_frequencies(case, ((3, case.ctrl_word(True, 1, 2, 40, False, False, True), SWEEP_FREQUENCY),
                              (4, case.ctrl_word(True, 1, 2, 32, False, True, False), FREQUENCY_TOP),
                              (5, case.ctrl_word(True, 1, 2, 32, False, True, False), FREQUENCY_BOTTOM)))
    sweep = case.bursts({3: 540, 4: 40, 5: 40})
    events = case.interleave(case.events(3, sweep[3]), case.events(4, sweep[4]), case.events(5, sweep[5]))
    case.play(events, lambda position: 30 if position < 120 else FULL_LOAD_GAP)
    case.settle()

    # PAST 1024 PASSES
    # A second burst takes channel 0 to n = 1030, so that its last passes seed the dither with
    # p[16:9] = 2 and its context word 30 holds n[16:9] = 2. Channel 3 ends with n = 541 and
    # n[16:9] = 1. One more pass on channel 1 moves channel 0 out of the working registers, so that
    # its context can be read.
    longer = case.bursts({0: 530})
    case.play(case.events(0, longer[0]), FULL_LOAD_GAP)
    case.settle()
    last = case.bursts({1: 1})
    case.play(case.events(1, last[1]), 30)
    case.settle()
    case.status_reads(range(6))
    case.coefficients(0, 1, 2, 3)
    case.contexts(0, 2, 3, 4, 5)
    return case


def case_echo():
    case = Case("echo")
    case.source(0, 1100, const=1, amplitude=160.0, echo=1.0, tx_const=1, snr_db=40)
    case.configure(0, const=1, dhalf=2, mu_echo=6, echo_boost=4, echo_fine=2, ff_init=ff_init_for(160.0))
    case.source(1, 1101, const=0, amplitude=180.0, echo=1.0, tx_const=2, tx_offset=12, snr_db=30)
    case.configure(1, const=0, dhalf=3, mu_echo=12, echo_boost=9, echo_fine=7, tx_offset=12,
                   ff_init=ff_init_for(180.0))
    case.read(channel_register(1, CH_STEP))
    case.source(2, 1102, const=0, amplitude=180.0, echo=1.0, tx_const=1, tx_offset=5, snr_db=30)
    case.configure(2, const=0, dhalf=2, mu_echo=3, echo_fine=1, tx_offset=5, ff_init=ff_init_for(180.0))
    case.control(retrain=False, idle_ticks=0x40)
    case.window_write(2, (5 << 6) | 7, 0x5AA5C33C)
    case.window_done()
    traffic = case.bursts({0: 500, 1: 500, 2: 500})
    events = case.interleave(*[case.events(c, traffic[c]) for c in range(3)])
    case.play(events[:450], 30)

    # RING WINDOW
    # Channel 5 has no traffic. The second write is held back while 12 symbols of channel 7 stream.
    # Channel 7 receives nothing, so its copy may run ahead.
    case.source(7, 1107, const=1)
    case.window_write(MEM_TXHIST, (5 << 6) | 9, 0x7193F1DD)
    case.window_done()
    case.window_write(MEM_TXHIST, (5 << 6) | 63, 0x11335577)
    case.lead(7, 12)
    case.window_done()
    case.window_read(MEM_TXHIST, (5 << 6) | 63)

    # BANK AND EMPTY WINDOWS
    # The read of bank 2 is made while two back-to-back passes read the bank in 64 of every 72 cycles,
    # so it waits for a free cycle. Memory 7 holds nothing: a write there is lost and a read returns 0.
    case.play(events[450:465], 30)
    case.write(REG_MEM_ADDR, (2 << 12) | (5 << 6) | 7)
    case.play(events[465:467], 1)
    case.wait(40)
    case.write(REG_MEM_CMD, 1)
    case.window_done()
    case.read(REG_MEM_RDATA)
    case.window_write(7, 0x1A5, 0xFFFFFFFF)
    case.window_done()
    case.window_read(7, 0x1A5)
    case.play(events[467:], 30)

    # GAP WITH THE COPY RUNNING
    # The three channels end their burst and stay idle for 96 symbol periods of the first burst,
    # over three times IDLE_TIMEOUT, while their transmit copies go on. The echo positions of the
    # next burst are 192 past the sample counts, so only the stamps keep the taps aligned.
    case.copy_through_idle((0, 1, 2), 96, 2 * 3 * 30 * SCLK_NS / CLK_NS)
    case.flush()

    # SETTLED FLAG
    # Channel 0 takes its final step from here on, as it would once n has wrapped. Channel 1 keeps
    # its schedule and passes n = 512 in the second burst, where its step exponent rises from 3 to 4.
    ctrl = case.ctrl_word(True, 1, 2, 32, False, True, True)
    case.write(channel_register(0, CH_CTRL), ctrl & ~1)
    case.wait(400)
    case.steps.append(("context_write", 0, 24, lambda word: word | 1 << 31))
    case.write(channel_register(0, CH_CTRL), ctrl)
    after = case.bursts({0: 200, 1: 200, 2: 200})
    case.gap_bursts = traffic, after
    case.play(case.interleave(*[case.events(c, after[c]) for c in range(3)]), 30)
    case.settle()
    case.status_reads((0, 1, 2))
    case.coefficients(0, 1, 2)
    case.contexts(0)
    case.memory.append(("txhist", 5, 9, 63))
    return case


def case_fullscale():
    case = Case("fullscale")
    case.sources[0] = FullScale(1200)
    case.configure(0, const=2, dhalf=4, retrain=True, cloop=False, tloop=True, mu_echo=0, mu_ff=0, mu_fb=0,
                   echo_boost=15, gains=(0, 0, 0, 0), ff_init=0x7FFF)
    case.source(1, 1201, const=0, snr_db=25)
    case.configure(1, const=0, dhalf=2, retrain=True)
    case.source(2, 1202, const=2, snr_db=34, echo=0.2)
    case.configure(2, const=2, dhalf=4, ff_init=ff_init_for(AMPLITUDE[2]))
    case.source(3, 1203, const=1, snr_db=30)
    case.configure(3, const=1, dhalf=3)
    case.control(retrain=True, thresh=2, iter_limit=3, idle_ticks=10)

    opening = case.bursts({0: 1, 1: 1, 2: 1})
    case.play([case.events(c, opening[c])[0] for c in (0, 1, 2)], FULL_LOAD_GAP)
    case.wait(400)
    case.write(channel_register(0, CH_CTRL), case.ctrl_word(False, 2, 4, 32, True, False, True))
    case.steps.append(("context_write", 0, 28, lambda word: (word & ~0xFFFFFF) | (1 << 21)))
    for lane, slot, word in ((0, 0, 0x7FFF8000), (1, 0, 0x80007FFF), (2, 1, 0x7FFF7FFF), (3, 63, 0x80008000)):
        case.write(REG_MEM_ADDR, (lane << 12) | slot)
        case.write(REG_MEM_WDATA, word)
        case.write(REG_MEM_CMD, 3)
    case.write(channel_register(0, CH_CTRL), case.ctrl_word(True, 2, 4, 32, True, False, True))

    traffic = case.bursts({0: 119, 1: 119, 2: 119, 3: 120})
    case.play(case.interleave(*[case.events(c, traffic[c]) for c in range(4)]), FULL_LOAD_GAP)
    case.settle()

    # CARRY INTO THE OUTPUT SHIFT
    # A constant input and the single tap FF_INIT give 2098 * 2007 = 256 * 16384 + 16382 on both rails,
    # so z sits exactly on a QPSK level, every error after the first decision is 0 and no tap moves.
    # The fraction is two steps below a carry, so a lane sum that is a little high changes z.
    case.sources[4] = Constant((2007, 2007))
    case.configure(4, const=0, dhalf=0, train_len=0, cloop=False, tloop=False, mu_echo=15, mu_ff=15,
                   mu_fb=15, gains=(0, 0, 0, 0), ff_init=2098)
    carry = case.bursts({4: 40})
    case.play(case.events(4, carry[4]), FULL_LOAD_GAP)
    case.settle()

    last = case.bursts({3: 1})
    case.play(case.events(3, last[3]), FULL_LOAD_GAP)
    case.settle()
    case.status_reads(range(5), retrained=(0, 1))
    case.coefficients(0, 1, 2, 3, 4)
    case.contexts(0, 1, 2)
    case.captures(0, 1)
    return case


# STUDIES

def drive(model, channel, source, count, train_len=32, gap=30, after_first=None):
    stream = source.burst(count, train_len)
    case = Case("study")
    case.sources[channel] = source
    case.play(case.events(channel, stream), gap)
    first = len(model.decisions[channel])
    records = []
    for step in case.steps:
        model.apply(step)
        if step[0] == "S":
            records.append(model.last_record)
            if after_first is not None and len(records) == 1:
                after_first(model.channels[channel])
    return stream, model.decisions[channel][first:], records


def precursor_errors(dhalf, symbols=2000, seed=900):
    amplitude = 150.0
    source = Link(seed, const=2, amplitude=amplitude, paths=((-1.0, 0.25), (0.0, 1.0)), snr_db=40,
                  transmit=False)
    case = Case("study")
    case.configure(0, const=2, dhalf=dhalf, retrain=True, ff_init=ff_init_for(amplitude))
    case.control(retrain=True, thresh=2, iter_limit=32, idle_ticks=8)
    model = Rxeq()
    model.run(case.steps)
    drive(model, 0, source, 64)
    model.apply(("I", 4000))
    model.apply(("F",))
    iterations = model.channels[0].iterations
    stream, decisions, _ = drive(model, 0, source, 2 * symbols)
    wrong = [port_levels(symbol) != tuple(stream.symbols[k]) for k, (symbol, _) in enumerate(decisions)]
    return dhalf, iterations, sum(wrong[:100]), len(wrong) - 100, sum(wrong[100:])


def echo_reduction(mu_echo, rounding, count, seed=1100, echo_shift=5):
    source = Link(seed, const=1, amplitude=160.0, echo=1.0, tx_const=1, snr_db=40)
    case = Case("study")
    case.configure(0, const=1, dhalf=2, mu_echo=mu_echo, ff_init=ff_init_for(160.0))
    case.control(retrain=False, idle_ticks=0xFF)
    model = Rxeq(rounding=rounding, echo_shift=echo_shift)
    model.run(case.steps)
    stream, _, records = drive(model, 0, source, count)
    echo = stream.echo
    replica = np.array([complex(record["E"][0] >> echo_shift, record["E"][1] >> echo_shift) for record in records])
    reductions = []
    for part in range(4):
        window = slice(part * count // 4, (part + 1) * count // 4)
        residual = np.mean(np.abs(echo[window] - replica[window]) ** 2)
        reductions.append(10 * np.log10(np.mean(np.abs(echo[window]) ** 2) / residual))
    largest = max(max(abs(r), abs(i)) for r, i in model.channels[0].echo)
    return mu_echo, rounding, count, reductions, largest


# RESIDUAL ECHO FLOOR
# A 64-QAM far end and 64-QAM transmit symbols, the echo as strong as the far end and 40 dB SNR.
# The amplitude keeps the sum of both inside the 12-bit input (0.05% of the rails clip), since
# clipping adds its own floor. The run is fed in pieces so that no per-pass record is kept.

ECHO_AMPLITUDE = 100.0
ECHO_PIECE = 20000

ECHO_ROWS = (
    ("exact taps, exact replica", dict(mu_echo=6, exact_taps=True, exact_replica=True)),
    ("dithered taps, exact replica", dict(mu_echo=6, exact_replica=True)),
    ("exact taps, shifted replica", dict(mu_echo=6, exact_taps=True)),
    ("design", dict(mu_echo=6)),
    ("increments truncated, no dither", dict(mu_echo=6, rounding="zero")),
    ("exact taps, exact replica", dict(mu_echo=4, exact_taps=True, exact_replica=True)),
    ("design", dict(mu_echo=4)),
    ("ECHO_FINE 4, ECHO_BOOST 7", dict(mu_echo=9, echo_boost=7, echo_fine=4, samples=2400000)),
    ("ECHO_FINE 4, ECHO_BOOST 7, exact taps", dict(mu_echo=9, echo_boost=7, echo_fine=4, exact_taps=True,
                                                   samples=2400000)),
    ("ECHO_FINE 3, ECHO_BOOST 7", dict(mu_echo=9, echo_boost=7, echo_fine=3, samples=2400000)),
    ("ECHO_FINE 4, no boost", dict(mu_echo=9, echo_fine=4, samples=2400000)),
    ("ECHO_FINE 4, ECHO_BOOST 7", dict(mu_echo=9, echo_boost=7, echo_fine=4, samples=400000)),
    ("same, taps from 26 a step finer", dict(mu_echo=9, echo_boost=7, echo_fine=4, tail_start=26, tail_extra=1,
                                             samples=400000)),
    ("same, taps from 26 two steps finer", dict(mu_echo=9, echo_boost=7, echo_fine=4, tail_start=26,
                                                tail_extra=2, samples=400000)),
)


def echo_floor(row, samples=160000, mu_echo=6, echo_boost=0, echo_fine=0, exact_taps=False, exact_replica=False,
               rounding="dither", seed=1100, tail_start=ECHO_TAPS, tail_extra=0):
    source = Link(seed, const=2, amplitude=ECHO_AMPLITUDE, echo=1.0, tx_const=2, snr_db=40)
    case = Case("study")
    case.configure(0, const=2, dhalf=4, mu_echo=mu_echo, echo_boost=echo_boost, echo_fine=echo_fine,
                   ff_init=ff_init_for(ECHO_AMPLITUDE))
    case.control(retrain=False, idle_ticks=0xFF)
    model = Rxeq(rounding=rounding, exact_taps=exact_taps, exact_replica=exact_replica, tail_start=tail_start,
                 tail_extra=tail_extra)
    model.run(case.steps)
    stream = source.burst(samples)
    case.sources[0] = source
    events = case.events(0, stream)
    replica = np.zeros(samples, dtype=complex)
    index = 0
    for first in range(0, samples, ECHO_PIECE):
        case.steps = []
        case.last_sample = {}
        case.play(events[first:first + ECHO_PIECE], 30)
        for step in case.steps:
            model.apply(step)
            if step[0] == "S":
                replica[index] = complex(*model.last_record["replica"])
                index += 1
        model.stim = []
        model.decisions[0] = []
    parts = 4 if samples <= 160000 else 12
    reductions = []
    for part in range(parts):
        window = slice(part * samples // parts, (part + 1) * samples // parts)
        residual = np.mean(np.abs(stream.echo[window] - replica[window]) ** 2)
        reductions.append(10 * np.log10(np.mean(np.abs(stream.echo[window]) ** 2) / residual))
    largest = max(max(abs(r), abs(i)) for r, i in model.channels[0].echo)
    return row, reductions, largest


def echo_floor_job(row):
    return echo_floor(row, **ECHO_ROWS[row][1])


def echo_study(pool):
    print("MU_ECHO  samples  run  echo reduction (dB) in each quarter, or each twelfth past 160,000 samples  "
          "largest tap")
    rows = sorted(range(len(ECHO_ROWS)), key=lambda row: -ECHO_ROWS[row][1].get("samples", 160000))
    for row, reductions, largest in pool.imap_unordered(echo_floor_job, rows):
        label, options = ECHO_ROWS[row]
        figures = " ".join(f"{value:5.1f}" for value in reductions)
        print(f"{options['mu_echo']:7d}  {options.get('samples', 160000):7d}  {label:38s}  {figures}  {largest:.0f}",
              flush=True)


# Channel 0 of the ppm run alone, with no echo in the channel unless asked, so that the whole
# replica is error. Each row runs with the seeds from n mod 512 and from the 17-bit count.
DITHER_ROWS = (
    ("+100 ppm", {}),
    ("-100 ppm", dict(ppm=-100.0, timing=-0.03)),
    ("0 ppm", dict(ppm=0.0, timing=0.0)),
    ("0 ppm, timing loop frozen", dict(ppm=0.0, timing=0.0, tloop=False)),
    ("+100 ppm, ti held at 105, loop frozen", dict(tloop=False, integrator=105)),
    ("+100 ppm, no transmit symbols", dict(transmit=False)),
    ("+100 ppm, MU_ECHO 6", dict(mu_echo=6)),
    ("+100 ppm, MU_ECHO 6, uniform random dither", dict(mu_echo=6, rounding="random")),
    ("+100 ppm, MU_ECHO 10", dict(mu_echo=10)),
    ("+100 ppm, MU_ECHO 15", dict(mu_echo=15)),
    ("+100 ppm, echo 0.1", dict(echo=0.1)),
    ("+100 ppm, uniform random dither", dict(rounding="random")),
    ("0 ppm, 96,000 samples", dict(ppm=0.0, timing=0.0, samples=96000)),
    ("0 ppm, 96,000 samples, ECHO_SHIFT 8", dict(ppm=0.0, timing=0.0, samples=96000, echo_shift=8)),
    ("0 ppm, 96,000 samples, uniform random dither", dict(ppm=0.0, timing=0.0, samples=96000, rounding="random")),
)


def dither_drift(count_bits, samples=24000, ppm=100.0, timing=0.04, tloop=True, transmit=True, mu_echo=None,
                 echo=0.0, integrator=None, echo_shift=5, rounding="dither", seed=1000):
    source = Link(seed, const=1, amplitude=AMPLITUDE[1], ppm=ppm, timing=timing, snr_db=30, transmit=transmit,
                  echo=echo)
    case = Case("study")
    case.configure(0, const=1, dhalf=2, tloop=tloop, mu_echo=mu_echo)
    case.control(retrain=False, idle_ticks=0xFF)
    model = Rxeq(rounding=rounding, count_bits=count_bits, echo_shift=echo_shift, seed=seed)
    model.run(case.steps)

    def hold(state):
        if integrator is not None:
            state.integrator = integrator

    stream, decisions, records = drive(model, 0, source, samples, after_first=hold)
    errors = sum(port_levels(symbol) != tuple(stream.symbols[k]) for k, (symbol, _) in enumerate(decisions))
    last = np.array(stream.samples[-4000:], dtype=float)
    replica = np.array([[value >> echo_shift for value in record["E"]] for record in records[-4000:]], dtype=float)
    replica_power = np.mean(np.sum(replica ** 2, axis=1))
    level = 10 * np.log10(replica_power / np.mean(np.sum(last ** 2, axis=1))) if replica_power else None
    rms = float(np.sqrt(np.mean(np.array(model.channels[0].echo, dtype=float) ** 2)))
    return errors, len(decisions), level, rms


def dither_job(job):
    row, count_bits = job
    label, options = DITHER_ROWS[row]
    return row, count_bits, dither_drift(count_bits, **options)


# Reruns seed from the entry index alone. The precursor channel of R3 is retrained (at most 63
# iterations, threshold 3.125%) with the generators and with a uniform random dither.
def retraining_dither(rounding, seed):
    amplitude = 150.0
    source = Link(seed, const=2, amplitude=amplitude, paths=((-1.0, 0.25), (0.0, 1.0)), snr_db=40, transmit=False)
    case = Case("study")
    case.configure(0, const=2, dhalf=4, retrain=True, ff_init=ff_init_for(amplitude))
    case.control(retrain=True, thresh=2, iter_limit=63, idle_ticks=8)
    model = Rxeq(rounding=rounding, seed=seed)
    model.run(case.steps)
    drive(model, 0, source, 64)
    model.apply(("I", 4000))
    model.apply(("F",))
    state = model.channels[0]
    stream, decisions, _ = drive(model, 0, source, 4000)
    errors = sum(port_levels(symbol) != tuple(stream.symbols[k]) for k, (symbol, _) in enumerate(decisions[100:], 100))
    return rounding, seed, state.iterations, state.mse, errors


def study(name, workers):
    from multiprocessing import Pool
    with Pool(workers) as pool:
        if name == "precursor":
            print("DHALF  iterations  errors in first 100  later decisions  later errors")
            for dhalf, iterations, early, later, errors in pool.map(precursor_errors, (4, 0)):
                print(f"{dhalf:5d}  {iterations:10d}  {early:19d}  {later:15d}  {errors:12d}")
        elif name == "echo":
            echo_study(pool)
        else:
            dither_study(pool)


def dither_study(pool):
    jobs = [(row, bits) for row, (_, options) in enumerate(DITHER_ROWS) for bits in (9, 17)
            if bits == 17 or options.get("rounding") != "random"]
    jobs.sort(key=lambda job: -DITHER_ROWS[job[0]][1].get("samples", 24000))
    results = {(row, bits): result for row, bits, result in pool.imap_unordered(dither_job, jobs)}
    print(f"{'run':46s}  {'decisions':>9s}  {'errors':>13s}  {'replica (dB)':>13s}  {'echo tap rms':>13s}")
    print(f"{'':46s}  {'':9s}  {'n mod 512':>9s} {'17-bit':>6s}  {'n mod 512':>9s} {'17-bit':>6s}"
          f"  {'n mod 512':>9s} {'17-bit':>6s}")
    for row, (label, _) in enumerate(DITHER_ROWS):
        before, after = results.get((row, 9)), results[(row, 17)]
        columns = []
        for index, form in ((0, "{:d}"), (2, "{:.1f}"), (3, "{:.1f}")):
            values = ["-" if result is None or result[index] is None else form.format(result[index])
                      for result in (before, after)]
            columns.append(f"{values[0]:>9s} {values[1]:>6s}")
        print(f"{label:46s}  {after[1]:9d}  " + "  ".join(columns))
    shifts = pool.starmap(echo_reduction, [(6, "dither", 40000, 1100, shift) for shift in (5, 8)])
    print()
    print("16-QAM far end and echo, MU_ECHO 6, 40,000 samples  echo reduction in the last quarter (dB)  "
          "largest echo tap")
    for shift, (_, _, _, reductions, largest) in zip((5, 8), shifts):
        print(f"ECHO_SHIFT {shift}  {reductions[-1]:6.1f}  {largest:6d}")
    retrainings = pool.starmap(retraining_dither, [(rounding, seed) for seed in range(900, 906)
                                                   for rounding in ("dither", "random")])
    print()
    print("retraining of the R3 channel  rounding  seed  iterations  MSE  errors in the 1,900 later decisions")
    for rounding, seed, iterations, mse, errors in retrainings:
        print(f"{rounding:8s}  {seed:4d}  {iterations:10d}  {mse:6d}  {errors:6d}")


CASES = {
    "init": case_init,
    "workload": case_workload,
    "reset_core": case_reset_core,
    "reset_axi": case_reset_axi,
    "reset_smp": case_reset_smp,
    "same_channel": case_same_channel,
    "load_low": case_load_low,
    "load_full": case_load_full,
    "precursor": case_precursor,
    "ppm": case_ppm,
    "echo": case_echo,
    "fullscale": case_fullscale,
}


# OUTPUT

# A pass that pushes a centre and then a midpoint leaves that centre at H[1], and the next pass of the
# channel must decide on it. Pairs at a burst start are followed by no decision, since too few entries
# have been pushed.
def run_counting_pairs(model, steps):
    pairs = decided = 0
    waiting = set()
    for step in steps:
        model.apply(step)
        record = model.last_record if step[0] == "S" else None
        if record is None:
            continue
        channel = record["channel"]
        if channel in waiting:
            waiting.discard(channel)
            decided += "z" in record
        if len(record["entries"]) == 2 and model.channels[channel].next_centre:
            waiting.add(channel)
            pairs += 1
    return pairs, decided


def generate(case, trace_dir=None):
    check_symbol_order(case.steps)
    trace = [] if trace_dir else None
    model = Rxeq(trace=trace)
    pairs = run_counting_pairs(model, case.steps)
    expect = model.expect_lines(case.memory)
    folder = os.path.join(CASE_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stim.txt"), "w") as handle:
        handle.write("\n".join(model.stim) + "\n")
    with open(os.path.join(folder, "expect.txt"), "w") as handle:
        handle.write("\n".join(expect) + "\n")
    if trace_dir:
        os.makedirs(trace_dir, exist_ok=True)
        with open(os.path.join(trace_dir, case.name + ".trace"), "w") as handle:
            handle.write("\n".join(trace) + "\n")
    return model, expect, pairs


def summary(case, model, pairs):
    samples = sum(1 for step in case.steps if step[0] == "S")
    decisions = sum(len(items) for items in model.decisions)
    outputs = [sum(counts[k] for counts in model.output_counts) for k in range(3)]
    return (f"{case.name:13s} samples {samples:5d}  decisions {decisions:5d}  reruns {model.rerun_passes:5d}  "
            f"passes with 0/2 outputs {outputs[0]:2d}/{outputs[2]:2d}  decisions with o = 1 "
            f"{sum(model.offset_decisions):2d}  updates with S = 3 {sum(model.oldest_updates):2d}  "
            f"centre-first pairs {pairs[0]:2d}, decided after {pairs[1]:2d}  "
            f"engine time {model.time / 1e3:7.1f} k cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="runs to generate (all by default)")
    parser.add_argument("--trace", metavar="DIR", help="also write a per-pass trace of each run into DIR")
    parser.add_argument("--study", choices=("precursor", "echo", "dither"),
                        help="run a model study instead of the runs")
    parser.add_argument("--jobs", type=int, default=6, help="worker processes of a study")
    arguments = parser.parse_args()
    if arguments.study:
        study(arguments.study, arguments.jobs)
        return
    names = arguments.names or list(CASES)
    for name in names:
        if name not in CASES:
            sys.exit(f"unknown run {name}")
    expects = {}
    for name in names:
        case = CASES[name]()
        model, expect, pairs = generate(case, arguments.trace)
        expects[name] = expect
        print(summary(case, model, pairs))
        if name == "ppm" and not pairs[1]:
            sys.exit("ppm has no decision after a centre-first pair")
    if "load_low" in expects and "load_full" in expects and expects["load_low"] != expects["load_full"]:
        sys.exit("load_low and load_full expect different results")


if __name__ == "__main__":
    main()
