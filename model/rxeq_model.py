import math
import random

from tables import TRAIN, SIN, train_rail_index


# SIZES

LANES = 4
ECHO_TAPS = 240
FF_TAPS = 16
FB_TAPS = 6
HISTORY_ENTRIES = 19
DECISIONS = 7
OLDEST_CHUNKS = 5          # aux fields of H[7..11] that hold H[18]
CAPTURE_ENTRIES = 64
RING_SLOTS = 256
CHANNELS = 8
CONTEXT_WORDS = 32
SLOTS = (ECHO_TAPS + FF_TAPS) // LANES

ECHO_SHIFT = 5
ECHO_FINE_MAX = 4          # ECHO_FINE above this acts as this
FF_SHIFT = 14
FB_SHIFT = 4

MASK24 = (1 << 24) - 1
MSE_MAX = (1 << 32) - 1


# TESTBENCH TIME (clk cycles)

CLK_PER_SCLK = 40.690 / 12.5
PASS_CYCLES = 72
TICK_CYCLES = 256
FIFO_LATENCY = 16
FIFO_DEPTH = 16
OVERFLOW_MARGIN = 3        # samples either side of a full FIFO whose fate the time estimate cannot tell
BURST_MARGIN = 300
STEP_CYCLES = {"W": 12, "R": 12, "T": 1}
RESET_CYCLES = {"core_reset": 40, "axi_reset": 60, "axi_pulse": 20, "axi_reset_write": 30, "smp_reset": 90,
                "scan_shift": 420, "test_reset": 120}
AXI_RESETS = ("axi_reset", "axi_pulse", "axi_reset_write")
BENCH_STEP_CYCLES = {"clk_stop": 0, "clk_start": 10, "dec_hold": 100, "dec_release": 10, "axi_overlap": 400}
WINDOW_CYCLES = 200        # a window access is done by then, also while passes run
STAMP_CYCLES = 40          # the core side stamps sixteen held samples by then after clk restarts
WAIT_MARGIN = 24           # cycles either side of a pass time estimate, for PASS_MAX
CHOICE_CYCLE = 43          # the next pass is chosen from this cycle of the running pass on
IDLE_ISSUE_CYCLES = 9      # from the choice to the issue on an idle engine


# REGISTER MAP

ID_VALUE = 0x52584551
CONFIG_VALUE = 0x704

REG_ID = 0x000
REG_CONFIG = 0x004
REG_CTRL = 0x008
REG_IDLE_TIMEOUT = 0x00C
REG_STATUS = 0x010
REG_SMP_DROPS = 0x014
REG_DEC_DROPS = 0x018
REG_PASS_MAX = 0x01C
REG_LIVE_PASSES = 0x020
REG_RERUN_PASSES = 0x024
REG_MEM_ADDR = 0x030
REG_MEM_WDATA = 0x034
REG_MEM_CMD = 0x038
REG_MEM_RDATA = 0x03C

CHANNEL_BASE = 0x100
CHANNEL_STRIDE = 0x20
CH_CTRL = 0x00
CH_STEP = 0x04
CH_LOOP = 0x08
CH_TXOFF = 0x0C
CH_FFINIT = 0x10
CH_STATUS = 0x14
CH_MSE = 0x18
CH_COUNT = 0x1C

TRAIN_LEN_FIELD = 63 << 6
CHANNEL_WRITABLE = {CH_CTRL: 0x7FFF, CH_STEP: 0x7FFFF, CH_LOOP: 0x3FFFF, CH_TXOFF: 0xFF, CH_FFINIT: 0xFFFF}
CHANNEL_RESET = {CH_CTRL: 0, CH_STEP: 0x448, CH_LOOP: 0, CH_TXOFF: 0, CH_FFINIT: 0x4000}

MEM_COEF = 0
MEM_TXHIST = 4
MEM_CAPTURE = 5
MEM_CONTEXT = 6


GLOBAL_REGISTERS = (REG_ID, REG_CONFIG, REG_CTRL, REG_IDLE_TIMEOUT, REG_STATUS, REG_SMP_DROPS, REG_DEC_DROPS,
                    REG_PASS_MAX, REG_LIVE_PASSES, REG_RERUN_PASSES, REG_MEM_ADDR, REG_MEM_WDATA, REG_MEM_CMD,
                    REG_MEM_RDATA)


def channel_register(channel, offset):
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + offset


def mapped(address):
    address &= 0xFFC
    return address in GLOBAL_REGISTERS or CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE


# ARITHMETIC

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    low = -(1 << (bits - 1))
    if value < low:
        return low
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lg(value):
    if isinstance(value, float):
        return math.frexp(value)[1] - 1 if value else -1
    return value.bit_length() - 1


def step_exponents(error, shift, mu, energy, top=3):
    energy_log = lg(energy)
    fields = []
    for rail in error:
        sign = (rail > 0) - (rail < 0)
        exponent = lg(abs(rail)) + shift - mu - energy_log
        fields.append(sign)
        fields.append(min(max(exponent, -16), top))
    return tuple(fields)


def power_step(value, exponent, dither):
    if exponent >= 0:
        return value << exponent
    shift = -exponent
    return (value + (dither & ((1 << shift) - 1))) >> shift


def byte_swap(value):
    return ((value & 0xFF) << 8) | (value >> 8)


# DITHER GENERATORS
# Slot 0 takes the state 16 steps after the seed, so that every bit depends on p. With the
# seed itself the constant low bits 1011 bias the first slots' rounding by up to half a step.
# The generator is linear, so the state of a seed with p[16:9] XORed into its low byte is the
# state of the 512-pass table XORed with the state that p[16:9] alone gives.

DITHER_JUMP = 16
COUNT_BITS = 17


def dither_next(state):
    feedback = ((state >> 15) ^ (state >> 14) ^ (state >> 12) ^ (state >> 3)) & 1
    return ((state << 1) | feedback) & 0xFFFF


def dither_sequence(seed, length):
    state = seed
    for _ in range(DITHER_JUMP):
        state = dither_next(state)
    states = []
    for _ in range(length):
        states.append(state)
        state = dither_next(state)
    return tuple(states)


