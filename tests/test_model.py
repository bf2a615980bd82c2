import filecmp
import math
import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases
import otdr_model as model

CASES = ROOT / "tests" / "cases"


def lfsr_sequence():
    states = [model.LFSR_SEED]
    for _ in range(65534):
        states.append(model.lfsr_next(states[-1]))
    return states


LFSR_STATES = lfsr_sequence()


# dither as one channel of one bin sees it, one value per shot
def bin_dither(shot, b, c, shift):
    step = shot * model.WINDOW_BINS * model.CHANNELS + model.CHANNELS * b + c
    return LFSR_STATES[step % 65535] & ((1 << shift) - 1)


def run_means(powers, shift, b=0, c=0, mean=0, dither=True):
    means = []
    for shot, p in enumerate(powers):
        d = bin_dither(shot, b, c, shift) if dither else 0
        mean = model.mean_update(mean, p, shift, d)
        means.append(mean)
    return np.array(means)


# nco and sine table

def test_sine_table():
    quarter = model.quarter_table()
    assert quarter[0] == 2 and quarter[255] == 511
    for k in range(256):
        exact = 511 * math.sin(2 * math.pi * (k + 0.5) / 1024)
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6
    for j in range(512):
        assert model.SINE[j + 512] == -model.SINE[j]
    assert model.SINE[256] == model.SINE[255] == 511


def test_nco_phase_wraps():
    step = 0x6FF9C2D5
    phase = model.nco_phase(step, 40000)
    for i in (0, 1, 3, 12345, 39999):
        assert int(phase[i]) == (i * step) % 2**32


def test_mixer_products_fit_19_bits():
    samples = np.array([-512, 511, -512, 511] * 256)
    i, q = model.mix(samples, 0x2003A5C1)
    assert np.abs(i).max() <= 261632 and np.abs(q).max() <= 261632


# cic

