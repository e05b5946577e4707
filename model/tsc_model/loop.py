"""Bit-accurate model of the background loop: averager, spur search, skew estimator and loop filter."""

import numpy as np

from . import filter, weights

BINS = 512
LIST_ENTRIES = 8
MAX_BLOCKS = 64
SKEW_CLAMP = 31457
ESTIMATE_LIMIT = 32767
GUARD_BINS = 2

# 2 pi in units of 2^-12, so that the divisor of the estimate is r * P * 2 pi * 2^12
TWO_PI_Q12 = 25736

# reference states handed from the averager to the estimator
REF_NONE = 0
REF_LOST = 1
REF_VALID = 2


def effective_blocks(blocks):
    if blocks == 0:
        return 1
    return min(blocks, MAX_BLOCKS)


def blocks_shift(blocks):
    return (effective_blocks(blocks) - 1).bit_length()


def image_bins(ref):
    """Interleaving images of a tone at bin ref, as (bin, mirrored) for m = 1, 2, 3."""
    images = []
    for m in (1, 2, 3):
        c = (ref + 256 * m) % 1024
        if c < BINS:
            images.append((c, False))
        else:
            images.append((1024 - c, True))
    return images


def mirrored_bins(ref):
    return [b for b, mirrored in image_bins(ref) if mirrored]


def in_guard(bin_index):
    low = bin_index % 128
    return low <= GUARD_BINS or low >= 128 - GUARD_BINS


def reference_limit(terms):
    """Highest reference bin: the correction filter's band, as a share of bin 512."""
    entries, default = filter.load_package()[1]["band_percent"]
    band_percent = entries.get(terms - 2, default)
    return band_percent * BINS // 100


def eligible(bin_index, limit):
    return not in_guard(bin_index) and bin_index <= limit


def is_image(tone, other):
    """True when other lies within one bin of an interleaving image of tone."""
    difference = abs(other - tone)
    total = other + tone
    if 255 <= difference <= 257:
        return True
    return any(centre - 1 <= total <= centre + 1 for centre in (256, 512, 768))


def saturate32(value):
    return np.clip(value, -(1 << 31), (1 << 31) - 1)


def short_reference(re, im):
    """The reference bin cut to nine signed bits for the cross products, and the shift that restores it."""
    shift = 0
    while not (-256 <= re >> shift <= 255 and -256 <= im >> shift <= 255):
        shift += 1
    return re >> shift, im >> shift, shift


class Averager:
    """Power and tone-referenced bins of one set, as the three averager SRAMs hold them."""

    def __init__(self):
        self.power = np.zeros(BINS, dtype=np.int64)
        self.real = np.zeros(BINS, dtype=np.int64)
        self.imag = np.zeros(BINS, dtype=np.int64)
        self.count = 0
        self.blocks = 1
        self.shift = 0
        self.exponent = 0
        self.ref = 0
        self.mode = 0

    def start_set(self, mode, blocks, ref):
        self.mode = mode
        self.blocks = effective_blocks(blocks)
        self.shift = blocks_shift(blocks)
        self.ref = ref
        self.count = 0

    def add_block(self, bins, exponent):
        """Accumulate one block of (real, imag) 16-bit bins, of which 0 to 511 are used. True at the end of the set."""
        data = np.asarray(bins, dtype=np.int64).reshape(-1, 2)[:BINS]
        re = data[:, 0]
        im = data[:, 1]
        re_ref, im_ref, ref_shift = short_reference(int(re[self.ref]), int(im[self.ref]))

        power = re * re + im * im
        mirror = np.zeros(BINS, dtype=bool)
        for b in mirrored_bins(self.ref):
            if b < BINS:
                mirror[b] = True
        cross_real = np.where(mirror, re * re_ref - im * im_ref, re * re_ref + im * im_ref)
        cross_imag = np.where(mirror, im * re_ref + re * im_ref, im * re_ref - re * im_ref)
        cross_real = saturate32(cross_real << ref_shift)
        cross_imag = saturate32(cross_imag << ref_shift)

        # a block one exponent above the set's scale raises the scale
        if self.count == 0:
            old_shift = None
            new_shift = self.shift
            self.exponent = exponent
        elif exponent > self.exponent:
            assert exponent == self.exponent + 1
            old_shift = 2
            new_shift = self.shift
            self.exponent = exponent
        else:
            old_shift = 0
            new_shift = self.shift + 2 * (self.exponent - exponent)

        if old_shift is None:
            self.power = power >> new_shift
            self.real = cross_real >> new_shift
            self.imag = cross_imag >> new_shift
        else:
            self.power = (self.power >> old_shift) + (power >> new_shift)
            self.real = (self.real >> old_shift) + (cross_real >> new_shift)
            self.imag = (self.imag >> old_shift) + (cross_imag >> new_shift)
        assert self.power.max() < (1 << 32)
        assert self.real.min() >= -(1 << 31) and self.real.max() < (1 << 31)
        assert self.imag.min() >= -(1 << 31) and self.imag.max() < (1 << 31)

        self.count += 1
        return self.count == self.blocks