def tap_dither(p):
    lanes = [dither_sequence((p << 7) | (lane << 4) | 0b1011, SLOTS) for lane in range(LANES)]
    return tuple(lanes[tap % LANES][tap // LANES] for tap in range(SLOTS * LANES))


TAP_DITHER = [tap_dither(p) for p in range(512)]
TAP_DITHER_SWAPPED = [tuple(byte_swap(state) for state in states) for states in TAP_DITHER]
FEEDBACK_DITHER = [dither_sequence((p << 7) | (0b111 << 4) | 0b1011, FB_TAPS) for p in range(512)]
FEEDBACK_DITHER_SWAPPED = [tuple(byte_swap(state) for state in states) for states in FEEDBACK_DITHER]
HIGH_DITHER = [dither_sequence(high, SLOTS) for high in range(256)]


def pass_dither(p):
    low, high = p & 511, p >> 9 & 255
    tables = TAP_DITHER[low], TAP_DITHER_SWAPPED[low], FEEDBACK_DITHER[low], FEEDBACK_DITHER_SWAPPED[low]
    if not high:
        return tables
    slots = HIGH_DITHER[high]
    swapped = tuple(byte_swap(state) for state in slots)
    taps, taps_swapped, feedback, feedback_swapped = tables
    return (tuple(state ^ slots[tap // LANES] for tap, state in enumerate(taps)),
            tuple(state ^ swapped[tap // LANES] for tap, state in enumerate(taps_swapped)),
            tuple(state ^ slots[tap] for tap, state in enumerate(feedback)),
            tuple(state ^ swapped[tap] for tap, state in enumerate(feedback_swapped)))


# SYMBOLS

def rail_levels(const):
    return 2 if const == 0 else 4 if const == 1 else 8


def level_of(index):
    return 2 * index - 7


def index_of(level):
    return (level + 7) >> 1


def symbol_levels(symbol):
    return level_of(symbol & 7), level_of(symbol >> 3)


def symbol_index(levels):
    return (index_of(levels[1]) << 3) | index_of(levels[0])


def port_symbol(levels):
    return ((levels[1] & 0xF) << 4) | (levels[0] & 0xF)


def port_levels(value):
    return signed(value & 0xF, 4), signed(value >> 4, 4)


def training_levels(const, raw):
    return (level_of(train_rail_index(const, raw & 7)), level_of(train_rail_index(const, raw >> 3)))


def slice_rail(value, levels):
    level = 2 * (value >> 9) + 1
    return min(max(level, 1 - levels), levels - 1)


# INTERPOLATOR AND ROTATOR

def interpolate(p0, p1, p2, p3, u):
    a3 = -p0 + 3 * p1 - 3 * p2 + p3
    a2 = 2 * p0 - 5 * p1 + 4 * p2 - p3
    a1 = p2 - p0
    q = a2 + ((a3 * u) >> 10)
    q = a1 + ((q * u) >> 10)
    return saturate(p1 + ((q * u + 1024) >> 11), 13)


def sine_cosine(theta):
    angle = theta >> 14
    quadrant = angle >> 8
    k = angle & 255
    if quadrant == 0:
        return SIN[k], SIN[256 - k]
    if quadrant == 1:
        return SIN[256 - k], -SIN[k]
    if quadrant == 2:
        return -SIN[k], -SIN[256 - k]
    return -SIN[256 - k], SIN[k]


def derotate(value, theta):
    sine, cosine = sine_cosine(theta)
    real = saturate((value[0] * cosine + value[1] * sine + 8192) >> 14, 13)
    imag = saturate((value[1] * cosine - value[0] * sine + 8192) >> 14, 13)
    return real, imag


# CONTEXT PACKING

SIGN_CODE = {0: 0, 1: 1, -1: 3}
CODE_SIGN = {0: 0, 1: 1, 2: 0, 3: -1}


def pack_lag(lag):
    if lag is None:
        return 0
    sr, a, si, b = lag
    return (1 << 14) | (SIGN_CODE[sr] << 12) | ((a & 31) << 7) | (SIGN_CODE[si] << 5) | (b & 31)


def unpack_lag(field):
    if not field >> 14 & 1:
        return None
    return (CODE_SIGN[field >> 12 & 3], signed(field >> 7, 5), CODE_SIGN[field >> 5 & 3], signed(field, 5))


def pack_pair(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def unpack_pair(word, bits):
    return signed(word, bits), signed(word >> bits, bits)


def pack_capture(tsym, entry):
    return (tsym << 26) | pack_pair(entry, 13)


# CHANNEL CONFIGURATION

class ChannelConfig:
    def __init__(self, registers, channel):
        ctrl, step, loop, txoff, ffinit = (registers.channel[channel][offset] for offset in
                                           (CH_CTRL, CH_STEP, CH_LOOP, CH_TXOFF, CH_FFINIT))
        self.enabled = ctrl & 1
        self.const = ctrl >> 1 & 3
        self.levels = rail_levels(self.const)
        self.dhalf = ctrl >> 3 & 7
        self.delay = 2 * self.dhalf
        self.train_len = min(ctrl >> 6 & 63, 32)
        self.retrain = ctrl >> 12 & 1
        self.cloop = ctrl >> 13 & 1
        self.tloop = ctrl >> 14 & 1
        self.mu_echo = step & 15
        self.mu_ff = step >> 4 & 15
        self.mu_fb = step >> 8 & 15
        self.echo_boost = step >> 12 & 15
        self.echo_fine = min(step >> 16 & 7, ECHO_FINE_MAX)
        self.ckp = loop & 15
        self.cki = loop >> 4 & 31
        self.tkp = loop >> 9 & 15
        self.tki = loop >> 13 & 31
        self.tx_offset = txoff & 255
        self.ff_init = signed(ffinit, 16)


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.known = True
        self.ctrl = 0x100
        self.idle_timeout = 0x40
        self.mem_addr = 0
        self.mem_wdata = 0
        self.mem_rdata = 0
        self.channel = [dict(CHANNEL_RESET) for _ in range(CHANNELS)]

    @property
    def enable(self):
        return self.ctrl & 1

    @property
    def retrain(self):
        return self.ctrl >> 1 & 1

    @property
    def thresh(self):
        return min(self.ctrl >> 2 & 3, 2)

    @property
    def iter_limit(self):
        return max(self.ctrl >> 4 & 63, 1)

    def config(self, channel):
        return ChannelConfig(self, channel)


# CHANNEL STATE

class Channel:
    def __init__(self):
        self.echo = [(0, 0)] * ECHO_TAPS
        self.ff = [(0, 0)] * FF_TAPS
        self.fb = [(0, 0)] * FB_TAPS
        self.ring = [0] * RING_SLOTS
        self.capture = [0] * CAPTURE_ENTRIES
        self.power_on()

    def power_on(self):
        self.leaves_fifo = 0
        self.tx_count = 0
        self.tx_half = 0
        self.context_valid = False
        self.burst_active = False
        self.last_pass = None
        self.retrain_pending = False
        self.retrain_end = 0
        self.retrain_passes = 0
        self.predictable = True
        self.status_flags = 0
        self.status_exact = True
        self.flags_known = True
        self.iterations = 0
        self.mse = 0
        self.live_decisions = 0
        self.clear_context()

    def clear_context(self):
        self.history = [(0, 0)] * HISTORY_ENTRIES
        self.decided = [0] * DECISIONS
        self.inputs = [(0, 0)] * 3
        self.next_centre = 1
        self.entries = 0
        self.captured = 0
        self.theta = 0
        self.centres = 0
        self.frequency = 0
        self.integrator = 0
        self.position = 65536
        self.count = 0
        self.settled = 0
        self.echo_lag = None
        self.ff_lag = None
        self.fb_lag = None
        self.shift = 0

    def initial_taps(self, config):
        self.echo = [(0, 0)] * ECHO_TAPS
        self.ff = [(0, 0)] * FF_TAPS
        self.ff[config.delay] = (config.ff_init, 0)
        self.fb = [(0, 0)] * FB_TAPS

    def start_burst(self):
        self.history = [(0, 0)] * HISTORY_ENTRIES
        self.decided = [0] * DECISIONS
        self.inputs = [(0, 0)] * 3
        self.echo_lag = None
        self.ff_lag = None
        self.fb_lag = None
        self.position = 65536
        self.next_centre = 1
        self.entries = 0
        self.captured = 0
        self.centres = 0

    def start_iteration(self):
        self.history = [(0, 0)] * HISTORY_ENTRIES
        self.decided = [0] * DECISIONS
        self.ff_lag = None
        self.fb_lag = None
        self.next_centre = 1
        self.entries = 0
        self.centres = 0

    # The echo position of a sample: the transmit count and half flag of its channel when the
    # sample reaches the core side. Symbol k written between the samples of period k - 1 and
    # the first of period k gives that sample 2k and the second 2k + 1.
    def take_stamp(self):
        stamp = (2 * self.tx_count + self.tx_half - 2) & 511
        self.tx_half = 1
        return stamp

    def ring_symbol(self, slot):
        if self.tx_count >= RING_SLOTS or slot < self.tx_count:
            return port_levels(self.ring[slot])
        return (0, 0)

    def context_words(self):
        words = [pack_pair(tap, 16) for tap in self.fb]
        oldest = pack_pair(self.history[HISTORY_ENTRIES - 1], 13)
        for j, entry in enumerate(self.history[:HISTORY_ENTRIES - 1]):
            if j < DECISIONS:
                aux = self.decided[j]
            elif j < DECISIONS + OLDEST_CHUNKS:
                aux = oldest >> (6 * (j - DECISIONS)) & 63
            else:
                aux = 0
            words.append((aux << 26) | pack_pair(entry, 13))
        words += [pack_pair(value, 13) for value in self.inputs]
        words[24] |= self.settled << 31
        words.append((self.next_centre << 31) | (self.entries << 24) | self.theta)
        words.append((self.centres << 26) | (self.frequency & MASK24))
        words.append(((self.integrator & 0x3FFF) << 18) | self.position)
        words.append(((self.count & 511) << 23) | ((self.count >> 9) << 15) | pack_lag(self.echo_lag))
        words.append((self.shift << 30) | (pack_lag(self.fb_lag) << 15) | pack_lag(self.ff_lag))
        return words

    def write_context_word(self, word, data):
        if word < 6:
            self.fb[word] = unpack_pair(data, 16)
        elif word < 24:
            j = word - 6
            self.history[j] = unpack_pair(data, 13)
            if j < DECISIONS:
                self.decided[j] = data >> 26
            elif j < DECISIONS + OLDEST_CHUNKS:
                low = 6 * (j - DECISIONS)
                oldest = pack_pair(self.history[HISTORY_ENTRIES - 1], 13) & ~(63 << low)
                oldest |= (data >> 26) << low
                self.history[HISTORY_ENTRIES - 1] = unpack_pair(oldest, 13)
        elif word < 27:
            self.inputs[word - 24] = unpack_pair(data, 13)
            if word == 24:
                self.settled = data >> 31
        elif word == 27:
            self.next_centre = data >> 31
            self.entries = data >> 24 & 127
            self.theta = data & MASK24
        elif word == 28:
            self.centres = data >> 26
            self.frequency = signed(data, 24)
        elif word == 29:
            self.integrator = signed(data >> 18, 14)
            self.position = data & 0x3FFFF
        elif word == 30:
            self.count = (data >> 23) | ((data >> 15 & 255) << 9)
            self.echo_lag = unpack_lag(data & 0x7FFF)
        else:
            self.shift = data >> 30
            self.fb_lag = unpack_lag(data >> 15 & 0x7FFF)
            self.ff_lag = unpack_lag(data & 0x7FFF)

    def coefficient_word(self, lane, slot):
        tap = 4 * slot + lane
        value = self.echo[tap] if tap < ECHO_TAPS else self.ff[tap - ECHO_TAPS]
        return pack_pair(value, 16)

    def write_coefficient_word(self, lane, slot, data):
        tap = 4 * slot + lane
        if tap < ECHO_TAPS:
            self.echo[tap] = unpack_pair(data, 16)
        else:
            self.ff[tap - ECHO_TAPS] = unpack_pair(data, 16)


# TAP UPDATES
# The rounding of an increment below one step is the dithered one. The two other modes exist only
# for the residual-echo study: floor is the plain arithmetic shift, zero truncates the magnitude.

def rounded_step(value, up, shift, offset, rounding):
    if rounding == "zero" and value < 0:
        return -((-value << up) >> shift)
    return ((value << up) + offset) >> shift


def update_taps(taps, regressors, lag, dither, swapped, rounding="dither"):
    sr, a, si, b = lag
    shift_a, shift_b = max(-a, 0), max(-b, 0)
    up_a, up_b = max(a, 0), max(b, 0)
    mask_a, mask_b = (1 << shift_a) - 1, (1 << shift_b) - 1
    dithered = rounding == "dither"
    updated = list(taps)
    for index, (xr, xi) in enumerate(regressors):
        if not (xr or xi):
            continue
        tap_r, tap_i = taps[index]
        if dithered:
            offset_a = dither[index] & mask_a
            offset_b = swapped[index] & mask_b
            dr = ((((sr * xr) << up_a) + offset_a) >> shift_a) + ((((si * xi) << up_b) + offset_b) >> shift_b)
            di = ((((si * xr) << up_b) + offset_b) >> shift_b) + ((((-sr * xi) << up_a) + offset_a) >> shift_a)
        else:
            dr = (rounded_step(sr * xr, up_a, shift_a, 0, rounding)
                  + rounded_step(si * xi, up_b, shift_b, 0, rounding))
            di = (rounded_step(si * xr, up_b, shift_b, 0, rounding)
                  + rounded_step(-sr * xi, up_a, shift_a, 0, rounding))
        updated[index] = (saturate(tap_r + dr, 16), saturate(tap_i + di, 16))
    return updated


def echo_sum(taps, symbols):
    total_r = total_i = energy = 0
    for (tap_r, tap_i), (tr, ti) in zip(taps, symbols):
        if tr or ti:
            total_r += tap_r * tr - tap_i * ti
            total_i += tap_r * ti + tap_i * tr
            energy += tr * tr + ti * ti
    return total_r, total_i, energy


# Echo taps without rounding or saturation, for the residual-echo study.
def exact_update(taps, regressors, lag):
    sr, a, si, b = lag
    step_a, step_b = 2.0 ** a, 2.0 ** b
    updated = list(taps)
    for index, (xr, xi) in enumerate(regressors):
        tap_r, tap_i = taps[index]
        updated[index] = (tap_r + sr * xr * step_a + si * xi * step_b, tap_i + si * xr * step_b - sr * xi * step_a)
    return updated


# ECHO STEP SCHEDULE
# The step exponent starts ECHO_BOOST below MU_ECHO and rises by one with each doubling of n,
# reaching MU_ECHO once n has wrapped. The settled flag remembers the wrap.

def echo_step(state, config, n):
    boost = 0 if state.settled else min(config.echo_boost, COUNT_BITS - lg(n))
    return max(config.mu_echo - boost, 0)


# MODEL

class ModelError(Exception):
    pass


CONVERGED = 1 << 3
LIMIT = 1 << 4
ABORTED = 1 << 5
SKIPPED = 1 << 6


class Rxeq:
    # The options other than trace serve the model studies only. count_bits 9 gives the dither
    # seeds from n mod 512 as before finding L6, rounding "random" a uniform state for every tap
    # of every pass in place of the generators. exact_taps keeps the echo taps unrounded and
    # unsaturated, exact_replica subtracts the replica without the shift's rounding. The echo taps
    # from tail_start on take a coefficient step 2^tail_extra finer than the taps before it.
    def __init__(self, rounding="dither", trace=None, count_bits=COUNT_BITS, echo_shift=ECHO_SHIFT, seed=0,
                 exact_taps=False, exact_replica=False, tail_start=ECHO_TAPS, tail_extra=0):
        if rounding not in ("dither", "random", "floor", "zero"):
            raise ModelError(f"unknown rounding {rounding}")
        self.rounding = rounding
        self.update_rounding = "dither" if rounding == "random" else rounding
        self.random = random.Random(seed)
        self.count_mask = (1 << count_bits) - 1
        self.echo_shift = echo_shift
        self.exact_taps = exact_taps
        self.exact_replica = exact_replica
        self.tail_start = tail_start if tail_extra else ECHO_TAPS
        self.tail_extra = tail_extra
        self.tail_lags = [None] * CHANNELS
        self.trace = trace
        self.registers = Registers()
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.decisions = [[] for _ in range(CHANNELS)]
        self.prefix = [None] * CHANNELS
        self.stim = []
        self.allowed_abort = set()
        self.time = 0.0
        self.engine_free = 0.0
        self.pending_passes = []
        self.traffic = set()
        self.retrain_queue = []
        self.first_queue_time = None
        self.last_live_time = None
        self.recent = []
        self.live_passes = 0
        self.rerun_passes = 0
        self.live_passes_known = True
        self.rerun_passes_known = True
        self.pass_max = {0}                             # values PASS_MAX may hold, None while unknown
        self.pass_waits = []                            # (estimated issue, possible intervals or None) not yet merged
        self.withdrawn_go = False                       # a window GO that the next aresetn withdraws
        self.output_counts = [[0, 0, 0] for _ in range(CHANNELS)]
        self.smp_drops = (0, 0)                         # least and most dropped samples
        self.smp_overflow = False                       # None while it may or may not be set
        self.dec_drops = 0
        self.dec_drop = False
        self.clock_stopped = False
        self.clock_started = None
        self.held_samples = 0
        self.held_drops = 0
        self.overflow_channel = None
        self.decisions_held = None                      # decisions queued while dec_ready is held low
        self.window_go = None
        self.offset_decisions = [0] * CHANNELS          # live decisions with o = 1
        self.oldest_updates = [0] * CHANNELS            # lagged feedforward updates with S = 3, which read H[18]
        self.last_record = None

    # STEPS

    def run(self, steps):
        for step in steps:
            self.apply(step)

    def apply(self, step):
        kind = step[0]
        if kind == "allow_abort":
            self.allowed_abort.add(step[1])
            return
        if kind == "allow_overflow":
            self.overflow_channel = step[1]
            return
        if kind == "withdraw_go":
            self.withdrawn_go = True
            return
        if self.withdrawn_go and not (kind == "W" and step[1] == REG_MEM_CMD or kind == "X" and step[1] in AXI_RESETS):
            raise ModelError("a withdrawn window request must be followed by aresetn")
        if self.clock_stopped and kind not in ("S", "X"):
            raise ModelError("only samples can be offered while clk is stopped")
        if kind == "context_write":
            channel, index, change = step[1:]
            data = change(self.channels[channel].context_words()[index]) & 0xFFFFFFFF
            for address, value in ((REG_MEM_ADDR, (MEM_CONTEXT << 12) | (channel << 5) | index),
                                   (REG_MEM_WDATA, data), (REG_MEM_CMD, 3)):
                self.apply(("W", address, value))
            return
        self.expire(self.time)
        if kind == "W":
            self.write_register(step[1], step[2])
            self.stim.append(f"W {step[1]:03x} {step[2]:08x}")
            self.time += STEP_CYCLES["W"]
        elif kind == "R":
            mask = step[2]
            if mask is None:
                mask = self.register_value(step[1])[1]
                if not mask:
                    raise ModelError(f"register {step[1]:03x}: no bit is predictable here")
            value = self.read_register(step[1], mask)
            self.stim.append(f"R {step[1]:03x} {value & mask:08x} {mask:08x}")
            self.time += STEP_CYCLES["R"]
        elif kind == "T":
            channel, levels = step[1], step[2]
            if self.clock_started is not None and self.time < self.clock_started + STAMP_CYCLES:
                raise ModelError("transmit symbol while samples held during the clk stop may still be unstamped")
            state = self.channels[channel]
            state.ring[state.tx_count % RING_SLOTS] = port_symbol(levels)
            state.tx_count += 1
            state.tx_half = 0
            self.stim.append(f"T {channel:x} {port_symbol(levels):02x}")
            self.time += STEP_CYCLES["T"]
        elif kind == "S":
            channel, sample_i, sample_q, gap = step[1:]
            if gap < 1:
                raise ModelError("a sample gap must be at least one sclk cycle")
            self.last_record = self.sample(channel, (sample_i, sample_q))
            self.stim.append(f"S {channel:x} {sample_i} {sample_q} {gap:x}")
            if not self.clock_stopped:
                self.time += gap * CLK_PER_SCLK
        elif kind == "I":
            self.stim.append(f"I {step[1]}")
            self.time += step[1]
        elif kind == "F":
            self.flush()
            self.stim.append("F")
        elif kind == "X":
            self.special(step[1])
            self.stim.append(f"X {step[1]}")
        else:
            raise ModelError(f"unknown step {step!r}")

    # BURSTS
    # Every sample gets an estimated pass time. A burst ends once the time since the channel's
    # last pass is past (IDLE_TIMEOUT + 1) ticks plus a margin, and a gap between that and
    # (IDLE_TIMEOUT - 1) ticks less the margin is refused, since either outcome is possible.

    def safe_gaps(self):
        ticks = self.registers.idle_timeout
        same = (ticks - 1) * TICK_CYCLES - BURST_MARGIN
        new = (ticks + 1) * TICK_CYCLES + BURST_MARGIN
        return same, new

    def within_burst(self, state):
        same, new = self.safe_gaps()
        return (state.burst_active and not state.retrain_pending and state.last_pass is not None
                and self.time - state.last_pass < same and self.time >= state.leaves_fifo + 40)

    def retrain_enabled(self, channel):
        return self.registers.retrain and self.registers.config(channel).retrain

    def expire(self, now):
        same, new = self.safe_gaps()
        ended = []
        for channel, state in enumerate(self.channels):
            if state.burst_active and state.last_pass is not None and now - state.last_pass > new:
                ended.append((state.last_pass, channel))
        for _, channel in sorted(ended):
            self.end_burst(channel)

    def end_burst(self, channel):
        state = self.channels[channel]
        state.burst_active = False
        if not self.retrain_enabled(channel):
            return
        end_time = state.last_pass + (self.registers.idle_timeout - 1) * TICK_CYCLES
        if self.first_queue_time is None or end_time < self.first_queue_time:
            self.first_queue_time = end_time
        state.retrain_pending = True
        state.retrain_end = end_time
        self.pass_max = None
        self.retrain_queue.append(channel)
        if not state.predictable:
            self.rerun_passes_known = False
            state.status_exact = False
            state.flags_known = False
            return
        state.retrain_passes = self.retrain(channel)

    def sample(self, channel, value):
        if not self.registers.known:
            raise ModelError("sample while the registers are unknown")
        config = self.registers.config(channel)
        state = self.channels[channel]
        if not (self.registers.enable and config.enabled):
            if self.clock_stopped or self.overflow_channel is not None:
                raise ModelError(f"sample for disabled channel {channel} while the FIFO may fill")
            state.take_stamp()
            state.leaves_fifo = max(self.time + FIFO_LATENCY, self.engine_free)
            return None
        if self.prefix[channel] is not None and self.channels[channel].predictable:
            raise ModelError(f"channel {channel} is checked as a prefix and may take no more samples")

        # SAMPLE FIFO
        # With clk stopped nothing leaves the FIFO, so exactly the samples past its depth are dropped.
        # The channel of an allowed overflow becomes unknown from its first sample that may be dropped.
        arrival = self.time
        self.pending_passes = [t for t in self.pending_passes if t > arrival]
        queued = len(self.pending_passes)
        if self.clock_stopped:
            self.held_samples += 1
            if self.held_samples > FIFO_DEPTH:
                self.held_drops += 1
                if self.held_drops > 1:
                    raise ModelError("more than one sample dropped while clk is stopped")
                self.count_drops(1, 1)
                return None
        elif channel == self.overflow_channel and queued > FIFO_DEPTH - 1 - OVERFLOW_MARGIN:
            self.lose_channel(channel)
            if queued >= FIFO_DEPTH + OVERFLOW_MARGIN:
                self.count_drops(1, 1)
                return None
            self.count_drops(0, 1)
            self.live_passes_known = False
        elif queued >= FIFO_DEPTH - 1:
            raise ModelError(f"sample FIFO may overflow at t={arrival:.0f}")
        if self.decisions_held is not None and not state.predictable:
            raise ModelError(f"channel {channel} is unknown while decisions are held")
        stamp = state.take_stamp()

        # PASS TIME
        start = max(arrival + FIFO_LATENCY, self.engine_free)
        waited = self.waiting_interval(arrival + FIFO_LATENCY)
        if self.retrain_queue and arrival + FIFO_LATENCY > self.engine_free - PASS_CYCLES + 40:
            start += PASS_CYCLES
        self.pending_passes.append(start)
        state.leaves_fifo = start
        self.engine_free = start + PASS_CYCLES
        self.expire(start)

        # BURST
        same, new = self.safe_gaps()
        if state.retrain_pending:
            if channel not in self.allowed_abort:
                raise ModelError(f"channel {channel} starts a burst while its retraining may run")
            if state.predictable and state.retrain_end + 2 * PASS_CYCLES * state.retrain_passes < start + 2000:
                raise ModelError(f"channel {channel}: the retraining may finish before the new burst")
            state.predictable = False
            self.prefix[channel] = len(self.decisions[channel])
            state.retrain_pending = False
            state.status_flags = ABORTED
            state.status_exact = False
            self.rerun_passes_known = False
            self.retrain_queue.remove(channel)
        if state.burst_active:
            if state.last_pass is None:
                raise ModelError(f"channel {channel}: burst state unknown after a flush with retraining")
            if start - state.last_pass > same:
                raise ModelError(f"channel {channel}: gap of {start - state.last_pass:.0f} cycles is too close "
                                 f"to the idle timeout")
            burst_start = False
        else:
            burst_start = True
        state.burst_active = True
        state.last_pass = start
        self.traffic.add(channel)
        self.last_live_time = start
        self.note_pass(channel)
        self.live_passes += 1
        self.pass_waits.append((start, waited))
        if state.predictable:
            return self.live_pass(channel, value, burst_start, stamp)
        state.context_valid = True
        state.count = (state.count + 1) & self.count_mask
        return None

    def lose_channel(self, channel):
        state = self.channels[channel]
        if state.predictable:
            state.predictable = False
            self.prefix[channel] = len(self.decisions[channel])

    def count_drops(self, least, most):
        low, high = self.smp_drops
        self.smp_drops = (min(low + least, 0xFFFF), min(high + most, 0xFFFF))
        if least:
            self.smp_overflow = True
        elif most and not self.smp_overflow:
            self.smp_overflow = None

    def note_pass(self, channel, certain=True):
        if self.recent and self.recent[-1][0] == channel:
            self.recent[-1] = (channel, certain)
            return
        self.recent = (self.recent + [(channel, certain)])[-2:]

    def flush(self):
        self.expire(self.time)
        same, new = self.safe_gaps()
        for channel, state in enumerate(self.channels):
            if (state.burst_active and state.last_pass is not None and self.retrain_enabled(channel)
                    and self.time - state.last_pass > same):
                raise ModelError(f"channel {channel}: burst end uncertain at a flush")
        work = sum(self.channels[c].retrain_passes for c in self.retrain_queue if self.channels[c].predictable)
        if self.retrain_queue:
            certain = self.last_live_time is None or self.last_live_time < self.first_queue_time
            for channel in self.retrain_queue:
                self.note_pass(channel, certain)
        for state in self.channels:
            state.retrain_pending = False
        self.retrain_queue = []
        self.first_queue_time = None
        self.engine_free = max(self.time, self.engine_free) + work * PASS_CYCLES
        self.time = self.engine_free + 100
        self.pending_passes = []
        self.overflow_channel = None
        if work:
            for state in self.channels:
                if state.burst_active:
                    state.last_pass = None
        self.traffic = set()

    def special(self, name):
        if name in BENCH_STEP_CYCLES:
            self.bench_step(name)
            return
        if name not in RESET_CYCLES:
            raise ModelError(f"unknown special step {name}")
        if self.clock_stopped or self.decisions_held is not None:
            raise ModelError(f"{name} while clk is stopped or decisions are held")
        dirty = set(self.traffic)
        self.window_go = None
        if name in ("core_reset", "scan_shift"):
            self.smp_drops = (0, 0)
            self.smp_overflow = False
            self.dec_drops = 0
            self.dec_drop = False
            for state in self.channels:
                state.power_on()
            self.retrain_queue = []
            self.first_queue_time = None
            self.live_passes = 0
            self.rerun_passes = 0
            self.live_passes_known = True
            self.rerun_passes_known = True
            self.clear_pass_max(True)
            self.recent = []
        else:
            if dirty:
                self.live_passes_known = False
            if self.retrain_queue:
                self.rerun_passes_known = False
            self.reset_pass_waits(self.time)
        if name == "scan_shift":
            self.registers.known = False
        if name in AXI_RESETS:
            self.registers.reset()
            self.withdrawn_go = False
        for channel in dirty:
            full_reset = name in ("core_reset", "scan_shift")
            if full_reset and not self.decisions[channel]:
                continue
            self.prefix[channel] = len(self.decisions[channel])
            self.channels[channel].predictable = False
        self.traffic = set()
        self.time = max(self.time, self.engine_free) + RESET_CYCLES[name]
        self.engine_free = self.time
        self.pending_passes = []

    # Steps of the bench itself. The FIFO and the decision port must be empty when clk stops or
    # dec_ready is held, so that exactly the entries past the depth are dropped.
    def bench_step(self, name):
        if name == "clk_stop":
            if not self.quiet() or self.clock_stopped:
                raise ModelError("clk may stop only with the engine idle")
            self.clock_stopped = True
            self.held_samples = 0
            self.held_drops = 0
        elif name == "clk_start":
            if not self.clock_stopped:
                raise ModelError("clk_start without clk_stop")
            self.clock_stopped = False
            self.clock_started = self.time
        elif name == "dec_hold":
            if not self.quiet() or self.decisions_held is not None:
                raise ModelError("dec_ready may be held only with the engine idle")
            self.decisions_held = 0
        elif name == "dec_release":
            if not self.quiet() or self.decisions_held is None:
                raise ModelError("dec_ready may be released only with the engine idle, after dec_hold")
            self.decisions_held = None
        elif name == "axi_overlap":
            if self.window_go is not None and self.time - self.window_go < WINDOW_CYCLES:
                raise ModelError("axi_overlap while a window access may be busy")
            self.smp_drops = (0, 0)
            self.dec_drops = 0
        self.time += BENCH_STEP_CYCLES[name]

    # PASS_MAX
    # Passes of waiting samples issue 72 cycles apart. A pass counts when its sample was ready by cycle
    # 71 of the previous pass, and the model knows the interval only where the sample clearly came
    # before the choice in cycle 43, or clearly after cycle 72. In between, a live pass counts 72 or
    # nothing, so the model keeps every value the register may hold and a read compares the bits they
    # share. A reset removes the waiting samples, and the passes estimated near it may or may not issue.

    def waiting_interval(self, idle_start):
        if self.retrain_queue:
            return None
        if idle_start + WAIT_MARGIN <= self.engine_free - PASS_CYCLES + CHOICE_CYCLE + IDLE_ISSUE_CYCLES:
            return {PASS_CYCLES}
        if idle_start - IDLE_ISSUE_CYCLES - WAIT_MARGIN > self.engine_free:
            return {0}
        return {0, PASS_CYCLES}

    def clear_pass_max(self, known):
        self.pass_max = {0} if known else None
        self.pass_waits = []

    def merge_pass_wait(self, intervals, certain):
        if intervals is None or self.pass_max is None:
            self.pass_max = None
            return
        if not certain:
            intervals = intervals | {0}
        self.pass_max = {max(value, interval) for value in self.pass_max for interval in intervals}

    def reset_pass_waits(self, now):
        issued = [intervals for start, intervals in self.pass_waits if start < now - WAIT_MARGIN]
        maybe = [intervals for start, intervals in self.pass_waits
                 if now - WAIT_MARGIN <= start < now + PASS_CYCLES - CHOICE_CYCLE + WAIT_MARGIN]
        for intervals in issued:
            self.merge_pass_wait(intervals, True)
        for intervals in maybe:
            self.merge_pass_wait(intervals, False)
        self.pass_waits = []

    def pass_max_value(self):
        for start, intervals in self.pass_waits:
            if start < self.time - WAIT_MARGIN:
                self.merge_pass_wait(intervals, True)
        self.pass_waits = [(start, intervals) for start, intervals in self.pass_waits
                           if start >= self.time - WAIT_MARGIN]
        if any(start < self.time + WAIT_MARGIN for start, _ in self.pass_waits):
            return None
        return self.pass_max

    # LIVE PASS

    def live_pass(self, channel, sample, burst_start, stamp):
        state = self.channels[channel]
        config = self.registers.config(channel)
        if not state.context_valid:
            state.clear_context()
            state.initial_taps(config)
            state.context_valid = True
        elif burst_start:
            state.start_burst()
        n = state.count
        record = {"kind": "live", "channel": channel, "n": n, "p": n, "stamp": stamp, "burst_start": int(burst_start)}

        # ECHO REPLICA
        newest = stamp >> 1
        ring = [state.ring_symbol((newest - back - config.tx_offset) & 255) for back in range(ECHO_TAPS // 2 + 2)]
        symbols = [ring[newest - ((stamp - offset) >> 1)] for offset in range(ECHO_TAPS + 1)]
        split, extra = self.tail_start, self.tail_extra
        head_r, head_i, echo_energy = echo_sum(state.echo[:split], symbols[:split])
        tail_r, tail_i, tail_energy = echo_sum(state.echo[split:], symbols[split:ECHO_TAPS])
        echo_r = head_r * (1 << extra) + tail_r
        echo_i = head_i * (1 << extra) + tail_i
        echo_energy += tail_energy
        shift = self.echo_shift + config.echo_fine
        replica, residual, echo_error = self.echo_residual(sample, (echo_r, echo_i), shift + extra)

        # FEEDFORWARD SUM
        offset = state.next_centre
        sum_r, sum_i, history_energy = self.feedforward(state, offset)

        # DECISION
        decide = self.decides(state, config, offset)
        target = error = None
        if decide:
            symbol = state.centres - 1 - config.dhalf
            training = None
            if symbol < config.train_len:
                training = training_levels(config.const, TRAIN[symbol])
            z, decision, target, error, feedback_energy = self.decide(state, config, (sum_r, sum_i), training)
            self.offset_decisions[channel] += offset
            quality = 255 - min(255, (abs(error[0]) + abs(error[1])) >> 2)
            if self.decisions_held is None:
                self.decisions[channel].append((port_symbol(decision), quality))
            elif self.decisions_held < FIFO_DEPTH:
                self.decisions[channel].append((port_symbol(decision), quality))
                self.decisions_held += 1
            else:
                self.dec_drops = min(self.dec_drops + 1, 0xFFFF)
                self.dec_drop = True
            state.live_decisions = (state.live_decisions + 1) & 0xFFFF
            record.update(z=z, decision=decision, target=target, error=error, quality=quality)
            if config.cloop:
                phase_error = z[1] * target[0] - z[0] * target[1]
                state.theta = (state.theta + ((phase_error << 8) >> config.ckp)) & MASK24
                state.frequency = saturate(state.frequency + (phase_error >> config.cki), 24)

        # LAGGED UPDATES
        dither = self.dither(n)
        if state.echo_lag is not None:
            if self.exact_taps:
                head = exact_update(state.echo[:split], symbols[1:split + 1], state.echo_lag)
            else:
                head = update_taps(state.echo[:split], symbols[1:split + 1], state.echo_lag, dither[0], dither[1],
                                   self.update_rounding)
            if split < ECHO_TAPS:
                head += self.tail_update(state, symbols[split + 1:], self.tail_lags[channel], dither)
            state.echo = head
        if state.ff_lag is not None and state.shift == 3:
            self.oldest_updates[channel] += 1
        self.lagged_updates(state, dither)

        # NEW LAGS
        state.echo_lag = step_exponents(echo_error, shift, echo_step(state, config, n), echo_energy)
        if split < ECHO_TAPS:
            self.tail_lags[channel] = step_exponents(echo_error, shift + extra, echo_step(state, config, n),
                                                     echo_energy, 3 + extra)
        if n == (1 << COUNT_BITS) - 1:
            state.settled = 1
        self.new_lags(state, config, error, history_energy, feedback_energy if decide else 0)
        if decide:
            state.decided = [symbol_index(target)] + state.decided[:DECISIONS - 1]

        # INTERPOLATOR
        p0, p1, p2 = state.inputs[2], state.inputs[1], state.inputs[0]
        position = state.position - 65536
        period = 65536 - (state.integrator >> 4)
        outputs = []
        while position < 65536:
            u = position >> 6
            outputs.append((interpolate(p0[0], p1[0], p2[0], residual[0], u),
                            interpolate(p0[1], p1[1], p2[1], residual[1], u)))
            position += period
        state.inputs = [residual, state.inputs[0], state.inputs[1]]

        # DEROTATION AND PUSH
        capture_limit = min(2 * config.train_len, CAPTURE_ENTRIES)
        detector = None
        pushed = []
        for value in outputs:
            entry = derotate(value, state.theta)
            state.theta = (state.theta + state.frequency) & MASK24
            centre = state.next_centre
            if state.entries < capture_limit:
                tsym = TRAIN[state.entries >> 1] if centre else 0
                state.capture[state.entries] = pack_capture(tsym, entry)
                if state.captured == state.entries:
                    state.captured += 1
            self.push(state, entry)
            pushed.append(entry)
            if centre and state.entries >= 3:
                h0, h1, h2 = state.history[0], state.history[1], state.history[2]
                detector = h1[0] * (h0[0] - h2[0]) + h1[1] * (h0[1] - h2[1])

        # TIMING LOOP
        if config.tloop and detector is not None:
            state.integrator = saturate(state.integrator + (detector >> config.tki), 14)
            kick = min(max(detector >> config.tkp, -8192), 8191)
            position = min(max(position - kick, 65536), 262143)
        state.position = position
        state.shift = offset + len(outputs)
        state.count = (n + 1) & self.count_mask
        self.output_counts[channel][len(outputs)] += 1

        record.update(E=(echo_r, echo_i), replica=replica, r=residual, Y=(sum_r, sum_i), entries=pushed, g=detector)
        if self.trace is not None:
            self.trace_pass(state, record)
        return record

    # The exact forms serve the residual-echo study only. With exact_replica the step exponents
    # take the unrounded error, while the receive path still gets the 13-bit residual.
    def echo_residual(self, sample, echo, shift):
        if self.exact_replica:
            replica = tuple(value / (1 << shift) for value in echo)
            error = tuple(x - value for x, value in zip(sample, replica))
            return replica, tuple(saturate(round(value), 13) for value in error), error
        replica = tuple(math.floor(value) >> shift for value in echo)
        residual = tuple(saturate(x - value, 13) for x, value in zip(sample, replica))
        return replica, residual, residual

    # The tail steps are 2^tail_extra finer, so the same increment in sample units is as many
    # more coefficient steps. Their exponent may therefore reach 3 + tail_extra, or the large
    # increments of the boost would be cut short in the tail.
    def tail_update(self, state, regressors, lag, dither):
        split = self.tail_start
        if self.exact_taps:
            return exact_update(state.echo[split:], regressors, lag)
        return update_taps(state.echo[split:], regressors, lag, dither[0][split:], dither[1][split:],
                           self.update_rounding)

    # H[offset] is the newest centre. The shift left by the previous pass exceeds the offset
    # exactly when that pass pushed it. The shift includes the previous offset, which never
    # changes the outcome, so the number of entries pushed need not be kept.
    def decides(self, state, config, offset):
        return state.shift > offset and state.entries > config.delay + offset

    def feedforward(self, state, offset):
        sum_r = sum_i = energy = 0
        for (tap_r, tap_i), (hr, hi) in zip(state.ff, state.history[offset:offset + FF_TAPS]):
            sum_r += tap_r * hr - tap_i * hi
            sum_i += tap_r * hi + tap_i * hr
            energy += hr * hr + hi * hi
        return sum_r, sum_i, energy

    def decide(self, state, config, total, training):
        feedback_r = feedback_i = energy = 0
        for (tap_r, tap_i), symbol in zip(state.fb, state.decided[:FB_TAPS]):
            dr, di = symbol_levels(symbol)
            feedback_r += tap_r * dr - tap_i * di
            feedback_i += tap_r * di + tap_i * dr
            energy += dr * dr + di * di
        z = (saturate((total[0] >> FF_SHIFT) - (feedback_r >> FB_SHIFT), 16),
             saturate((total[1] >> FF_SHIFT) - (feedback_i >> FB_SHIFT), 16))
        decision = (slice_rail(z[0], config.levels), slice_rail(z[1], config.levels))
        target = training if training is not None else decision
        error = (saturate(target[0] * 256 - z[0], 16), saturate(target[1] * 256 - z[1], 16))
        return z, decision, target, error, energy

    def dither(self, p):
        if self.rounding == "random":
            sizes = (SLOTS * LANES, SLOTS * LANES, FB_TAPS, FB_TAPS)
            return tuple(tuple(self.random.getrandbits(16) for _ in range(size)) for size in sizes)
        return pass_dither(p)

    def lagged_updates(self, state, dither):
        taps, taps_swapped, feedback, feedback_swapped = dither
        if state.ff_lag is not None:
            regressors = state.history[state.shift:state.shift + FF_TAPS]
            state.ff = update_taps(state.ff, regressors, state.ff_lag, taps[ECHO_TAPS:], taps_swapped[ECHO_TAPS:],
                                   self.update_rounding)
        if state.fb_lag is not None:
            regressors = [symbol_levels(symbol) for symbol in state.decided[1:FB_TAPS + 1]]
            state.fb = update_taps(state.fb, regressors, state.fb_lag, feedback, feedback_swapped,
                                   self.update_rounding)

    def new_lags(self, state, config, error, history_energy, feedback_energy):
        if error is None:
            state.ff_lag = None
            state.fb_lag = None
            return
        state.ff_lag = step_exponents(error, FF_SHIFT, config.mu_ff, history_energy)
        state.fb_lag = step_exponents((-error[0], -error[1]), FB_SHIFT, config.mu_fb, feedback_energy)

    def push(self, state, entry):
        state.history = [entry] + state.history[:HISTORY_ENTRIES - 1]
        if state.next_centre:
            state.centres = min(state.centres + 1, 63)
        state.entries = min(state.entries + 1, 127)
        state.next_centre ^= 1

    # RETRAINING

    def retrain(self, channel):
        state = self.channels[channel]
        config = self.registers.config(channel)
        state.status_flags = 0
        state.status_exact = True
        state.iterations = 0
        count = state.captured
        if count < config.delay + 2:
            state.status_flags = SKIPPED
            return 0
        previous = None
        for iteration in range(1, self.registers.iter_limit + 1):
            mse = 0
            for entry in range(count):
                mse = self.rerun_pass(channel, config, entry, mse)
            self.rerun_passes += count
            state.iterations = iteration
            state.mse = mse
            if previous is not None and abs(previous - mse) < self.threshold(mse):
                state.status_flags = CONVERGED
                break
            if iteration == self.registers.iter_limit:
                state.status_flags = LIMIT
                break
            previous = mse
        return count * state.iterations

    def threshold(self, mse):
        choice = self.registers.thresh
        if choice == 0:
            return (mse >> 4) + (mse >> 5)
        if choice == 1:
            return mse >> 4
        return mse >> 5

    def rerun_pass(self, channel, config, entry, mse):
        state = self.channels[channel]
        if entry == 0:
            state.start_iteration()
        record = {"kind": "rerun", "channel": channel, "n": state.count, "p": entry}
        offset = state.next_centre
        sum_r, sum_i, history_energy = self.feedforward(state, offset)
        decide = self.decides(state, config, offset)
        error = None
        feedback_energy = 0
        if decide:
            tsym = state.capture[entry - 1 - config.delay] >> 26
            training = training_levels(config.const, tsym)
            z, decision, target, error, feedback_energy = self.decide(state, config, (sum_r, sum_i), training)
            mse = min(mse + ((error[0] * error[0] + error[1] * error[1]) >> 8), MSE_MAX)
            record.update(z=z, decision=decision, target=target, error=error)
        self.lagged_updates(state, self.dither(entry))
        self.new_lags(state, config, error, history_energy, feedback_energy)
        if decide:
            state.decided = [symbol_index(target)] + state.decided[:DECISIONS - 1]
        value = unpack_pair(state.capture[entry], 13)
        self.push(state, value)
        state.shift = offset + 1
        if self.trace is not None:
            record.update(Y=(sum_r, sum_i), entries=[value], mse=mse)
            self.trace_pass(state, record)
        return mse

    # REGISTERS

    def write_register(self, address, data):
        registers = self.registers
        if address >= CHANNEL_BASE and address < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE:
            channel = (address - CHANNEL_BASE) // CHANNEL_STRIDE
            offset = (address - CHANNEL_BASE) % CHANNEL_STRIDE
            if offset in CHANNEL_WRITABLE:
                state = self.channels[channel]
                value = data & CHANNEL_WRITABLE[offset]
                changed = value ^ registers.channel[channel][offset]
                if offset == CH_CTRL:
                    if changed & 1 and self.time < state.leaves_fifo + 40:
                        raise ModelError(f"channel {channel} enabled or disabled while its sample may be queued")
                    changed &= ~1
                    # A TRAIN_LEN written within a burst holds from the next pass, and the retraining
                    # counts only what the burst captured.
                    if not changed & ~TRAIN_LEN_FIELD and self.within_burst(state):
                        changed = 0
                busy = state.retrain_pending or (state.burst_active and self.retrain_enabled(channel))
                if changed and state.predictable and busy:
                    raise ModelError(f"channel {channel} registers changed while a retraining may depend on them")
                registers.channel[channel][offset] = value
            return
        if address == REG_CTRL:
            registers.ctrl = data & 0x3FF
        elif address == REG_IDLE_TIMEOUT:
            registers.idle_timeout = data & 0xFF
        elif address == REG_MEM_ADDR:
            registers.mem_addr = data & 0x71FF
        elif address == REG_MEM_WDATA:
            registers.mem_wdata = data & 0xFFFFFFFF
        elif address == REG_MEM_CMD and data & 1:
            self.window_go = self.time
            memory = registers.mem_addr >> 12
            word = registers.mem_addr & 0x1FF
            if self.withdrawn_go:
                return
            if data & 2:
                self.write_memory(memory, word, registers.mem_wdata)
            else:
                registers.mem_rdata = self.read_memory(memory, word)
        elif address == REG_STATUS:
            if data & 1:
                self.smp_overflow = False
            if data & 2:
                self.dec_drop = False
        elif address == REG_SMP_DROPS:
            self.smp_drops = (0, 0)
        elif address == REG_DEC_DROPS:
            self.dec_drops = 0
        elif address == REG_PASS_MAX:
            self.clear_pass_max(self.quiet())

    def read_register(self, address, mask):
        value, known = self.register_value(address)
        if mask & ~known:
            raise ModelError(f"register {address:03x}: bits {mask & ~known:08x} are not predictable here")
        return value

    def quiet(self):
        return self.time >= self.engine_free + 100 and not self.retrain_queue

    def register_value(self, address):
        registers = self.registers
        everything = 0xFFFFFFFF
        if address == REG_ID:
            return ID_VALUE, everything
        if address == REG_CONFIG:
            return CONFIG_VALUE, everything
        if not registers.known:
            return 0, 0
        if address == REG_CTRL:
            return registers.ctrl, everything
        if address == REG_IDLE_TIMEOUT:
            return registers.idle_timeout, everything
        if address == REG_MEM_ADDR:
            return registers.mem_addr, everything
        if address == REG_MEM_WDATA:
            return registers.mem_wdata, everything
        if address == REG_MEM_RDATA:
            return registers.mem_rdata, everything
        quiet = self.quiet()
        pending = any(state.retrain_pending for state in self.channels)
        if address == REG_STATUS:
            valid = sum(1 << c for c, state in enumerate(self.channels) if state.context_valid)
            active, active_known = self.burst_bits()
            value = (valid << 8) | (active << 16) | int(bool(self.smp_overflow)) | (self.dec_drop << 1)
            known = (self.smp_overflow is not None) | (1 << 1) | (1 << 7) | (active_known << 16)
            if quiet:
                known |= 0xFF << 8
                if not pending:
                    known |= 1 << 2
            return value, known
        if address == REG_SMP_DROPS:
            low, high = self.smp_drops
            return low, everything & ~((1 << (low ^ high).bit_length()) - 1)
        if address == REG_DEC_DROPS:
            return self.dec_drops, everything
        if address == REG_MEM_CMD:
            done = self.window_go is not None and self.time - self.window_go >= WINDOW_CYCLES
            return 0, 0x3 if done else 0
        if address == REG_LIVE_PASSES:
            return self.live_passes, everything if quiet and self.live_passes_known else 0
        if address == REG_RERUN_PASSES:
            known = quiet and not pending and self.rerun_passes_known
            return self.rerun_passes, everything if known else 0
        if address == REG_PASS_MAX:
            values = self.pass_max_value()
            if values is None:
                return 0, 0
            value = min(values)
            differing = 0
            for other in values:
                differing |= other ^ value
            return value, everything & ~differing
        if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE:
            channel = (address - CHANNEL_BASE) // CHANNEL_STRIDE
            offset = (address - CHANNEL_BASE) % CHANNEL_STRIDE
            state = self.channels[channel]
            if offset in CHANNEL_WRITABLE:
                return registers.channel[channel][offset], everything
            if offset == CH_STATUS:
                active, active_known = self.burst_bits()
                value = (active >> channel & 1) | state.status_flags | (state.iterations << 8)
                known = active_known >> channel & 1
                if not state.retrain_pending:
                    known |= 0b110
                    if state.flags_known:
                        known |= 0x78
                    if state.status_exact:
                        known |= 0x3F << 8
                return value, known
            if offset == CH_MSE:
                return state.mse, everything if state.status_exact and not state.retrain_pending else 0
            if offset == CH_COUNT:
                value = (state.count & 511) | (state.live_decisions << 16)
                return value, everything if quiet and state.predictable else 0
        if not mapped(address):
            return 0, everything
        return 0, 0

    def burst_bits(self):
        same, new = self.safe_gaps()
        value = known = 0
        for channel, state in enumerate(self.channels):
            if not state.burst_active:
                known |= 1 << channel
            elif state.last_pass is not None and self.time - state.last_pass < same:
                value |= 1 << channel
                known |= 1 << channel
        return value, known

    # MEMORIES

    def check_window_write(self, channel, others_may_run=False):
        if self.registers.config(channel).enabled:
            raise ModelError(f"window write to channel {channel} while it is enabled")
        if self.quiet():
            return
        state = self.channels[channel]
        if not others_may_run:
            raise ModelError("window write while the engine may be busy")
        if self.time < state.leaves_fifo + PASS_CYCLES + WINDOW_CYCLES or channel in self.retrain_queue:
            raise ModelError(f"window write to channel {channel} while one of its passes may be in flight")

    def write_memory(self, memory, word, data):
        if memory < LANES:
            channel, slot = word >> 6, word & 63
            self.check_window_write(channel, others_may_run=True)
            self.channels[channel].write_coefficient_word(memory, slot, data)
        elif memory == MEM_TXHIST:
            channel, index = word >> 6, word & 63
            for byte in range(4):
                self.channels[channel].ring[4 * index + byte] = data >> (8 * byte) & 0xFF
        elif memory == MEM_CAPTURE:
            channel, index = word >> 6, word & 63
            self.check_window_write(channel)
            self.channels[channel].capture[index] = data
        elif memory == MEM_CONTEXT:
            channel, index = word >> 5 & 7, word & 31
            self.check_window_write(channel)
            state = self.channels[channel]
            if not state.context_valid:
                raise ModelError(f"context window write to channel {channel} before its first pass")
            state.write_context_word(index, data)

    def read_memory(self, memory, word):
        if memory < LANES:
            return self.channels[word >> 6].coefficient_word(memory, word & 63)
        if memory == MEM_CAPTURE:
            return self.channels[word >> 6].capture[word & 63]
        if memory == MEM_CONTEXT:
            return self.context_word(word >> 5 & 7, word & 31)
        if memory == MEM_TXHIST:
            ring = self.channels[word >> 6].ring
            index = word & 63
            return sum(ring[4 * index + byte] << (8 * byte) for byte in range(4))
        return 0

    def context_word(self, channel, index):
        state = self.channels[channel]
        if not state.context_valid or not state.predictable:
            raise ModelError(f"context of channel {channel} is not defined")
        if self.recent and (not self.recent[-1][1] or channel == self.recent[-1][0]):
            raise ModelError(f"context of channel {channel} may still be held in the working registers")
        return state.context_words()[index]

    def memory_lines(self, requests):
        lines = []
        for kind, channel, *words in requests:
            state = self.channels[channel]
            if not state.predictable:
                raise ModelError(f"channel {channel} is not predictable")
            if kind == "coef":
                for lane in range(LANES):
                    for slot in range(SLOTS):
                        lines.append(f"M {lane:x} {(channel << 6) | slot:03x} {state.coefficient_word(lane, slot):08x}")
            elif kind == "context":
                for index in range(CONTEXT_WORDS):
                    lines.append(f"M {MEM_CONTEXT:x} {(channel << 5) | index:03x} "
                                 f"{self.context_word(channel, index):08x}")
            elif kind == "txhist":
                for word in words:
                    lines.append(f"M {MEM_TXHIST:x} {(channel << 6) | word:03x} "
                                 f"{self.read_memory(MEM_TXHIST, (channel << 6) | word):08x}")
            elif kind == "capture":
                config = self.registers.config(channel)
                for index in range(min(state.entries, 2 * config.train_len, CAPTURE_ENTRIES)):
                    lines.append(f"M {MEM_CAPTURE:x} {(channel << 6) | index:03x} {state.capture[index]:08x}")
            else:
                raise ModelError(f"unknown memory request {kind}")
        return lines

    # EXPECTATIONS

    def expect_lines(self, requests=()):
        if not self.quiet():
            raise ModelError("the case must end with the engine idle (I and F)")
        lines = []
        for channel in range(CHANNELS):
            if self.prefix[channel] is not None:
                lines.append(f"P {channel:x} {self.prefix[channel]:x}")
        for channel in range(CHANNELS):
            count = self.prefix[channel] if self.prefix[channel] is not None else len(self.decisions[channel])
            for symbol, quality in self.decisions[channel][:count]:
                lines.append(f"D {channel:x} {symbol:02x} {quality}")
        lines += self.memory_lines(requests)
        return lines

    # TRACE

    def trace_pass(self, state, record):
        fields = [f"{record['kind']:5s}", f"ch={record['channel']}", f"n={record['n']}", f"p={record['p']}"]
        if "stamp" in record:
            fields.append(f"stamp={record['stamp']}")
        if "E" in record:
            fields.append("E=({},{})".format(*record["E"]))
            fields.append("r=({},{})".format(*record["r"]))
        fields.append("Y=({},{})".format(*record["Y"]))
        if "z" in record:
            fields.append("z=({},{})".format(*record["z"]))
            fields.append("dec=({},{})".format(*record["decision"]))
            fields.append("target=({},{})".format(*record["target"]))
            fields.append("e=({},{})".format(*record["error"]))
        fields.append(f"lag_echo={pack_lag(state.echo_lag):04x}")
        fields.append(f"lag_ff={pack_lag(state.ff_lag):04x}")
        fields.append(f"lag_fb={pack_lag(state.fb_lag):04x}")
        fields.append("push=[{}]".format(" ".join(f"({r},{i})" for r, i in record["entries"])))
        if record.get("g") is not None:
            fields.append(f"g={record['g']}")
        fields.append(f"theta={state.theta:06x}")
        fields.append(f"f={state.frequency}")
        fields.append(f"c={state.position}")
        fields.append(f"ti={state.integrator}")
        if "mse" in record:
            fields.append(f"mse={record['mse']}")
        self.trace.append(" ".join(fields))