def cic_structure(samples, marker_cycle, count_start):
    # polyphase front end and decimate-by-8 integrators and combs, with 35-bit wrap
    wrap = 1 << 35

    def signed(value):
        value %= wrap
        return value - wrap if value >= wrap // 2 else value

    history = [0, 0, 0]
    integrators = [0] * 4
    combs = [0] * 4
    count = count_start
    outputs = []
    for cycle in range(len(samples) // 2):
        even = int(samples[2 * cycle])
        odd = int(samples[2 * cycle + 1])
        if cycle == marker_cycle:
            history = [0, 0, 0]
            integrators = [0] * 4
            combs = [0] * 4
            count = 0

        front = odd + 4 * even + 6 * history[0] + 4 * history[1] + history[2]
        history = [odd, even, history[0]]

        value = front
        for k in range(4):
            integrators[k] = signed(integrators[k] + value)
            value = integrators[k]

        if count % 8 == 7:
            for k in range(4):
                value, combs[k] = signed(value - combs[k]), value
            if cycle >= marker_cycle:
                outputs.append(value)
        count += 1
    return outputs


@pytest.mark.parametrize("phase", range(8))
def test_cic_restart_at_every_marker_phase(phase):
    rng = np.random.default_rng(5)
    bins = 40
    shot = rng.integers(-261632, 261633, 16 * bins)
    marker_cycle = 45 + phase
    before = rng.integers(-261632, 261633, 2 * marker_cycle)
    stream = np.concatenate([before, shot])

    outputs = cic_structure(stream, marker_cycle, count_start=3)
    assert outputs == [int(x) for x in model.cic(shot, bins)]


def test_cic_gain():
    x = model.cic(np.ones(16 * 8, dtype=np.int64), 8)
    assert list(x[3:]) == [2**16] * 5
    assert x[0] < x[1] < x[2] < 2**16


# correlator

def test_correlator_input_shift_and_saturation():
    x = np.array([2**20, -(2**20), 2**34, -(2**34), -1])
    assert list(model.correlator_input(x, 0)) == [1, -1, 16383, -16384, -1]
    assert list(model.correlator_input(x, 15)) == [16383, -16384, 16383, -16384, -1]


def test_correlator_sum_and_saturation():
    code = 0b1011
    c = np.array([1, 2, 3, 4, 5, 0, 0, 0, 0])
    y = model.correlate(c, code, 4)
    assert list(y) == [1, 3, 4, 6, 8, 4, -1, 5, 0]

    full = np.full(60, 16383)
    assert model.correlate(full, (1 << 40) - 1, 40)[-1] == (1 << 19) - 1
    assert model.correlate(-full - 1, (1 << 40) - 1, 40)[-1] == -(1 << 19)


def test_reflection_lands_at_bin_offset():
    chips = 32
    codes = make_cases.case_codes(chips)
    response = np.zeros((model.TONES, 2, 1064), dtype=complex)
    response[:, 0, 150] = 60.0
    signal = make_cases.echoes(response, codes, chips, 8512)
    samples = np.round(signal).astype(np.int64)
    for t in range(model.TONES):
        streams = model.tone(samples[0], samples[1], make_cases.NCO_STEPS[t], codes[t], 4, chips, 1056)
        powers = [model.power(streams[0][n], streams[1][n]) for n in range(1056)]
        # the cic spreads one chip over two results, so the echo fills two bins
        assert set(np.argsort(powers)[-2:]) == {150 + chips, 151 + chips}


# combiner

def test_power_scale_and_clamp():
    assert model.power(1 << 15, 0) == 128
    assert model.power(-(1 << 19), -(1 << 19)) == 65535
    assert model.power(32 * 16383, 32 * 16383) == 65528


def test_lfsr_period():
    assert model.lfsr_next(LFSR_STATES[-1]) == model.LFSR_SEED
    assert len(set(LFSR_STATES)) == 65535


def test_mean_steady_low_power_converges():
    for b, c in ((0, 0), (511, 3), (1023, 7)):
        means = run_means([200] * 4096, 8, b, c)
        assert means.max() <= 200
        assert means[2047] >= 198
    assert run_means([200] * 4096, 8, dither=False)[-1] == 0


def test_mean_speckle_is_unbiased():
    rng = np.random.default_rng(5)
    powers = np.floor(rng.exponential(100.5, 40000)).astype(int).tolist()
    true_mean = np.mean(powers)
    for b, c in ((0, 0), (511, 3), (1023, 7)):
        means = run_means(powers, 8, b, c)
        assert abs(means[5000:].mean() - true_mean) < 0.05 * true_mean
    assert run_means(powers, 8, dither=False)[5000:].mean() < 0.2 * true_mean


def test_mean_step_stays_between_mean_and_power():
    rng = np.random.default_rng(9)
    for _ in range(20000):
        mean, p = (int(v) for v in rng.integers(0, 65536, 2))
        shift = int(rng.integers(0, 16))
        updated = model.mean_update(mean, p, shift, int(rng.integers(0, 1 << shift)))
        assert min(mean, p) <= updated <= max(mean, p)


def bin_results(channel_iq):
    results = np.zeros((model.TONES, 4, 1))
    for c, (i, q) in channel_iq.items():
        results[c // 2][2 * (c % 2)][0] = i
        results[c // 2][2 * (c % 2) + 1][0] = q
    return results.astype(np.int64)


def test_weighted_average_by_hand():
    combiner = model.Combiner()
    results = bin_results({0: (1 << 15, 0), 1: (0, 1 << 16)})
    combiner.shot(results, 0, 4, [0x8000] * 8, delivered=1)
    assert combiner.means[0, 0] == 128 and combiner.means[0, 1] == 512
    assert combiner.averages[0] == (64 * 128 + 256 * 512) // (64 + 256)
    assert combiner.cut_error


def test_zero_reciprocals_give_zero():
    combiner = model.Combiner(fill_seed=3)
    results = bin_results({c: (1 << 18, 1 << 17) for c in range(8)})
    for _ in range(3):
        combiner.shot(results, 0, 4, [0] * 8, delivered=1)
        assert combiner.averages[0] == 0
    assert model.normalize(0, 0) == 0


def test_zero_power_gives_zero():
    combiner = model.Combiner(fill_seed=3)
    results = bin_results({})
    for _ in range(3):
        combiner.shot(results, 0, 15, [0xFFFF] * 8, delivered=1)
        assert combiner.averages[0] == 0
        assert list(combiner.means[0]) == [0] * 8


# register map and acquisition

def configured(chips=32, fill_seed=None, shots=0, period=8448, window=0):
    otdr = model.Otdr(chips, fill_seed)
    codes = make_cases.case_codes(chips)
    for address, data in make_cases.config_writes(chips, codes, shots, period, window, 4,
                                                  make_cases.RECIPS):
        assert otdr.write(address, data) == model.OKAY
    return otdr, codes


def signal(codes, blocks, period, seed=31):
    return make_cases.stimulus(blocks, period, 32, codes, 8.0, 100.0, 6.0, seed)


@pytest.mark.parametrize("period, window, accepted", [
    (8448, 0, True),
    (8440, 0, False),
    (8452, 0, False),
    (8512, 8, True),
    (8512, 9, False),
    (9216, 0, True),
])
def test_start_check(period, window, accepted):
    otdr, _ = configured(period=period, window=window)
    expected = model.OKAY if accepted else model.SLVERR
    assert otdr.write(0x04, 1) == expected
    assert otdr.busy == accepted


def test_start_check_follows_code_chips():
    otdr, _ = configured(chips=40, period=8512)
    assert otdr.write(0x04, 1) == model.OKAY
    otdr, _ = configured(chips=40, period=8512, window=1)
    assert otdr.write(0x04, 1) == model.SLVERR


def test_register_responses():
    otdr = model.Otdr()
    assert otdr.read(0x0000) == (model.OKAY, 0x4F544452)
    assert otdr.read(0x0024) == (model.OKAY, 9216)
    assert otdr.read(0x0204) == (model.OKAY, 0xFFFF)
    assert otdr.read(0x0014) == (model.OKAY, 24)
    assert otdr.read(0x0108) == (model.OKAY, 0)
    assert otdr.read(0x0040) == (model.DECERR, 0)
    assert otdr.write(0x0000, 1) == model.SLVERR
    assert otdr.write(0x1000, 1) == model.SLVERR
    assert otdr.write(0x0040, 1) == model.DECERR
    assert otdr.write(0x0020, 5, strobe=0x3) == model.SLVERR
    assert otdr.write(0x0108, 0xFFFF) == model.OKAY
    assert otdr.read(0x0108) == (model.OKAY, 0)
    assert otdr.write(0x0004, 0) == model.OKAY
    assert otdr.write(0x0022, 7) == model.OKAY
    assert otdr.read(0x0020) == (model.OKAY, 7)


def test_writes_while_busy():
    otdr, _ = configured()
    assert otdr.write(0x04, 1) == model.OKAY
    assert otdr.write(0x24, 9216) == model.SLVERR
    assert otdr.write(0x04, 1) == model.SLVERR
    assert otdr.write(0x30, 2) == model.OKAY
    assert otdr.read(0x24) == (model.OKAY, 8448)


def test_first_shot_overwrites_power_up_contents():
    words = []
    for fill_seed in (None, 1, 2):
        otdr, codes = configured(fill_seed=fill_seed)
        samples = signal(codes, 1, 8448)
        assert otdr.acquire(*samples) == model.OKAY
        words.append(otdr.expect_words())
    assert words[0] == words[1] == words[2]


def test_missed_marker_skips_block():
    otdr, codes = configured(shots=3, period=8512)
    samples_x, samples_y = signal(codes, 4, 8512)
    assert otdr.acquire(samples_x, samples_y, withheld=(2,)) == model.OKAY
    assert otdr.read(0x0C)[1] == 3
    assert otdr.read(0x10)[1] == 1
    assert otdr.status() == 0x6

    reference, _ = configured(shots=2, period=8512)
    keep = np.r_[0:2 * 2 * 8512, 3 * 2 * 8512:4 * 2 * 8512]
    assert reference.acquire(samples_x[keep], samples_y[keep]) == model.OKAY
    assert otdr.expect_words() == reference.expect_words()


def test_marker_delay_does_not_move_the_trace():
    words = []
    for delay in range(20, 28):
        otdr, codes = configured()
        assert otdr.acquire(*signal(codes, 1, 8448), delay=delay) == model.OKAY
        words.append(otdr.expect_words())
    assert all(w == words[0] for w in words)


def test_window_cut():
    otdr, codes = configured(shots=1, period=8448)
    samples = signal(codes, 2, 8448)
    assert otdr.write(0x04, 1) == model.OKAY
    otdr.run(*samples, delay=4000, markers=[4000, 8448 + 1000])
    assert otdr.status() == 0x12
    assert otdr.read(0x0C)[1] == 2
    assert otdr.read(0x10)[1] == 0


def test_cut_first_shot_leaves_no_earlier_words():
    words = []
    for fill_seed in (None, 1, 2):
        otdr, codes = configured(fill_seed=fill_seed, shots=1, period=8448)
        samples = signal(codes, 2, 8448)
        assert otdr.acquire(*samples, delays=[8 * 12 + 3, 3]) == model.OKAY
        assert otdr.status() == 0x12
        assert otdr.read(0x0C)[1] == 2
        words.append(otdr.expect_words())
    assert words[0] == words[1] == words[2]


@pytest.mark.parametrize("distance, shots", [(1, 1), (7, 1), (8, 2), (13, 2)])
def test_markers_closer_than_the_window(distance, shots):
    otdr, codes = configured(shots=1, period=8448)
    samples = signal(codes, 2, 8448)
    assert otdr.acquire(*samples, delays=[8448, distance]) == model.OKAY
    assert otdr.status() == 0x12
    assert otdr.read(0x0C)[1] == shots
    assert otdr.read(0x1C)[1] == 36


def test_marker_without_trigger_is_ignored():
    otdr, codes = configured(shots=1, period=8448)
    samples = signal(codes, 2, 8448)
    assert otdr.write(0x04, 1) == model.OKAY
    otdr.run(*samples, markers=[20, 30, 8448 + 20, 3 * 8448])
    assert otdr.status() == 0x2
    assert otdr.read(0x0C)[1] == 2


def test_sample_bus_packing():
    rng = np.random.default_rng(4)
    x = rng.integers(-512, 512, 1000)
    y = rng.integers(-512, 512, 1000)
    lines = model.pack_samples(x, y)
    assert int(model.pack_samples([-1, 1], [-512, 511])[0]) == 0x7FE00007FF
    unpacked_x, unpacked_y = model.unpack_samples(lines)
    assert list(unpacked_x) == list(x) and list(unpacked_y) == list(y)


# generated cases

def test_cases_are_current(tmp_path):
    make_cases.make_cases(tmp_path, 24)
    names = sorted(p.name for p in tmp_path.iterdir())
    assert names == sorted(p.name for p in CASES.iterdir() if p.is_dir())
    for name in names:
        files = sorted(p.name for p in (tmp_path / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, CASES / name, files, shallow=False)
        assert mismatch == [] and errors == [], name


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split("\n")[1:] if line]


def test_tone_case_follows_workload():
    info = read_hex(CASES / "tone" / "info.hex")
    blocks, period, settings = info[0:3]
    stim = read_hex(CASES / "tone" / "stim.hex")
    assert stim == read_hex(CASES / "workload" / "stim.hex")[:blocks * period]

    writes = dict((word >> 32, word & 0xFFFFFFFF) for word in read_hex(CASES / "workload" / "config.hex"))
    tone_config = read_hex(CASES / "tone" / "config.hex")
    assert len(tone_config) == settings
    for t in range(model.TONES):
        step = writes[0x100 + 16 * t]
        code = writes[0x104 + 16 * t] | writes[0x108 + 16 * t] << 32
        shift = writes[0x10C + 16 * t]
        assert tone_config[t] == shift << 72 | code << 32 | step

    # result 0 of shot 0 for tone 0, from the unpacked samples
    x, y = model.unpack_samples(stim[:period])
    streams = model.tone(x, y, writes[0x100], writes[0x104], writes[0x10C], info[6], 1)
    word = sum((int(streams[k][0]) & 0xFFFFF) << 20 * k for k in range(4))
    assert read_hex(CASES / "tone" / "expect.hex")[0] == word


def test_cases_size():
    total = sum(p.stat().st_size for p in CASES.rglob("*") if p.is_file())
    assert total < 6 * 2**20
