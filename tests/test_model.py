# ==============================================================================
# test_model.py    Hand-worked checks of the reference model
# ==============================================================================

import cmath
import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import bru_model as bm  # noqa: E402


# ==============================================================================
# Stream driver
# ==============================================================================

class Driver:
    """Offers beats to the model with plausible acceptance cycles."""

    def __init__(self, lanes=3):
        self.model = bm.Bru(lanes=lanes)
        self.lanes = lanes
        self.cycle = 0

    def write(self, address, values, gap=1):
        for beat in bm.write_beats(address, values):
            self.model.beat(*beat, self.cycle)
            self.cycle += gap

    def register(self, name, value):
        self.write(bm.REG[name], [value])

    def read(self, address, count=1, gap=400):
        self.model.beat(*bm.read_beats(address, count)[0], self.cycle)
        self.cycle += gap

    def load_bank(self, taps):
        for lane in range(self.lanes):
            words = [bm.coefficient_word(*tap) for tap in taps[28 * lane:28 * lane + 28]]
            self.write(bm.coefficient_address(lane, 0), words)
        self.cycle += 200

    def load_both_banks(self, taps):
        self.load_bank(taps)
        self.register("CTRL", 3)
        self.sweep("short", [(0, 0)] * 259, noise=[(1, 1)])
        self.register("CTRL", 2)
        self.load_bank(taps)

    def sweep(self, kind, samples, noise=(), tlast=True):
        for beat in bm.sweep_beats(samples, kind == "long", noise, tlast):
            self.model.beat(*beat, self.cycle)
            self.cycle += 28
        self.cycle += 200

    def statuses(self):
        return [bm.status_fields(word.tdata) for word in self.words(1)]

    def bin_values(self):
        return [bm.unpack_word(word.tdata) for word in self.words(0)]

    def words(self, tuser):
        return [word for word in self.model.bins() if isinstance(word, bm.Word) and word.tuser == tuser]


def random_samples(rng, count, amplitude=4000):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(count)]


def chirp_pulse(length, amplitude=6000):
    pulse = []
    for m in range(length):
        phase = math.pi * 0.9 * m * m / length
        value = amplitude * cmath.exp(1j * phase)
        pulse.append((round(value.real), round(value.imag)))
    return pulse


def matched_taps(pulse):
    scale = 500 / max(max(abs(i), abs(q)) for i, q in pulse)
    return [(round(pulse[-1 - k][0] * scale), -round(pulse[-1 - k][1] * scale)) for k in range(len(pulse))]


def peak(values):
    powers = [i * i + q * q for i, q in values]
    return powers.index(max(powers))


# ==============================================================================
# Arithmetic primitives
# ==============================================================================

def test_rnd_shift_rounds_half_up():
    assert bm.rnd_shift(5, 1) == 3
    assert bm.rnd_shift(-5, 1) == -2
    assert bm.rnd_shift(-3, 1) == -1
    assert bm.rnd_shift(6, 2) == 2
    assert bm.rnd_shift(-6, 2) == -1
    assert bm.rnd_shift(7, 0) == 7


def test_saturation():
    assert bm.sat(40000, 16) == 32767
    assert bm.sat(-40000, 16) == -32768
    assert bm.usat(-1, 20) == 0
    assert bm.usat(1 << 21, 20) == (1 << 20) - 1


def test_sample_and_word_packing():
    assert bm.unpack_sample(bm.pack_sample(-8192, 8191)) == (-8192, 8191)
    assert bm.unpack_sample(0x3FFF_0001) == (1, -1)
    assert bm.pack_word(-1, 2) == 0x0002_FFFF
    assert bm.unpack_word(0x8000_7FFF) == (32767, -32768)


# ==============================================================================
# Short-pulse compressor
# ==============================================================================

def test_short_boxcar_alignment_with_four_bins():
    samples = [(0, 0)] * 80
    for n in range(10, 14):
        samples[n] = (1000, -200)
    bins = bm.short_compress(samples, 77, 4, 0)
    assert bins[10] == (4000, -800)
    assert bins[9] == (3000, -600)
    assert bins[11] == (3000, -600)
    assert bins[7] == (1000, -200)
    assert bins[6] == (0, 0)
    assert bins[14] == (0, 0)
    assert peak(bins) == 10


