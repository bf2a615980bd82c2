import math

import numpy as np

WINDOW_BINS = 1024
CHANNELS = 8
TONES = 4
DECIMATION = 16
LFSR_SEED = 0xACE1
ID_VALUE = 0x4F544452

OKAY = 0
SLVERR = 2
DECERR = 3


# nco and sine table

def quarter_table():
    return [round(511 * math.sin(2 * math.pi * (k + 0.5) / 1024)) for k in range(256)]


def sine_table():
    quarter = quarter_table()
    table = []
    for j in range(1024):
        k = j % 256
        if j < 256:
            table.append(quarter[k])
        elif j < 512:
            table.append(quarter[255 - k])
        elif j < 768:
            table.append(-quarter[k])
        else:
            table.append(-quarter[255 - k])
    return np.array(table, dtype=np.int64)


SINE = sine_table()


def nco_phase(step, count):
    index = np.arange(count, dtype=np.uint64)
    return (index * np.uint64(step)) & np.uint64(0xFFFFFFFF)


def nco(step, count):
    j = (nco_phase(step, count) >> np.uint64(22)).astype(np.int64)
    return SINE[j], SINE[(j + 256) % 1024]


def mix(samples, step):
    sine, cosine = nco(step, len(samples))
    samples = np.asarray(samples, dtype=np.int64)
    return samples * cosine, -(samples * sine)


# cic decimator

def cic_taps():
    box = np.ones(DECIMATION, dtype=np.int64)
    taps = np.array([1], dtype=np.int64)
    for _ in range(4):
        taps = np.convolve(taps, box)
    return taps


CIC_TAPS = cic_taps()


def cic(stream, bins):
    length = DECIMATION * bins
    u = np.zeros(length, dtype=np.int64)
    used = min(length, len(stream))
    u[:used] = stream[:used]
    v = np.convolve(u, CIC_TAPS)[:length]
    return v[DECIMATION - 1::DECIMATION]


def correlator_input(x, shift):
    return np.clip(np.asarray(x, dtype=np.int64) >> (20 - shift), -16384, 16383)


# correlator

def chip_signs(code, chips):
    return np.array([1 if (code >> k) & 1 else -1 for k in range(chips)], dtype=np.int64)


def correlate(c, code, chips):
    y = np.convolve(c, chip_signs(code, chips))[:len(c)]
    return np.clip(y, -(1 << 19), (1 << 19) - 1)


def tone(samples_x, samples_y, step, code, shift, chips, bins):
    streams = []
    for samples in (samples_x, samples_y):
        for u in mix(samples, step):
            c = correlator_input(cic(u, bins), shift)
            streams.append(correlate(c, code, chips))
    return np.array(streams)


# combiner arithmetic

def power(i, q):
    return min((int(i) * int(i) + int(q) * int(q)) >> 23, 65535)


