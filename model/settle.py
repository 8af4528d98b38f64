#!/usr/bin/env python3
"""Closed-loop settling of the estimator against a converter model with injected mismatch."""

import argparse
import math
import sys
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tiadc_model as model  # noqa: E402

FS = 4.9152e9
TS_PS = 1e12 / FS
FULL_SCALE = 2048
BLOCK_SPACING = 10_300
SPUR_FRAMES = 16_384


@dataclass
class Case:
    name: str
    tones: tuple
    skew_ps: tuple = (0.0, 0.0, 0.0, 0.0)
    gains: tuple = (1.0, 1.0, 1.0, 1.0)
    offsets: tuple = (0.0, 0.0, 0.0, 0.0)
    noise_rms: float = 0.5
    seed: int = 1

    def ideal(self):
        delay = [round(-(self.skew_ps[k] - self.skew_ps[0]) / TS_PS * 2048) for k in range(4)]
        gain = [round(model.GAIN_ONE * self.gains[0] / self.gains[k]) for k in range(4)]
        offset = [round(-16 * self.offsets[k] * self.gains[0] / self.gains[k]) for k in range(4)]
        delay[0] = 0
        gain[0] = model.GAIN_ONE
        return delay, gain, offset


# Converter

def convert(case, start_frame, frames, rng):
    n = 4 * (start_frame + np.arange(frames))[:, None] + np.arange(4)[None, :]
    t = n / FS + np.asarray(case.skew_ps)[None, :] * 1e-12
    signal = np.zeros(t.shape)
    for freq, amplitude, phase in case.tones:
        signal += amplitude * np.sin(2 * np.pi * freq * t + phase)
    analog = signal * np.asarray(case.gains)[None, :] + np.asarray(case.offsets)[None, :]
    analog += rng.normal(0.0, case.noise_rms, analog.shape)
    return np.clip(np.round(analog), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)


# Vectorized correction path, checked against the model

def correct(frames, delay, gain, offset, taps):
    """Same integers as tiadc_model.correct_frames."""
    stream = frames.reshape(-1)
    count = frames.shape[0] - 2
    table = np.asarray(model.coefficients(taps), dtype=np.int64)
    first = model.tap_first(taps)
    out = np.empty((count, 4), dtype=np.int64)
    base = 4 * np.arange(1, count + 1)
    for k in range(4):
        n = base + k
        if k == 0:
            y = stream[n] * 16
        else:
            window = np.stack([stream[n + first + t] for t in range(taps)], axis=1)
            v = [(window @ table[b] + 32) >> 6 for b in range(4)]
            y = v[3]
            for b in (2, 1, 0):
                y = ((y * delay[k] + 1024) >> 11) + v[b]
        z = (y * gain[k] + (1 << 14)) >> 15
        out[:, k] = np.clip(z + offset[k], -32768, 32767)
    return out


def statistics(words, delay, gain, offset, taps):
    """Same integers as tiadc_model.block_statistics."""
    y = correct(words, delay, gain, offset, taps)
    body = y[: model.LAST_WORD]
    after = y[1: model.LAST_WORD + 1]
    sums = body.sum(axis=0)
    squares = (body * body).sum(axis=0)
    products = [(body[:, k] * body[:, k + 1]).sum() for k in range(3)]
    products.append((body[:, 3] * after[:, 0]).sum())
    return [int(v) for v in sums] + [int(v) for v in squares] + [int(v) for v in products]


def verify(words, estimator):
    fast = statistics(words, estimator.delay, estimator.gain, estimator.offset, estimator.taps)
    exact = model.block_statistics(words.tolist(), estimator.delay, estimator.gain, estimator.offset, estimator.taps)
    if fast != exact:
        raise SystemExit("vectorized statistics differ from the model")


# Spectrum

def spurs(case, delay, gain, offset, taps, rng, frames=SPUR_FRAMES):
    """Carrier in dBFS and the worst interleaving spur in dBc."""
    frames = convert(case, 0, frames, rng)
    out = correct(frames, delay, gain, offset, taps).reshape(-1).astype(float)
    window = np.blackman(out.size)
    spectrum = np.abs(np.fft.rfft(out * window)) / (window.sum() / 2) / (16 * FULL_SCALE)
    bins = out.size

    def level(freq):
        folded = abs((freq + FS / 2) % FS - FS / 2)
        centre = int(round(folded / FS * bins))
        low, high = max(centre - 4, 0), min(centre + 5, spectrum.size)
        return spectrum[low:high].max()

    carrier = max(level(freq) for freq, _, _ in case.tones)
    images = []
    for freq, _, _ in case.tones:
        images += [k * FS / 4 + sign * freq for k in (1, 2, 3) for sign in (1, -1)]
    images += [k * FS / 4 for k in (1, 2)]
    worst = max(level(freq) for freq in images)
    return 20 * math.log10(carrier), 20 * math.log10(worst / carrier)


# Closed loop