def test_short_shift_rounds_and_saturates():
    samples = [(8191, -8192)] * 4 + [(3, -3)] * 3
    assert bm.short_compress(samples, 1, 4, 0) == [(32764, -32768)]
    assert bm.short_compress(samples, 1, 4, 3) == [(4096, -4096)]
    assert bm.short_compress(samples[4:], 1, 2, 1) == [(3, -3)]


# ==============================================================================
# Long-pulse compressor
# ==============================================================================

@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_long_filter_impulse_gives_the_taps(lanes):
    rng = random.Random(lanes)
    taps = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(28 * lanes)]
    samples = [(0, 0)] * (28 * lanes + 40)
    samples[28 * lanes - 1 + 5] = (1, 0)
    bins = bm.long_compress(samples, taps, 40, 0, lanes)
    assert bins[5] == taps[0]
    assert bins[6] == taps[1]
    assert bins[4] == (0, 0)


def test_long_filter_complex_product():
    taps = [(3, -2)] + [(0, 0)] * 55
    samples = [(0, 0)] * 55 + [(5, 7)]
    assert bm.long_filter(samples, taps, 55) == (3 * 5 + 2 * 7, 3 * 7 - 2 * 5)


def test_long_shift_rounds_half_up():
    taps = [(1, 0)] + [(0, 0)] * 55
    samples = [(0, 0)] * 55 + [(6, -6)]
    assert bm.long_compress(samples, taps, 1, 2, 2) == [(2, -1)]


def test_point_target_lands_on_the_same_bin_in_both_sweeps():
    lanes = 3
    target = 50
    pulse = chirp_pulse(28 * lanes)
    taps = matched_taps(pulse)

    short_samples = [(0, 0)] * (128 + 3)
    for n in range(target, target + 4):
        short_samples[n] = (2000, 0)
    long_samples = [(0, 0)] * (128 + 28 * lanes - 1)
    for m, value in enumerate(pulse):
        long_samples[target + m] = value

    short_bins = bm.short_compress(short_samples, 128, 4, 0)
    long_bins = bm.long_compress(long_samples, taps, 128, 14, lanes)
    assert peak(short_bins) == target
    assert peak(long_bins) == target


# ==============================================================================
# Statistics
# ==============================================================================

def test_cross_power_and_scaling():
    assert bm.cross_power((3, 4), (1, 2)) == (3 + 8, 4 - 6, 5)
    assert bm.stats_scale(3, -3, 3, 1) == (2, -1, 2)
    assert bm.stats_scale(1 << 40, -(1 << 40), 1 << 40, 0) == ((1 << 21) - 1, -(1 << 21), (1 << 20) - 1)


def test_stats_step_fresh_and_smoothing():
    fresh = bm.stats_step(None, (100, 0), (10, 0), 0, 3, True)
    assert fresh == (1000, 0, 100)
    smoothed = bm.stats_step((200, 8, 20), (100, 0), (10, 0), 0, 3, False)
    assert smoothed == (300, 7, 30)
    assert bm.stats_step((5, 5, 5), (100, 0), (10, 0), 0, 0, False) == (1000, 0, 100)
    with pytest.raises(bm.ModelError):
        bm.stats_step(None, (1, 0), (1, 0), 0, 3, False)


def test_window_sums():
    assert bm.window_sums([(1, -2, 3), (4, 5, 6)]) == (5, 3, 9)


def test_noise_power():
    assert bm.noise_power([]) is None
    assert bm.noise_power([(3, 4), (0, 1)]) == 13
    assert bm.noise_power([(8191, 8191)]) == 0xFFFF
    assert bm.noise_power([(2, 0)] * 256 + [(100, 0)] * 10) == 4
    assert bm.noise_sigma(1000, 0x0180) == 1500


def test_rounded_smoothing_keeps_the_weak_clutter_gain():
    truth = complex(0.8, 0.3)
    rounded = clutter_gain(bm.smooth)
    truncated = clutter_gain(lambda mean, value, k: mean + ((value - mean) >> k))
    assert abs(rounded - truth) / abs(truth) < 0.04
    assert abs(truncated - truth) / abs(truth) > 0.1


