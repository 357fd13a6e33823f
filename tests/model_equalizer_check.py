#!/usr/bin/env python3
"""Checks the equalizer region model on synthetic signals.

QPSK at two samples a symbol through a mild multipath channel on eight
hydrophones, with small noise, at the nominal rate and with time scales that
the resampler removes. Exits 1 when a check fails.
--break NAME runs the same checks on a deliberately wrong model, which must
fail.
"""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import equalizer  # noqa: E402

SYMBOLS = 4000
SIGNAL_RMS = 4000.0
SNR_DB = 25.0
PULSE_SPAN = 6
ROLL_OFF = 0.5


def raised_cosine(t):
    """Raised-cosine pulse, t in symbol periods."""
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    pulse = np.sinc(t) * np.cos(math.pi * ROLL_OFF * t) / safe
    limit = math.pi / 4.0 * np.sinc(1.0 / (2.0 * ROLL_OFF))
    return np.where(singular, limit, pulse)


def make_channels(rng):
    """Per hydrophone: a main path near phase 0 and two weaker echoes, delays
    in symbol periods."""
    channels = []
    for _ in range(equalizer.CHANNELS):
        paths = [(0.0, rng.uniform(0.8, 1.2) * np.exp(1j * rng.uniform(-0.5, 0.5)))]
        for _ in range(2):
            delay = rng.uniform(0.5, 3.0)
            gain = rng.uniform(0.1, 0.35) * np.exp(1j * rng.uniform(-math.pi, math.pi))
            paths.append((delay, gain))
        channels.append(paths)
    return channels


def make_input(rng, symbols, channels, time_scale):
    """Residual words of each sample set. Sample n is taken at
    n * time_scale / 2 symbol periods."""
    count = int(2 * (len(symbols) - PULSE_SPAN) / time_scale)
    times = np.arange(count) * time_scale / 2.0
    received = np.zeros((equalizer.CHANNELS, count), dtype=complex)
    for h, paths in enumerate(channels):
        for delay, gain in paths:
            centre = times - delay
            first = np.floor(centre).astype(int) - PULSE_SPAN
            for offset in range(2 * PULSE_SPAN + 2):
                index = first + offset
                valid = (index >= 0) & (index < len(symbols))
                contribution = symbols[np.clip(index, 0, len(symbols) - 1)] * raised_cosine(centre - index)
                received[h] += np.where(valid, gain * contribution, 0.0)
    power = np.mean(np.abs(received) ** 2)
    received *= SIGNAL_RMS * math.sqrt(2.0) / math.sqrt(power)
    noise_rms = SIGNAL_RMS * 10.0 ** (-SNR_DB / 20.0)
    received += noise_rms * (rng.standard_normal(received.shape) + 1j * rng.standard_normal(received.shape))
    re = np.clip(np.round(received.real), -32768, 32767).astype(int)
    im = np.clip(np.round(received.imag), -32768, 32767).astype(int)
    return [[equalizer.pack(re[h, n], im[h, n]) for h in range(equalizer.CHANNELS)] for n in range(count)]


def run_equalizer(sets, settings):
    region = equalizer.EqRegion(settings)
    outputs = []
    errors = []
    for words in sets:
        for word in region.process(words):
            outputs.append(word)
            errors.append(region.last_error)
    return outputs, np.array(errors, dtype=float)


def mse_db(errors):
    power = np.mean(errors[:, 0] ** 2 + errors[:, 1] ** 2)
    return 10.0 * math.log10(power / (2.0 * equalizer.DECISION_AMPLITUDE ** 2))


def symbol_errors(outputs, symbols):
    """Fewest symbol errors over the last 1000 outputs, searched over the
    decision delay and the four rotations of QPSK."""
    soft = np.array([complex(*equalizer.unpack(word)) for word in outputs[-1000:]])
    decided = np.sign(soft.real) + 1j * np.sign(soft.imag)
    first = len(outputs) - 1000
    best = len(soft)
    for lag in range(0, 20):
        start = first - lag
        if start < 0:
            break
        reference = symbols[start:start + len(soft)]
        for rotation in (1, 1j, -1, -1j):
            best = min(best, int(np.sum(decided != reference * rotation)))
    return best


class Checks:
    def __init__(self):
        self.failed = 0

    def expect(self, name, condition, detail):
        print(f"{'pass' if condition else 'FAIL'}  {name}: {detail}")
        if not condition:
            self.failed += 1