def run(case, settings, blocks, taps, checks=(0, 1)):
    rng = np.random.default_rng(case.seed)
    estimator = model.Estimator(settings=settings, taps=taps)
    history = []
    steps = 0
    for block in range(blocks):
        words = convert(case, block * BLOCK_SPACING, model.SNAP_WORDS, rng)
        if block in checks:
            verify(words, estimator)
        estimator.add_block(statistics(words, estimator.delay, estimator.gain, estimator.offset, taps))
        decision = estimator.decide()
        if decision is not None and decision.changed:
            steps += 1
        history.append((list(estimator.delay), list(estimator.gain), list(estimator.offset), steps))
    return estimator, history


BANDS = (8, 16, 8)


def settle_point(history, tail):
    """Blocks and steps until every correction stays within its band of its mean over the last tail blocks.

    The bands are 8 delay codes (0.8 ps), 16 gain codes (0.05%) and 8 output LSB of offset.
    """
    window = history[-tail:]
    last_out = -1
    for index, band in enumerate(BANDS):
        for k in range(4):
            centre = sum(entry[index][k] for entry in window) / tail
            for block, entry in enumerate(history):
                if abs(entry[index][k] - centre) > band:
                    last_out = max(last_out, block)
    first_in = min(last_out + 1, len(history) - 1)
    return first_in + 1, history[first_in][3]


def holding(history, tail):
    window = history[-tail - 1:]
    steps, spread = {}, {}
    for index, kind in enumerate(("delay", "gain", "offset")):
        steps[kind] = sum(a[index] != b[index] for a, b in zip(window, window[1:]))
        spread[kind] = max(max(e[index][k] for e in window) - min(e[index][k] for e in window) for k in range(4))
    return steps, spread


def tail_spur(case, history, tail, taps, points=8):
    rng = np.random.default_rng(case.seed + 300)
    levels = []
    for block in np.linspace(len(history) - tail, len(history) - 1, points).astype(int):
        delay, gain, offset, _ = history[block]
        levels.append(10 ** (spurs(case, delay, gain, offset, taps, rng, frames=8192)[1] / 10))
    return 10 * math.log10(np.mean(levels))


def report_run(label, case, settings, blocks, taps, checks=(0, 1), quiet=False):
    estimator, history = run(case, settings, blocks, taps, checks)
    tail = blocks // 4
    settled, steps = settle_point(history, tail)
    held_steps, spread = holding(history, tail)
    delay, gain, offset = estimator.delay, estimator.gain, estimator.offset
    excursion = max(abs(entry[0][k] - delay[k]) for entry in history for k in (1, 2, 3))
    rng = np.random.default_rng(case.seed + 100)
    _, before = spurs(case, [0] * 4, [model.GAIN_ONE] * 4, [0] * 4, taps, rng)
    after = tail_spur(case, history, tail, taps)
    ok = settled < blocks - tail and after < before - 20
    if not quiet:
        ideal = case.ideal()
        steps_text = ", ".join(f"{kind} {held_steps[kind]}" for kind in held_steps)
        spread_text = ", ".join(f"{kind} {spread[kind]}" for kind in spread)
        print(f"{label}: settled after {settled} blocks and {steps} steps; largest delay excursion {excursion}")
        print(f"    last {tail} blocks: steps {steps_text}; peak-to-peak {spread_text}")
        print(f"    final delay {delay[1:]} (ideal {ideal[0][1:]}), gain {gain[1:]} (ideal {ideal[1][1:]}), "
              f"offset {offset} (ideal {ideal[2]})")
        print(f"    worst spur {before:.1f} dBc before, {after:.1f} dBc after{'' if ok else ', NOT SETTLED'}")
    return ok, settled, held_steps, after


# Sign and dead-band checks

def open_loop(case, delay, gain, offset, taps, blocks, rng):
    gain_d, delay_d, means = [], [], []
    for block in range(blocks):
        words = convert(case, block * BLOCK_SPACING, model.SNAP_WORDS, rng)
        stats = statistics(words, delay, gain, offset, taps)
        q0 = stats[4]
        gain_d.append([(stats[4 + k] - q0) / q0 for k in (1, 2, 3)])
        delay_d.append([(stats[8 + k] - stats[8 + k - 1]) / q0 for k in (1, 2, 3)])
        means.append([stats[k] / model.LAST_WORD for k in range(4)])
    return np.asarray(gain_d), np.asarray(delay_d), np.asarray(means)


