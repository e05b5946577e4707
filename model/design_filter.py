#!/usr/bin/env python3
"""Design the fixed subfilters of the skew correction and write rtl/tsc_coeff_pkg.sv.

Usage: python3 model/design_filter.py [--out rtl/tsc_coeff_pkg.sv]

Every TERMS value gets its own coefficient table, designed by weighted least
squares driven to minimax (Lawson's iteration) over the skew range and the
table's band, quantised one coefficient at a time to canonical signed digits
while the others are re-optimised, and then trimmed of every digit that the
error can spare.
"""

import os

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import argparse
import itertools
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SKEW_MAX = 0.03

# term order: e_k, e_k^2, e_k e_(k+2), e_k (e_(k+1) - e_(k+3))
SYMMETRY = [-1, 1, 1, -1]

# structure shared by every table
HALFBAND_TAPS = 8
X_TAPS = 9
U_TAPS = 4
MAX_DIGITS = 3
HALFBAND_FRAC = 11
U_FRAC = 0
GUARD_BITS = 2
PRODUCT_FRAC = 8
WEIGHT_FRAC = [19, 23, 23, 23]

# multiplier operands: term output width, and weight bits dropped below the multiplier
Z_BITS = [14, 12, 12, 12]
WEIGHT_DROP = [2, 4, 4, 4]

# widest reach of any table: the half-band path of u(n+3) ends at x(n+11)
MAX_OFFSET = 11

# pipeline stages, each one clock; the newest group of a span is captured at edge SPAN_GROUPS
HALFBAND_STAGES = 2
TERM_STAGES = 2
MULTIPLY_STAGES = 2
OUTPUT_STAGES = 2

