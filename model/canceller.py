"""Bit-exact reference model of the garonne_sic canceller.

The model follows the specification, sections "Canceller arithmetic" and
"Pass schedule". All arithmetic is on integers. Complex values are kept as
separate real and imaginary int64 arrays.

Typical use::

    from canceller import Canceller, Settings
    model = Canceller(Settings(nu=2))
    residuals = model.process_set(words)   # nine words, channels 0 to 8
    taps_re, taps_im = model.taps(3)        # taps of hydrophone 3

A word is either a 32-bit integer {re[15:0], im[15:0]} or a pair (re, im).
process_set returns the eight residuals sent to the equalizer region, as
(re, im) pairs in hydrophone order. After a set, model.cycles(mac_lanes)
gives its CYCLES.last, and model.update_log lists its DCD updates.
Framing() applies the set framing rules to a stream of FIFO words and
counts DROPPED_SETS. Settings.from_registers() decodes CONTROL, DCD and
LAG_FLOOR; a new Settings may be assigned to model.settings between sets,
as the shadows load at a boundary.
"""

from dataclasses import dataclass

import numpy as np

TAPS = 256
HYDROPHONES = 8
GROUPS = 2
GROUP_SIZE = 4

# product scaling of the lag and residual updates, and the tap format
LAG_SHIFT = 23
RESIDUAL_SHIFT = 15
TAP_FRACTION = 15

# residual units of one tap LSB times one lag LSB are 2^RESIDUAL_ALIGN
RESIDUAL_ALIGN = LAG_SHIFT - TAP_FRACTION - RESIDUAL_SHIFT

SAMPLE_BITS = 16
LAG_BITS = 16
RESIDUAL_BITS = 24