def sign_check(taps):
    print("sign check, one lane at a time, 8 blocks at each point, 1.2 GHz tone")
    tone = ((1.2e9 + 0.37e6, 0.9 * FULL_SCALE, 0.3),)
    trials = [
        ("delay", 1, Case("skew", tone, skew_ps=(0, 8, 0, 0), noise_rms=0.5), 40),
        ("gain", 2, Case("gain", tone, gains=(1, 1, 0.99, 1)), 200),
        ("offset", 3, Case("offset", tone, offsets=(0, 0, 0, 3)), 32),
    ]
    wrong = 0
    for kind, lane, case, distance in trials:
        rng = np.random.default_rng(7)
        ideal = case.ideal()
        for side in (-1, 1):
            corrections = [list(v) for v in ideal]
            index = ("delay", "gain", "offset").index(kind)
            corrections[index][lane] += side * distance
            estimator = model.Estimator(taps=taps)
            estimator.delay, estimator.gain, estimator.offset = corrections
            for block in range(8):
                words = convert(case, block * BLOCK_SPACING, model.SNAP_WORDS, rng)
                estimator.add_block(statistics(words, *corrections, taps))
            direction = estimator.directions()[(kind, lane)]
            ok = direction == -side
            wrong += not ok
            print(f"    {kind} lane {lane}: ideal {ideal[index][lane]}, set {corrections[index][lane]}, "
                  f"rule steps {direction:+d}, {'towards' if ok else 'AWAY FROM'} the ideal value")
    return wrong


def noise(cases, taps, blocks=64):
    print(f"single-block spread at the ideal corrections, {blocks} blocks each")
    for case in cases:
        rng = np.random.default_rng(case.seed + 200)
        gain_d, delay_d, means = open_loop(case, *case.ideal(), taps, blocks, rng)
        gain_peak = np.abs(gain_d - gain_d.mean(axis=0)).max()
        delay_peak = np.abs(delay_d - delay_d.mean(axis=0)).max()
        mean_peak = np.abs(means - means.mean(axis=0)).max()
        print(f"    {case.name}: gain D/Q0 2^{math.log2(gain_peak):.1f}, delay D/Q0 2^{math.log2(delay_peak):.1f}, "
              f"mean {mean_peak:.1f} output LSB")


def sweep(cases, settings, blocks, taps):
    print("dead-band sweep, default steps: spur over the last quarter (dBc) and that kind's steps there")
    print("    " + " " * 16 + "".join(f"{case.name + ', bps ' + str(bps):>22s}" for bps in (1, 4) for case in cases))
    points = [("gain_shift", shift) for shift in (10, 11, 12, 13)]
    points += [("delay_shift", shift) for shift in (12, 13, 14, 16)]
    for name, shift in points:
        kind = name.split("_")[0]
        cells = []
        for bps in (1, 4):
            trial = replace(settings, blocks_per_step=bps, **{name: shift})
            for case in cases:
                _, _, steps, spur = report_run(case.name, case, trial, blocks, taps, checks=(), quiet=True)
                cells.append(f"{spur:6.1f} {steps[kind]:3d}")
        print(f"    {name:11s} {shift:2d}: " + "".join(f"{cell:>22s}" for cell in cells))


# Cases

def r1_case(freq, seed):
    return Case(
        f"R1 {freq / 1e6:.1f} MHz",
        ((freq, 0.9 * FULL_SCALE, 0.7),),
        skew_ps=(0.0, 8.0, -5.0, 12.0),
        gains=(1.0, 1.01, 0.99, 1.005),
        offsets=(0.0, 6.0, -4.0, 3.0),
        seed=seed,
    )


def r2_case():
    return Case("R2 100 MHz", ((100.3e6, 0.9 * FULL_SCALE, 0.2),), gains=(1.0, 1.0, 1.01, 1.0), seed=5)


FAST = dict(delay_step_max=8, gain_step_max=9, offset_step_max=4, blocks_per_step=1)

# A gain band of 2^-11 of the lane 0 power is a gain error of about 8 codes, below -84 dBc of
# spur, where 2^-10 left the R2 case near -70 dBc. The delay band stays at its reset value
# because its width in delay codes grows as the tone frequency falls (one code at 100 MHz).
RECOMMENDED = dict(gain_shift=11, delay_shift=16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=200)
    parser.add_argument("--taps", type=int, default=model.read_fir_taps())
    parser.add_argument("--no-sweep", action="store_true")
    args = parser.parse_args()

    cases = [r1_case(397.3e6, 2), r1_case(1493.1e6, 3), r2_case()]
    failures = sign_check(args.taps)
    noise(cases, args.taps)
    default = model.Settings.from_registers()
    if not args.no_sweep:
        sweep(cases, default, args.blocks, args.taps)

    chosen = replace(default, **RECOMMENDED)
    runs = (
        ("default", default, True),
        ("recommended dead bands", chosen, True),
        ("fast", replace(chosen, **FAST), True),
        ("fast, offset_step_max 7", replace(chosen, **dict(FAST, offset_step_max=7)), False),
    )
    for label, settings, required in runs:
        print(f"{label}: steps max/min delay {settings.delay_step_max}/{settings.delay_step_min}, "
              f"gain {settings.gain_step_max}/{settings.gain_step_min}, "
              f"offset {settings.offset_step_max}/{settings.offset_step_min}, "
              f"blocks_per_step {settings.blocks_per_step}, gain_shift {settings.gain_shift}, "
              f"delay_shift {settings.delay_shift}")
        for case in cases:
            ok, *_ = report_run(f"  {case.name}", case, settings, args.blocks, args.taps)
            failures += required and not ok

    if failures:
        print(f"{failures} failures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