def clutter_gain(step, smooth_k=4, stats_shift=6, gates=64, pris=40):
    rng = random.Random(3)
    ram = [None] * gates
    gains = []
    for pri in range(pris):
        entries = []
        for gate in range(gates):
            short_value = (round(rng.gauss(0, 30)), round(rng.gauss(0, 30)))
            long_value = (round(0.8 * short_value[0] - 0.3 * short_value[1]),
                          round(0.8 * short_value[1] + 0.3 * short_value[0]))
            scaled = bm.stats_scale(*bm.cross_power(long_value, short_value), stats_shift)
            if pri == 0:
                ram[gate] = scaled
            else:
                ram[gate] = tuple(step(mean, value, smooth_k) for mean, value in zip(ram[gate], scaled))
            entries.append(ram[gate])
        gain_i, gain_q, _, _ = bm.solve(*bm.window_sums(entries), 0, 0, 256, 256, (0, 0, 0))
        if pri >= 10:
            gains.append(complex(gain_i, gain_q) / 16384)
    return sum(gains) / len(gains)


# ==============================================================================
# Solver
# ==============================================================================

def test_gain_parts_truncate_toward_zero():
    assert bm.gain_part(150, 100) == 24576
    assert bm.gain_part(-1, 3) == -5461
    assert bm.gain_part(1, 3) == 5461
    assert bm.gain_part(199, 100) == 32604


def test_gain_of_two_and_a_half_saturates():
    assert bm.gain_part(250, 100) == 32767
    assert bm.gain_part(-250, 100) == -32768
    assert bm.gain_part(200, 100) == 32767
    assert bm.gain_part(-200, 100) == -32768
    gain_i, gain_q, _, _ = bm.solve(250, -250, 100, 0, 0, 256, 256, (0, 0, 0))
    assert (gain_i, gain_q) == (32767, -32768)


def test_zero_power_sum_keeps_gain_and_weight():
    assert bm.solve(500, -20, 0, 10, 10, 256, 256, (1000, -2000, 0x1234)) == (1000, -2000, 0x1234, True)


def test_weight():
    assert bm.weight(16384, 0, 100, 100) == 0x8000
    assert bm.weight(16384, 0, 0, 0) == 0xFFFF
    assert bm.weight(0, 0, 500, 0) == 0xFFFF
    assert bm.weight(0, 0, 500, 7) == 0xFFFF
    assert bm.weight(32767, -32768, 300, 1) == 27
    assert bm.solve(100, 0, 100, 100, 300, 256, 256, (0, 0, 0)) == (16384, 0, 49152, False)
    assert bm.solve(100, 0, 100, 0, 0, 256, 256, (0, 0, 0)) == (16384, 0, 0xFFFF, False)


# ==============================================================================
# Blend
# ==============================================================================

def test_blend_regions():
    gain = (8192, 0)
    short_value = (1000, -600)
    long_value = (300, 40)
    assert bm.blend_bin(bm.REGION_SHORT, short_value, long_value, gain, 0x4000, 0) == (500, -300)
    assert bm.blend_bin(bm.REGION_WINDOW, short_value, long_value, gain, 0x4000, 0) == (350, -45)
    assert bm.blend_bin(bm.REGION_LONG, short_value, long_value, gain, 0x4000, 1) == (150, 20)
    assert bm.blend_bin(bm.REGION_SHORT_ONLY, short_value, None, None, 0, 2) == (250, -150)
    assert bm.blend_bin(bm.REGION_LONG, None, (3, -3), None, 0, 1) == (2, -1)
    assert bm.blend_bin(bm.REGION_SHORT, (32767, -32768), None, (32767, 0), 0, 0) == (32767, -32768)
    assert bm.blend_region(31, 32, 95, False) == bm.REGION_SHORT
    assert bm.blend_region(95, 32, 95, False) == bm.REGION_WINDOW
    assert bm.blend_region(96, 32, 95, False) == bm.REGION_LONG


def test_status_word():
    word = bm.status_word({"SHORT_ONLY", "READ_DROP"}, 257, dropped=300)
    assert word == 0x01_02_01_FF
    assert bm.status_fields(word)["READ_DROP"] == 1
    assert bm.status_word({"STATUS_LOST"}, 3) == 0x03_04_00_00
    assert bm.status_fields(0x03_04_00_00)["STATUS_LOST"] == 1


