"""Weights of the correction terms from the four skew values, as tsc_weight_calc computes them."""

import numpy as np

SKEW_CLAMP = 31457

# LSB of each term's weight, in samples (term 1) or samples squared
WEIGHT_FRAC = (19, 23, 23, 23)


def _clamp(value):
    return max(-SKEW_CLAMP, min(SKEW_CLAMP, int(value)))


def weights_from_skews(skews, terms):
    """Return the weight integers for the given skew registers.

    skews: four signed 16-bit skew values, channel k first, LSB 2**-20 sample,
    positive when channel k samples late.  Each is clamped to +-SKEW_CLAMP.
    terms: number of terms in use (2 to 4).

    The mean of the four skews is removed first, because a delay common to all
    channels is no mismatch.  With c_k = 4 s_k - sum(s), the mean-free skew in
    2**-22 samples, a_k = c_k >> 7 its 12-bit copy in 2**-15 samples and
    b_k = (s_(k+1) - s_(k+3)) >> 5 in 2**-15 samples:

        term 1  e_k                          c_k >> 3
        term 2  e_k^2                        (a_k * a_k + 64) >> 7
        term 3  e_k e_(k+2)                  (a_k * a_(k+2) + 64) >> 7
        term 4  e_k (e_(k+1) - e_(k+3))      (a_k * b_k + 64) >> 7

    Shifts are arithmetic (floor).  Term 1 has LSB 2**-19 sample, the others
    2**-23 sample squared; the general multipliers use the upper 12 bits of
    terms 2 to 4 only.  Returns an int64 array of shape (terms, 4): term t,
    channel k.
    """
    if not 2 <= terms <= 4:
        raise ValueError("terms must be 2, 3 or 4")
    s = [_clamp(v) for v in skews]
    if len(s) != 4:
        raise ValueError("four skew values are needed")
    total = sum(s)
    c = [4 * s[k] - total for k in range(4)]
    a = [c[k] >> 7 for k in range(4)]
    b = [(s[(k + 1) % 4] - s[(k + 3) % 4]) >> 5 for k in range(4)]
    rows = [
        [c[k] >> 3 for k in range(4)],
        [(a[k] * a[k] + 64) >> 7 for k in range(4)],
        [(a[k] * a[(k + 2) % 4] + 64) >> 7 for k in range(4)],
        [(a[k] * b[k] + 64) >> 7 for k in range(4)],
    ]
    return np.array(rows[:terms], dtype=np.int64)


def weight_values(weights):
    """Weights as real numbers (samples, or samples squared), same shape."""
    weights = np.asarray(weights, dtype=float)
    scale = np.array([2.0 ** -WEIGHT_FRAC[t] for t in range(weights.shape[0])])
    return weights * scale[:, None]
