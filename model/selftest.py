import math
import sys

import numpy as np

import fde_model as fm


def check(name, ok, detail):
    print("%-44s %s  %s" % (name, "PASS" if ok else "FAIL", detail))
    return ok


def snr_db(reference, value):
    noise = np.sum(np.abs(value - reference) ** 2)
    power = np.sum(np.abs(reference) ** 2)
    if noise == 0:
        return float("inf")
    return 10 * math.log10(power / noise)


def random_block(rng, rms):
    block = rng.normal(0, rms, fm.N) + 1j * rng.normal(0, rms, fm.N)
    return np.clip(np.round(block.real), -128, 127) + 1j * np.clip(np.round(block.imag), -128, 127)


# FACTORIZATION IN FLOAT

def test_float_factorization(rng):
    ok = True
    block = rng.normal(size=fm.N) + 1j * rng.normal(size=fm.N)
    reference = np.fft.fft(block)[fm.REV9]
    error = np.max(np.abs(fm.fft512_float(block) - reference))
    ok &= check("FFT factors against numpy, bit-reversed", error < 1e-9, "max error %.2e" % error)

    reference = fm.N * np.fft.ifft(block)
    error = np.max(np.abs(fm.ifft512_float(block[fm.REV9]) - reference))
    ok &= check("IFFT factors against numpy, natural", error < 1e-9, "max error %.2e" % error)

    scaled = fm.fft512_float(block, 0x1FF) * fm.N
    error = np.max(np.abs(scaled - np.fft.fft(block)[fm.REV9]))
    ok &= check("FFT stage shifts in float", error < 1e-9, "max error %.2e" % error)
    return ok


# TABLES

def test_tables():
    ok = True
    e = np.arange(fm.N)
    exact = 2048 * np.exp(-2j * np.pi * e / fm.N)
    table = fm.TWIDDLE[0] + 1j * fm.TWIDDLE[1]
    error = np.max(np.abs(table - exact))
    ok &= check("twiddle table against 2048 W512^e", error <= 1.0 + 1e-9, "max error %.3f LSB" % error)
    table = fm.TWIDDLE_CONJ[0] + 1j * fm.TWIDDLE_CONJ[1]
    error = np.max(np.abs(table - np.conj(exact)))
    ok &= check("conjugate twiddle table", error <= 1.0 + 1e-9, "max error %.3f LSB" % error)
    ok &= check("Golay pair length 64", len(fm.GOLAY) == 64 and set(fm.GOLAY) == {-1, 1}, "")
    x = fm.TRAINING
    ok &= check("training spectrum rails are +-1", set(x.real) <= {-1, 1} and set(x.imag) <= {-1, 1},
                "first bits %s" % "".join(str(b) for b in fm.prbs9(12)))
    return ok


# FIXED POINT AGAINST FLOAT

def snr_spread(cases, fixed, reference):
    values = sorted(snr_db(reference(case), fixed(case)) for case in cases)
    return values[len(values) // 2], values[0]


def test_fixed_point(rng):
    ok = True
    for w in (9, 10, 11):
        limit = 6.02 * w - 24
        blocks = [random_block(rng, 32) for _ in range(20)]
        for mask in (0x155, 0x153):
            median, worst = snr_spread(blocks, lambda b: fm.fft512(b, mask, w),
                                       lambda b: fm.fft512_float(b * 2 ** (w - 8), mask))
            ok &= check("FFT W=%d, mask %03X, input rms 32" % (w, mask), median > limit and worst > 26,
                        "SNR median %.1f dB, worst %.1f dB" % (median, worst))

        rms = 2 ** (w - 5)
        spectra = [np.round(rng.normal(0, rms, fm.N) + 1j * rng.normal(0, rms, fm.N)) for _ in range(20)]
        for mask in (0x150, 0x148):
            median, worst = snr_spread(spectra, lambda s: fm.ifft512(s, mask, w),
                                       lambda s: fm.ifft512_float(s, mask))
            ok &= check("IFFT W=%d, mask %03X, input rms %d" % (w, mask, rms), median > limit and worst > 26,
                        "SNR median %.1f dB, worst %.1f dB" % (median, worst))
    return ok


# RECIPROCAL AND WEIGHTS

def test_reciprocal():
    m = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    r1 = fm.reciprocal(m).astype(float)
    exact = 2.0 ** 39 / m.astype(float)
    error = np.max(np.abs(r1 - exact) / exact)
    ok = check("engine reciprocal, every m", error <= 2.0 ** -12, "max relative error 2^%.2f" % math.log2(error))
    return ok


def test_weights(rng):
    h = (rng.normal(0, 150, fm.N) + 1j * rng.normal(0, 150, fm.N))
    captured = np.round(h * fm.TRAINING / 2)
    captured = np.clip(captured.real, -512, 511) + 1j * np.clip(captured.imag, -512, 511)
    noise_var = 400
    shift = 20
    weights = fm.engine_weights(captured, noise_var, shift)
    estimate = captured * np.conj(fm.TRAINING)
    exact = np.conj(estimate) * 2 ** shift / (np.abs(estimate) ** 2 + noise_var)
    inside = np.abs(exact.real) < 30000
    inside &= np.abs(exact.imag) < 30000
    error = np.max(np.abs(weights - exact)[inside] / np.abs(exact[inside]))
    return check("engine weights against float", error < 2.0 ** -10, "max relative error 2^%.2f" % math.log2(error))


def main():
    rng = np.random.default_rng(7)
    ok = True
    ok &= test_float_factorization(rng)
    ok &= test_tables()
    ok &= test_fixed_point(rng)
    ok &= test_reciprocal()
    ok &= test_weights(rng)
    print("SELFTEST %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