# ==============================================================================
# Output FIFO
# ==============================================================================

def pri_words(count, bins=10):
    words = []
    for sequence in range(count):
        words += [bm.Word(0, 0, 16 * sequence + b) for b in range(bins)]
        words.append(bm.Word(1, 1, bm.status_word({"SHORT_ONLY"}, sequence)))
    return words


def received_status(received):
    return [(type(word).__name__, word.tdata >> 24, (word.tdata >> 18) & 1, word.tdata & 0xFF)
            for word in received if isinstance(word, bm.LostStatus) or word.tuser == 1]


def test_fifo_without_stall_passes_every_word():
    words = pri_words(3)
    assert bm.detector_output(words) == words


def test_stall_over_one_pri_drops_bins_and_keeps_its_status_word():
    received = bm.detector_output(pri_words(3), [(1, 1)])
    assert [word.tdata for word in received if word.tuser == 0][10:] == [16, 17, 18, 19, 20] + list(range(32, 42))
    assert received_status(received) == [("Word", 0, 0, 0), ("Word", 1, 0, 5), ("Word", 2, 0, 0)]


def test_one_lost_status_word_flags_the_next_and_clears():
    received = bm.detector_output(pri_words(5), [(1, 2)])
    assert received_status(received) == [("Word", 0, 0, 0), ("Word", 1, 0, 5), ("LostStatus", 2, 0, 10),
                                          ("Word", 3, 1, 0), ("Word", 4, 0, 0)]
    assert sum(1 for word in received if isinstance(word, bm.Word) and 32 <= word.tdata < 48) == 0


def test_two_lost_status_words_give_one_flag():
    received = bm.detector_output(pri_words(6), [(1, 3)])
    assert received_status(received) == [("Word", 0, 0, 0), ("Word", 1, 0, 5), ("LostStatus", 2, 0, 10),
                                          ("LostStatus", 3, 1, 10), ("Word", 4, 1, 0), ("Word", 5, 0, 0)]


def test_stalls_back_to_back_each_lose_a_status_word():
    received = bm.detector_output(pri_words(5), [(0, 1), (2, 3)])
    assert received_status(received) == [("Word", 0, 0, 5), ("LostStatus", 1, 0, 10), ("Word", 2, 1, 5),
                                          ("LostStatus", 3, 0, 10), ("Word", 4, 1, 0)]


def test_stall_outside_the_words_raises():
    with pytest.raises(ValueError):
        bm.detector_output(pri_words(2), [(1, 2)])
    with pytest.raises(ValueError):
        bm.detector_output(pri_words(3), [(2, 1)])


def short_only_driver():
    driver = Driver()
    driver.register("CTRL", 1)
    driver.register("N_BINS", 64)
    return driver


def test_lost_status_word_through_the_stream():
    rng = random.Random(7)
    driver = short_only_driver()
    for _ in range(5):
        driver.sweep("short", random_samples(rng, 67), noise=[(1, 1)])
    driver.model.detector_stall(1, 2)
    statuses = driver.statuses()
    assert [status["sequence"] for status in statuses] == [0, 1, 3, 4]
    assert [status["STATUS_LOST"] for status in statuses] == [0, 0, 1, 0]
    assert [status["dropped"] for status in statuses] == [0, 59, 0, 0]
    lost = [word for word in driver.model.bins() if isinstance(word, bm.LostStatus)]
    assert [bm.status_fields(word.tdata)["sequence"] for word in lost] == [2]
    assert len(driver.words(0)) == 64 + 5 + 64 + 64


def test_reset_clears_the_flag():
    rng = random.Random(8)
    driver = short_only_driver()
    for _ in range(3):
        driver.sweep("short", random_samples(rng, 67), noise=[(1, 1)])
    driver.model.detector_stall(1, 2)
    driver.model.reset(driver.cycle)
    driver.cycle += 100
    driver.register("CTRL", 1)
    driver.register("N_BINS", 64)
    driver.sweep("short", random_samples(rng, 67), noise=[(1, 1)])
    epochs = driver.model.epochs()
    assert [word.tdata >> 24 for word in epochs[0].bins if isinstance(word, bm.LostStatus)] == [2]
    assert [bm.status_fields(word.tdata)["STATUS_LOST"] for word in epochs[1].bins if word.tuser == 1] == [0]