# window positions: position p holds the group captured p edges ago
SPAN_GROUPS = -(-MAX_OFFSET // 4)
X_POSITION = SPAN_GROUPS + HALFBAND_STAGES
CENTRE_POSITION = X_POSITION + TERM_STAGES + MULTIPLY_STAGES
WINDOW_GROUPS = CENTRE_POSITION + 1

# band as a fraction of Nyquist; spans are (x taps, u taps) per term, u taps -1 for none
DESIGNS = {
    4: dict(band=0.80, halfband_band=0.85, spans=[(4, 3), (6, 3), (6, 3), (6, 3)],
            frac=[10, 7, 7, 7], ridge=1e-10),
    3: dict(band=0.40, halfband_band=None, spans=[(8, -1), (8, -1), (8, -1)],
            frac=[10, 7, 7], ridge=1e-12),
    2: dict(band=0.22, halfband_band=None, spans=[(8, -1), (8, -1)],
            frac=[10, 7], ridge=1e-12),
}

# digits per coefficient before trimming, and the error that trimming may reach
START_DIGITS = 3
TRIM_TARGET_DB = -75.5


def design_skews(count=20, seed=1):
    """Mean-free skew sets inside +-SKEW_MAX: corners, edges and random points."""
    sets = []
    for signs in itertools.product([1, -1], repeat=4):
        if sum(signs) == 0:
            sets.append(np.array(signs, float) * SKEW_MAX)
    for i in range(4):
        for j in range(4):
            if i != j:
                e = np.zeros(4)
                e[i] = SKEW_MAX
                e[j] = -SKEW_MAX
                sets.append(e)
    rng = np.random.default_rng(seed)
    while len(sets) < 18 + count:
        e = rng.uniform(-SKEW_MAX, SKEW_MAX, 4)
        e -= e.mean()
        if np.all(np.abs(e) <= SKEW_MAX):
            sets.append(e)
    return np.array(sets)


def term_weights(e, k):
    return np.array([e[k],
                     e[k] ** 2,
                     e[k] * e[(k + 2) % 4],
                     e[k] * (e[(k + 1) % 4] - e[(k + 3) % 4])])


DFT4 = np.array([[1j ** (-p * k) / 4 for k in range(4)] for p in range(4)])


def error_rows(omega, skews, terms):
    """Rows of the spur error A_p(omega, e), linear in the tap values g_t(o).

    A tone exp(j omega t) sampled at n + e_(n mod 4) gives r_k, the relative
    error of output phase k; A_p is its four-point DFT, the spur at
    omega + p pi / 2.  Returns P[row, term, offset] and the constant part.
    """
    offsets = np.arange(-MAX_OFFSET, MAX_OFFSET + 1)
    rows = np.zeros((len(skews), 4, len(omega), terms, len(offsets)), complex)
    const = np.zeros((len(skews), 4, len(omega)), complex)
    for i, e in enumerate(skews):
        for k in range(4):
            w = term_weights(e, k)[:terms]
            phase = np.exp(1j * np.outer(omega, offsets + e[(k + offsets) % 4]))
            rows[i, k] = w[None, :, None] * phase[:, None, :]
            const[i, k] = np.exp(1j * omega * e[k]) - 1
    rows = np.einsum("pk,ekwto->epwto", DFT4, rows)
    const = np.einsum("pk,ekw->epw", DFT4, const)
    return rows.reshape(-1, terms, len(offsets)), const.reshape(-1)


def x_columns(term, span):
    """Map the free x taps of a term to offsets -MAX_OFFSET..MAX_OFFSET."""
    cols = []
    first = 0 if SYMMETRY[term] > 0 else 1
    for o in range(first, span + 1):
        v = np.zeros(2 * MAX_OFFSET + 1)
        v[MAX_OFFSET + o] += 1
        if o:
            v[MAX_OFFSET - o] += SYMMETRY[term]
        cols.append(v)
    return np.array(cols).T.reshape(2 * MAX_OFFSET + 1, -1)


def u_columns(term, span, halfband):
    """Map the free u taps (u(n+m) paired with u(n-m-1)) to x offsets."""
    def u_tap(m):
        v = np.zeros(2 * MAX_OFFSET + 1)
        for i, h in enumerate(halfband):
            v[MAX_OFFSET + m - i] += h
            v[MAX_OFFSET + m + 1 + i] += h
        return v
    cols = [u_tap(m) + SYMMETRY[term] * u_tap(-m - 1) for m in range(span + 1)]
    return np.array(cols).T.reshape(2 * MAX_OFFSET + 1, -1)


class Minimax:
    """Lawson's iteration on a complex linear residual, with a small ridge."""

    def __init__(self, matrix, target, ridge):
        self.matrix = matrix
        self.target = target
        self.ridge = ridge
        self.weight = np.ones(len(target)) / len(target)

    def solve(self, fixed, iterations):
        columns = self.matrix.shape[1]
        free = [j for j in range(columns) if j not in fixed]
        target = self.target.copy()
        for j, value in fixed.items():
            target -= self.matrix[:, j] * value
        m = self.matrix[:, free]
        a = np.vstack([m.real, m.imag])
        y = np.concatenate([target.real, target.imag])
        ridge = np.sqrt(self.ridge) * np.eye(len(free))
        weight = self.weight.copy()
        best = (np.inf, None, None)
        for _ in range(iterations):
            root = np.sqrt(np.concatenate([weight, weight]))
            if free:
                c = np.linalg.lstsq(np.vstack([a * root[:, None], ridge]),
                                    np.concatenate([y * root, np.zeros(len(free))]),
                                    rcond=None)[0]
            else:
                c = np.zeros(0)
            residual = np.abs(m @ c - target)
            peak = residual.max()
            if peak < best[0]:
                best = (peak, c, weight.copy())
            weight = weight * residual + 1e-300
            weight /= weight.sum()
        self.weight = best[2]
        full = np.zeros(columns)
        for j, value in fixed.items():
            full[j] = value
        full[free] = best[1]
        return full, best[0]


def csd_digits(value):
    """Canonical signed digits of an integer as (shift, sign) pairs."""
    digits = []
    shift = 0
    value = int(value)
    while value:
        if value & 1:
            sign = 2 - (value & 3)
            digits.append((shift, sign))
            value -= sign
        value >>= 1
        shift += 1
    return digits


def csd_values(limit, digits):
    """Every integer of magnitude up to limit with at most `digits` CSD digits."""
    values = {0}
    positions = range(0, int(np.ceil(np.log2(limit + 1))) + 2)
    for n in range(1, digits + 1):
        for places in itertools.combinations(positions, n):
            for signs in itertools.product([1, -1], repeat=n):
                v = sum(s << p for s, p in zip(signs, places))
                if abs(v) <= limit and len(csd_digits(v)) == n:
                    values.add(v)
    return np.array(sorted(values))


def quantise_nearest(value, scale, digits):
    choices = csd_values(int(abs(value) * scale * 2) + 4, digits)
    return int(choices[np.argmin(np.abs(choices - value * scale))])


def design_halfband(band):
    """Midpoint interpolator u(n) ~ x(n + 1/2), minimax over [0, band pi]."""
    omega = np.linspace(0, band * np.pi, 200)
    m = np.array([2 * np.cos(omega * (i + 0.5)) for i in range(HALFBAND_TAPS)]).T
    solver = Minimax(m.astype(complex), np.ones(len(omega), complex), 0.0)
    h, _ = solver.solve({}, 100)
    return [quantise_nearest(v, 2 ** HALFBAND_FRAC, 3) for v in h]


def design_table(terms, spec, log):
    skews = design_skews()
    omega = np.linspace(0, spec["band"] * np.pi, 50)
    rows, const = error_rows(omega, skews, terms)
    if spec["halfband_band"]:
        halfband = design_halfband(spec["halfband_band"])
    else:
        halfband = [0] * HALFBAND_TAPS
    h = np.array(halfband) / 2 ** HALFBAND_FRAC

    # columns: per term, free x taps then free u taps
    blocks = []
    owner = []
    for t in range(terms):
        x_span, u_span = spec["spans"][t]
        basis = [x_columns(t, x_span)]
        count_x = basis[0].shape[1]
        count_u = u_span + 1
        if count_u:
            basis.append(u_columns(t, u_span, h))
        basis = np.hstack(basis)
        blocks.append(rows[:, t, :] @ basis)
        first = 0 if SYMMETRY[t] > 0 else 1
        owner += [(t, "x", first + i) for i in range(count_x)]
        owner += [(t, "u", i) for i in range(count_u)]
    matrix = np.hstack(blocks)
    solver = Minimax(matrix, -const, spec["ridge"])
    coef, peak = solver.solve({}, 80)
    log(f"TERMS={terms}: unquantised peak error {20 * np.log10(peak):.1f} dB")

    # nearest canonical signed digit values, largest influence first
    scale = np.array([max(abs(term_weights(e, k)[t]) for e in skews for k in range(4))
                      for t, _, _ in owner])
    step = np.array([2.0 ** spec["frac"][t] for t, _, _ in owner])
    fixed = {}
    for j in np.argsort(-np.abs(coef) * scale):
        choices = csd_values(int(abs(coef[j]) * step[j] * 2) + 4, START_DIGITS)
        candidates = choices[np.argsort(np.abs(choices - coef[j] * step[j]))[:2]]
        best = None
        for value in candidates:
            trial = dict(fixed)
            trial[j] = value / step[j]
            full, peak = solver.solve(trial, 15)
            if best is None or peak < best[0]:
                best = (peak, value / step[j], full)
        fixed[j] = best[1]
        coef = best[2]
    peak = best[0]
    log(f"TERMS={terms}: quantised peak error {20 * np.log10(peak):.1f} dB, {digit_count(fixed, step)} digits")

    # Drop the lowest digit of a coefficient wherever the error stays below
    # the target, smallest change first, until a whole pass changes nothing.
    target = 10 ** (TRIM_TARGET_DB / 20)
    changed = True
    while changed:
        changed = False
        trials = []
        for j, value in fixed.items():
            integer = int(round(value * step[j]))
            digits = csd_digits(integer)
            if digits:
                shift, sign = digits[0]
                trials.append(((1 << shift) * scale[j] / step[j], j, integer - sign * (1 << shift)))
        for _, j, integer in sorted(trials):
            trial = dict(fixed)
            trial[j] = integer / step[j]
            _, trial_peak = solver.solve(trial, 20)
            if trial_peak < target:
                fixed = trial
                peak = trial_peak
                changed = True
    coef = np.array([fixed[j] for j in range(len(owner))])
    log(f"TERMS={terms}: trimmed peak error {20 * np.log10(peak):.1f} dB, {digit_count(fixed, step)} digits")

    x_coef = [[0] * X_TAPS for _ in range(4)]
    u_coef = [[0] * U_TAPS for _ in range(4)]
    for j, (t, branch, index) in enumerate(owner):
        value = int(round(coef[j] * 2 ** spec["frac"][t]))
        if branch == "x":
            x_coef[t][index] = value
        else:
            u_coef[t][index] = value
    frac = list(spec["frac"]) + [0] * (4 - terms)
    return dict(terms=terms, band=spec["band"], halfband=halfband,
                x_coef=x_coef, u_coef=u_coef, frac=frac)


def digit_count(fixed, step):
    return sum(len(csd_digits(int(round(v * step[j])))) for j, v in fixed.items())


def bits_for(bound):
    """Signed width that holds every integer of magnitude up to bound."""
    return int(bound).bit_length() + 1


def digit_rows(coefficients, pair_max, extra_shift):
    """(pair bound, shift, sign) of every canonical signed digit of a coefficient list."""
    rows = []
    for c in coefficients:
        for shift, sign in csd_digits(c):
            rows.append((pair_max, shift + extra_shift, sign))
    return rows


def truncated_sum(rows, shift):
    """Truncation level, offset and bounds for a row sum rounded down by `shift` bits.

    Rows whose weight falls below 2**level are floored there; the offset holds
    the rounding constant and half the number of floored rows, which cancels
    the mean of their flooring.
    """
    level = max(0, shift - GUARD_BITS)
    floored = sum(1 for _, e, _ in rows if e < level)
    offset = floored // 2
    if shift > level:
        offset += 1 << (shift - level - 1)
    exact = sum(p << e for p, e, _ in rows)
    bound = (exact >> level) + 1 + floored + offset
    return level, offset, bound, bound >> (shift - level)


def formats(table):
    """Word widths, truncation levels and shifts of one table, from worst-case inputs."""
    x_max = 2048
    u_shift = HALFBAND_FRAC - U_FRAC
    hb_rows = digit_rows(table["halfband"], 2 * x_max, 0)
    hb_level, hb_offset, hb_bound, u_max = truncated_sum(hb_rows, u_shift)
    u_bits = bits_for(u_max)
    u_pair = 2 * u_max
    terms = table["terms"]
    f = dict(u_shift=u_shift, hb_trunc=hb_level, hb_offset=hb_offset,
             hb_bits=bits_for(hb_bound), u_bits=u_bits,
             trunc=[0] * 4, offset=[0] * 4, sum_bits=[2] * 4, z_shift=[0] * 4, p_shift=[0] * 4)
    p_bound = 0
    for t in range(terms):
        rows = (digit_rows(table["x_coef"][t], 2 * x_max, U_FRAC) +
                digit_rows(table["u_coef"][t], u_pair, 0))
        shift = 0
        while True:
            level, offset, bound, z_max = truncated_sum(rows, shift)
            if z_max < 1 << (Z_BITS[t] - 1):
                break
            shift += 1
        f["trunc"][t] = level
        f["offset"][t] = offset
        f["sum_bits"][t] = bits_for(bound)
        f["z_shift"][t] = shift
        f["p_shift"][t] = (table["frac"][t] + U_FRAC - shift +
                           WEIGHT_FRAC[t] - WEIGHT_DROP[t] - PRODUCT_FRAC)
        assert f["p_shift"][t] >= 0
        # any 16-bit weight, not only those of the weight calculation
        weight_max = 1 << (15 - WEIGHT_DROP[t])
        p_bound = max(p_bound, ((1 << (Z_BITS[t] - 1)) * weight_max >> f["p_shift"][t]) + 1)
    f["product_bits"] = bits_for(p_bound)
    f["acc_bits"] = bits_for((x_max << PRODUCT_FRAC) + terms * p_bound + (1 << PRODUCT_FRAC))
    return f


def latency():
    """Drive-to-sample cycles and the weight-load distance."""
    launch = CENTRE_POSITION + OUTPUT_STAGES
    return launch + 1, MULTIPLY_STAGES + OUTPUT_STAGES


def digits_array(value):
    """Signed shift codes of a coefficient, padded to MAX_DIGITS (0 = none)."""
    codes = [sign * (shift + 1) for shift, sign in csd_digits(value)]
    assert len(codes) <= MAX_DIGITS
    return codes + [0] * (MAX_DIGITS - len(codes))


def flatten(values):
    if isinstance(values, (list, tuple)):
        return [v for item in values for v in flatten(item)]
    return [int(values)]


def table_function(name, comment, arguments, dims, values, default=0):
    """A package function returning one entry of a table, by a case on its flat index.

    arguments: argument names, the first may be "terms" (offset by 2);
    dims: the size of each argument's range.  Only entries that differ from
    the default are listed.
    """
    index = ""
    for i, (argument, size) in enumerate(zip(arguments, dims)):
        term = f"({argument} - 2)" if argument == "terms" else argument
        index = term if i == 0 else f"({index}) * {size} + {term}"
    flat = flatten(values)
    assert len(flat) == int(np.prod(dims))
    header = ", ".join(f"int {a}" for a in arguments)
    lines = ["", f"  // {comment}", f"  function automatic int {name}({header});",
             f"    case ({index})"]
    for position, value in enumerate(flat):
        if value != default:
            lines.append(f"      {position}: return {value};")
    lines += [f"      default: return {default};", "    endcase", "  endfunction"]
    return lines


def write_package(tables, path):
    lat, w2o = latency()
    order = [tables[t] for t in (2, 3, 4)]
    fmt = [formats(t) for t in order]
    lines = [
        "// Generated by model/design_filter.py; do not edit, run the generator instead",
        "package tsc_coeff_pkg;",
        "",
        "  // drive-to-sample cycles, and weight_load edge to the first output launched with it",
        f"  localparam int LATENCY = {lat};",
        f"  localparam int WEIGHT_TO_OUTPUT = {w2o};",
        "",
        "  // structure shared by every table",
        f"  localparam int SPAN_GROUPS = {SPAN_GROUPS};",
        f"  localparam int X_POSITION = {X_POSITION};",
        f"  localparam int CENTRE_POSITION = {CENTRE_POSITION};",
        f"  localparam int WINDOW_GROUPS = {WINDOW_GROUPS};",
        f"  localparam int HALFBAND_TAPS = {HALFBAND_TAPS};",
        f"  localparam int X_TAPS = {X_TAPS};",
        f"  localparam int U_TAPS = {U_TAPS};",
        f"  localparam int MAX_DIGITS = {MAX_DIGITS};",
        f"  localparam int HALFBAND_FRAC = {HALFBAND_FRAC};",
        f"  localparam int U_FRAC = {U_FRAC};",
        f"  localparam int GUARD_BITS = {GUARD_BITS};",
        f"  localparam int PRODUCT_FRAC = {PRODUCT_FRAC};",
    ]
    lines += table_function("symmetry", "term subfilter symmetry, +1 or -1", ["t"], [4], SYMMETRY)
    lines += table_function("weight_frac", "weight LSB is 2**-weight_frac", ["t"], [4], WEIGHT_FRAC)
    lines += table_function("z_bits", "term output width", ["t"], [4], Z_BITS)
    lines += table_function("weight_drop", "weight bits below the multiplier", ["t"], [4], WEIGHT_DROP)
    lines += ["", "  // Tables of one TERMS value each.  A digit code is +-(shift + 1), 0 for none."]
    lines += table_function("band_percent", "band in percent of Nyquist", ["terms"], [3],
                            [round(100 * t["band"]) for t in order])
    lines += table_function("halfband_coef", "half-band taps, 2**-HALFBAND_FRAC",
                            ["terms", "i"], [3, HALFBAND_TAPS], [t["halfband"] for t in order])
    lines += table_function("halfband_digit", "half-band digits", ["terms", "i", "d"],
                            [3, HALFBAND_TAPS, MAX_DIGITS],
                            [[digits_array(c) for c in t["halfband"]] for t in order])
    lines += table_function("term_frac", "fraction bits of a term's taps", ["terms", "t"], [3, 4],
                            [t["frac"] for t in order])
    lines += table_function("x_coef", "x pair taps, 2**-term_frac", ["terms", "t", "o"],
                            [3, 4, X_TAPS], [t["x_coef"] for t in order])
    lines += table_function("x_digit", "x pair digits", ["terms", "t", "o", "d"],
                            [3, 4, X_TAPS, MAX_DIGITS],
                            [[[digits_array(c) for c in r] for r in t["x_coef"]] for t in order])
    lines += table_function("u_coef", "u pair taps, 2**-term_frac", ["terms", "t", "m"],
                            [3, 4, U_TAPS], [t["u_coef"] for t in order])
    lines += table_function("u_digit", "u pair digits", ["terms", "t", "m", "d"],
                            [3, 4, U_TAPS, MAX_DIGITS],
                            [[[digits_array(c) for c in r] for r in t["u_coef"]] for t in order])
    lines += ["", "  // word widths, truncation levels, offsets and shifts"]
    per_table = [
        ("u_shift", "half-band sum to u, in bits", "u_shift"),
        ("halfband_trunc", "half-band truncation level", "hb_trunc"),
        ("halfband_offset", "half-band rounding offset", "hb_offset"),
        ("halfband_bits", "half-band sum width", "hb_bits"),
        ("u_bits", "u width", "u_bits"),
        ("product_bits", "product width", "product_bits"),
        ("acc_bits", "output sum width", "acc_bits"),
    ]
    for name, comment, key in per_table:
        lines += table_function(name, comment, ["terms"], [3], [f[key] for f in fmt])
    per_term = [
        ("term_trunc", "term truncation level", "trunc"),
        ("term_offset", "term rounding offset", "offset"),
        ("sum_bits", "term sum width", "sum_bits"),
        ("z_shift", "term sum to z, in bits", "z_shift"),
        ("p_shift", "product shift to PRODUCT_FRAC", "p_shift"),
    ]
    for name, comment, key in per_term:
        lines += table_function(name, comment, ["terms", "t"], [3, 4], [f[key] for f in fmt])
    lines += ["", "endpackage"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "rtl", "tsc_coeff_pkg.sv"))
    args = parser.parse_args()

    def log(text):
        print(text, flush=True)

    tables = {terms: design_table(terms, spec, log) for terms, spec in DESIGNS.items()}
    write_package(tables, args.out)
    log(f"wrote {os.path.relpath(args.out, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