class SearchResult:
    def __init__(self, entries, total, ref_power, ref_peak):
        self.entries = entries
        self.total = total
        self.ref_power = ref_power
        self.ref_peak = ref_peak


def spur_search(power, ref):
    """Sorted list of the eight strongest local peaks of bins 1 to 510, strongest first."""
    power = [int(p) for p in power]
    entries = []
    for k in range(1, BINS - 1):
        p = power[k]
        if p > power[k - 1] and p >= power[k + 1]:
            position = sum(1 for _, q in entries if q >= p)
            if position < LIST_ENTRIES:
                entries.insert(position, (k, p))
                del entries[LIST_ENTRIES:]
    # mean power leaves out the reference tone's own main lobe
    total = sum(p for k, p in enumerate(power) if abs(k - ref) > 2)
    if 1 <= ref <= BINS - 2:
        ref_power = power[ref]
        ref_peak = 2 * ref_power >= power[ref - 1] and 2 * ref_power >= power[ref + 1]
    else:
        ref_power = 0
        ref_peak = False
    return SearchResult(entries, total, ref_power, ref_peak)


def pair_tones(entries):
    """Flags every entry that is an image of a stronger entry that is itself a tone."""
    image = [False] * len(entries)
    for i in range(len(entries)):
        if image[i]:
            continue
        for j in range(i + 1, len(entries)):
            if is_image(entries[i][0], entries[j][0]):
                image[j] = True
    return image


def select_reference(entries, limit):
    """Strongest tone of the list outside the guard bands and within the filter's band, or None."""
    image = pair_tones(entries)
    for (bin_index, _), flagged in zip(entries, image):
        if not flagged and eligible(bin_index, limit):
            return bin_index
    return None


def reference_accepted(search, margin):
    return search.ref_peak and (search.ref_power << 9) > (search.total << margin)


# channel k takes sign times (real or imaginary part) of image m = 1, 2, 3
ESTIMATE_TERMS = [
    [(+1, "imag"), (+1, "imag"), (+1, "imag")],
    [(+1, "real"), (-1, "imag"), (-1, "real")],
    [(-1, "imag"), (+1, "imag"), (-1, "imag")],
    [(-1, "real"), (-1, "imag"), (+1, "real")],
]


def image_sums(ref, real, imag):
    """Per-channel sums of the image components, after conjugating the mirrored images."""
    parts = []
    for b, mirrored in image_bins(ref):
        a = int(real[b])
        q = int(imag[b])
        parts.append({"real": a, "imag": -q if mirrored else q})
    sums = []
    for terms in ESTIMATE_TERMS:
        sums.append(sum(sign * part[name] for (sign, name), part in zip(terms, parts)))
    return sums


def divide_estimate(total, divisor):
    magnitude = abs(total)
    if magnitude >= (1 << 29) or (magnitude << 27) >= divisor:
        quotient = ESTIMATE_LIMIT
    else:
        quotient = (magnitude << 42) // divisor
    return -quotient if total < 0 else quotient


def estimate_skew(ref, ref_power, real, imag):
    """Residual skew of each channel, LSB 2^-20 sample, from the images of the tone at bin ref."""
    divisor = ref_power * ref * TWO_PI_Q12
    return [divide_estimate(s, divisor) for s in image_sums(ref, real, imag)]


def clamp_skew(value):
    return max(-SKEW_CLAMP, min(SKEW_CLAMP, value))


