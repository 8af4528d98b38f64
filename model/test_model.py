"""Tests of the reference model, the coefficient table and the generated files."""

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fit_coefficients  # noqa: E402
import make_vectors  # noqa: E402
import settle  # noqa: E402
import tiadc_model as model  # noqa: E402

TAPS = model.read_fir_taps()


def random_frames(seed, count, limit=2048):
    rng = random.Random(seed)
    return [[rng.randint(-limit, limit - 1) for _ in range(4)] for _ in range(count)]


# Generated files

def test_coefficient_package_is_current():
    text = fit_coefficients.render(fit_coefficients.coefficient_tables())
    assert fit_coefficients.DEFAULT_OUT.read_text() == text


def test_vector_file_is_current():
    assert make_vectors.DEFAULT_OUT.read_text() == make_vectors.render(TAPS)


# Coefficients

@pytest.mark.parametrize("taps", range(4, 9))
def test_coefficient_range_and_centre(taps):
    table = model.coefficients(taps)
    centre = -model.tap_first(taps)
    assert all(-2048 <= c <= 2047 for row in table for c in row)
    assert list(table[0]) == [1024 if t == centre else 0 for t in range(taps)]
    assert abs(sum(table[1])) <= 2


def test_four_taps_match_lagrange_exactly():
    exact = fit_coefficients.fit(4)
    for d in (Fraction(-1, 4), Fraction(1, 7), Fraction(1, 4)):
        weights = fit_coefficients.lagrange(4, d)
        fitted = [sum(exact[b][t] * d ** b for b in range(4)) for t in range(4)]
        assert fitted == weights


# Correction path

def test_unit_corrections_give_sixteen_times_input():
    frames = random_frames(1, 64)
    out = model.correct_frames(frames, [0] * 4, [model.GAIN_ONE] * 4, [0] * 4, TAPS)
    assert out == [[16 * x for x in frame] for frame in frames[1:-1]]


def test_positive_delay_reads_later_signal():
    freq = 0.02
    frames = [[round(1500 * math.sin(2 * math.pi * freq * (4 * m + k))) for k in range(4)] for m in range(16)]
    dc = 256
    out = model.correct_frames(frames, [0, dc, dc, dc], [model.GAIN_ONE] * 4, [0] * 4, TAPS)
    for m, frame in enumerate(out, start=1):
        for k in (1, 2, 3):
            later = 16 * 1500 * math.sin(2 * math.pi * freq * (4 * m + k + dc / 2048))
            assert abs(frame[k] - later) < 40


def test_trim_rounding_and_saturation():
    assert model.trim(16, model.GAIN_ONE, 0) == 16
    assert model.trim(3, 0x4000, 0) == 2
    assert model.trim(-3, 0x4000, 0) == -1
    assert model.trim(32767 * 16, 0xFFFF, 0) == 32767
    assert model.trim(-2048 * 16, 0xFFFF, -2048) == -32768
    assert model.trim(100, 0, -7) == -7


def test_horner_rounds_each_stage():
    assert model.horner([0, 0, 0, 1024], 1024) == 128
    assert model.horner([5, 0, 0, 0], -512) == 5
    assert model.horner([0, 3, 0, 0], 1024) == 2
    assert model.horner([0, -3, 0, 0], 1024) == -1


def test_full_scale_fits_the_widths():
    worst = [[-2048, 2047, -2048, 2047], [2047, -2048, 2047, -2048]] * 8
    for dc in (-512, 511):
        model.correct_frames(worst, [0, dc, dc, dc], [0xFFFF] * 4, [2047] * 4, TAPS)
    with pytest.raises(OverflowError):
        model.check_signed("v", 1 << 20, model.BRANCH_W)


def test_vectorized_path_equals_model():
    frames = random_frames(2, 48)
    corrections = ([0, -512, 300, 511], [65535, 0x6000, 0x8123, 1], [-2048, 17, -5, 2047])
    fast = settle.correct(np.asarray(frames, dtype=np.int64), *corrections, TAPS)
    assert fast.tolist() == model.correct_frames(frames, *corrections, TAPS)


def test_pack_ddc_lane_order():
    assert model.pack_ddc([1, -1, 0, 0x1234]) == 0x1234_0000_FFFF_0001
    assert model.unpack_raw(model.pack_raw([5, -6, 7, -2048], [1, 0, 0, 1])) == [5, -6, 7, -2048]


# Statistics and totals

def test_block_statistics_small_case():
    words = [[0] * 4 for _ in range(model.SNAP_WORDS)]
    for w in range(model.SNAP_WORDS):
        words[w] = [1, 2, 3, 4] if w % 2 else [-1, -2, -3, -4]
    unit = ([0] * 4, [model.GAIN_ONE] * 4, [0] * 4)
    stats = model.block_statistics(words, *unit, TAPS)
    assert stats[:4] == [16 * v for v in (1, 2, 3, 4)]
    assert stats[4:8] == [2045 * 256 * v * v for v in (1, 2, 3, 4)]
    assert stats[8:11] == [2045 * 256 * a * b for a, b in ((1, 2), (2, 3), (3, 4))]
    assert stats[11] == -2045 * 256 * 4
    fast = settle.statistics(np.asarray(words, dtype=np.int64), *unit, TAPS)
    assert fast == stats


def test_totals_cover_the_last_sixteen_blocks():
    estimator = model.Estimator(taps=TAPS)
    blocks = [[b * 1000 + i for i in range(12)] for b in range(20)]
    for stats in blocks:
        estimator.add_block(stats)
    assert estimator.valid_slots == 16
    assert estimator.totals == [sum(stats[i] for stats in blocks[-16:]) for i in range(12)]