def lfsr_next(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def mean_update(mean, p, shift, dither):
    return mean + ((p - mean + dither) >> shift)


def weight(mean, recip):
    return (mean * recip) >> 16


def normalize(weighted_sum, weight_sum):
    if weight_sum == 0:
        return 0
    return weighted_sum // weight_sum


class Combiner:
    def __init__(self, fill_seed=None):
        if fill_seed is None:
            self.means = np.zeros((WINDOW_BINS, CHANNELS), dtype=np.int64)
            self.averages = np.zeros(WINDOW_BINS, dtype=np.int64)
        else:
            rng = np.random.default_rng(fill_seed)
            self.means = rng.integers(0, 1 << 16, (WINDOW_BINS, CHANNELS))
            self.averages = rng.integers(0, 1 << 32, WINDOW_BINS)
        self.start()

    def start(self):
        self.lfsr = LFSR_SEED
        self.shots = 0
        self.written = np.zeros(WINDOW_BINS, dtype=bool)
        self.cut_error = False

    def shot(self, results, window, mean_shift, recips, delivered=None):
        # results[tone][stream][n] with streams XI, XQ, YI, YQ
        if delivered is None:
            delivered = window + WINDOW_BINS

        # a shot with no result never reaches the combiner
        if delivered == 0:
            self.cut_error = True
            return

        mask = (1 << mean_shift) - 1
        streams = [[list(map(int, results[c // 2][2 * (c % 2) + part][:delivered])) for part in (0, 1)]
                   for c in range(CHANNELS)]

        for b in range(WINDOW_BINS):
            n = window + b
            if n >= delivered:
                self.cut_error = True
                break
            weighted_sum = 0
            weight_sum = 0
            for c in range(CHANNELS):
                p = power(streams[c][0][n], streams[c][1][n])
                dither = self.lfsr & mask
                self.lfsr = lfsr_next(self.lfsr)
                if not self.written[b]:
                    mean = p
                else:
                    mean = mean_update(int(self.means[b, c]), p, mean_shift, dither)
                self.means[b, c] = mean
                w = weight(mean, recips[c])
                weighted_sum += w * p
                weight_sum += w
            v = normalize(weighted_sum, weight_sum)
            if not self.written[b]:
                self.averages[b] = v
            else:
                self.averages[b] = (int(self.averages[b]) + v) & 0xFFFFFFFF
            self.written[b] = True

        self.shots += 1

    def trace_word(self, address, pair):
        b = address & 0x3FF
        if address & 0x400:
            return (int(self.means[b, 2 * pair + 1]) << 16) | int(self.means[b, 2 * pair])
        return int(self.averages[b])


# register map

class Otdr:
    def __init__(self, chips=24, fill_seed=None, tone_latency=32):
        self.chips = chips
        self.tone_latency = tone_latency
        self.combiner = Combiner(fill_seed)
        self.reset()

    def reset(self):
        self.config = {}
        for address, (_, reset) in self.rw_registers().items():
            self.config[address] = reset
        self.busy = False
        self.done = False
        self.missed_error = False
        self.shot_count = 0
        self.missed_count = 0
        self.marker_latency = 0
        self.combiner.start()

    def rw_registers(self):
        code_hi_mask = (1 << (self.chips - 32)) - 1 if self.chips > 32 else 0
        registers = {
            0x20: (0xFFFF, 0),
            0x24: (0xFFFFFF, 9216),
            0x28: (0xFFFFF, 0),
            0x2C: (0xF, 4),
            0x30: (0x3, 0),
        }
        for t in range(TONES):
            registers[0x100 + 16 * t] = (0xFFFFFFFF, 0)
            registers[0x104 + 16 * t] = (0xFFFFFFFF, 0)
            registers[0x108 + 16 * t] = (code_hi_mask, 0)
            registers[0x10C + 16 * t] = (0xF, 0)
        for c in range(CHANNELS):
            registers[0x200 + 4 * c] = (0xFFFF, 0xFFFF)
        return registers

    def ro_registers(self):
        status = (self.busy
                  | self.done << 1
                  | self.missed_error << 2
                  | self.combiner.cut_error << 4)
        return {
            0x00: ID_VALUE,
            0x08: int(status),
            0x0C: self.shot_count,
            0x10: self.missed_count,
            0x14: self.chips,
            0x18: self.chips,
            0x1C: self.marker_latency,
        }

    # named fields
    def field(self, address):
        return self.config[address]

    @property
    def shots(self):
        return self.field(0x20)

    @property
    def period(self):
        return self.field(0x24)

    @property
    def window(self):
        return self.field(0x28)

    @property
    def mean_shift(self):
        return self.field(0x2C)

    @property
    def trace_pair(self):
        return self.field(0x30)

    def nco_step(self, t):
        return self.field(0x100 + 16 * t)

    def code(self, t):
        return self.field(0x104 + 16 * t) | self.field(0x108 + 16 * t) << 32

    def gain(self, t):
        return self.field(0x10C + 16 * t)

    def noise_recips(self):
        return [self.field(0x200 + 4 * c) for c in range(CHANNELS)]

    @property
    def bin_offset(self):
        return self.chips

    # host accesses
    def read(self, address):
        address &= 0xFFFC
        if address in self.config:
            return OKAY, self.config[address]
        ro = self.ro_registers()
        if address in ro:
            return OKAY, ro[address]
        if address == 0x04:
            return OKAY, 0
        if 0x1000 <= address < 0x2000:
            return OKAY, self.combiner.trace_word((address - 0x1000) >> 2, self.trace_pair)
        if 0x2000 <= address < 0x3000:
            return OKAY, self.combiner.trace_word(0x400 | (address - 0x2000) >> 2, self.trace_pair)
        return DECERR, 0

    def write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        writable = address in self.config or address == 0x04
        read_only = address in self.ro_registers() or 0x1000 <= address < 0x3000
        if not writable and not read_only:
            return DECERR
        if read_only or strobe != 0xF:
            return SLVERR
        if address == 0x04:
            if not data & 1:
                return OKAY
            return self.start()
        if self.busy and address != 0x30:
            return SLVERR
        mask, _ = self.rw_registers()[address]
        self.config[address] = data & mask
        return OKAY

    def start_allowed(self):
        if self.busy or self.period % 8:
            return False
        return 8 * (self.window + self.bin_offset + WINDOW_BINS) <= self.period

    def start(self):
        if not self.start_allowed():
            return SLVERR
        self.busy = True
        self.done = False
        self.missed_error = False
        self.shot_count = 0
        self.missed_count = 0
        self.combiner.start()
        return OKAY

    # acquisition
    def accepted_markers(self, markers):
        # trigger k at cycle k * PERIOD, outstanding for the PERIOD cycles after it
        accepted = []
        pending = sorted(markers)
        for k in range(self.shots + 1):
            trigger = k * self.period
            hits = [t for t in pending if trigger < t <= trigger + self.period]
            if hits:
                accepted.append(hits[0])
            else:
                self.missed_count += 1
                self.missed_error = True
        return accepted

    def run(self, samples_x, samples_y, withheld=(), delay=20, markers=None, delays=None):
        # with delays, block k carries the marker delays[k] cycles after trigger k and
        # its shot's samples start at the block
        assert self.busy
        if delays is not None:
            markers = [k * self.period + delays[k] for k in range(self.shots + 1) if k not in withheld]
        if markers is None:
            markers = [k * self.period + delay for k in range(self.shots + 1) if k not in withheld]
        accepted = self.accepted_markers(markers)
        window = self.window + self.bin_offset
        if accepted:
            self.marker_latency = self.tone_latency + 4

        for index, marker in enumerate(accepted):
            first = marker - delay
            if delays is not None:
                first = (marker - 1) // self.period * self.period
            shot_x = shot_samples(samples_x, 2 * first)
            shot_y = shot_samples(samples_y, 2 * first)
            # a shot delivers the results whose samples all precede the next marker
            if index + 1 < len(accepted):
                delivered = (accepted[index + 1] - marker) // 8
            else:
                delivered = window + WINDOW_BINS
            bins = max(1, min(delivered, window + WINDOW_BINS))
            results = [tone(shot_x, shot_y,
                            self.nco_step(t), self.code(t), self.gain(t), self.chips, bins)
                       for t in range(TONES)]
            self.combiner.shot(results, window, self.mean_shift, self.noise_recips(), delivered)

        self.shot_count = self.combiner.shots
        self.busy = False
        self.done = True

    def acquire(self, samples_x, samples_y, withheld=(), delay=20, delays=None):
        response = self.write(0x04, 1)
        if response == OKAY:
            self.run(samples_x, samples_y, withheld, delay, delays=delays)
        return response

    def expect_words(self):
        combiner = self.combiner
        words = [int(a) for a in combiner.averages]
        for b in range(WINDOW_BINS):
            for k in range(4):
                words.append(combiner.trace_word(0x400 | b, k))
        return words

    def status(self):
        return self.read(0x08)[1]


# adc sample bus

def shot_samples(samples, first):
    samples = np.asarray(samples, dtype=np.int64)
    if first >= 0:
        return samples[first:]
    return np.concatenate([np.zeros(-first, dtype=np.int64), samples])


def pack_samples(samples_x, samples_y):
    x = np.asarray(samples_x, dtype=np.int64) & 0x3FF
    y = np.asarray(samples_y, dtype=np.int64) & 0x3FF
    return (y[1::2] << 30) | (y[0::2] << 20) | (x[1::2] << 10) | x[0::2]


def unpack_samples(lines):
    lines = np.asarray(lines, dtype=np.int64)
    fields = [(lines >> shift) & 0x3FF for shift in (0, 10, 20, 30)]
    fields = [np.where(f >= 512, f - 1024, f) for f in fields]
    samples_x = np.empty(2 * len(lines), dtype=np.int64)
    samples_y = np.empty(2 * len(lines), dtype=np.int64)
    samples_x[0::2], samples_x[1::2], samples_y[0::2], samples_y[1::2] = fields
    return samples_x, samples_y