def gain_step(estimate, gain):
    return (estimate + (1 << gain)) >> (gain + 1)


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class LoopFilter:
    """Skew banks of both rate modes and the weights in force."""

    def __init__(self, terms):
        self.terms = terms
        self.banks = [[0] * 4, [0] * 4]
        self.weights = [0] * (terms * 4)

    def integrate(self, estimate, mode, gain):
        bank = self.banks[mode]
        for k in range(4):
            bank[k] = clamp_skew(bank[k] + gain_step(estimate[k], gain))

    def write(self, mode, channel, value):
        self.banks[mode][channel] = clamp_skew(to_signed16(value))

    def load(self, mode):
        table = weights.weights_from_skews(list(self.banks[mode]), self.terms)
        self.weights = [int(w) for w in np.asarray(table).reshape(-1)]
        return self.weights


class BackgroundLoop:
    """The chain from FFT bins to loaded weights, one block at a time, with register settings as attributes.

    mode is the rate in use. A load happens at once here; the caller marks the blocks that the
    capture unit would tag stale.
    """

    def __init__(self, terms):
        self.blocks = 4
        self.gain = 2
        self.ref_manual = False
        self.ref_bin = 0
        self.margin = 10
        self.hold = False
        self.loop_enable = True
        self.mode = 0
        self.averager = Averager()
        self.filter = LoopFilter(terms)
        self.ref_limit = reference_limit(terms)
        self.set_active = False
        self.set_state = REF_NONE
        self.list_entries = []
        self.list_valid = False
        self.list_mode = 0
        self.next_ref = None
        self.ref_used = 0
        self.ref_accepted = False
        self.estimates = 0

    def abort(self):
        self.set_active = False
        self.list_valid = False

    def write_skew(self, mode, channel, value, mode_in_use):
        """Host write to a skew register; returns the weights loaded, or None for the other mode's bank."""
        self.filter.write(mode, channel, value)
        if mode != mode_in_use:
            return None
        return self.filter.load(mode)

    def _start_set(self, mode):
        if self.ref_manual:
            ref = self.ref_bin
            state = REF_VALID if eligible(ref, self.ref_limit) else REF_LOST
        elif self.list_valid and self.list_mode == mode:
            ref = self.next_ref if self.next_ref is not None else 0
            state = REF_VALID if self.next_ref is not None else REF_LOST
        else:
            ref = 0
            state = REF_NONE
        self.set_state = state
        self.averager.start_set(mode, self.blocks, ref)
        self.set_active = True

    def block(self, bins, exponent, stale, mode, late_stale=False):
        """One FFT block. Returns a dict of what the chain produced, empty when the set goes on.

        A stale block ends the set in progress, because a load came after that set's blocks were captured.
        late_stale is a block that turned stale during its averager pass: it is accumulated and then
        ends the set.
        """
        events = {}
        if not self.loop_enable:
            return events
        if stale:
            self.set_active = False
            return events
        if not self.set_active or mode != self.averager.mode or exponent > self.averager.exponent + 1:
            self._start_set(mode)
        last = self.averager.add_block(bins, exponent)
        if late_stale:
            self.set_active = False
            return events
        if not last:
            return events
        self.set_active = False
        events["set_done"] = True

        averager = self.averager
        search = spur_search(averager.power, averager.ref)
        self.list_entries = search.entries
        self.list_valid = True
        self.list_mode = averager.mode
        self.next_ref = select_reference(search.entries, self.ref_limit)
        events["list"] = list(search.entries)
        events["search"] = search
        events["next_ref"] = self.next_ref

        if self.set_state == REF_NONE:
            return events
        events["reference"] = averager.ref if self.set_state == REF_VALID else None
        self.ref_used = averager.ref
        if self.set_state == REF_LOST or not reference_accepted(search, self.margin):
            self.ref_accepted = False
            events["ref_lost"] = True
            return events
        self.ref_accepted = True
        estimate = estimate_skew(averager.ref, search.ref_power, averager.real, averager.imag)
        self.estimates += 1
        events["estimate"] = estimate
        if not self.hold and mode == self.mode:
            self.filter.integrate(estimate, mode, self.gain)
            events["load"] = self.filter.load(mode)
        return events
