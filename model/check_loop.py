#!/usr/bin/env python3
"""Closed-loop cases of the background loop model; exits non-zero when one misses."""

import math
import os
import sys

import numpy as np

from tsc_model import fft, filter, loop, weights

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "tsc_pkg.sv")
TERMS = filter.load_package(PACKAGE)[0]["TERMS"]
N = 1024
GROUPS = N // 4
FULL_SCALE = 2047.0
FLOOR_DBC = -74.0
LSB = 2.0 ** -20


def skew_lsb(values):
    return [int(round(v / LSB)) for v in values]


def capture(tones, skew, bank, rng, terms=TERMS):
    """One block of corrected output: tones are (bin, dBFS), skews in samples, bank in LSB.

    The converter samples channel k at n + skew[k] with 0.5 LSB of noise, and the correction
    filter model corrects the 12-bit codes with the weights of the bank.
    """
    groups = GROUPS + 64
    n = np.arange(4 * groups)
    x = rng.normal(0.0, 0.5, n.size)
    for bin_index, level in tones:
        amplitude = FULL_SCALE * 10.0 ** (level / 20.0)
        w = 2.0 * math.pi * bin_index / N
        x += amplitude * np.cos(w * (n + np.array(skew)[n % 4]) + rng.uniform(0.0, 2.0 * math.pi))
    codes = np.clip(np.round(x), -2048, 2047).astype(np.int64).reshape(groups, 4)
    table = weights.weights_from_skews(list(bank), terms)
    valid, out = filter.correct(codes, np.ones(groups, bool), table, terms)
    return out[valid][:GROUPS].reshape(-1)


def image_level_dbc(tones, skew, bank, image_bin, rng, terms=TERMS, blocks=4):
    """Power at image_bin relative to the first tone, from a Hann-windowed float FFT."""
    window = 0.5 - 0.5 * np.cos(2.0 * math.pi * np.arange(N) / N)
    tone_bin = int(round(tones[0][0]))
    image = 0.0
    tone = 0.0
    for _ in range(blocks):
        spectrum = np.abs(np.fft.fft(capture(tones, skew, bank, rng, terms) * window)) ** 2
        image += spectrum[image_bin - 1:image_bin + 2].max()
        tone += spectrum[tone_bin - 1:tone_bin + 2].max()
    return 10.0 * math.log10(image / tone)


class Run:
    def __init__(self, seed, blocks, gain, terms=TERMS):
        self.rng = np.random.default_rng(seed)
        self.terms = terms
        self.chain = loop.BackgroundLoop(terms)
        self.chain.blocks = blocks
        self.chain.gain = gain
        self.mode = 0

    def bank(self):
        return self.chain.filter.banks[self.mode]

    def set(self, tones, skew):
        """Feeds blocks until a set ends, each captured under the weights in force."""
        while True:
            bins, exponent = fft.fft_block(capture(tones, skew, self.bank(), self.rng, self.terms))
            events = self.chain.block(bins, exponent, False, self.mode)
            if events:
                return events


results = []


def report(name, passed, text):
    results.append((name, passed))
    print(f"{name:22s} {'pass' if passed else 'MISS'}  {text}")


def alternating_skew():
    skew = [0.01, -0.01, 0.01, -0.01]
    tones = [(100.3, -1.0)]
    run = Run(1, blocks=4, gain=0)
    for _ in range(13):
        run.set(tones, skew)
    level = image_level_dbc(tones, skew, run.bank(), 412, run.rng)
    report("alternating_skew", level < FLOOR_DBC,
           f"bank {run.bank()} after 12 estimates, image at bin 412 {level:.1f} dBc")


def zero_skew_fractions():
    worst = 0
    for index, fraction in enumerate((0.0, 0.25, 0.5)):
        run = Run(10 + index, blocks=4, gain=2)
        run.chain.hold = True
        for _ in range(4):
            events = run.set([(100 + fraction, -1.0)], [0.0] * 4)
            if "estimate" in events:
                worst = max(worst, max(abs(e) for e in events["estimate"]))
    w = 2.0 * math.pi * 100 / N
    level = 20.0 * math.log10(max(worst, 1) * LSB * w)
    report("zero_skew_fractions", level < FLOOR_DBC,
           f"largest estimate {worst} LSB, as an image {level:.1f} dBc")


