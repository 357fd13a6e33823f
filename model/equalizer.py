from dataclasses import dataclass

import numpy as np

CHANNELS = 8
FEEDFORWARD_TAPS = 8
FEEDBACK_TAPS = 16
HISTORY_SLOTS = 4

DECISION_AMPLITUDE = 8192
CENTRE_TAP = 3
CENTRE_VALUE = 2048
DIVIDE_BY_SIX = 21845

PHASE_ONE = 1 << 24

# u_eqs word addresses
ADDRESS_FEEDFORWARD = 0x00
ADDRESS_DELAY = 0x40
ADDRESS_FEEDBACK = 0x80
ADDRESS_HISTORY = 0xA0


@dataclass
class Settings:
    """The settings fields that the equalizer region reads."""

    out_residual: int = 0
    eq_adapt_en: int = 1
    rate: int = 0
    eq_mu_shift: int = 7


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def unpack(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def saturate(value, bits=16):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def round_shift(value, shift):
    """Round half up: add 2^(shift-1), then shift right arithmetically."""
    return (value + (1 << (shift - 1))) >> shift


def farrow(x0, x1, x2, x3, mu):
    """Cubic Lagrange interpolation at 1 + mu on nodes 0..3, mu in Q0.15.

    Operands are int64 arrays (any shape) of 16-bit values. The output is
    the saturated 16-bit interpolated value.
    """
    a3 = (x3 - x0) + 3 * (x1 - x2)
    a2 = 3 * (x0 + x2) - 6 * x1
    a1 = 6 * x2 - 2 * x0 - 3 * x1 - x3
    v2 = a2 + round_shift(a3 * mu, 15)
    v1 = a1 + round_shift(v2 * mu, 15)
    y6 = round_shift(v1 * mu, 15)
    return saturate(x1 + round_shift(y6 * DIVIDE_BY_SIX, 17))


class EqRegion:
    """State of the equalizer region after a clear, advanced one sample set
    at a time by process()."""

    def __init__(self, settings=None):
        self.settings = settings if settings is not None else Settings()
        self.clear()

    def clear(self):
        # [channel, slot, component]
        self.history = np.zeros((CHANNELS, HISTORY_SLOTS, 2), dtype=np.int64)
        self.delay = np.zeros((CHANNELS, FEEDFORWARD_TAPS, 2), dtype=np.int64)
        # [channel, tap, component], [tap, component]
        self.feedforward = np.zeros((CHANNELS, FEEDFORWARD_TAPS, 2), dtype=np.int64)
        self.feedforward[:, CENTRE_TAP, 0] = CENTRE_VALUE
        self.feedback = np.zeros((FEEDBACK_TAPS, 2), dtype=np.int64)
        # sign bits of past decisions, index 0 the most recent, 1 = negative
        self.decisions = np.zeros((FEEDBACK_TAPS, 2), dtype=np.int64)
        self.history_pointer = 0
        self.delay_pointer = 0
        self.phase = 0
        self.parity = 0

    def memory_image(self):
        """u_eqs contents as 256 words, unused words 0."""
        image = [0] * 256
        for h in range(CHANNELS):
            for k in range(FEEDFORWARD_TAPS):
                image[ADDRESS_FEEDFORWARD + 8 * h + k] = pack(*self.feedforward[h, k])
                image[ADDRESS_DELAY + 8 * h + k] = pack(*self.delay[h, k])
            for slot in range(HISTORY_SLOTS):
                image[ADDRESS_HISTORY + 4 * h + slot] = pack(*self.history[h, slot])
        for j in range(FEEDBACK_TAPS):
            image[ADDRESS_FEEDBACK + j] = pack(*self.feedback[j])
        return image

    def process(self, residuals):
        """Take the eight residual words of one sample set and return the
        output words that the set produces, in order."""
        words = [int(word) & 0xFFFFFFFF for word in residuals]
        assert len(words) == CHANNELS
        for h, word in enumerate(words):
            self.history[h, self.history_pointer] = unpack(word)

        if self.settings.out_residual:
            self.history_pointer = (self.history_pointer + 1) % HISTORY_SLOTS
            return list(words)

        rate = to_signed(self.settings.rate, 24)
        output = []
        while self.phase < PHASE_ONE:
            mu = (self.phase >> 9) & 0x7FFF
            self._resample(mu)
            self.parity ^= 1
            if self.parity == 0:
                output.append(self._equalize())
            self.phase += PHASE_ONE + rate
        self.phase -= PHASE_ONE
        self.history_pointer = (self.history_pointer + 1) % HISTORY_SLOTS
        return output

    def _resample(self, mu):
        slots = [(self.history_pointer - 3 + i) % HISTORY_SLOTS for i in range(4)]
        x0, x1, x2, x3 = (self.history[:, slot, :] for slot in slots)
        sample = farrow(x0, x1, x2, x3, mu)
        self.delay_pointer = (self.delay_pointer + 1) % FEEDFORWARD_TAPS
        self.delay[:, self.delay_pointer, :] = sample

    def _feedback_operands(self):
        # the feedback term enters as conj(f) times the negated decision
        return np.where(self.decisions == 1, DECISION_AMPLITUDE, -DECISION_AMPLITUDE)

    def _operands(self):
        """Coefficients and operands of the 80 products, in u_eqs order."""
        slots = [(self.delay_pointer - k) % FEEDFORWARD_TAPS for k in range(FEEDFORWARD_TAPS)]
        delayed = self.delay[:, slots, :].reshape(-1, 2)
        coefficients = np.concatenate([self.feedforward.reshape(-1, 2), self.feedback])
        operands = np.concatenate([delayed, self._feedback_operands()])
        return coefficients, operands

    def _equalize(self):
        coefficients, operands = self._operands()
        cr, ci = coefficients[:, 0], coefficients[:, 1]
        vr, vi = operands[:, 0], operands[:, 1]
        accumulator_re = int(np.sum(cr * vr + ci * vi))
        accumulator_im = int(np.sum(cr * vi - ci * vr))
        z_re = int(saturate(round_shift(accumulator_re, 14)))
        z_im = int(saturate(round_shift(accumulator_im, 14)))

        sign_re = 1 if z_re < 0 else 0
        sign_im = 1 if z_im < 0 else 0
        decision_re = -DECISION_AMPLITUDE if sign_re else DECISION_AMPLITUDE
        decision_im = -DECISION_AMPLITUDE if sign_im else DECISION_AMPLITUDE
        error_re = int(saturate(decision_re - z_re))
        error_im = int(saturate(decision_im - z_im))

        if self.settings.eq_adapt_en:
            updated = self._update(coefficients, operands, error_re, error_im)
            self.feedforward = updated[: CHANNELS * FEEDFORWARD_TAPS].reshape(CHANNELS, FEEDFORWARD_TAPS, 2)
            self.feedback = updated[CHANNELS * FEEDFORWARD_TAPS:]

        self.decisions = np.roll(self.decisions, 1, axis=0)
        self.decisions[0] = (sign_re, sign_im)
        self.last_error = (error_re, error_im)
        return pack(z_re, z_im)

    def _update(self, coefficients, operands, error_re, error_im):
        shift = 16 + (self.settings.eq_mu_shift & 0xF)
        vr, vi = operands[:, 0], operands[:, 1]
        step_re = round_shift(vr * error_re + vi * error_im, shift)
        step_im = round_shift(vi * error_re - vr * error_im, shift)
        step = np.stack([step_re, step_im], axis=1)
        return saturate(coefficients + step)
