"""Bit-exact reference of the correction path, the estimator and frame alignment."""

import re
import sys
from dataclasses import dataclass, field
from functools import lru_cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fit_coefficients  # noqa: E402

REPO = Path(__file__).resolve().parent.parent

SAMPLE_W = 12
BRANCH_W = 21
HORNER_W = 22
DELAY_W = 10
GAIN_W = 16
OFFSET_W = 12
OUT_W = 16
GAIN_ONE = 1 << 15

SNAP_WORDS = 2048
FIRST_WORD = 1
LAST_WORD = 2045
STAT_SLOTS = 16
TOTAL_W = 48
M_W = 28
Q_W = 42
P_W = 43

MARKER = 0x1000
COUNT_MOD = 16

DELAY_RANGE = (-(1 << (DELAY_W - 1)), (1 << (DELAY_W - 1)) - 1)
GAIN_RANGE = (0, (1 << GAIN_W) - 1)
OFFSET_RANGE = (-(1 << (OFFSET_W - 1)), (1 << (OFFSET_W - 1)) - 1)

EST_STEP_RESET = 0x00040606
EST_DEADBAND_RESET = 0x0000100C


def read_fir_taps(package=REPO / "rtl" / "tiadc_pkg.sv"):
    match = re.search(r"localparam\s+int\s+FIR_TAPS\s*=\s*(\d+)\s*;", Path(package).read_text())
    if not match:
        raise RuntimeError(f"FIR_TAPS not found in {package}")
    return int(match.group(1))


@lru_cache(maxsize=None)
def coefficients(taps):
    table = fit_coefficients.quantize(fit_coefficients.fit(taps))
    return tuple(tuple(row) for row in table)


def tap_first(taps):
    return fit_coefficients.tap_first(taps)


# Fixed-point helpers