# ==============================================================================
# Stream model
# ==============================================================================

def test_short_only_pri():
    rng = random.Random(1)
    driver = Driver()
    driver.register("CTRL", 1)
    driver.register("N_BINS", 64)
    driver.register("OUT_SHIFT", 1)
    samples = random_samples(rng, 67)
    driver.sweep("short", samples, noise=[(3, 4)])
    expected = [bm.blend_bin(bm.REGION_SHORT_ONLY, value, None, None, 0, 1)
                for value in bm.short_compress(samples, 64, 4, 0)]
    assert driver.bin_values() == expected
    words = driver.model.bins()
    assert words[-1] == bm.Word(1, 1, 0x100)
    assert all(word.tlast == 0 for word in words[:-1])


def test_merged_pri_matches_the_unit_functions():
    rng = random.Random(2)
    driver = Driver()
    taps = [(rng.randint(-511, 511), rng.randint(-511, 511)) for _ in range(84)]
    driver.load_both_banks(taps)
    driver.register("N_BINS", 128)
    driver.register("OV_END", 95)
    short_samples = random_samples(rng, 131)
    long_samples = random_samples(rng, 211)
    short_noise = random_samples(rng, 3, 40)
    long_noise = random_samples(rng, 5, 40)
    driver.sweep("short", short_samples, noise=short_noise)
    driver.sweep("long", long_samples, noise=long_noise)

    short_bins = bm.short_compress(short_samples, 128, 4, 0)
    long_bins = bm.long_compress(long_samples, taps, 128, 8, 3)
    entries = [bm.stats_step(None, long_bins[g], short_bins[g], 8, 3, True) for g in range(32, 96)]
    solved = bm.solve(*bm.window_sums(entries), bm.noise_power(short_noise), bm.noise_power(long_noise),
                      256, 256, (16384, 0, 0x8000))
    expected = bm.blend(short_bins, long_bins, solved[0:2], solved[2], 32, 95, 0, False)
    assert driver.bin_values()[-128:] == expected
    status = driver.statuses()[-1]
    assert status["STATS_INIT"] == 1
    assert status["sequence"] == 1
    assert status["SHORT_ONLY"] == 0


def test_point_target_through_the_stream():
    lanes = 3
    target = 60
    pulse = chirp_pulse(28 * lanes)
    driver = Driver(lanes)
    driver.load_both_banks(matched_taps(pulse))
    driver.register("N_BINS", 128)
    driver.register("OV_END", 95)
    driver.register("LONG_SHIFT", 14)
    driver.register("STATS_CFG", 0x3C)
    short_samples = [(0, 0)] * 131
    for n in range(target, target + 4):
        short_samples[n] = (2000, 0)
    long_samples = [(0, 0)] * 211
    for m, value in enumerate(pulse):
        long_samples[target + m] = value
    driver.sweep("short", short_samples, noise=[(10, 0)])
    driver.sweep("long", long_samples, noise=[(10, 0)])
    assert peak(driver.bin_values()[-128:]) == target


def test_rule_check_rejects_and_keeps_the_working_set():
    driver = Driver()
    driver.register("CTRL", 1)
    driver.register("N_BINS", 128)
    driver.sweep("short", [(1, 1)] * 131, noise=[(1, 0)])
    driver.register("CTRL", 0)
    driver.register("OV_END", 96)
    driver.sweep("short", [(1, 1)] * 131, noise=[(1, 0)])
    driver.sweep("short", [(1, 1)] * 131, noise=[(1, 0)])
    statuses = driver.statuses()
    assert statuses[1]["CFG_REJECT"] == 1
    assert statuses[1]["SHORT_ONLY"] == 1
    assert statuses[2]["CFG_REJECT"] == 1
    assert len(driver.bin_values()) == 3 * 128


def test_early_tlast_pads_with_zeros():
    driver = Driver()
    driver.register("CTRL", 1)
    driver.register("N_BINS", 64)
    driver.sweep("short", [(100, -100)] * 30, noise=[(2, 0)])
    values = driver.bin_values()
    assert len(values) == 64
    assert values[26] == (400, -400)
    assert values[27] == (300, -300)
    assert values[30] == (0, 0)
    assert driver.statuses()[0]["LEN_ERR"] == 1


