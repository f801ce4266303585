# ==============================================================================
# bru_model.py    Bit-exact reference model of Plateau-BRU
# ==============================================================================

from dataclasses import dataclass, field
from typing import NamedTuple


class ModelError(Exception):
    """Raised for input the block would turn into unknown values."""


class AmbiguousTiming(ModelError):
    """Raised when a beat is too close to a timing edge to predict the block."""


# ==============================================================================
# Arithmetic primitives
# ==============================================================================

def rnd_shift(value: int, shift: int) -> int:
    if shift < 0:
        raise ValueError(f"negative shift {shift}")
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value: int, bits: int) -> int:
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def usat(value: int, bits: int) -> int:
    return max(0, min((1 << bits) - 1, value))


def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack_sample(tdata: int) -> tuple[int, int]:
    return signed(tdata, 14), signed(tdata >> 16, 14)


def pack_sample(i: int, q: int) -> int:
    for part in (i, q):
        if not -8192 <= part <= 8191:
            raise ValueError(f"sample part {part} outside 14 bits")
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def pack_word(i: int, q: int) -> int:
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def unpack_word(word: int) -> tuple[int, int]:
    return signed(word, 16), signed(word >> 16, 16)


def complex_multiply(a: tuple[int, int], b: tuple[int, int]) -> tuple[int, int]:
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


# ==============================================================================
# Short-pulse compressor
# ==============================================================================

def short_compress(samples, n_bins: int, short_len: int, short_shift: int):
    if not 1 <= short_len <= 4:
        raise ValueError(f"short_len {short_len} outside 1..4")
    needed = n_bins + short_len - 1
    if len(samples) < needed:
        raise ValueError(f"short sweep has {len(samples)} samples, needs {needed}")

    bins = []
    for g in range(n_bins):
        window = samples[g:g + short_len]
        sum_i = sum(sample[0] for sample in window)
        sum_q = sum(sample[1] for sample in window)
        bins.append((sat(rnd_shift(sum_i, short_shift), 16), sat(rnd_shift(sum_q, short_shift), 16)))
    return bins


# ==============================================================================
# Long-pulse compressor
# ==============================================================================

def long_filter(samples, taps, n: int) -> tuple[int, int]:
    """Full-precision output y[n] = sum of h[k] * x[n - k] over every tap."""
    if n < len(taps) - 1 or n >= len(samples):
        raise ValueError(f"filter output {n} needs samples outside the sweep")
    acc_i = 0
    acc_q = 0
    for k, tap in enumerate(taps):
        product = complex_multiply(tap, samples[n - k])
        acc_i += product[0]
        acc_q += product[1]
    return acc_i, acc_q


def long_bin(samples, taps, g: int, long_shift: int) -> tuple[int, int]:
    y = long_filter(samples, taps, g + len(taps) - 1)
    return sat(rnd_shift(y[0], long_shift), 16), sat(rnd_shift(y[1], long_shift), 16)


def long_compress(samples, taps, n_bins: int, long_shift: int, lanes: int):
    if len(taps) != 28 * lanes:
        raise ValueError(f"{len(taps)} taps for {lanes} lanes")
    return [long_bin(samples, taps, g, long_shift) for g in range(n_bins)]


# ==============================================================================
# Overlap statistics
# ==============================================================================

def cross_power(long_value, short_value) -> tuple[int, int, int]:
    long_i, long_q = long_value
    short_i, short_q = short_value
    x_i = long_i * short_i + long_q * short_q
    x_q = long_q * short_i - long_i * short_q
    power = short_i * short_i + short_q * short_q
    return x_i, x_q, power


def stats_scale(x_i: int, x_q: int, power: int, stats_shift: int) -> tuple[int, int, int]:
    return (sat(rnd_shift(x_i, stats_shift), 22),
            sat(rnd_shift(x_q, stats_shift), 22),
            usat(rnd_shift(power, stats_shift), 20))


def smooth(mean: int, value: int, smooth_k: int) -> int:
    return mean + rnd_shift(value - mean, smooth_k)


def stats_step(entry, long_value, short_value, stats_shift: int, smooth_k: int, fresh: bool):
    """New statistics entry (XI, XQ, P) of one gate."""
    scaled = stats_scale(*cross_power(long_value, short_value), stats_shift)
    if fresh:
        return scaled
    if entry is None:
        raise ModelError("statistics entry smoothed before it was written")
    return tuple(smooth(mean, value, smooth_k) for mean, value in zip(entry, scaled))


def window_sums(entries) -> tuple[int, int, int]:
    sum_xi = sum(entry[0] for entry in entries)
    sum_xq = sum(entry[1] for entry in entries)
    sum_p = sum(entry[2] for entry in entries)
    if sat(sum_xi, 30) != sum_xi or sat(sum_xq, 30) != sum_xq or usat(sum_p, 28) != sum_p:
        raise ModelError("window sums exceed their widths")
    return sum_xi, sum_xq, sum_p


def entry_word(entry) -> int:
    return (entry[0] & 0x3FFFFF) | ((entry[1] & 0x3FFFFF) << 22) | (entry[2] << 44)


# ==============================================================================
# Noise power
# ==============================================================================

