#!/usr/bin/env python3
"""Reconstruction error of the correction filter for TERMS 2, 3 and 4.

Usage: python3 model/check_filter.py [--package FILE]

Prints the worst spur over the skew range for every TERMS, in its own band and
at 0.8 of Nyquist, and a time-domain run of the bit-accurate model.  Exits
non-zero if a table misses the 12-bit floor in its band, if its digits do not
add up to its coefficients, or if the model and the frequency-domain figures
disagree.
"""

import os

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import argparse
import itertools
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tsc_model import filter as tsc_filter  # noqa: E402
from tsc_model.weights import weights_from_skews, weight_values  # noqa: E402

FLOOR_DB = -74.0
SKEW_LSB = 2.0 ** -20
SKEW_MAX = 31457


def equivalent_taps(tab):
    """Real tap values g_t(o), o = -11..11, of every term (u rounding left out)."""
    span = 11
    taps = np.zeros((tab.terms, 2 * span + 1))
    h = tab.halfband / 2.0 ** 11
    for t in range(tab.terms):
        scale = 2.0 ** -tab.frac[t]
        sym = tab.symmetry[t]
        for o, c in enumerate(tab.x_coef[t]):
            taps[t, span + o] += c * scale
            if o:
                taps[t, span - o] += sym * c * scale
        for m, c in enumerate(tab.u_coef[t]):
            for position, sign in ((m, 1), (-m - 1, sym)):
                for i, hv in enumerate(h):
                    taps[t, span + position - i] += sign * c * scale * hv
                    taps[t, span + position + 1 + i] += sign * c * scale * hv
    return taps


def spur_levels(tab, skews, omega):
    """Worst |A_p(omega)| for each integer skew set, with the integer weights."""
    taps = equivalent_taps(tab)
    offsets = np.arange(-11, 12)
    dft = np.array([[1j ** (-p * k) / 4 for k in range(4)] for p in range(4)])
    worst = []
    for s in skews:
        w = weight_values(weights_from_skews(s, tab.terms))
        e = np.array(s, float) * SKEW_LSB
        e = e - e.mean()
        r = np.zeros((4, len(omega)), complex)
        for k in range(4):
            phase = np.exp(1j * np.outer(omega, offsets + e[(k + offsets) % 4]))
            r[k] = np.exp(1j * omega * e[k]) - 1 + phase @ (w[:, k] @ taps)
        worst.append(np.abs(dft @ r).max())
    return np.array(worst)


def skew_sets(count, seed):
    """Mean-free integer skew sets inside the clamp: corners, edges, random."""
    sets = []
    for signs in itertools.product([1, -1], repeat=4):
        if sum(signs) == 0:
            sets.append([s * SKEW_MAX for s in signs])
    for i, j in itertools.permutations(range(4), 2):
        s = [0] * 4
        s[i] = SKEW_MAX
        s[j] = -SKEW_MAX
        sets.append(s)
    rng = np.random.default_rng(seed)
    while len(sets) < 18 + count:
        e = rng.uniform(-SKEW_MAX, SKEW_MAX, 4)
        e -= e.mean()
        if np.all(np.abs(e) <= SKEW_MAX):
            sets.append([int(round(v)) for v in e])
    return sets


def time_domain(tab, skews, omega, samples=16384):
    """Spurs of the bit-accurate model on a 0.9 full-scale sine, relative to the tone."""
    amplitude = 0.9 * 2047
    e = np.array(skews, float) * SKEW_LSB
    n = np.arange(samples)
    phase = 0.3
    x = np.round(amplitude * np.cos(omega * (n + e[n % 4]) + phase)).astype(np.int64)
    groups = x.reshape(-1, 4)
    count = len(groups)
    w = weights_from_skews(skews, tab.terms)
    dout_valid, dout = tsc_filter.correct(groups, np.ones(count, bool), w, tab.terms,
                                          package=tab.path)
    first = tab.latency + tab.span_groups
    rows = np.arange(first, count)
    assert dout_valid[rows].all()
    y = dout[rows].reshape(-1) / 16.0
    m = ((rows - tab.latency)[:, None] * 4 + np.arange(4)).reshape(-1)
    ideal = amplitude * np.cos(omega * (m + e.mean()) + phase)
    error = y - ideal
    levels = []
    for p in range(4):
        f = omega + p * np.pi / 2
        c = 2 * np.mean(error * np.exp(-1j * f * m))
        levels.append(abs(c) / amplitude)
    return np.array(levels)