def test_extra_beats_are_dropped():
    driver = Driver()
    driver.register("CTRL", 1)
    driver.register("N_BINS", 64)
    driver.sweep("short", [(100, 0)] * 67 + [(5000, 0)] * 3, noise=[(2, 0)])
    assert len(driver.bin_values()) == 64
    assert driver.bin_values()[63] == (400, 0)
    assert driver.statuses()[0]["LEN_ERR"] == 1


def test_abandoned_pri_and_dropped_long_sweep():
    driver = Driver()
    driver.register("N_BINS", 128)
    driver.register("OV_END", 95)
    driver.sweep("short", [(1, 0)] * 131, noise=[(1, 0)])
    driver.register("CTRL", 1)
    driver.sweep("short", [(1, 0)] * 131, noise=[(1, 0)])
    driver.sweep("long", [(1, 0)] * 211)
    driver.sweep("short", [(1, 0)] * 131, noise=[(1, 0)])
    statuses = driver.statuses()
    assert [status["sequence"] for status in statuses] == [1, 2]
    assert statuses[0]["PRI_DROP"] == 1
    assert statuses[1]["PRI_DROP"] == 1


def test_noise_miss_keeps_the_previous_noise():
    driver = Driver()
    driver.register("CTRL", 1)
    driver.register("N_BINS", 64)
    driver.sweep("short", [(1, 0)] * 67, noise=[(30, 40)])
    driver.sweep("short", [(1, 0)] * 67)
    driver.read(bm.REG["NOISE_S"])
    assert [status["NOISE_MISS"] for status in driver.statuses()] == [0, 1]
    assert driver.model.replies() == [bm.Word(2, 1, 2500)]


def test_register_reads_and_errors():
    driver = Driver(lanes=2)
    driver.register("STATS_CFG", 0xFFFF)
    driver.read(0x000, 22)
    replies = [word.tdata for word in driver.model.replies()]
    assert replies[0:10] == [0, 256, 32, 223, 3, 8, 0x7F, 0, 256, 256]
    assert replies[10:16] == [bm.ERROR_UNMAPPED] * 6
    assert replies[16:22] == [0x4000, 0, 0x8000, 0, 0, 0x02425255]
    driver.read(0x100 + 28, 1)
    driver.read(0x100 + 64, 1)
    assert [word.tdata for word in driver.model.replies()[-2:]] == [bm.ERROR_UNMAPPED] * 2


# At four lanes every lane field holds a lane: taps 28 to 31 of each lane and
# the addresses past lane 3 hold no tap, and the ID register reads 4
def test_coefficient_map_at_four_lanes():
    driver = Driver(lanes=4)
    taps = [(k - 56, 3 * k - 200) for k in range(112)]
    driver.load_bank(taps)
    driver.write(0x100 + 96 + 28, [bm.coefficient_word(5, 5)])
    driver.write(0x100 + 128 + 27, [bm.coefficient_word(6, 6)])
    driver.read(0x100 + 96, 32)
    driver.read(0x100 + 128 + 27, 1)
    driver.read(bm.REG["ID"], 1)
    replies = [word.tdata for word in driver.model.replies()]
    assert replies[:28] == [bm.coefficient_word(*tap) for tap in taps[84:]]
    assert replies[28:33] == [bm.ERROR_UNMAPPED] * 5
    assert replies[33] == 0x04425255


def test_coefficient_refused_during_a_long_sweep():
    rng = random.Random(4)
    driver = Driver()
    taps = [(rng.randint(-511, 511), rng.randint(-511, 511)) for _ in range(84)]
    driver.load_both_banks(taps)
    driver.register("N_BINS", 128)
    driver.register("OV_END", 95)
    driver.sweep("short", random_samples(rng, 131), noise=[(1, 0)])
    model = driver.model
    long_samples = random_samples(rng, 211)
    for index, sample in enumerate(long_samples):
        tuser = bm.TUSER_LONG | (bm.TUSER_START if index == 0 else 0)
        model.beat(bm.pack_sample(*sample), tuser, int(index == 210), driver.cycle)
        if index == 100:
            model.beat(bm.config_header(False, 0x100, 1), 9, 0, driver.cycle + 5)
            model.beat(bm.coefficient_word(7, 7), 8, 1, driver.cycle + 6)
            model.beat(bm.config_header(True, 0x100, 1), 9, 1, driver.cycle + 7)
        driver.cycle += 28
    driver.cycle += 300
    driver.read(0x100)
    assert model.replies()[0].tdata == bm.ERROR_COEF_BUSY
    assert model.replies()[1].tdata == bm.coefficient_word(*taps[0])
    assert driver.statuses()[-1]["COEF_REFUSED"] == 1