def step_largest_gain():
    target = [0.01, 0.0, -0.01, 0.0]
    tones = [(100.3, -1.0)]
    run = Run(2, blocks=1, gain=0)
    run.set(tones, [0.0] * 4)
    goal = skew_lsb(target)[0]
    trace = []
    for _ in range(16):
        run.set(tones, target)
        trace.append(run.bank()[0])
    tolerance = goal // 50
    overshoot = max(trace) - goal
    settled = next((i + 1 for i in range(len(trace)) if all(abs(v - goal) <= tolerance for v in trace[i:])), None)
    passed = overshoot <= tolerance and abs(trace[-1] - goal) <= tolerance
    report("step_largest_gain", passed,
           f"channel 0 {trace[:6]} ... {trace[-1]} (goal {goal}), settled within 2% after {settled} estimates, "
           f"overshoot {max(overshoot, 0)} LSB")


def two_tone_list():
    tones = [(100.5, -0.6), (300.0, -25.6)]
    run = Run(3, blocks=4, gain=2)
    run.chain.hold = True
    events = run.set(tones, [0.01, -0.01, 0.01, -0.01])
    entries = events["list"]
    image = loop.pair_tones(entries)
    near_first = [b for b, _ in entries if abs(b - 100.5) <= 1]
    near_second = [b for b, _ in entries if abs(b - 300) <= 1]
    tones_listed = [b for (b, _), flagged in zip(entries, image) if not flagged]
    reference = loop.select_reference(entries, run.chain.ref_limit)
    passed = len(near_first) == 1 and len(near_second) == 1 and reference == near_first[0]
    report("two_tone_list", passed,
           f"list {[b for b, _ in entries]}, not images {tones_listed}, reference {reference}")


def tone_at_bin_128():
    run = Run(4, blocks=2, gain=0)
    lost = 0
    references = []
    for _ in range(5):
        events = run.set([(128.0, -1.0)], [0.01, -0.01, 0.01, -0.01])
        if "ref_lost" in events:
            lost += 1
            references.append(events["reference"])
    passed = (run.bank() == [0, 0, 0, 0] and lost == 4
              and all(r is None or not loop.in_guard(r) for r in references))
    tried = ", ".join("none eligible" if r is None else str(r) for r in references)
    report("tone_at_bin_128", passed, f"bank {run.bank()}, REF_LOST in {lost} of 4 sets, references tried: {tried}")


def reference_above_256():
    # bin 300 lies beyond the band of fewer than four terms, so this case takes the four-term filter
    skew = [0.02, 0.0, -0.02, 0.0]
    tones = [(300.0, -1.0)]
    run = Run(5, blocks=4, gain=0, terms=4)
    for _ in range(13):
        run.set(tones, skew)
    levels = [image_level_dbc(tones, skew, run.bank(), b, run.rng, terms=4) for b in (44, 212, 468)]
    passed = max(levels) < FLOOR_DBC
    report("reference_above_256", passed,
           f"four terms, bank {run.bank()} (goal {skew_lsb(skew)}), images at 44, 212, 468: "
           + ", ".join(f"{v:.1f}" for v in levels) + " dBc")


def reference_above_band():
    skew = [0.02, 0.0, -0.02, 0.0]
    run = Run(7, blocks=4, gain=0)
    limit = run.chain.ref_limit
    tone_bin = limit + 75
    lost = 0
    for _ in range(4):
        events = run.set([(tone_bin, -1.0)], skew)
        lost += "ref_lost" in events
    passed = run.bank() == [0, 0, 0, 0] and lost == 3
    report("reference_above_band", passed,
           f"{TERMS} terms, band ends at bin {limit}, tone at {tone_bin}: bank {run.bank()}, "
           f"REF_LOST in {lost} of 3 sets")


def reference_lost():
    skew = [0.01, -0.005, -0.01, 0.005]
    run = Run(6, blocks=4, gain=1)
    for _ in range(5):
        run.set([(100.3, -1.0)], skew)
    before = list(run.bank())
    lost = 0
    for _ in range(3):
        events = run.set([], skew)
        lost += "ref_lost" in events
    passed = run.bank() == before and lost == 3
    report("reference_lost", passed, f"bank held at {run.bank()}, REF_LOST in {lost} of 3 noise-only sets")


def main():
    alternating_skew()
    zero_skew_fractions()
    step_largest_gain()
    two_tone_list()
    tone_at_bin_128()
    reference_above_256()
    reference_above_band()
    reference_lost()
    missed = [name for name, passed in results if not passed]
    print("CHECK LOOP " + ("FAIL: " + ", ".join(missed) if missed else "PASS"))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