def analytic_levels(tab, skews, omega):
    taps = equivalent_taps(tab)
    offsets = np.arange(-11, 12)
    w = weight_values(weights_from_skews(skews, tab.terms))
    e = np.array(skews, float) * SKEW_LSB
    e = e - e.mean()
    r = np.zeros(4, complex)
    for k in range(4):
        phase = np.exp(1j * omega * (offsets + e[(k + offsets) % 4]))
        r[k] = np.exp(1j * omega * e[k]) - 1 + phase @ (w[:, k] @ taps)
    dft = np.array([[1j ** (-p * k) / 4 for k in range(4)] for p in range(4)])
    return np.abs(dft @ r)


def db(value):
    return 20 * np.log10(max(value, 1e-12))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--package", default=tsc_filter.PACKAGE)
    args = parser.parse_args()

    failures = []
    for terms in (2, 3, 4):
        tab = tsc_filter.table(terms, args.package)
        pairs = [(tab.halfband, tab.halfband_digit)]
        pairs += [(tab.x_coef[t], tab.x_digit[t]) for t in range(4)]
        pairs += [(tab.u_coef[t], tab.u_digit[t]) for t in range(4)]
        for values, digits in pairs:
            for value, codes in zip(values, digits):
                rebuilt = sum((1 if c > 0 else -1) << (abs(c) - 1) for c in codes if c)
                if rebuilt != value:
                    failures.append(f"TERMS={terms}: digits give {rebuilt}, coefficient is {value}")

    skews = skew_sets(300, 5)
    print(f"{'TERMS':>5} {'band':>6} {'worst in band':>14} {'worst at 0.8':>13}")
    for terms in (2, 3, 4):
        tab = tsc_filter.table(terms, args.package)
        in_band = spur_levels(tab, skews, np.linspace(0, tab.band * np.pi, 241)).max()
        full = spur_levels(tab, skews, np.linspace(0, 0.8 * np.pi, 241)).max()
        print(f"{terms:>5} {tab.band:>6.2f} {db(in_band):>11.1f} dB {db(full):>10.1f} dB")
        if db(in_band) > FLOOR_DB:
            failures.append(f"TERMS={terms} misses {FLOOR_DB} dB in its band")

    print("time-domain model against the frequency-domain figures:")
    corner = [SKEW_MAX, -SKEW_MAX, SKEW_MAX // 3, -SKEW_MAX // 3]
    for terms in (2, 3, 4):
        tab = tsc_filter.table(terms, args.package)
        omega = 0.731 * tab.band * np.pi
        measured = time_domain(tab, corner, omega)
        expected = analytic_levels(tab, corner, omega)
        text = " ".join(f"{db(m):7.1f}/{db(x):7.1f}" for m, x in zip(measured, expected))
        print(f"  TERMS={terms} spurs p=0..3, model/expected dB: {text}")
        for m, x in zip(measured, expected):
            if max(m, x) > 10 ** (-85 / 20) and abs(db(m) - db(x)) > 1.0:
                failures.append(f"TERMS={terms}: model spur {db(m):.1f} dB, expected {db(x):.1f} dB")
            if db(m) > FLOOR_DB:
                failures.append(f"TERMS={terms}: model spur {db(m):.1f} dB above the floor")

    for text in failures:
        print("FAIL:", text)
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