@dataclass
class Settings:
    """Canceller fields of CONTROL, DCD and LAG_FLOOR."""

    cancel_en: int = 1
    adapt_en: int = 1
    nu: int = 2
    lambda_shift: int = 9
    step_exp: int = 10
    step_bits: int = 12
    lag_floor: int = 0x10

    @classmethod
    def from_registers(cls, control=0x7, dcd=0x0CA92, lag_floor=0x0010):
        return cls(
            cancel_en=control & 1,
            adapt_en=(control >> 1) & 1,
            nu=dcd & 3,
            lambda_shift=(dcd >> 4) & 15,
            step_exp=(dcd >> 8) & 15,
            step_bits=(dcd >> 12) & 15,
            lag_floor=lag_floor & 0xFFFF,
        )

    def step_count(self):
        """Number of step sizes searched, min(step_bits, step_exp + 1)."""
        return min(self.step_bits, self.step_exp + 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return np.clip(value, low, high)


def shift(value, amount):
    """value * 2^amount, rounded toward minus infinity for amount < 0."""
    if amount >= 0:
        return value << amount
    return value >> (-amount)


def forget(value, lambda_shift):
    """value * 2^-lambda_shift rounded to nearest, ties toward plus infinity."""
    if lambda_shift == 0:
        return value
    return (value + (1 << (lambda_shift - 1))) >> lambda_shift


def conj_product(a_re, a_im, b_re, b_im):
    """conj(a) * b with full-width integer parts."""
    return a_re * b_re + a_im * b_im, a_re * b_im - a_im * b_re


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack(word):
    if isinstance(word, (tuple, list)):
        return int(word[0]), int(word[1])
    word = int(word)
    return to_signed16(word >> 16), to_signed16(word)


def pack(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


class Framing:
    """Set framing of the staging buffer; counts discarded partial sets."""

    def __init__(self):
        self.expected = 0
        self.discarding = False
        self.words = [None] * 9
        self.dropped_sets = 0

    def fifo_clear(self):
        if self.expected != 0:
            self.dropped_sets += 1
        self.expected = 0
        self.discarding = False

    def feed(self, channel, word):
        """Take one FIFO word; returns the nine words of a completed set, else None."""
        if self.discarding:
            if channel == 0:
                self.discarding = False
                self.words[0] = word
                self.expected = 1
            return None
        if channel == self.expected:
            self.words[channel] = word
            if channel == 8:
                self.expected = 0
                return list(self.words)
            self.expected += 1
            return None
        self.dropped_sets += 1
        if channel == 0:
            self.words[0] = word
            self.expected = 1
        else:
            self.expected = 0
            self.discarding = True
        return None


@dataclass
class Step:
    """Step of one part of a tap: 2^exponent tap LSBs with a sign."""

    exponent: int
    sign: int


def choose_step(value, lag0, settings):
    """Largest step that passes 2|value| > shift(lag0, t + RESIDUAL_ALIGN).

    Candidates are t = step_exp, step_exp - 1, ... for step_count() values.
    A candidate whose threshold is 0 never passes. Returns None when no
    candidate passes.
    """
    magnitude = 2 * abs(int(value))
    for b in range(settings.step_count()):
        exponent = settings.step_exp - b
        threshold = shift(int(lag0), exponent + RESIDUAL_ALIGN)
        if threshold >= 1 and magnitude > threshold:
            return Step(exponent, 1 if value > 0 else -1)
    return None


class Canceller:
    """State and processing of the canceller for one sample set at a time."""

    def __init__(self, settings=None):
        self.settings = settings if settings is not None else Settings()
        self.history_re = np.zeros(TAPS, dtype=np.int64)
        self.history_im = np.zeros(TAPS, dtype=np.int64)
        self.lag_re = np.zeros(TAPS, dtype=np.int64)
        self.lag_im = np.zeros(TAPS, dtype=np.int64)
        self.tap_re = np.zeros((HYDROPHONES, TAPS), dtype=np.int64)
        self.tap_im = np.zeros((HYDROPHONES, TAPS), dtype=np.int64)
        self.res_re = np.zeros((HYDROPHONES, TAPS), dtype=np.int64)
        self.res_im = np.zeros((HYDROPHONES, TAPS), dtype=np.int64)
        self.error = [(0, 0)] * HYDROPHONES
        self.update_log = []
        self.last_updates = 0
        self.sets = 0

    # debugging access

    def taps(self, hydrophone):
        return self.tap_re[hydrophone].copy(), self.tap_im[hydrophone].copy()

    def residual_vector(self, hydrophone):
        return self.res_re[hydrophone].copy(), self.res_im[hydrophone].copy()

    def lags(self):
        return self.lag_re.copy(), self.lag_im.copy()

    def history(self):
        return self.history_re.copy(), self.history_im.copy()

    # passes

    def reference_pass(self, x_re, x_im):
        s = self.settings
        self.history_re = np.concatenate(([x_re], self.history_re[:-1]))
        self.history_im = np.concatenate(([x_im], self.history_im[:-1]))
        p_re, p_im = conj_product(self.history_re, self.history_im, x_re, x_im)
        rounding = 1 << (LAG_SHIFT - 1)
        self.lag_re = saturate(
            self.lag_re - forget(self.lag_re, s.lambda_shift) + ((p_re + rounding) >> LAG_SHIFT),
            LAG_BITS)
        self.lag_im = saturate(
            self.lag_im - forget(self.lag_im, s.lambda_shift) + ((p_im + rounding) >> LAG_SHIFT),
            LAG_BITS)

    def fir_pass(self, hydrophone, d_re, d_im):
        p_re, p_im = conj_product(self.tap_re[hydrophone], self.tap_im[hydrophone],
                                  self.history_re, self.history_im)
        rounding = 1 << (TAP_FRACTION - 1)
        y_re = (int(p_re.sum()) + rounding) >> TAP_FRACTION
        y_im = (int(p_im.sum()) + rounding) >> TAP_FRACTION
        e_re = int(saturate(d_re - y_re, SAMPLE_BITS))
        e_im = int(saturate(d_im - y_im, SAMPLE_BITS))
        return e_re, e_im

    def correlation_pass(self, hydrophone, e_re, e_im):
        s = self.settings
        p_re, p_im = conj_product(e_re, e_im, self.history_re, self.history_im)
        rounding = 1 << (RESIDUAL_SHIFT - 1)
        r_re = self.res_re[hydrophone]
        r_im = self.res_im[hydrophone]
        self.res_re[hydrophone] = saturate(
            r_re - forget(r_re, s.lambda_shift) + ((p_re + rounding) >> RESIDUAL_SHIFT),
            RESIDUAL_BITS)
        self.res_im[hydrophone] = saturate(
            r_im - forget(r_im, s.lambda_shift) + ((p_im + rounding) >> RESIDUAL_SHIFT),
            RESIDUAL_BITS)

    def leading_coordinate(self, group):
        rows = slice(group * GROUP_SIZE, (group + 1) * GROUP_SIZE)
        largest = np.maximum(np.abs(self.res_re[rows]), np.abs(self.res_im[rows])).max(axis=0)
        return int(np.argmax(largest))

    def column(self, p):
        """Column p of R as (re, im) arrays over k."""
        k = np.arange(TAPS)
        distance = np.abs(k - p)
        column_re = self.lag_re[distance]
        column_im = np.where(k >= p, -self.lag_im[distance], self.lag_im[distance])
        return column_re, column_im

    def dcd_update(self, group):
        """One DCD update of a group; returns the log entry."""
        s = self.settings
        p = self.leading_coordinate(group)
        lag0 = int(self.lag_re[0])
        k = np.arange(TAPS)
        distance = np.abs(k - p)
        lag_re = self.lag_re[distance]
        lag_im = self.lag_im[distance]
        conjugate = np.where(k >= p, -1, 1)
        entry = {"group": group, "p": p, "steps": [], "before": [], "after": []}
        for hydrophone in range(group * GROUP_SIZE, (group + 1) * GROUP_SIZE):
            r_re = self.res_re[hydrophone]
            r_im = self.res_im[hydrophone]
            step_re = choose_step(r_re[p], lag0, s)
            step_im = choose_step(r_im[p], lag0, s)
            entry["steps"].append((step_re, step_im))
            entry["before"].append((int(r_re[p]), int(r_im[p])))
            new_re = r_re.copy()
            new_im = r_im.copy()
            if step_re is not None:
                amount = step_re.exponent + RESIDUAL_ALIGN
                new_re -= step_re.sign * shift(lag_re, amount)
                new_im -= step_re.sign * conjugate * shift(lag_im, amount)
                self.tap_re[hydrophone, p] = saturate(
                    self.tap_re[hydrophone, p] + step_re.sign * (1 << step_re.exponent),
                    SAMPLE_BITS)
            if step_im is not None:
                amount = step_im.exponent + RESIDUAL_ALIGN
                new_re += step_im.sign * conjugate * shift(lag_im, amount)
                new_im -= step_im.sign * shift(lag_re, amount)
                self.tap_im[hydrophone, p] = saturate(
                    self.tap_im[hydrophone, p] + step_im.sign * (1 << step_im.exponent),
                    SAMPLE_BITS)
            self.res_re[hydrophone] = saturate(new_re, RESIDUAL_BITS)
            self.res_im[hydrophone] = saturate(new_im, RESIDUAL_BITS)
            entry["after"].append((int(self.res_re[hydrophone, p]), int(self.res_im[hydrophone, p])))
        return entry

    def updates(self):
        """Updates per group for the current set."""
        s = self.settings
        if not s.adapt_en or s.step_count() == 0 or self.lag_re[0] < s.lag_floor:
            return 0
        return s.nu

    def cycles(self, mac_lanes=2):
        """CYCLES.last of the last processed set (Pass schedule, Cycle count)."""
        rounds = -(-HYDROPHONES // mac_lanes)
        return (1548 + 256 * rounds
                + 2 * self.last_updates * (257 + self.settings.step_count()))

    def process_set(self, words):
        """Process the nine words of one set; returns eight (re, im) residuals."""
        if len(words) != 9:
            raise ValueError("a set holds nine words, channels 0 to 8")
        samples = [unpack(word) for word in words]
        s = self.settings
        x_re, x_im = samples[8]
        self.reference_pass(x_re, x_im)
        self.error = [self.fir_pass(h, *samples[h]) for h in range(HYDROPHONES)]
        for h in range(HYDROPHONES):
            self.correlation_pass(h, *self.error[h])
        self.update_log = []
        self.last_updates = self.updates()
        for _ in range(self.last_updates):
            for group in range(GROUPS):
                self.update_log.append(self.dcd_update(group))
        self.sets += 1
        if s.cancel_en:
            return list(self.error)
        return [samples[h] for h in range(HYDROPHONES)]