def test_totals_clear_after_a_change():
    estimator = model.Estimator(taps=TAPS)
    estimator.add_block([10 ** 6, 0, 0, 0] + [10 ** 9] * 4 + [0] * 4)
    decision = estimator.decide()
    assert decision.changed
    assert estimator.offset[0] == -16
    assert estimator.valid_slots == 0 and estimator.totals == [0] * 12


# Step rules

def statistics_for(mean=(0, 0, 0, 0), power=(10 ** 9,) * 4, products=(0, 0, 0, 0)):
    return list(mean) + list(power) + list(products)


def test_offset_threshold_is_half_a_step():
    estimator = model.Estimator(taps=TAPS)
    bound = 1 << (4 + 10)
    estimator.add_block(statistics_for(mean=(bound, bound + 1, -bound, -bound - 1)))
    wanted = estimator.directions()
    assert [wanted[("offset", k)] for k in range(4)] == [0, -1, 0, 1]


def test_gain_and_delay_directions():
    estimator = model.Estimator(taps=TAPS)
    q = 1 << 30
    estimator.add_block(statistics_for(power=(q, q + (q >> 10), q - (q >> 10), q), products=(0, q >> 8, 0, 0)))
    wanted = estimator.directions()
    assert wanted[("gain", 1)] == -1 and wanted[("gain", 2)] == 1 and wanted[("gain", 3)] == 0
    assert wanted[("delay", 1)] == -1 and wanted[("delay", 2)] == 1 and wanted[("delay", 3)] == 0


def test_exponent_drops_on_reversal_only():
    estimator = model.Estimator(taps=TAPS)
    quantity = ("gain", 1)
    q = 1 << 30
    sequence = [1, 1, -1, -1, 1]
    values = []
    for sign in sequence:
        estimator.add_block(statistics_for(power=(q, q - sign * (q >> 6), q, q)))
        estimator.decide()
        values.append(estimator.gain[1])
    assert values == [32768 + 64, 32768 + 128, 32768 + 96, 32768 + 64, 32768 + 80]
    assert estimator.exponent[quantity] == 4


def test_exponent_stops_at_step_min_and_values_clamp():
    settings = model.Settings(offset_step_max=2, offset_step_min=1)
    estimator = model.Estimator(settings=settings, taps=TAPS)
    estimator.offset[0] = 2046
    for sign in (-1, 1, -1):
        estimator.add_block(statistics_for(mean=(sign * (1 << 20), 0, 0, 0)))
        estimator.decide()
    assert estimator.exponent[("offset", 0)] == 1
    assert estimator.offset[0] == 2047


def test_bus_write_restarts_step_control():
    estimator = model.Estimator(taps=TAPS)
    estimator.exponent[("delay", 2)] = 1
    estimator.last_direction[("delay", 2)] = -1
    estimator.bus_write("delay", 2, 600)
    assert estimator.delay[2] == 511
    assert estimator.exponent[("delay", 2)] == 6 and estimator.last_direction[("delay", 2)] == 0


def test_blocks_per_step_waits_for_enough_slots():
    estimator = model.Estimator(settings=model.Settings(blocks_per_step=3), taps=TAPS)
    for expected in (None, None):
        estimator.add_block(statistics_for(mean=(1 << 20, 0, 0, 0)))
        assert estimator.decide() is expected
    estimator.add_block(statistics_for(mean=(1 << 20, 0, 0, 0)))
    assert estimator.decide().changed


def test_register_decode():
    settings = model.Settings.from_registers(0x0A123456, 0x00000F07)
    assert (settings.delay_step_max, settings.delay_step_min) == (6, 5)
    assert (settings.gain_step_max, settings.gain_step_min) == (4, 3)
    assert (settings.offset_step_max, settings.offset_step_min) == (2, 1)
    assert settings.blocks_per_step == 11
    assert (settings.gain_shift, settings.delay_shift) == (7, 15)


# Alignment

def lane_samples(lead, length, marker_at):
    samples = [(lead + i) & 0xFFF for i in range(length)]
    samples[marker_at] = model.MARKER
    return samples


def test_marker_alignment_gives_equal_instants():
    # Every lane sees the marker at sampling instant 40, and the readers start at different entries.
    lanes = [model.capture_entries(lane_samples(100 * k, 120, 40)) for k in range(4)]
    seen = [lane[start:] for lane, start in zip(lanes, (3, 5, 4, 6))]
    method, heads = model.align(seen, after_core_reset=False)
    frames = model.aligned_frames(seen, heads)
    assert method == "marker"
    assert frames[0] == [model.MARKER] * 4
    assert frames[5] == [(100 * k + 45) & 0xFFF for k in range(4)]


def test_count_alignment_after_core_reset():
    lanes = [model.capture_entries(lane_samples(100 * k, 200, 10)) for k in range(4)]
    seen = [lane[start:] for lane, start in zip(lanes, (60, 61, 62, 61))]
    method, heads = model.align(seen, after_core_reset=True)
    assert method == "count"
    assert [lane[head].count for lane, head in zip(seen, heads)] == [seen[2][0].count] * 4
    assert model.aligned_frames(seen, heads)[0] == [(100 * k + 124) & 0xFFF for k in range(4)]


def test_alignment_waits_without_markers():
    lanes = [model.capture_entries([(i + 1) & 0xFFF for i in range(40)]) for _ in range(4)]
    assert model.align(lanes, after_core_reset=True) is None
    assert model.latest_count([0, 8]) is None
    assert model.latest_count([15, 0, 1]) == 1
