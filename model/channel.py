import numpy as np

from tables import train_symbol


# CONSTELLATIONS

RAIL_VALUES = {0: np.array([-1, 1]), 1: np.array([-3, -1, 1, 3]), 2: np.arange(-7, 8, 2), 3: np.arange(-7, 8, 2)}

PULSE_SPAN = 6           # symbols each side
ECHO_LENGTH = 40         # T/2 taps


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    value = np.sinc(t) * np.cos(np.pi * rolloff * t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    return np.where(singular, np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff)), value / safe)


def random_symbols(rng, const, count):
    values = RAIL_VALUES[const]
    return list(zip(rng.choice(values, count).tolist(), rng.choice(values, count).tolist()))


def quantize(values):
    rails = np.stack([values.real, values.imag], axis=1)
    return np.clip(np.round(rails), -2048, 2047).astype(int)


# FAR END AND ECHO

class Link:
    def __init__(self, seed, const=2, amplitude=200.0, paths=((0.0, 1.0),), rolloff=0.35, cfo=0.0, phase=0.0,
                 ppm=0.0, timing=0.0, snr_db=None, echo=0.0, echo_delay=6, tx_const=2, tx_offset=4, transmit=True):
        self.rng = np.random.default_rng(seed)
        self.const = const
        self.amplitude = amplitude
        self.paths = [(float(delay), complex(gain)) for delay, gain in paths]
        self.rolloff = rolloff
        self.cfo = cfo
        self.phase = phase
        self.ppm = ppm
        self.timing = timing
        self.snr_db = snr_db
        self.tx_const = tx_const
        self.tx_offset = tx_offset
        self.transmit = transmit
        self.sent = 0
        self.tx = []
        self.n = 0
        self.far_power = self.measure_power()
        self.echo_taps = self.echo_path(echo, echo_delay)

    # LOCAL TRANSMITTER

    def tx_symbol(self, k):
        while len(self.tx) <= k:
            self.tx += random_symbols(self.rng, self.tx_const, 64)
        return self.tx[k]

    def held(self, n):
        k = n // 2 - self.tx_offset
        if k < 0 or not self.transmit:
            return 0j
        symbol = self.tx_symbol(k)
        return complex(symbol[0], symbol[1])

    # The transmit copy runs on the local symbol timing: symbol k is written before sample 2k.
    def needed(self, n):
        if not self.transmit:
            return -1
        return n // 2

    def idle(self, symbols):
        self.n += 2 * symbols

    def echo_path(self, level, delay):
        if level == 0.0:
            return np.zeros(0, dtype=complex)
        taps = np.zeros(delay + ECHO_LENGTH, dtype=complex)
        decay = np.exp(-np.arange(ECHO_LENGTH) / 8.0)
        taps[delay:] = decay * (self.rng.normal(size=ECHO_LENGTH) + 1j * self.rng.normal(size=ECHO_LENGTH))
        trial = np.array([complex(i, q) for i, q in random_symbols(np.random.default_rng(2), self.tx_const, 1000)])
        echo = np.convolve(np.repeat(trial, 2), taps)[len(taps):2000]
        return taps * np.sqrt(level ** 2 * self.far_power / np.mean(np.abs(echo) ** 2))

    def echo_signal(self, first, count):
        length = len(self.echo_taps)
        if length == 0:
            return np.zeros(count, dtype=complex)
        held = np.array([self.held(m) for m in range(first - length + 1, first + count)])
        return np.convolve(held, self.echo_taps)[length - 1:length - 1 + count]

    # FAR END

    def response(self, t):
        total = np.zeros(np.shape(t), dtype=complex)
        for delay, gain in self.paths:
            total = total + gain * raised_cosine(t - delay, self.rolloff)
        return total

    def far_signal(self, symbols, times):
        period = 1.0 / (1.0 + self.ppm * 1e-6)
        values = np.array([complex(i, q) for i, q in symbols])
        signal = np.zeros(len(times), dtype=complex)
        nearest = np.round(times / period).astype(int)
        reach = PULSE_SPAN + int(max(abs(delay) for delay, _ in self.paths)) + 1
        for offset in range(-reach, reach + 1):
            k = nearest + offset
            valid = (k >= 0) & (k < len(values))
            contribution = np.where(valid, values[np.clip(k, 0, len(values) - 1)], 0)
            signal += contribution * self.response(times - k * period)
        return self.amplitude * signal

    def measure_power(self):
        rng = np.random.default_rng(1)
        symbols = random_symbols(rng, self.const, 400)
        times = np.arange(100, 700) / 2.0
        return float(np.mean(np.abs(self.far_signal(symbols, times)) ** 2))

    def burst(self, count, train_len=32):
        symbol_count = count // 2 + PULSE_SPAN + 4
        train_len = min(train_len, 32)
        far_symbols = [train_symbol(self.const, k) for k in range(train_len)]
        far_symbols += random_symbols(self.rng, self.const, max(symbol_count - train_len, 0))
        local = np.arange(count)
        times = (local + 2 - self.timing) / 2.0
        signal = self.far_signal(far_symbols, times)
        absolute = (self.n + local) / 2.0
        signal = signal * np.exp(1j * (2 * np.pi * self.cfo * absolute + self.phase))
        echo = self.echo_signal(self.n, count)
        noise = np.zeros(count, dtype=complex)
        if self.snr_db is not None:
            sigma = np.sqrt(self.far_power / 10 ** (self.snr_db / 10) / 2)
            noise = sigma * (self.rng.normal(size=count) + 1j * self.rng.normal(size=count))
        samples = quantize(signal + echo + noise)
        first = self.n
        self.n += count
        return Burst(first, [tuple(pair) for pair in samples.tolist()], far_symbols, echo)


class Burst:
    def __init__(self, first, samples, symbols, echo):
        self.first = first
        self.samples = samples
        self.symbols = symbols
        self.echo = echo

    def __len__(self):
        return len(self.samples)