def test_read_while_a_reply_is_pending_is_dropped():
    driver = Driver()
    model = driver.model
    model.beat(bm.config_header(True, 0x000, 40), 9, 1, 10)
    model.beat(bm.config_header(True, 0x001, 1), 9, 1, 20)
    model.beat(bm.config_header(True, 0x001, 1), 9, 1, 200)
    assert len(model.replies()) == 41
    driver.cycle = 300
    driver.register("CTRL", 1)
    driver.register("N_BINS", 64)
    driver.sweep("short", [(1, 0)] * 67, noise=[(1, 0)])
    assert driver.statuses()[0]["READ_DROP"] == 1


def test_ambiguous_timing_raises():
    driver = Driver()
    model = driver.model
    model.beat(bm.config_header(True, 0x000, 40), 9, 1, 10)
    with pytest.raises(bm.AmbiguousTiming):
        model.beat(bm.config_header(True, 0x001, 1), 9, 1, 48)

    driver = Driver()
    driver.register("CTRL", 1)
    driver.write(0x100, [1])
    with pytest.raises(bm.AmbiguousTiming):
        driver.sweep("long", [(0, 0)] * 5)


def merged_ahead_of_long(lanes=2):
    """Both banks loaded, a merged PRI's short sweep sent, and the input idle."""
    rng = random.Random(7)
    driver = Driver(lanes=lanes)
    taps = [(rng.randint(-511, 511), rng.randint(-511, 511)) for _ in range(28 * lanes)]
    driver.load_both_banks(taps)
    driver.register("N_BINS", 80)
    driver.register("OV_END", 47)
    driver.sweep("short", random_samples(rng, 83), noise=[(1, 0)])
    return driver, taps, random_samples(rng, 80 + 28 * lanes - 1)


def long_beats(driver, samples, first_cycle):
    for index, beat in enumerate(bm.sweep_beats(samples, long=True)):
        driver.model.beat(*beat, first_cycle + 28 * index)
    driver.cycle = first_cycle + 28 * len(samples) + 300


# A read header one cycle ahead of a long sweep has every coefficient word
# refused, flagged in that PRI, and the next read is answered
def test_read_one_cycle_ahead_of_a_long_sweep_is_refused():
    driver, taps, samples = merged_ahead_of_long()
    model = driver.model
    model.beat(*bm.read_beats(0x100, 28)[0], driver.cycle)
    long_beats(driver, samples, driver.cycle + 1)
    driver.read(0x100, 1)
    words = model.replies()
    assert [(word.tdata, word.tlast) for word in words[:28]] == [(bm.ERROR_COEF_BUSY, 0)] * 27 + [(bm.ERROR_COEF_BUSY, 1)]
    assert words[28].tdata == bm.coefficient_word(*taps[0])
    assert driver.statuses()[-1]["COEF_REFUSED"] == 1


# Only that case is defined: a header two cycles ahead, and a write one cycle
# ahead, still raise
@pytest.mark.parametrize("access, ahead", [("read", 2), ("write", 1)])
def test_other_accesses_ahead_of_a_long_sweep_raise(access, ahead):
    driver, _, samples = merged_ahead_of_long()
    model = driver.model
    if access == "read":
        model.beat(*bm.read_beats(0x100, 28)[0], driver.cycle)
    else:
        header, data = bm.write_beats(0x100, [bm.coefficient_word(1, 1)])
        model.beat(*header, driver.cycle - 1)
        model.beat(*data, driver.cycle)
    with pytest.raises(bm.AmbiguousTiming):
        long_beats(driver, samples, driver.cycle + ahead)