NOISE_GATES_MAX = 256


def noise_power(samples):
    """Mean power of the noise gates, or None for a sweep without noise gates."""
    if not samples:
        return None
    total = sum(i * i + q * q for i, q in samples[:NOISE_GATES_MAX])
    return min(total // len(samples[:NOISE_GATES_MAX]), 0xFFFF)


def noise_sigma(noise: int, gain: int) -> int:
    return (noise * gain) >> 8


# ==============================================================================
# Gain solver
# ==============================================================================

GAIN_UNIT = 1 << 14
WEIGHT_RESET = 0x8000


def gain_part(sum_x: int, sum_p: int) -> int:
    """One part of G = sum_x / sum_p in Q2.14, range-checked, truncated toward zero."""
    if sum_p <= 0:
        raise ValueError("gain division by a non-positive sum")
    if abs(sum_x) >= 2 * sum_p:
        return 32767 if sum_x > 0 else -32768
    quotient = (abs(sum_x) << 14) // sum_p
    return quotient if sum_x >= 0 else -quotient


def weight(gain_i: int, gain_q: int, sigma_s: int, sigma_l: int) -> int:
    magnitude = (gain_i * gain_i + gain_q * gain_q) >> 14
    term = min((magnitude * sigma_s) >> 14, (1 << 28) - 1)
    denominator = sigma_l + term
    if denominator == 0:
        return 0xFFFF
    return min((sigma_l << 16) // denominator, 0xFFFF)


def solve(sum_xi, sum_xq, sum_p, noise_s, noise_l, gain_s, gain_l, previous):
    """Returns (G_I, G_Q, w, sp_zero); previous is (G_I, G_Q, w) kept when sum_p is 0."""
    if sum_p == 0:
        return previous[0], previous[1], previous[2], True
    gain_i = gain_part(sum_xi, sum_p)
    gain_q = gain_part(sum_xq, sum_p)
    mix = weight(gain_i, gain_q, noise_sigma(noise_s, gain_s), noise_sigma(noise_l, gain_l))
    return gain_i, gain_q, mix, False


# ==============================================================================
# Blend
# ==============================================================================

REGION_SHORT = 0
REGION_WINDOW = 1
REGION_LONG = 2
REGION_SHORT_ONLY = 3


def blend_bin(region: int, short_value, long_value, gain, mix: int, out_shift: int):
    if region == REGION_SHORT_ONLY:
        return tuple(sat(rnd_shift(part, out_shift), 16) for part in short_value)
    if region == REGION_LONG:
        return tuple(sat(rnd_shift(part, out_shift), 16) for part in long_value)

    corrected = complex_multiply(gain, short_value)
    if region == REGION_SHORT:
        return tuple(sat(rnd_shift(part, 14 + out_shift), 16) for part in corrected)
    if region == REGION_WINDOW:
        mixed = [mix * part + (65536 - mix) * (long_part << 14)
                 for part, long_part in zip(corrected, long_value)]
        return tuple(sat(rnd_shift(part, 30 + out_shift), 16) for part in mixed)
    raise ValueError(f"unknown blend region {region}")


def blend_region(b: int, ov_start: int, ov_end: int, short_only: bool) -> int:
    if short_only:
        return REGION_SHORT_ONLY
    if b < ov_start:
        return REGION_SHORT
    if b <= ov_end:
        return REGION_WINDOW
    return REGION_LONG


def blend(short_bins, long_bins, gain, mix, ov_start, ov_end, out_shift, short_only):
    words = []
    for b, short_value in enumerate(short_bins):
        region = blend_region(b, ov_start, ov_end, short_only)
        long_value = None if short_only else long_bins[b]
        words.append(blend_bin(region, short_value, long_value, gain, mix, out_shift))
    return words


# ==============================================================================
# Status word
# ==============================================================================

STATUS_BITS = {
    "SHORT_ONLY":   8,
    "STATS_INIT":   9,
    "SP_ZERO":      10,
    "CFG_REJECT":   11,
    "COEF_REFUSED": 12,
    "CFG_DROP":     13,
    "LEN_ERR":      14,
    "NOISE_MISS":   15,
    "PRI_DROP":     16,
    "READ_DROP":    17,
    "STATUS_LOST":  18,
}


def status_word(flags, sequence: int, dropped: int = 0) -> int:
    word = min(dropped, 255)
    for name in flags:
        word |= 1 << STATUS_BITS[name]
    return word | ((sequence & 0xFF) << 24)


def status_fields(word: int) -> dict:
    fields = {name: (word >> bit) & 1 for name, bit in STATUS_BITS.items()}
    fields["dropped"] = word & 0xFF
    fields["sequence"] = word >> 24
    return fields


# ==============================================================================
# Output FIFO
# ==============================================================================

FIFO_PLACES = 5
FIFO_BIN_PLACES = 4


class LostStatus(NamedTuple):
    """A status word that found the output FIFO full, as it would have been sent."""
    tdata: int


def detector_output(words, stalls=()):
    """Bins and status words as the detector receives them when it stalls over whole PRIs.

    words holds one reset epoch's bins and status words in PRI order. Each stall (first,
    last) counts PRIs from 0 in that list: m_axis_tready_i falls while the port is idle
    before the first bin of PRI first, and rises after the status word of PRI last is due
    and before the next bin arrives. A lost status word is listed as LostStatus where it
    would have been sent.
    """
    stalled = set()
    for first, last in stalls:
        if first > last:
            raise ValueError(f"stall from PRI {first} to PRI {last}")
        stalled.update(range(first, last + 1))
    starts = {first for first, _ in stalls}

    received = []
    held = []
    dropped = 0
    lost = False
    pri = 0
    pri_open = False
    for word in words:
        # The port register comes first in held, then the FIFO
        if pri not in stalled or (pri in starts and not pri_open):
            held = []
        pri_open = True
        queued = held[1:]
        full = len(queued) >= FIFO_PLACES
        if word.tuser == 0:
            bins = sum(1 for entry in queued if entry.tuser == 0)
            if held and (full or bins >= FIFO_BIN_PLACES):
                dropped += 1
                continue
            if pri in stalled:
                held.append(word)
            received.append(word)
            continue

        tdata = word.tdata | min(dropped, 255) | (int(lost) << STATUS_BITS["STATUS_LOST"])
        if held and full:
            received.append(LostStatus(tdata))
            lost = True
        else:
            sent = word._replace(tdata=tdata)
            if pri in stalled:
                held.append(sent)
            received.append(sent)
            lost = False
        dropped = 0
        pri += 1
        pri_open = False

    if stalled and max(stalled) >= pri:
        raise ValueError(f"stall reaches PRI {max(stalled)}, but only {pri} PRIs were sent")
    return received


# ==============================================================================
# Registers and packets
# ==============================================================================

TUSER_START = 1
TUSER_LONG = 2
TUSER_NOISE = 4
TUSER_CONFIG = 8

# Writable registers: address, mask, reset value
REGISTERS = {
    "CTRL":         (0x000, 0x00000003, 0x0000),
    "N_BINS":       (0x001, 0x000001FF, 256),
    "OV_START":     (0x002, 0x000000FF, 32),
    "OV_END":       (0x003, 0x000000FF, 223),
    "SHORT_CFG":    (0x004, 0x00000033, 0x03),
    "LONG_SHIFT":   (0x005, 0x0000001F, 8),
    "STATS_CFG":    (0x006, 0x0000007F, 0x38),
    "OUT_SHIFT":    (0x007, 0x00000007, 0),
    "NOISE_GAIN_S": (0x008, 0x0000FFFF, 0x0100),
    "NOISE_GAIN_L": (0x009, 0x0000FFFF, 0x0100),
}

READ_ONLY = {
    "GAIN_I":  0x010,
    "GAIN_Q":  0x011,
    "WEIGHT":  0x012,
    "NOISE_S": 0x013,
    "NOISE_L": 0x014,
    "ID":      0x015,
}

REG = {name: entry[0] for name, entry in REGISTERS.items()}
REG.update(READ_ONLY)

COEF_BASE = 0x100
ERROR_COEF_BUSY = 0x80000001
ERROR_UNMAPPED = 0x80000002
ID_VALUE = 0x00425255

_WRITABLE = {entry[0]: (name, entry[1]) for name, entry in REGISTERS.items()}


def config_header(read: bool, address: int, count: int) -> int:
    if not 1 <= count <= 256:
        raise ValueError(f"packet count {count} outside 1..256")
    return (int(bool(read)) << 31) | ((count - 1) << 16) | (address & 0xFFF)


def coefficient_word(h_i: int, h_q: int) -> int:
    for part in (h_i, h_q):
        if not -512 <= part <= 511:
            raise ValueError(f"coefficient {part} outside 10 bits")
    return (h_i & 0x3FF) | ((h_q & 0x3FF) << 10)


def coefficient_address(lane: int, tap: int) -> int:
    return COEF_BASE + 32 * lane + tap


def sweep_beats(samples, long: bool = False, noise=(), tlast: bool = True) -> list:
    """(tdata, tuser, tlast) of a sweep: noise gates first, then the signal samples."""
    kind = TUSER_LONG if long else 0
    beats = [(sample, kind | TUSER_NOISE) for sample in noise] + [(sample, kind) for sample in samples]
    result = []
    for index, (sample, tuser) in enumerate(beats):
        if index == 0:
            tuser |= TUSER_START
        result.append((pack_sample(*sample), tuser, int(tlast and index == len(beats) - 1)))
    return result


def write_beats(address: int, values) -> list:
    """(tdata, tuser, tlast) of a write packet."""
    values = list(values)
    result = [(config_header(False, address, len(values)), TUSER_CONFIG | TUSER_START, 0)]
    for index, value in enumerate(values):
        result.append((value & 0xFFFFFFFF, TUSER_CONFIG, int(index == len(values) - 1)))
    return result


def read_beats(address: int, count: int = 1) -> list:
    return [(config_header(True, address, count), TUSER_CONFIG | TUSER_START, 1)]


def expected_samples(kind: str, n_bins: int, short_len: int, lanes: int) -> int:
    if kind == "short":
        return n_bins + short_len - 1
    return n_bins + 28 * lanes - 1


@dataclass(frozen=True)
class Settings:
    range_mode: int
    coef_bank: int
    n_bins: int
    ov_start: int
    ov_end: int
    short_len: int
    short_shift: int
    long_shift: int
    stats_shift: int
    smooth_k: int
    out_shift: int
    gain_s: int
    gain_l: int

    @classmethod
    def from_registers(cls, values: dict) -> "Settings":
        ctrl = values[REG["CTRL"]]
        short_cfg = values[REG["SHORT_CFG"]]
        stats_cfg = values[REG["STATS_CFG"]]
        return cls(range_mode=ctrl & 1,
                   coef_bank=(ctrl >> 1) & 1,
                   n_bins=values[REG["N_BINS"]],
                   ov_start=values[REG["OV_START"]],
                   ov_end=values[REG["OV_END"]],
                   short_len=(short_cfg & 3) + 1,
                   short_shift=(short_cfg >> 4) & 3,
                   long_shift=values[REG["LONG_SHIFT"]],
                   stats_shift=stats_cfg & 0xF,
                   smooth_k=(stats_cfg >> 4) & 7,
                   out_shift=values[REG["OUT_SHIFT"]],
                   gain_s=values[REG["NOISE_GAIN_S"]],
                   gain_l=values[REG["NOISE_GAIN_L"]])

    def valid(self) -> bool:
        if not 64 <= self.n_bins <= 256:
            return False
        if self.range_mode == 0:
            return 32 <= self.ov_start <= self.ov_end <= self.n_bins - 33
        return True

    def statistics_key(self) -> tuple:
        """Settings whose change makes the stored statistics stale."""
        return (self.ov_start, self.ov_end, self.n_bins, self.short_len, self.short_shift,
                self.long_shift, self.stats_shift, self.coef_bank)


def reset_registers() -> dict:
    return {entry[0]: entry[2] for entry in REGISTERS.values()}


# ==============================================================================
# Stream model
# ==============================================================================

class Word(NamedTuple):
    tuser: int
    tlast: int
    tdata: int


class ResetMark(NamedTuple):
    cycle: int


class Epoch(NamedTuple):
    reset_cycle: int | None
    bins: list
    replies: list
    stalls: list


@dataclass
class _Pri:
    sequence: int
    settings: Settings
    flags: set = field(default_factory=set)
    short_bins: list = field(default_factory=list)
    long_samples: list = field(default_factory=list)
    taps: list = field(default_factory=list)
    long_bins: dict = field(default_factory=dict)
    solved: tuple | None = None


@dataclass
class _CoefficientRead:
    header: int
    epoch: int
    reply_index: int
    word_index: int
    offsets: list
    previous: tuple


@dataclass
class _Sweep:
    kind: str
    pri: _Pri | None
    expected: int
    samples: list = field(default_factory=list)
    noise: list = field(default_factory=list)
    in_noise: bool = True
    overflow: bool = False


class Bru:
    """Beat-level model of the block's input and output streams.

    Every input beat is passed in order with the cycle in which it was accepted. The model
    returns the expected bins and status words of every PRI, and the reply words, as two
    ordered streams. Bins dropped at a full output FIFO are modelled only for the detector
    stalls given to detector_stall, which cover whole PRIs.

    Beat order decides every result except the rules below, which depend on time. A beat
    near one of their edges raises AmbiguousTiming instead of a guess, so a test generator
    must keep such beats clear of these edges (GUARD and COEF_GUARD cycles):

    - A coefficient write beat or read word is refused from the acceptance of a long
      sweep's first beat until 64 + 28 * padded cycles after the acceptance of its last
      beat (or of the sweep start that cut it). The beats that a sweep sends past its
      sample count are dropped and do not hold the window open. Beats within COEF_GUARD of that end, and
      within GUARD before the start, raise. Read word i of a packet is fetched at h + i. The one
      defined case inside GUARD is a read header accepted exactly one cycle before the long
      sweep's first beat: its first fetch falls in the cycle that accepts the long beat, so
      every coefficient word of its reply is refused.
    - A reply of N words holds the output for at least N cycles after its header h. A read
      header before h + N - GUARD is dropped (READ_DROP), one in [h + N - GUARD,
      h + 2N + 64) raises.
    - Event flags (COEF_REFUSED, CFG_DROP, READ_DROP) go to the PRI whose input ends next.
      For a sweep padded after an early tlast at t, the input ends near t + 28 * padded,
      and an event in [t + 28 * padded - GUARD, t + 28 * (padded + 2) + GUARD] raises.
      For an unpadded end at c, an event in (c, c + GUARD] raises.
    - Reads of GAIN_I, GAIN_Q and WEIGHT within 320 cycles of the sample that completes
      gate ov_end, and reads of NOISE_S and NOISE_L within 92 cycles of a sweep's last noise
      gate, raise (both with GUARD + 28 cycles of margin).

    The model does not see output stalls. A test that stalls the output must keep read
    headers well clear of a reply that may still be pending.

    A reset keeps the coefficient RAM and treats the statistics RAM as unwritten. Words
    listed before a ResetMark are the most the block may have sent before that reset, and
    the block sends a prefix of them.
    """

    GUARD = 8
    COEF_GUARD = 100
    SOLVE_CYCLES = 320
    NOISE_CYCLES = 92

    def __init__(self, lanes: int = 3):
        if not 2 <= lanes <= 4:
            raise ValueError(f"LANES {lanes} outside 2..4")
        self.lanes = lanes
        self.coef = {}
        self.log = []
        self._epochs = [Epoch(None, [], [], [])]
        self._words = []
        self._cycle = None
        self._power_on()

    # --------------------------------------------------------------------------
    # Results
    # --------------------------------------------------------------------------

    def bins(self) -> list:
        result = []
        for epoch in self.epochs():
            if epoch.reset_cycle is not None:
                result.append(ResetMark(epoch.reset_cycle))
            result.extend(epoch.bins)
        return result

    def replies(self) -> list:
        result = []
        for epoch in self._epochs:
            if epoch.reset_cycle is not None:
                result.append(ResetMark(epoch.reset_cycle))
            result.extend(epoch.replies)
        return result

    def words(self) -> list:
        """Every word as the output stage forms it, ahead of the output FIFO and its stalls."""
        return self._words + self._pending_words()

    def epochs(self) -> list:
        result = [Epoch(epoch.reset_cycle, list(epoch.bins), list(epoch.replies), list(epoch.stalls))
                  for epoch in self._epochs]
        result[-1].bins.extend(self._pending_words())
        return [epoch._replace(bins=detector_output(epoch.bins, epoch.stalls)) for epoch in result]

    def detector_stall(self, first: int, last: int):
        """m_axis_tready_i low over the whole output of PRIs first to last of this reset epoch.

        PRIs are counted from 0 among those of the epoch that send words, abandoned PRIs
        left out. The stall starts with the port idle and ends before the next PRI's first bin.
        """
        self._epochs[-1].stalls.append((first, last))

    @property
    def shadow(self) -> Settings:
        return Settings.from_registers(self._shadow)

    @property
    def working(self) -> Settings:
        return self._working

    # --------------------------------------------------------------------------
    # Reset
    # --------------------------------------------------------------------------

    def _power_on(self):
        self._shadow = reset_registers()
        self._working = Settings.from_registers(self._shadow)
        self.gain = (GAIN_UNIT, 0)
        self.mix = WEIGHT_RESET
        self.noise_s = 0
        self.noise_l = 0
        self.fresh = True
        self.stats_ram = [None] * 256
        self.sequence = 0
        self.events = set()
        self._packet = None
        self._reply = None
        self._sweep = None
        self._current = None
        self._waiting = None
        self._pending_capture = None
        self._coef_windows = []
        self._coef_fetch_end = None
        self._coef_last = None
        self._coef_read = None
        self._ambiguous = {"event": [], "gain": [], "noise": []}

    def reset(self, cycle: int):
        """rst_ni asserted at cycle: registers reset, RAM contents kept, unsent words lost."""
        self._advance(cycle)
        self._finish_capture()
        self._emit_partial()
        self.log.append((cycle, "reset"))
        coefficients = self.coef
        self._power_on()
        self.coef = coefficients
        self._epochs.append(Epoch(cycle, [], [], []))
        self._words.append(ResetMark(cycle))

    def _emit_partial(self):
        pri = self._current
        sweep = self._sweep
        if pri is None or sweep is None or sweep.pri is not pri or sweep.overflow:
            return
        settings = pri.settings
        if sweep.kind == "short" and settings.range_mode == 1:
            count = max(0, len(sweep.samples) - settings.short_len + 1)
            count = min(count, settings.n_bins)
            short_bins = short_compress(sweep.samples[:count + settings.short_len - 1], count,
                                        settings.short_len, settings.short_shift) if count else []
            words = blend(short_bins, None, None, None, 0, 0, settings.out_shift, True)
            self._emit_bins(words)
        elif sweep.kind == "long" and pri.solved is not None:
            count = max(0, len(sweep.samples) - 28 * self.lanes + 1)
            count = min(count, settings.n_bins)
            words = self._merged_words(pri, sweep.samples, count)
            self._emit_bins(words)

    # --------------------------------------------------------------------------
    # Beats
    # --------------------------------------------------------------------------

    def beat(self, tdata: int, tuser: int, tlast: int, cycle: int):
        """One accepted input beat."""
        if not 0 <= tdata <= 0xFFFFFFFF or not 0 <= tuser <= 15 or tlast not in (0, 1):
            raise ValueError(f"bad beat {tdata:#x} {tuser:#x} {tlast}")
        self._advance(cycle)
        if self._pending_capture is not None and cycle > self._pending_capture[2]:
            self._finish_capture()
        if tuser & TUSER_CONFIG:
            self._config_beat(tdata, tuser, tlast, cycle)
        else:
            self._finish_capture()
            self._sample_beat(tdata, tuser, tlast, cycle)

    def _advance(self, cycle: int):
        if not isinstance(cycle, int):
            raise ValueError(f"cycle {cycle!r} is not an integer")
        if self._cycle is not None and cycle < self._cycle:
            raise ValueError(f"cycle {cycle} before the previous beat at {self._cycle}")
        self._cycle = cycle

    def _check(self, kind: str, cycle: int, what: str):
        for low, high in self._ambiguous[kind]:
            if low <= cycle <= high:
                raise AmbiguousTiming(f"{what} at cycle {cycle} within [{low}, {high}]")

    def _event(self, name: str, cycle: int, timed: bool = True):
        if timed:
            self._check("event", cycle, name)
            if self._pending_capture is not None and cycle > self._pending_capture[2]:
                raise AmbiguousTiming(f"{name} at cycle {cycle} is later than a PRI input end "
                                      "that it precedes in beat order")
        self.events.add(name)
        self.log.append((cycle, name))

    # --------------------------------------------------------------------------
    # Sweeps and PRIs
    # --------------------------------------------------------------------------

    def _sample_beat(self, tdata, tuser, tlast, cycle):
        sweep = self._sweep
        if tuser & TUSER_START:
            if sweep is not None and not sweep.overflow:
                self.log.append((cycle, f"{sweep.kind} sweep cut, padded"))
                self._pad(sweep, cycle, capture_now=True)
            self._sweep = self._start_sweep(tuser, cycle)
            sweep = self._sweep
        elif sweep is None:
            self.log.append((cycle, "sample outside a sweep dropped"))
            return
        elif sweep.overflow:
            if tlast:
                self._sweep = None
            return

        sample = unpack_sample(tdata)
        if sweep.in_noise and tuser & TUSER_NOISE:
            sweep.noise.append(sample)
        else:
            if sweep.in_noise:
                self._noise_end(sweep, cycle)
            self._add_sample(sweep, sample, cycle)

        if len(sweep.samples) == sweep.expected:
            if tlast:
                self._sweep = None
            else:
                sweep.overflow = True
                self._flag(sweep, "LEN_ERR")
            self._end_sweep(sweep, cycle, cycle, capture_now=True)
        elif tlast:
            self.log.append((cycle, f"{sweep.kind} sweep ended early, padded"))
            self._pad(sweep, cycle, capture_now=False)
            self._sweep = None

    def _flag(self, sweep: _Sweep, name: str):
        if sweep.pri is not None:
            sweep.pri.flags.add(name)

    def _start_sweep(self, tuser, cycle) -> _Sweep:
        if not tuser & TUSER_LONG:
            abandoned = self._waiting is not None
            if abandoned:
                self.log.append((cycle, f"PRI {self._waiting.sequence} abandoned"))
                self._waiting = None
            pri = self._pri_start(cycle)
            if abandoned:
                pri.flags.add("PRI_DROP")
            self._current = pri
            expected = expected_samples("short", pri.settings.n_bins, pri.settings.short_len, self.lanes)
            return _Sweep("short", pri, expected)

        self._refuse_edge_read(cycle)
        if self._coef_last is not None and self._coef_last >= cycle - self.GUARD:
            raise AmbiguousTiming(f"coefficient access at {self._coef_last} too close to "
                                  f"the long sweep at {cycle}")
        if self._coef_fetch_end is not None and self._coef_fetch_end >= cycle - self.GUARD:
            raise AmbiguousTiming(f"coefficient read fetching until {self._coef_fetch_end} "
                                  f"when the long sweep starts at {cycle}")
        self._coef_windows.append([cycle, None])

        pri = self._waiting
        self._waiting = None
        if pri is None:
            self.log.append((cycle, "long sweep without a PRI dropped"))
            self._event("PRI_DROP", cycle, timed=False)
            expected = expected_samples("long", self._working.n_bins, 1, self.lanes)
            return _Sweep("long", None, expected)

        self._current = pri
        bank = pri.settings.coef_bank
        taps = []
        for lane in range(self.lanes):
            for tap in range(28):
                value = self.coef.get((bank, lane, tap))
                if value is None:
                    raise ModelError(f"long sweep reads unwritten coefficient bank {bank} "
                                     f"lane {lane} tap {tap}")
                taps.append(value)
        pri.taps = taps
        expected = expected_samples("long", pri.settings.n_bins, 1, self.lanes)
        return _Sweep("long", pri, expected)

    def _refuse_edge_read(self, cycle: int):
        """Refuses every coefficient word of a read whose header came one cycle before a long sweep."""
        read = self._coef_read
        self._coef_read = None
        if read is None or read.header != cycle - 1:
            return
        self._coef_last, self._coef_fetch_end = read.previous
        replies = self._epochs[read.epoch].replies
        for offset in read.offsets:
            refused = replies[read.reply_index + offset]._replace(tdata=ERROR_COEF_BUSY)
            replies[read.reply_index + offset] = refused
            self._words[read.word_index + offset] = refused
        self.log.append((cycle, f"read from cycle {read.header} refused by the long sweep"))
        self._event("COEF_REFUSED", cycle)

    def _pri_start(self, cycle) -> _Pri:
        sequence = self.sequence
        self.sequence = (self.sequence + 1) % 256
        taken = Settings.from_registers(self._shadow)
        flags = set()
        if taken.valid():
            if taken.statistics_key() != self._working.statistics_key():
                self.fresh = True
            self._working = taken
        else:
            flags.add("CFG_REJECT")
            self.log.append((cycle, f"PRI {sequence} settings rejected"))
        self.log.append((cycle, f"PRI {sequence} start"))
        return _Pri(sequence, self._working, flags)

    def _noise_end(self, sweep: _Sweep, cycle: int):
        sweep.in_noise = False
        if sweep.pri is None:
            return
        noise = noise_power(sweep.noise)
        if noise is None:
            sweep.pri.flags.add("NOISE_MISS")
        elif sweep.kind == "short":
            self.noise_s = noise
        else:
            self.noise_l = noise
        margin = self.GUARD + 28
        self._ambiguous["noise"].append((cycle - margin, cycle + self.NOISE_CYCLES + margin))

    def _add_sample(self, sweep: _Sweep, sample, cycle: int):
        sweep.samples.append(sample)
        pri = sweep.pri
        if sweep.kind != "long" or pri is None or pri.settings.range_mode == 1:
            return
        if len(sweep.samples) == pri.settings.ov_end + 28 * self.lanes:
            self._solve(pri, sweep.samples, cycle)

    def _pad(self, sweep: _Sweep, cycle: int, capture_now: bool):
        if sweep.pri is None:
            self._end_sweep(sweep, cycle, cycle, capture_now)
            return
        if sweep.in_noise:
            self._noise_end(sweep, cycle)
        self._flag(sweep, "LEN_ERR")
        padded = sweep.expected - len(sweep.samples)
        for index in range(padded):
            self._add_sample(sweep, (0, 0), cycle + 28 * (index + 1))
        self._end_sweep(sweep, cycle, cycle + 28 * padded, capture_now)

    def _end_sweep(self, sweep: _Sweep, cycle: int, last_cycle: int, capture_now: bool):
        if sweep.kind == "long":
            self._coef_windows[-1][1] = last_cycle + 64
        pri = sweep.pri
        if pri is None:
            return
        settings = pri.settings
        if sweep.kind == "short":
            pri.short_bins = short_compress(sweep.samples, settings.n_bins,
                                            settings.short_len, settings.short_shift)
            if settings.range_mode == 0:
                self._waiting = pri
                self._current = None
                return
        else:
            pri.long_samples = sweep.samples

        if capture_now:
            self._ambiguous["event"].append((cycle + 1, cycle + self.GUARD))
            self._finish_pri(pri)
        else:
            low = last_cycle - self.GUARD
            high = last_cycle + 56 + self.GUARD
            self._ambiguous["event"].append((low, high))
            self._pending_capture = (pri, low, high)

    def _finish_capture(self):
        if self._pending_capture is not None:
            pri = self._pending_capture[0]
            self._pending_capture = None
            self._finish_pri(pri)

    def _finish_pri(self, pri: _Pri):
        pri.flags |= self.events
        self.events = set()
        if self._current is pri:
            self._current = None
        self._emit(self._pri_words(pri, pri.flags), replies=False)
        self.log.append((self._cycle, f"PRI {pri.sequence} output"))

    def _pri_words(self, pri: _Pri, flags: set) -> list:
        settings = pri.settings
        if settings.range_mode == 1:
            flags = flags | {"SHORT_ONLY"}
            values = blend(pri.short_bins, None, None, None, 0, 0, settings.out_shift, True)
        else:
            values = self._merged_words(pri, pri.long_samples, settings.n_bins)
        words = [Word(0, 0, pack_word(*value)) for value in values]
        words.append(Word(1, 1, status_word(flags, pri.sequence)))
        return words

    def _pending_words(self) -> list:
        """Output of a PRI whose input end is still open, as if no further event came."""
        if self._pending_capture is None:
            return []
        pri = self._pending_capture[0]
        return self._pri_words(pri, pri.flags | self.events)

    def _merged_words(self, pri: _Pri, samples, count: int):
        settings = pri.settings
        gain = pri.solved[0:2]
        mix = pri.solved[2]
        words = []
        for b in range(count):
            region = blend_region(b, settings.ov_start, settings.ov_end, False)
            if b not in pri.long_bins:
                pri.long_bins[b] = long_bin(samples, pri.taps, b, settings.long_shift)
            long_value = pri.long_bins[b]
            words.append(blend_bin(region, pri.short_bins[b], long_value, gain, mix, settings.out_shift))
        return words

    def _solve(self, pri: _Pri, samples, cycle: int):
        settings = pri.settings
        fresh = self.fresh
        entries = []
        for g in range(settings.ov_start, settings.ov_end + 1):
            pri.long_bins[g] = long_bin(samples, pri.taps, g, settings.long_shift)
            entry = stats_step(self.stats_ram[g], pri.long_bins[g], pri.short_bins[g],
                               settings.stats_shift, settings.smooth_k, fresh)
            self.stats_ram[g] = entry
            entries.append(entry)
        if fresh:
            pri.flags.add("STATS_INIT")
            self.fresh = False
        sum_xi, sum_xq, sum_p = window_sums(entries)
        previous = (self.gain[0], self.gain[1], self.mix)
        gain_i, gain_q, mix, sp_zero = solve(sum_xi, sum_xq, sum_p, self.noise_s, self.noise_l,
                                             settings.gain_s, settings.gain_l, previous)
        if sp_zero:
            pri.flags.add("SP_ZERO")
        self.gain = (gain_i, gain_q)
        self.mix = mix
        pri.solved = (gain_i, gain_q, mix)
        margin = self.GUARD + 28
        self._ambiguous["gain"].append((cycle - margin, cycle + self.SOLVE_CYCLES + margin))
        self.log.append((cycle, f"PRI {pri.sequence} solved G=({gain_i}, {gain_q}) w={mix:#06x}"))

    # --------------------------------------------------------------------------
    # Configuration packets
    # --------------------------------------------------------------------------

    def _config_beat(self, tdata, tuser, tlast, cycle):
        if tuser & TUSER_START:
            self._packet = None
            read = (tdata >> 31) & 1
            count = ((tdata >> 16) & 0xFF) + 1
            address = tdata & 0xFFF
            if read:
                self._read_packet(address, count, cycle)
            elif not tlast:
                self._packet = [address, count]
            return

        if self._packet is None:
            self._event("CFG_DROP", cycle)
            return
        address, remaining = self._packet
        self._write(address, tdata, cycle)
        remaining -= 1
        if remaining == 0 or tlast:
            self._packet = None
        else:
            self._packet = [(address + 1) & 0xFFF, remaining]

    def _coefficient_slot(self, address: int):
        offset = address - COEF_BASE
        if offset < 0:
            return None
        lane = offset >> 5
        tap = offset & 31
        if lane >= self.lanes or tap >= 28:
            return None
        return lane, tap

    def _coef_refused(self, cycle: int) -> bool:
        self._coef_last = cycle
        refused = False
        for start, end in self._coef_windows:
            if cycle < start:
                continue
            if end is None:
                refused = True
                continue
            if abs(cycle - end) <= self.COEF_GUARD:
                raise AmbiguousTiming(f"coefficient access at cycle {cycle} within "
                                      f"{self.COEF_GUARD} of the refusal end {end}")
            if cycle < end:
                refused = True
        return refused

    def _write(self, address: int, value: int, cycle: int):
        if address in _WRITABLE:
            name, mask = _WRITABLE[address]
            self._shadow[address] = value & mask
            self.log.append((cycle, f"write {name} = {value & mask:#x}"))
            return
        slot = self._coefficient_slot(address)
        if slot is None:
            return
        if self._coef_refused(cycle):
            self._event("COEF_REFUSED", cycle)
            return
        bank = 1 - self._working.coef_bank
        self.coef[(bank, slot[0], slot[1])] = (signed(value, 10), signed(value >> 10, 10))

    def _read_packet(self, address: int, count: int, cycle: int):
        if self._reply is not None:
            header, length = self._reply
            if cycle < header + length - self.GUARD:
                self._event("READ_DROP", cycle)
                return
            if cycle < header + 2 * length + 64:
                raise AmbiguousTiming(f"read header at cycle {cycle} while the reply "
                                      f"from {header} may be pending")
        self._reply = (cycle, count)
        previous = (self._coef_last, self._coef_fetch_end)
        words = []
        offsets = []
        for index in range(count):
            if self._coefficient_slot(address) is not None:
                offsets.append(index)
            value = self._read(address, cycle + index, cycle)
            words.append(Word(2, int(index == count - 1), value))
            address = (address + 1) & 0xFFF
        self._coef_read = None
        if offsets:
            self._coef_read = _CoefficientRead(cycle, len(self._epochs) - 1, len(self._epochs[-1].replies),
                                               len(self._words), offsets, previous)
        self._emit(words, replies=True)

    def _read(self, address: int, fetch_cycle: int, header_cycle: int) -> int:
        if address in _WRITABLE:
            return self._shadow[address]
        if address in (READ_ONLY["GAIN_I"], READ_ONLY["GAIN_Q"], READ_ONLY["WEIGHT"]):
            self._check("gain", header_cycle, "gain or weight read")
            value = {READ_ONLY["GAIN_I"]: self.gain[0],
                     READ_ONLY["GAIN_Q"]: self.gain[1],
                     READ_ONLY["WEIGHT"]: self.mix}[address]
            return value & 0x7FFFFFFF
        if address in (READ_ONLY["NOISE_S"], READ_ONLY["NOISE_L"]):
            self._check("noise", header_cycle, "noise read")
            return self.noise_s if address == READ_ONLY["NOISE_S"] else self.noise_l
        if address == READ_ONLY["ID"]:
            return ID_VALUE | (self.lanes << 24)
        slot = self._coefficient_slot(address)
        if slot is None:
            return ERROR_UNMAPPED
        self._coef_fetch_end = fetch_cycle
        if self._coef_refused(fetch_cycle):
            self._event("COEF_REFUSED", fetch_cycle)
            return ERROR_COEF_BUSY
        bank = 1 - self._working.coef_bank
        value = self.coef.get((bank, slot[0], slot[1]))
        if value is None:
            raise ModelError(f"read of unwritten coefficient bank {bank} lane {slot[0]} tap {slot[1]}")
        return coefficient_word(*value)

    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------

    def _emit_bins(self, values):
        self._emit([Word(0, 0, pack_word(*value)) for value in values], replies=False)

    def _emit(self, words, replies: bool):
        epoch = self._epochs[-1]
        (epoch.replies if replies else epoch.bins).extend(words)
        self._words.extend(words)
