#!/usr/bin/env python3
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import fde_model  # noqa: E402

W = fde_model.W_DEFAULT
CASES = 24
LOW = -(1 << (W - 1))
HIGH = (1 << (W - 1)) - 1


def spectrum(kind, rng):
    n = fde_model.N
    if kind == "uniform":
        re = rng.integers(LOW, HIGH + 1, n)
        im = rng.integers(LOW, HIGH + 1, n)
    elif kind == "small":
        re = rng.integers(-4, 5, n)
        im = rng.integers(-4, 5, n)
    elif kind == "extreme":
        re = rng.choice([LOW, HIGH, 0, -1, 1], n)
        im = rng.choice([LOW, HIGH, 0, -1, 1], n)
    else:
        taps = (rng.normal(size=6) + 1j * rng.normal(size=6)) * np.array([1, 0.6, 0.4, 0.2, 0.1, 0.05])
        response = np.fft.fft(taps, n)[fde_model.REV9] * fde_model.TRAINING * (HIGH / 4)
        noise = rng.normal(scale=3, size=n) + 1j * rng.normal(scale=3, size=n)
        re = np.clip(np.round((response + noise).real), LOW, HIGH).astype(np.int64)
        im = np.clip(np.round((response + noise).imag), LOW, HIGH).astype(np.int64)
    return re.astype(np.int64), im.astype(np.int64)


def settings(index, rng):
    fixed = [(0, 0), (0, 31), ((1 << 24) - 1, 0), (1, 15)]
    if index < len(fixed):
        return fixed[index]
    noise = int(rng.integers(0, 1 << int(rng.integers(1, 25))))
    return noise, int(rng.integers(0, 32))


def word(values, bits):
    result = 0
    for position, value in enumerate(values):
        result |= (int(value) & ((1 << bits) - 1)) << (position * bits)
    return result


def main():
    target = pathlib.Path(sys.argv[1])
    rng = np.random.default_rng(20261220)
    kinds = ["uniform", "small", "extreme", "channel"]
    lines = []
    for case in range(CASES):
        re, im = spectrum(kinds[case % len(kinds)], rng)
        if case == 1:
            re[:64] = 0
            im[:64] = 0
        noise_var, weight_shift = settings(case, rng)
        weights = fde_model.engine_weights(re + 1j * im, noise_var, weight_shift, W)
        weight_re = weights.real.astype(np.int64)
        weight_im = weights.imag.astype(np.int64)
        lines.append(f"{noise_var:08x}")
        lines.append(f"{weight_shift:08x}")
        for a in range(256):
            ce = word([re[2 * a], im[2 * a], re[2 * a + 1], im[2 * a + 1]], W)
            lines.append(f"{ce:016x}")
        for a in range(256):
            weight = word([weight_re[2 * a], weight_im[2 * a], weight_re[2 * a + 1], weight_im[2 * a + 1]], 16)
            lines.append(f"{weight:016x}")
    target.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