# A read header one cycle ahead of a bank-swapping PRI start returns every word
# from the bank that was inactive at the header
def test_read_keeps_the_bank_of_its_header():
    driver = Driver(lanes=2)
    old = [(k, -k) for k in range(56)]
    new = [(-k, 2 * k) for k in range(56)]
    driver.load_bank(old)
    driver.register("CTRL", 3)
    driver.sweep("short", [(0, 0)] * 259, noise=[(1, 1)])
    driver.load_bank(new)
    driver.register("CTRL", 1)
    model = driver.model
    model.beat(*bm.read_beats(0x100, 28)[0], driver.cycle)
    driver.cycle += 1
    driver.sweep("short", [(0, 0)] * 259, noise=[(1, 1)])
    driver.read(0x100, 1)
    assert [word.tdata for word in model.replies()] == [bm.coefficient_word(*tap) for tap in new[:28]] + \
        [bm.coefficient_word(*old[0])]


def test_coefficient_window_edge_raises():
    driver = Driver()
    driver.register("CTRL", 1)
    driver.sweep("long", [(0, 0)] * 20)
    end = driver.cycle - 200 - 28 + 64
    driver.cycle = end + 50
    with pytest.raises(bm.AmbiguousTiming):
        driver.write(0x100, [1])


def test_reset_in_mid_packet_drops_the_data():
    driver = Driver()
    model = driver.model
    model.beat(bm.config_header(False, bm.REG["N_BINS"], 2), 9, 0, 5)
    model.beat(100, 8, 0, 6)
    model.reset(10)
    model.beat(64, 8, 1, 20)
    driver.cycle = 30
    driver.read(bm.REG["N_BINS"])
    driver.register("CTRL", 1)
    driver.sweep("short", [(1, 0)] * 259, noise=[(1, 0)])
    assert model.replies() == [bm.ResetMark(10), bm.Word(2, 1, 256)]
    status = driver.statuses()[0]
    assert status["CFG_DROP"] == 1
    assert status["sequence"] == 0


def test_reset_in_mid_sweep_lists_the_computed_prefix():
    driver = Driver()
    model = driver.model
    driver.register("CTRL", 1)
    driver.register("N_BINS", 64)
    driver.sweep("short", [(1, 0)] * 67, noise=[(1, 0)])
    driver.sweep("short", [(2, 0)] * 20, noise=[(1, 0)], tlast=False)
    model.reset(driver.cycle)
    bins = model.bins()
    assert len(bins) == 65 + 17 + 1
    assert bins[-1] == bm.ResetMark(driver.cycle)
    assert bins[-2] == bm.Word(0, 0, bm.pack_word(8, 0))
    epochs = model.epochs()
    assert len(epochs) == 2 and epochs[1].bins == []


def test_statistics_freshness():
    rng = random.Random(5)
    driver = Driver()
    taps = [(rng.randint(-511, 511), rng.randint(-511, 511)) for _ in range(84)]
    driver.load_both_banks(taps)
    driver.register("N_BINS", 128)
    driver.register("OV_START", 40)
    driver.register("OV_END", 60)

    def merged():
        driver.sweep("short", random_samples(rng, 131), noise=[(1, 0)])
        driver.sweep("long", random_samples(rng, 211), noise=[(1, 0)])

    merged()
    merged()
    driver.register("CTRL", 3)
    driver.register("OV_START", 32)
    driver.sweep("short", random_samples(rng, 131), noise=[(1, 0)])
    driver.register("CTRL", 2)
    merged()
    merged()
    init = [status["STATS_INIT"] for status in driver.statuses()]
    assert init == [0, 1, 0, 0, 1, 0]


def test_events_around_a_padded_input_end():
    def padded_pri(offset):
        driver = Driver()
        driver.register("CTRL", 1)
        driver.register("N_BINS", 64)
        driver.sweep("short", [(1, 0)] * 30, noise=[(1, 0)])
        last = driver.cycle - 200 - 28
        driver.model.beat(0, bm.TUSER_CONFIG, 0, last + offset)
        driver.cycle = last + offset + 100
        driver.sweep("short", [(1, 0)] * 67, noise=[(1, 0)])
        return [status["CFG_DROP"] for status in driver.statuses()]

    padded = 37
    assert padded_pri(10) == [1, 0]
    assert padded_pri(28 * (padded + 3)) == [0, 1]
    with pytest.raises(bm.AmbiguousTiming):
        padded_pri(28 * padded + 20)
