"""Bit-accurate model of the correction path (tsc_correction) at its ports.

correct() gives dout_valid and dout cycle by cycle, raw_capture() the raw
capture outputs, term_outputs() the subfilter outputs of a sample stream, and
latency() and weight_to_output() the pipeline constants.  Everything is read
from rtl/tsc_coeff_pkg.sv.
"""

import os
import re

import numpy as np

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__)))), "rtl", "tsc_coeff_pkg.sv")


def load_package(path=PACKAGE):
    """Read tsc_coeff_pkg: its scalar constants and its table functions.

    Returns (scalars, tables): scalars maps a localparam name to its value,
    tables maps a function name to (entries, default), where entries maps the
    flat case index to the value.
    """
    with open(path) as source:
        text = source.read()
    scalars = {name: int(value) for name, value in
               re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;", text)}
    tables = {}
    pattern = r"function\s+automatic\s+int\s+(\w+)\s*\([^)]*\);(.*?)endfunction"
    for name, body in re.findall(pattern, text, re.S):
        entries = {int(i): int(v) for i, v in re.findall(r"(\d+)\s*:\s*return\s+(-?\d+)\s*;", body)}
        default = int(re.search(r"default\s*:\s*return\s+(-?\d+)\s*;", body).group(1))
        tables[name] = (entries, default)
    return scalars, tables


def _array(tables, name, dims):
    """Nested list of a table function's values over all indices."""
    entries, default = tables[name]
    flat = [entries.get(i, default) for i in range(int(np.prod(dims)))]
    return np.array(flat, dtype=np.int64).reshape(dims).tolist()


class Table:
    """Coefficients, digits and formats of one TERMS value, as the RTL uses them."""

    def __init__(self, terms, package):
        c, f = package
        i = terms - 2
        hb, xt, ut, md = c["HALFBAND_TAPS"], c["X_TAPS"], c["U_TAPS"], c["MAX_DIGITS"]
        self.terms = terms
        self.halfband = np.array(_array(f, "halfband_coef", [3, hb])[i], dtype=np.int64)
        self.x_coef = np.array(_array(f, "x_coef", [3, 4, xt])[i], dtype=np.int64)
        self.u_coef = np.array(_array(f, "u_coef", [3, 4, ut])[i], dtype=np.int64)
        self.halfband_digit = _array(f, "halfband_digit", [3, hb, md])[i]
        self.x_digit = _array(f, "x_digit", [3, 4, xt, md])[i]
        self.u_digit = _array(f, "u_digit", [3, 4, ut, md])[i]
        self.frac = _array(f, "term_frac", [3, 4])[i]
        self.symmetry = _array(f, "symmetry", [4])
        self.z_bits = _array(f, "z_bits", [4])
        self.weight_drop = _array(f, "weight_drop", [4])
        self.u_shift = _array(f, "u_shift", [3])[i]
        self.halfband_trunc = _array(f, "halfband_trunc", [3])[i]
        self.halfband_offset = _array(f, "halfband_offset", [3])[i]
        self.trunc = _array(f, "term_trunc", [3, 4])[i]
        self.offset = _array(f, "term_offset", [3, 4])[i]
        self.z_shift = _array(f, "z_shift", [3, 4])[i]
        self.p_shift = _array(f, "p_shift", [3, 4])[i]
        self.band = _array(f, "band_percent", [3])[i] / 100
        self.u_frac = c["U_FRAC"]
        self.product_frac = c["PRODUCT_FRAC"]
        self.latency = c["LATENCY"]
        self.weight_to_output = c["WEIGHT_TO_OUTPUT"]
        self.span_groups = c["SPAN_GROUPS"]
        self.path = None


_TABLES = {}


def table(terms, path=PACKAGE):
    key = (terms, path)
    if key not in _TABLES:
        _TABLES[key] = Table(terms, load_package(path))
        _TABLES[key].path = path
    return _TABLES[key]


def _digit_row(pair, code, extra, level):
    """One canonical signed digit row, floored at 2**level as the RTL does.

    A digit code is +-(shift + 1).  A negative digit below the level adds the
    one's complement of the pair, floored, which is what the adder tree sees.
    """
    shift = abs(code) - 1 + extra - level
    if shift >= 0:
        value = pair if code > 0 else -pair
        return value << shift
    value = pair if code > 0 else -pair - 1
    return value >> -shift


def term_outputs(x, tab):
    """Subfilter outputs z_t for every sample of the stream x.

    x: int64 samples.  Samples beyond either end count as zero, and outputs
    near the ends are not meaningful.  Returns a list of int64 arrays, z_t[n]
    for every n of x.
    """
    n = len(x)
    pad = 16
    xp = np.concatenate([np.zeros(pad, np.int64), x, np.zeros(pad, np.int64)])

    def xs(offset):
        return xp[pad + offset:pad + offset + n]

    # half-band midpoints u(n), between x(n) and x(n+1)
    level = tab.halfband_trunc
    acc = np.full(n, tab.halfband_offset, np.int64)
    for i, codes in enumerate(tab.halfband_digit):
        pair = xs(-i) + xs(1 + i)
        for code in codes:
            if code:
                acc += _digit_row(pair, code, 0, level)
    u = acc >> (tab.u_shift - level)
    up = np.concatenate([np.zeros(pad, np.int64), u, np.zeros(pad, np.int64)])

    def us(offset):
        return up[pad + offset:pad + offset + n]

    outputs = []
    for t in range(tab.terms):
        sym = tab.symmetry[t]
        level = tab.trunc[t]
        acc = np.full(n, tab.offset[t], np.int64)
        for o, codes in enumerate(tab.x_digit[t]):
            pair = xs(0) if o == 0 else xs(o) + sym * xs(-o)
            for code in codes:
                if code:
                    acc += _digit_row(pair, code, tab.u_frac, level)
        for m, codes in enumerate(tab.u_digit[t]):
            pair = us(m) + sym * us(-m - 1)
            for code in codes:
                if code:
                    acc += _digit_row(pair, code, 0, level)
        z = acc >> (tab.z_shift[t] - level)
        limit = 1 << (tab.z_bits[t] - 1)
        assert np.all((z >= -limit) & (z < limit)), "term output overflows its width"
        outputs.append(z)
    return outputs


def _weight_schedule(weights, terms, cycles):
    """Per-cycle weights in the local registers after the edge ending each cycle."""
    schedule = np.zeros((cycles, terms, 4), np.int64)
    if isinstance(weights, np.ndarray) or (isinstance(weights, (list, tuple)) and
                                           len(weights) and not isinstance(weights[0], tuple)):
        schedule[:] = np.asarray(weights, np.int64).reshape(terms, 4)
        return schedule
    for cycle, value in sorted(weights, key=lambda item: item[0]):
        if 0 <= cycle < cycles:
            schedule[cycle:] = np.asarray(value, np.int64).reshape(terms, 4)
        elif cycle < 0:
            schedule[:] = np.asarray(value, np.int64).reshape(terms, 4)
    return schedule


def correct(groups, valid, weights, terms, flush=None, output_enable=None, package=PACKAGE):
    """Cycle-accurate ports of tsc_correction for a stream of groups.

    Cycle i is the clock period in which the testbench drives the inputs; they
    are sampled at the rising edge that ends it.  Outputs are indexed the same
    way: dout[j] is what the ports show during cycle j.

    groups: N x 4 signed 12-bit samples (adc_data lane k in column k).
    valid: N adc_valid bits.  An invalid group enters the window as zeros.
    weights: either a (terms, 4) array of signed 16-bit weights (term t,
        channel k), in force for every group, or a list of (cycle, array)
        loads: weight_load high in that cycle with weight_data = array.  A
        load in cycle c reaches every group driven in cycle c - 7 or later;
        before the first load the weights are zero, as after reset.  A fixed
        array is what the RTL gives after a load in cycle 0.
    terms: TERMS (2 to 4); selects the coefficient table.
    flush: optional N bits; flush high in cycle i invalidates every output
        group g with g - 3 <= i <= g + 3.
    output_enable: optional N bits, default all ones; low in cycle j forces
        dout_valid low in cycle j + 1.

    Returns (dout_valid, dout): N bits and an N x 4 int64 array of signed
    16-bit samples.  Group i appears in cycle i + LATENCY.  dout is zero
    whenever dout_valid is low.  corr_valid and corr_data equal these one
    cycle later.  The model starts from reset: cycles before 0 carry no valid
    group.
    """
    tab = table(terms, package)
    groups = np.asarray(groups, np.int64).reshape(-1, 4)
    count = len(groups)
    valid = np.asarray(valid, bool).reshape(count)
    flush = np.zeros(count, bool) if flush is None else np.asarray(flush, bool)
    enable = np.ones(count, bool) if output_enable is None else np.asarray(output_enable, bool)

    # window contents
    data = np.where(valid[:, None], groups, 0)
    x = data.reshape(-1)
    z = term_outputs(x, tab)

    # span validity of every group: all groups g-span..g+span valid and unflushed
    span = tab.span_groups
    bad = np.concatenate([[0], np.cumsum(~(valid & ~flush))])
    group_ok = np.zeros(count, bool)
    first = np.arange(count) - span
    last = np.arange(count) + span
    inside = (first >= 0) & (last < count)
    group_ok[inside] = (bad[last[inside] + 1] - bad[first[inside]]) == 0

    # weights in force at each group's multiply
    schedule = _weight_schedule(weights, terms, count + 16)
    used = schedule[np.arange(count) + tab.latency - 1 - tab.weight_to_output]

    acc = x << tab.product_frac
    for t in range(terms):
        w = used[:, t, :].reshape(-1) >> tab.weight_drop[t]
        acc = acc + ((z[t] * w) >> tab.p_shift[t])
    shift = tab.product_frac - 4
    acc = acc + (1 << (shift - 1))
    y = np.clip(acc >> shift, -32768, 32767).reshape(count, 4)

    dout_valid = np.zeros(count, bool)
    dout = np.zeros((count, 4), np.int64)
    lat = tab.latency
    if count > lat:
        dout_valid[lat:] = group_ok[:count - lat] & enable[lat - 1:count - 1]
        dout[lat:] = np.where(dout_valid[lat:, None], y[:count - lat], 0)
    return dout_valid, dout


def latency(terms=3, package=PACKAGE):
    """LATENCY of tsc_coeff_pkg: cycles from driving a group to sampling its output."""
    return table(terms, package).latency


def weight_to_output(terms=3, package=PACKAGE):
    """WEIGHT_TO_OUTPUT of tsc_coeff_pkg: edges from a weight_load to the first output using it."""
    return table(terms, package).weight_to_output


def raw_capture(groups, valid, flush=None):
    """raw_valid and raw_data of tsc_correction, per cycle as in correct().

    Group i appears in cycle i + 2, zeroed when adc_valid was low or a flush
    was sampled with it; a flush one cycle later clears raw_valid only.
    Returns (raw_valid, raw_data) with raw_data an N x 4 int64 array.
    """
    groups = np.asarray(groups, np.int64).reshape(-1, 4)
    count = len(groups)
    valid = np.asarray(valid, bool).reshape(count)
    flush = np.zeros(count, bool) if flush is None else np.asarray(flush, bool)
    raw_valid = np.zeros(count, bool)
    raw_data = np.zeros((count, 4), np.int64)
    for j in range(2, count):
        kept = valid[j - 2] and not flush[j - 2]
        raw_valid[j] = kept and not flush[j - 1]
        if kept:
            raw_data[j] = groups[j - 2]
    return raw_valid, raw_data
