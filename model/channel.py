import numpy as np

import fde_model as fm

N = fm.N
DATA = 448


# TRANSMITTER

def data_points(rng, qam16, count=DATA):
    levels = np.array([-3, -1, 1, 3]) if qam16 else np.array([-1, 1])
    return rng.choice(levels, count) + 1j * rng.choice(levels, count)


def guard_points(count, start=0):
    n = np.arange(start, start + count)
    return fm.GOLAY[n % 64] * (1 + 1j)


def rotate(points):
    n = np.arange(len(points))
    return points * (1j ** (n % 4))


def ce_waveform():
    natural = np.zeros(N, dtype=complex)
    natural[fm.REV9] = fm.TRAINING
    return np.fft.ifft(natural) * np.sqrt(N)


CE_WAVEFORM = ce_waveform()


class Transmitter:
    def __init__(self, seed, qam16, amplitude, ce_amplitude):
        self.rng = np.random.default_rng(seed)
        self.qam16 = qam16
        self.amplitude = amplitude
        self.ce_amplitude = ce_amplitude

    def block(self, kind):
        if kind == "ce":
            return CE_WAVEFORM * self.ce_amplitude, None
        if kind == "training":
            return rotate(guard_points(N)) * self.amplitude, None
        points = data_points(self.rng, self.qam16)
        full = np.concatenate([points, guard_points(N - DATA, DATA)])
        return rotate(full) * self.amplitude, points

    def stream(self, kinds):
        waves = []
        points = []
        for kind in kinds:
            wave, data = self.block(kind)
            waves.append(wave)
            points.append(data)
        return np.concatenate(waves), points


# CHANNEL AND ADC

class Channel:
    def __init__(self, seed, taps, cfo_per_sample=0.0, phase_noise=0.0, snr_db=30.0, phase=0.0):
        self.rng = np.random.default_rng(seed)
        self.taps = np.asarray(taps, dtype=complex)
        self.cfo = cfo_per_sample
        self.phase_noise = phase_noise
        self.snr_db = snr_db
        self.phase = phase

    def apply(self, wave, signal_power=None):
        out = np.convolve(wave, self.taps)[:len(wave)]
        n = np.arange(len(wave))
        walk = np.cumsum(self.rng.normal(0, self.phase_noise, len(wave))) if self.phase_noise else 0
        out = out * np.exp(1j * (self.phase + self.cfo * n + walk))
        if signal_power is None:
            signal_power = np.mean(np.abs(out) ** 2)
        sigma = np.sqrt(signal_power / 10 ** (self.snr_db / 10) / 2)
        noise = self.rng.normal(0, sigma, len(wave)) + 1j * self.rng.normal(0, sigma, len(wave))
        return out + noise


def random_taps(rng, delays, powers):
    taps = np.zeros(max(delays) + 1, dtype=complex)
    for delay, power in zip(delays, powers):
        taps[delay] = np.sqrt(power) * np.exp(2j * np.pi * rng.random())
    taps /= np.sqrt(np.sum(np.abs(taps) ** 2))
    return taps


def adc(wave):
    re = np.clip(np.round(wave.real), -128, 127).astype(np.int64)
    im = np.clip(np.round(wave.imag), -128, 127).astype(np.int64)
    return re + 1j * im


def adc_words(samples):
    re, im = fm.to_pair(samples)
    return [((int(r) & 0xFF) << 8) | (int(i) & 0xFF) for r, i in zip(re, im)]