def check_farrow(checks, rng):
    x = rng.integers(-22000, 22000, size=(4, 20000)).astype(np.int64)
    mu = rng.integers(0, 1 << 15, size=20000).astype(np.int64)
    fixed = equalizer.farrow(x[0], x[1], x[2], x[3], mu)
    d = 1.0 + mu / 32768.0
    nodes = np.arange(4.0)
    exact = np.zeros(mu.shape)
    for i in range(4):
        weight = np.ones(mu.shape)
        for j in range(4):
            if j != i:
                weight *= (d - nodes[j]) / (nodes[i] - nodes[j])
        exact += weight * x[i]
    worst = float(np.max(np.abs(fixed - exact)))
    checks.expect("farrow accuracy", worst <= 2.0, f"largest error {worst:.2f} LSB against Lagrange cubic")

    at_node = equalizer.farrow(x[0], x[1], x[2], x[3], np.zeros_like(mu))
    checks.expect("farrow at mu = 0", bool(np.all(at_node == x[1])), "output equals the node sample")

    edge = np.array([-32768, 32767], dtype=np.int64)
    extreme = equalizer.farrow(edge[[1, 0]], edge[[0, 1]], edge[[0, 1]], edge[[1, 0]], np.array([16384, 16384]))
    checks.expect("farrow saturation", bool(np.all(np.abs(extreme) <= 32768)), f"outputs {[int(value) for value in extreme]}")


def check_rate(checks):
    for rate in (-167772, 0, 167772):
        settings = equalizer.Settings(rate=rate & 0xFFFFFF, eq_adapt_en=0)
        region = equalizer.EqRegion(settings)
        sets = 3000
        produced = sum(len(region.process([0] * 8)) for _ in range(sets))
        expected = sets / (1.0 + rate / 2.0 ** 24) / 2.0
        checks.expect(f"symbol count at rate {rate}", abs(produced - expected) <= 1.0,
                      f"{produced} symbols from {sets} sets, {expected:.1f} expected")


def check_residual_mode(checks, rng):
    settings = equalizer.Settings(out_residual=1)
    region = equalizer.EqRegion(settings)
    words = [int(word) for word in rng.integers(0, 1 << 32, size=8)]
    before = region.feedforward.copy()
    output = region.process(words)
    checks.expect("residual mode", output == words and np.array_equal(before, region.feedforward),
                  "eight residuals returned unchanged, coefficients untouched")


def check_convergence(checks, rng, name, time_scale, rate, mu_shift):
    symbols = (rng.choice([-1.0, 1.0], SYMBOLS) + 1j * rng.choice([-1.0, 1.0], SYMBOLS))
    channels = make_channels(rng)
    sets = make_input(rng, symbols, channels, time_scale)
    settings = equalizer.Settings(rate=rate & 0xFFFFFF, eq_mu_shift=mu_shift)
    outputs, errors = run_equalizer(sets, settings)
    before = mse_db(errors[:200])
    after = mse_db(errors[-1000:])
    wrong = symbol_errors(outputs, symbols)
    checks.expect(f"{name} convergence", after <= -15.0 and after <= before - 6.0,
                  f"MSE {before:.1f} dB over the first 200 symbols, {after:.1f} dB over the last 1000")
    checks.expect(f"{name} decisions", wrong == 0, f"{wrong} symbol errors in the last 1000")
    return after


def check_rate_needed(checks, rng):
    symbols = (rng.choice([-1.0, 1.0], SYMBOLS) + 1j * rng.choice([-1.0, 1.0], SYMBOLS))
    sets = make_input(rng, symbols, make_channels(rng), 1.0 + 4e-4)
    _, errors = run_equalizer(sets, equalizer.Settings(rate=0, eq_mu_shift=7))
    after = mse_db(errors[-1000:])
    checks.expect("time scale 1.0004 without rate", after > -15.0,
                  f"MSE {after:.1f} dB over the last 1000 symbols, so the resampler is needed")


def break_model(name):
    """Replace one piece of the model with a wrong one."""
    if name == "lms-sign":
        original = equalizer.EqRegion._update

        def update(self, coefficients, operands, error_re, error_im):
            return original(self, coefficients, operands, -error_re, -error_im)

        equalizer.EqRegion._update = update
    elif name == "farrow":
        original = equalizer.farrow

        def farrow(x0, x1, x2, x3, mu):
            return original(x0, x2, x1, x3, mu)

        equalizer.farrow = farrow
    elif name == "error-conjugate":
        original = equalizer.EqRegion._update

        def update(self, coefficients, operands, error_re, error_im):
            return original(self, coefficients, operands, error_re, -error_im)

        equalizer.EqRegion._update = update
    else:
        raise SystemExit(f"unknown fault {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="fault", choices=["lms-sign", "farrow", "error-conjugate"])
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.fault:
        break_model(arguments.fault)
        print(f"model broken: {arguments.fault}")

    rng = np.random.default_rng(arguments.seed)
    checks = Checks()
    check_farrow(checks, rng)
    check_rate(checks)
    check_residual_mode(checks, rng)
    check_convergence(checks, rng, "nominal rate", 1.0, 0, 7)
    scale = 1.0 + 4e-4
    check_convergence(checks, rng, "time scale 1.0004", scale, round(-4e-4 * 2 ** 24), 7)
    check_convergence(checks, rng, "time scale 0.9996", 2.0 - scale, round(4e-4 * 2 ** 24), 7)
    check_rate_needed(checks, rng)

    if checks.failed:
        print(f"MODEL CHECK FAIL ({checks.failed} failed)")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
