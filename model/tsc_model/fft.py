"""Bit-accurate model of the capture word packing and the windowed block floating-point FFT."""

import math

import numpy as np

POINTS = 1024
PASSES = 10
GROUPS = 256
TABLE_WORDS = 256

# a part outside -2^13 .. 2^13-1 makes the next pass halve
BIG_LIMIT = 1 << 13

# every butterfly sum is in units of 2^-18 of an output LSB before rounding
ROUND_SHIFT = 18
ROUND_HALF = 1 << (ROUND_SHIFT - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap16(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFF
    return np.where(values >= 0x8000, values - 0x10000, values)


def round_part(total):
    """Output part from a sum in units of 2^-18: round half to even, keep 16 bits."""
    total = np.asarray(total, dtype=np.int64)
    part = (total + ROUND_HALF) >> ROUND_SHIFT
    tie = (total & ((1 << ROUND_SHIFT) - 1)) == ROUND_HALF
    return wrap16(np.where(tie, part & ~1, part))


# capture words

def raw_sample(code):
    """A 12-bit input code as a capture sample: sign-extended and scaled by 16."""
    return signed(code, 12) * 16


def capture_word(samples):
    """Four 16-bit samples, lane 0 (the oldest) in bits 15:0."""
    word = 0
    for lane, sample in enumerate(samples):
        word |= (int(sample) & 0xFFFF) << (16 * lane)
    return word


def capture_block(samples):
    """The 256 capture words of a 1,024-sample block, in address order."""
    return [capture_word(samples[4 * g:4 * g + 4]) for g in range(GROUPS)]


def block_samples(words):
    """The 1,024 samples held by 256 capture words."""
    return [signed(word >> (16 * lane), 16) for word in words for lane in range(4)]


# twiddle table

def twiddle_table():
    """The 256 words that software writes: cos in bits 15:0, sin in bits 31:16, LSB 2^-15.

    cos(0) = 1.0 does not fit, so it is written as 32767.
    """
    words = []
    for i in range(TABLE_WORDS):
        angle = 2.0 * math.pi * i / POINTS
        cosine = min(int(math.floor(32768.0 * math.cos(angle) + 0.5)), 32767)
        sine = min(int(math.floor(32768.0 * math.sin(angle) + 0.5)), 32767)
        words.append((cosine & 0xFFFF) | ((sine & 0xFFFF) << 16))
    return words


def twiddle(exponent, table):
    """W^e = cos - j sin of 2 pi e / 1024 as (real, imag) from the quarter-wave table, exact integers."""
    quadrant = (exponent >> 8) & 3
    word = table[exponent & 0xFF]
    c = signed(word, 16)
    s = signed(word >> 16, 16)
    if quadrant == 0:
        return c, -s
    if quadrant == 1:
        return -s, -c
    if quadrant == 2:
        return -c, s
    return s, c


def twiddles(exponents, table):
    pairs = [twiddle(int(e), table) for e in exponents]
    return (np.array([p[0] for p in pairs], dtype=np.int64),
            np.array([p[1] for p in pairs], dtype=np.int64))


def bit_reverse(index, bits=10):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def _is_big(parts):
    parts = np.asarray(parts)
    return bool(np.any((parts < -BIG_LIMIT) | (parts >= BIG_LIMIT)))


# FFT

def first_pass(samples, table):
    """Window and first radix-2 pass, always halved.

    With d = x - y, s = x + y, W^n = c - j sn and the Hann weights 0.5 -/+ 0.5 c:
    X = (s - c d) / 4 and Y = (c d - s/2 - s cos 2t / 2 - j (sn d - s sin 2t / 2)) / 4,
    because c^2 and c sn are taken from the twiddle at 2n.
    """
    x = np.asarray(samples[:POINTS // 2], dtype=np.int64)
    y = np.asarray(samples[POINTS // 2:], dtype=np.int64)
    n = np.arange(POINTS // 2)
    d = x - y
    s = x + y
    t1r, t1i = twiddles(n, table)
    t2r, t2i = twiddles((2 * n) % POINTS, table)
    a0 = d * t1r
    b0 = s * t2r
    a1 = d * t1i
    b1 = s * t2i
    x_re = round_part((s << 16) - 2 * a0)
    x_im = round_part(np.zeros_like(s))
    y_re = round_part(2 * a0 - b0 - (s << 15))
    y_im = round_part(2 * a1 - b1)
    re = np.concatenate([x_re, y_re])
    im = np.concatenate([x_im, y_im])
    return re, im


def later_pass(re, im, number, scale, table):
    """Radix-2 decimation-in-frequency pass `number` (1 to 9) in place, halved when `scale`."""
    span = 1 << (PASSES - 1 - number)
    points = np.arange(POINTS)
    top = points[(points & span) == 0]
    bottom = top + span
    exponents = (top & (span - 1)) << number
    tr, ti = twiddles(exponents, table)
    ar, ai = re[top], im[top]
    br, bi = re[bottom], im[bottom]
    dr = ar - br
    di = ai - bi
    gain = 4 if scale else 8
    sum_shift = 17 if scale else 18
    a0 = dr * tr
    b0 = di * ti
    a1 = dr * ti
    b1 = di * tr
    new_re = re.copy()
    new_im = im.copy()
    new_re[top] = round_part((ar + br) << sum_shift)
    new_im[top] = round_part((ai + bi) << sum_shift)
    new_re[bottom] = round_part(gain * (a0 - b0))
    new_im[bottom] = round_part(gain * (a1 + b1))
    return new_re, new_im


def fft_block(samples, table=None):
    """Bins 0 to 1023 of one block as an array of (real, imag) 16-bit parts, and the block exponent.

    The bins are the DFT of the Hann-windowed block times 2^-exponent, as the RTL leaves them.
    """
    if table is None:
        table = twiddle_table()
    if len(samples) != POINTS:
        raise ValueError("a block holds 1024 samples")
    re, im = first_pass([int(v) for v in samples], table)
    exponent = 1
    for number in range(1, PASSES):
        scale = _is_big(re) or _is_big(im)
        exponent += int(scale)
        re, im = later_pass(re, im, number, scale, table)
    order = np.array([bit_reverse(k) for k in range(POINTS)])
    bins = np.stack([re[order], im[order]], axis=1)
    return bins, exponent


def bin_word(real, imag):
    """A bin as the bin read port returns it: imaginary part in bits 31:16."""
    return (int(real) & 0xFFFF) | ((int(imag) & 0xFFFF) << 16)
