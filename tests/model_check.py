#!/usr/bin/env python3
"""Checks of the canceller reference model against the specification.

Exits 1 on the first failed check. Run from anywhere: python3 tests/model_check.py
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import canceller  # noqa: E402
from canceller import Canceller, Settings, choose_step  # noqa: E402

failures = []


def check(condition, text):
    print(("pass " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def asymmetric_reference(rng, count, power):
    """Complex AR(1) reference with pole 0.8 exp(j pi/3), mean |x|^2 = power, limited to the 16 bits of a
    sample word, since at -6 dBFS a few peaks lie above full scale."""
    pole = 0.8 * np.exp(1j * np.pi / 3)
    noise = rng.normal(size=count + 500) + 1j * rng.normal(size=count + 500)
    x = np.zeros(count + 500, complex)
    for n in range(1, count + 500):
        x[n] = pole * x[n - 1] + noise[n]
    x = x[500:]
    x *= np.sqrt(power / np.mean(np.abs(x) ** 2))
    re = np.clip(np.round(x.real), -32768, 32767).astype(int)
    im = np.clip(np.round(x.imag), -32768, 32767).astype(int)
    return re + 1j * im


def leakage(rng, hydrophones):
    k = np.arange(canceller.TAPS)
    taps = (rng.normal(size=(hydrophones, canceller.TAPS))
            + 1j * rng.normal(size=(hydrophones, canceller.TAPS))) * np.exp(-k / 40)
    return taps * (0.6 / np.sqrt((np.abs(taps) ** 2).sum(axis=1, keepdims=True)))


def hydrophone_samples(x, taps):
    d = np.array([np.convolve(x, np.conj(h))[: len(x)] for h in taps])
    return np.clip(np.round(d.real), -32768, 32767) + 1j * np.clip(np.round(d.imag), -32768, 32767)


def run(model, x, d):
    power = []
    log = []
    for n in range(len(x)):
        words = [(int(d[i, n].real), int(d[i, n].imag)) for i in range(8)]
        words.append((int(x[n].real), int(x[n].imag)))
        model.process_set(words)
        power.append(np.mean([e[0] ** 2 + e[1] ** 2 for e in model.error]))
        log.extend(model.update_log)
    return np.array(power), log


def cost_never_rises(log):
    """Every stepped part leaves a smaller residual entry at its coordinate."""
    for entry in log:
        for (step_re, step_im), before, after in zip(entry["steps"], entry["before"], entry["after"]):
            if step_re is not None and abs(after[0]) >= abs(before[0]):
                return False
            if step_im is not None and abs(after[1]) >= abs(before[1]):
                return False
    return True


def directed_step():
    """R_pp = 1 and beta_p = 0.75 + 0.05j in units of the largest step."""
    settings = Settings(step_exp=7, step_bits=12, lag_floor=16)
    model = Canceller(settings)
    lag0 = 4096
    model.lag_re[0] = lag0
    unit = canceller.shift(lag0, settings.step_exp + canceller.RESIDUAL_ALIGN)
    model.res_re[0, 0] = round(0.75 * unit)
    model.res_im[0, 0] = round(0.05 * unit)

    step_re = choose_step(model.res_re[0, 0], lag0, settings)
    step_im = choose_step(model.res_im[0, 0], lag0, settings)
    check(step_re is not None and step_re.exponent == 7 and step_re.sign == 1,
          "directed case: real part takes the largest step")
    check(step_im is not None and step_im.exponent == 3 and step_im.sign == 1,
          "directed case: imaginary part takes 1/16 of it")

    check(choose_step(1000, 16, Settings(step_exp=2, step_bits=3)) is None,
          "a step whose threshold rounds to 0 is never taken")

    joint = abs(0.75 - 1) ** 2 + abs(0.05 - 1) ** 2 - (0.75 ** 2 + 0.05 ** 2)
    check(joint > 0.39, "directed case: a joint step 1 + j would raise the cost by 0.4")

    log = []
    for _ in range(20):
        log.append(model.dcd_update(0))
    check(cost_never_rises(log), "directed case: no update raises the cost")
    exponents = [entry["steps"][0][0].exponent for entry in log if entry["steps"][0][0] is not None]
    check(exponents == sorted(exponents, reverse=True) and len(set(exponents)) == len(exponents),
          "directed case: real steps shrink and never repeat a size (no toggling)")
    settled = (choose_step(model.res_re[0, 0], lag0, settings) is None
               and choose_step(model.res_im[0, 0], lag0, settings) is None)
    check(settled, "directed case: residual settles")


def conjugate_column():
    """x[n] = j^n gives lag 1 = j; raising tap 0 changes e* x[n-1] by -a conj(lag 1)."""
    model = Canceller(Settings(lambda_shift=4))
    phase = [(4096, 0), (0, 4096), (-4096, 0), (0, -4096)]
    for n in range(200):
        model.reference_pass(*phase[n % 4])
    lag1 = complex(model.lag_re[1], model.lag_im[1])
    check(lag1.real == 0 and lag1.imag > 0, "j^n reference: lag 1 is positive imaginary")

    x_now = complex(*phase[199 % 4])
    x_before = complex(*phase[198 % 4])
    direct = -np.conj(x_now) * x_before
    column_re, column_im = model.column(0)
    modelled = -complex(column_re[1], column_im[1])
    check(direct.real == 0 and modelled.real == 0 and np.sign(direct.imag) == np.sign(modelled.imag),
          "raising tap 0 moves entry 1 of the residual as -conj(lag 1) does")


def convergence():
    rng = np.random.default_rng(11)
    x = asymmetric_reference(rng, 2000, 2 ** 28)
    taps = leakage(rng, 8)
    d = hydrophone_samples(x, taps)
    model = Canceller(Settings(nu=2, lambda_shift=9))
    power, log = run(model, x, d)
    start = 10 * np.log10(np.mean(np.abs(d) ** 2))
    end = 10 * np.log10(np.mean(power[-200:]))
    lag1 = complex(model.lag_re[1], model.lag_im[1])
    check(abs(lag1.imag) > 0.3 * model.lag_re[0], "reference spectrum is asymmetric (Im lag 1 large)")
    check(end - start <= -20, "fixed leakage: residual power falls by %.1f dB (20 dB needed)" % (start - end))
    check(cost_never_rises(log), "fixed leakage: no update raises the cost (%d updates)" % len(log))
    check(int(model.lag_re[0]) < 2 ** 15 - 1 and int(np.abs(model.res_re).max()) < 2 ** 23 - 1,
          "fixed leakage: lags and residual vector stay below saturation")


def quiet_reference():
    """A reference at 1/32 of full scale leaves lag 0 under the floor: taps hold."""
    rng = np.random.default_rng(5)
    count = 600
    x = 1024 * np.exp(1j * rng.uniform(0, 2 * np.pi, count))
    x = np.round(x.real).astype(int) + 1j * np.round(x.imag).astype(int)
    d = hydrophone_samples(x, leakage(rng, 8))
    model = Canceller(Settings(nu=3, lambda_shift=9, lag_floor=16))
    run(model, x, d)
    check(model.lag_re[0] < 16, "quiet reference: lag 0 = %d stays under the floor" % model.lag_re[0])
    check(not model.tap_re.any() and not model.tap_im.any(), "quiet reference: taps hold at 0")


def rounding_tie():
    """y = (2^14 + sum) >>> 15 rounds a sum on half an LSB up, also when odd
    products form it."""
    cases = [
        ([16384], 1, "0.5 rounds up to 1"),
        ([16383], 0, "0.5 - 2^-15 rounds down to 0"),
        ([-16384], 0, "-0.5 rounds up to 0"),
        ([-16385], -1, "-0.5 - 2^-15 rounds down to -1"),
        ([4097, 4095, 4097, 4095], 1, "four odd products summing to 0.5 round up to 1"),
        ([-3, 16387, 32767, -32767], 1, "odd products summing to 0.5 round up to 1"),
    ]
    for history, y, text in cases:
        model = Canceller()
        count = len(history)
        model.tap_re[0, :count] = 1
        model.tap_im[1, :count] = -1
        model.history_re[:count] = history
        e_re, _ = model.fir_pass(0, 0, 0)
        _, e_im = model.fir_pass(1, 0, 0)
        check(-e_re == y and -e_im == y, "FIR rounding tie, Re and Im: " + text)


def residual_saturation():
    """sat_24 holds r at 2^23 - 1 and -2^23 in the correlation pass and in
    the DCD update, and a tie of saturated entries takes the lower k."""
    top = 2 ** 23 - 1
    model = Canceller(Settings(lambda_shift=15))
    model.history_re[0] = 32767
    model.history_im[0] = 32767
    model.res_re[3, 0] = top - 1000
    model.res_im[3, 0] = top - 1000
    model.correlation_pass(3, 32767, 32767)
    check(model.res_re[3, 0] == top, "correlation pass: Re r saturates at 2^23 - 1")
    model.res_im[3, 0] = top - 1000
    model.correlation_pass(3, 32767, -32767)
    check(model.res_im[3, 0] == top, "correlation pass: Im r saturates at 2^23 - 1")
    model.res_re[3, 0] = -top + 1000
    model.correlation_pass(3, -32767, -32767)
    check(model.res_re[3, 0] == -top - 1, "correlation pass: Re r saturates at -2^23")

    model = Canceller(Settings(step_exp=15, step_bits=1, lag_floor=16))
    model.lag_re[0] = 32767
    model.lag_re[1] = -32767
    model.res_re[3, 0] = top
    model.res_re[3, 1] = top - 1
    entry = model.dcd_update(0)
    check(entry["p"] == 0 and model.res_re[3, 0] == top - 32767 * 256 and model.res_re[3, 1] == top,
          "DCD update: r_p falls by the step, and its neighbour saturates at 2^23 - 1")

    model = Canceller()
    model.res_re[1, 9] = top
    model.res_re[2, 5] = top
    model.res_im[3, 7] = top
    check(model.leading_coordinate(0) == 5, "coordinate: equal saturated entries take the lower k")


def main():
    directed_step()
    conjugate_column()
    convergence()
    quiet_reference()
    rounding_tie()
    residual_saturation()
    if failures:
        print("MODEL CHECK FAIL: %d" % len(failures))
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