def signed_range(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def check_signed(name, value, width):
    low, high = signed_range(width)
    if not low <= value <= high:
        raise OverflowError(f"{name} = {value} does not fit {width} bits signed")
    return value


def check_unsigned(name, value, width):
    if not 0 <= value < (1 << width):
        raise OverflowError(f"{name} = {value} does not fit {width} bits unsigned")
    return value


def saturate(value, width):
    low, high = signed_range(width)
    return min(max(value, low), high)


def clamp(value, bounds):
    return min(max(value, bounds[0]), bounds[1])


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# Correction path

def branch_sums(taps_samples, taps):
    """taps_samples[t] is x[n + tap_first + t]."""
    table = coefficients(taps)
    result = []
    for b in range(4):
        total = sum(c * x for c, x in zip(table[b], taps_samples))
        result.append(check_signed(f"v{b}", (total + 32) >> 6, BRANCH_W))
    return result


def horner(v, dc):
    acc = v[3]
    for b in (2, 1, 0):
        acc = ((acc * dc + 1024) >> 11) + v[b]
        check_signed(f"a{b}", acc, HORNER_W)
    return acc


def trim(y, gain, offset):
    z = (y * gain + (1 << 14)) >> 15
    return saturate(z + offset, OUT_W)


def farrow(taps_samples, dc, taps):
    return horner(branch_sums(taps_samples, taps), dc)


def lane_taps(stream, n, taps):
    first = tap_first(taps)
    return [stream[n + first + t] for t in range(taps)]


def correct_frame(frames, m, delay, gain, offset, taps):
    stream = [x for frame in frames[m - 1:m + 2] for x in frame]
    out = []
    for k in range(4):
        n = 4 + k
        if k == 0:
            y = stream[n] * 16
        else:
            y = farrow(lane_taps(stream, n, taps), delay[k], taps)
        out.append(trim(y, gain[k], offset[k]))
    return out


def correct_frames(frames, delay, gain, offset, taps):
    """Corrected frames 1..len(frames)-2, the ones with both neighbours present."""
    return [correct_frame(frames, m, delay, gain, offset, taps) for m in range(1, len(frames) - 1)]


def pack_ddc(out):
    word = 0
    for k, value in enumerate(out):
        word |= to_unsigned(value, OUT_W) << (OUT_W * k)
    return word


def pack_raw(frame, ovr=(0, 0, 0, 0)):
    word = 0
    for k, value in enumerate(frame):
        word |= ((ovr[k] << SAMPLE_W) | to_unsigned(value, SAMPLE_W)) << (13 * k)
    return word


def unpack_raw(word):
    return [to_signed((word >> (13 * k)) & 0xFFF, SAMPLE_W) for k in range(4)]


# Estimator statistics

def block_statistics(words, delay, gain, offset, taps):
    if len(words) != SNAP_WORDS:
        raise ValueError(f"snapshot has {len(words)} words, not {SNAP_WORDS}")
    corrected = {w: correct_frame(words, w, delay, gain, offset, taps) for w in range(FIRST_WORD, LAST_WORD + 2)}

    sums = [0] * 4
    squares = [0] * 4
    products = [0] * 4
    for w in range(FIRST_WORD, LAST_WORD + 1):
        y = corrected[w]
        after = corrected[w + 1]
        for k in range(4):
            sums[k] += y[k]
            squares[k] += y[k] * y[k]
            products[k] += y[k] * (y[k + 1] if k < 3 else after[0])

    for k in range(4):
        check_signed(f"M{k}", sums[k], M_W)
        check_unsigned(f"Q{k}", squares[k], Q_W)
        check_signed(f"P{k}", products[k], P_W)
    return sums + squares + products


# Step control

QUANTITIES = (
    [("delay", k) for k in (1, 2, 3)]
    + [("gain", k) for k in (1, 2, 3)]
    + [("offset", k) for k in (0, 1, 2, 3)]
)

RANGES = {"delay": DELAY_RANGE, "gain": GAIN_RANGE, "offset": OFFSET_RANGE}


@dataclass
class Settings:
    delay_step_max: int = 6
    delay_step_min: int = 0
    gain_step_max: int = 6
    gain_step_min: int = 0
    offset_step_max: int = 4
    offset_step_min: int = 0
    blocks_per_step: int = 1
    gain_shift: int = 12
    delay_shift: int = 16

    @classmethod
    def from_registers(cls, est_step=EST_STEP_RESET, est_deadband=EST_DEADBAND_RESET):
        nibble = [(est_step >> (4 * i)) & 0xF for i in range(7)]
        return cls(
            delay_step_max=nibble[0],
            delay_step_min=nibble[1],
            gain_step_max=nibble[2],
            gain_step_min=nibble[3],
            offset_step_max=nibble[4],
            offset_step_min=nibble[5],
            blocks_per_step=nibble[6] + 1,
            gain_shift=est_deadband & 0x1F,
            delay_shift=(est_deadband >> 8) & 0x1F,
        )

    def step_limits(self, kind):
        return getattr(self, f"{kind}_step_min"), getattr(self, f"{kind}_step_max")


@dataclass
class Decision:
    directions: dict
    changed: bool


@dataclass
class Estimator:
    settings: Settings = field(default_factory=Settings)
    taps: int = 6
    delay: list = field(default_factory=lambda: [0, 0, 0, 0])
    gain: list = field(default_factory=lambda: [GAIN_ONE] * 4)
    offset: list = field(default_factory=lambda: [0, 0, 0, 0])

    def __post_init__(self):
        self.slots = [[0] * 12 for _ in range(STAT_SLOTS)]
        self.valid = [False] * STAT_SLOTS
        self.totals = [0] * 12
        self.blocks_done = 0
        self.exponent = {q: self.settings.step_limits(q[0])[1] for q in QUANTITIES}
        self.last_direction = {q: 0 for q in QUANTITIES}

    @property
    def valid_slots(self):
        return sum(self.valid)

    def value(self, quantity):
        kind, lane = quantity
        return getattr(self, kind)[lane]

    def set_value(self, quantity, value):
        kind, lane = quantity
        getattr(self, kind)[lane] = value

    def bus_write(self, kind, lane, value):
        quantity = (kind, lane)
        if kind == "delay" and lane == 0:
            return
        self.set_value(quantity, clamp(value, RANGES[kind]))
        if quantity in self.exponent:
            self.exponent[quantity] = self.settings.step_limits(kind)[1]
            self.last_direction[quantity] = 0

    def clear_statistics(self):
        self.valid = [False] * STAT_SLOTS
        self.totals = [0] * 12

    def add_block(self, stats):
        slot = self.blocks_done % STAT_SLOTS
        for i in range(12):
            total = self.totals[i] + stats[i]
            if self.valid[slot]:
                total -= self.slots[slot][i]
            self.totals[i] = check_signed(f"T{i}", total, TOTAL_W)
        self.slots[slot] = list(stats)
        self.valid[slot] = True
        self.blocks_done += 1

    def directions(self):
        """-1 lowers the value, +1 raises it."""
        n = self.valid_slots
        t = self.totals
        wanted = {}
        # Bounds use the exponents before any reversal lowers them
        for k in range(4):
            bound = n << (self.exponent[("offset", k)] + 10)
            wanted[("offset", k)] = -1 if t[k] > bound else (1 if t[k] < -bound else 0)
        power_ref = t[4]
        for k in (1, 2, 3):
            difference = t[4 + k] - t[4]
            bound = power_ref >> self.settings.gain_shift
            wanted[("gain", k)] = -1 if difference > bound else (1 if difference < -bound else 0)
        for k in (1, 2, 3):
            difference = t[8 + k] - t[8 + k - 1]
            bound = power_ref >> self.settings.delay_shift
            wanted[("delay", k)] = -1 if difference > bound else (1 if difference < -bound else 0)
        return wanted

    def decide(self):
        if self.valid_slots < self.settings.blocks_per_step:
            return None
        wanted = self.directions()
        changed = False
        for quantity in QUANTITIES:
            direction = wanted[quantity]
            if direction == 0:
                continue
            kind = quantity[0]
            step_min, _ = self.settings.step_limits(kind)

            # A reversal lowers the exponent before the step. The direction is kept even when
            # the clamp leaves the value as it was.
            if self.last_direction[quantity] == -direction:
                self.exponent[quantity] = max(self.exponent[quantity] - 1, step_min)
            self.last_direction[quantity] = direction

            old = self.value(quantity)
            new = clamp(old + direction * (1 << self.exponent[quantity]), RANGES[kind])
            if new != old:
                self.set_value(quantity, new)
                changed = True
        if changed:
            self.clear_statistics()
        return Decision(wanted, changed)

    def run_block(self, words):
        stats = block_statistics(words, self.delay, self.gain, self.offset, self.taps)
        self.add_block(stats)
        return self.decide()


# Lane capture and alignment at frame level

@dataclass
class Entry:
    first: int
    second: int
    count: int
    marker_seen: bool


def capture_entries(samples):
    """FIFO entries of one lane from its raw 13-bit samples in time order, starting at a lane reset."""
    entries = []
    count = -1
    marker_seen = False
    for i in range(0, len(samples) - 1, 2):
        first, second = samples[i], samples[i + 1]
        if first == MARKER:
            count = 0
            marker_seen = True
        else:
            count = (count + 1) % COUNT_MOD
        entries.append(Entry(first, second, count, marker_seen))
    return entries


def latest_count(counts):
    """The count that every other count trails by less than half the count range."""
    for candidate in counts:
        if all((candidate - other) % COUNT_MOD < COUNT_MOD // 2 for other in counts):
            return candidate
    return None


def align(lanes, after_core_reset):
    """Head entry index of every lane once aligned, and how, or None while waiting for markers.

    lanes holds each lane's entries from the first one its reader sees.
    """
    if after_core_reset and all(lane and lane[0].marker_seen for lane in lanes):
        target = latest_count([lane[0].count for lane in lanes])
        if target is not None:
            heads = []
            for lane in lanes:
                index = next((i for i, entry in enumerate(lane) if entry.count == target), None)
                if index is None:
                    return None
                heads.append(index)
            return "count", heads

    heads = []
    for lane in lanes:
        index = next((i for i, entry in enumerate(lane) if entry.first == MARKER), None)
        if index is None:
            return None
        heads.append(index)
    return "marker", heads


def aligned_frames(lanes, heads):
    length = min(len(lane) - head for lane, head in zip(lanes, heads))
    frames = []
    for i in range(length):
        entries = [lane[head + i] for lane, head in zip(lanes, heads)]
        frames.append([entry.first for entry in entries])
        frames.append([entry.second for entry in entries])
    return frames
