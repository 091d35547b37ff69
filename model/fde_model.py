import math

import numpy as np

N = 512
W_DEFAULT = 9  # transform word width, equal to fde_pkg::W of the RTL


# ARITHMETIC

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def rnd(value, shift):
    return (np.asarray(value, dtype=np.int64) + (1 << (shift - 1))) >> shift


def round_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


def rev_bits(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


REV9 = np.array([rev_bits(t, 9) for t in range(N)])
REV3 = [rev_bits(m, 3) for m in range(8)]


def to_pair(block):
    block = np.asarray(block)
    return block.real.astype(np.int64), block.imag.astype(np.int64)


# ROTATIONS

def mul_minus_j(re, im, w):
    return im, sat(-re, w)


def mul_plus_j(re, im, w):
    return sat(-im, w), re


def const_mul(v, w):
    return sat(rnd(181 * v, 8), w)


def mul_w8(re, im, power, w):
    power %= 8
    if power == 0:
        return re, im
    if power == 1:
        return const_mul(re + im, w), const_mul(im - re, w)
    if power == 2:
        return mul_minus_j(re, im, w)
    if power == 3:
        return const_mul(im - re, w), const_mul(-re - im, w)
    if power == 7:
        return const_mul(re - im, w), const_mul(re + im, w)
    if power == 6:
        return mul_plus_j(re, im, w)
    if power == 5:
        return const_mul(-re - im, w), const_mul(re - im, w)
    raise ValueError("W8 power %d is not used" % power)


def mul_w8_select(re, im, power, w):
    out_re = re.copy()
    out_im = im.copy()
    for value in np.unique(power):
        sel = power == value
        part_re, part_im = mul_w8(re[sel], im[sel], int(value), w)
        out_re[sel] = part_re
        out_im[sel] = part_im
    return out_re, out_im


# TWIDDLE TABLE

def twiddle_table(conjugate=False):
    cos_part = np.zeros(N, dtype=np.int64)
    sin_part = np.zeros(N, dtype=np.int64)
    for e in range(N):
        quarter, index = divmod(e, 128)
        c = min(max(round_away(2048 * math.cos(2 * math.pi * index / N)), -2047), 2047)
        s = min(max(round_away(-2048 * math.sin(2 * math.pi * index / N)), -2047), 2047)
        for _ in range(quarter):
            c, s = s, -c
        cos_part[e] = c
        sin_part[e] = -s if conjugate else s
    return cos_part, sin_part


TWIDDLE = twiddle_table()
TWIDDLE_CONJ = twiddle_table(conjugate=True)


def general_twiddle(re, im, exponent, table, w):
    c = table[0][exponent % N]
    s = table[1][exponent % N]
    out_re = sat(rnd(re * c - im * s, 11), w)
    out_im = sat(rnd(re * s + im * c, 11), w)
    return out_re, out_im


def butterfly_round(v, shift, w):
    if shift:
        return sat(rnd(v, 1), w)
    return sat(v, w)


# FFT FACTORS

def fft_factor_kind(stage):
    group_size = N >> (3 * ((stage - 1) // 3))
    t = np.arange(N)
    u = t % group_size
    b1 = (u // (group_size // 2)) & 1
    b2 = (u // (group_size // 4)) & 1
    b3 = (u // (group_size // 8)) & 1
    r = u % (group_size // 8)
    place = (stage - 1) % 3
    if stage == 9:
        return "none", None
    if place == 0:
        return "w8", np.where((b1 == 1) & (b2 == 1), 2, 0)
    if place == 1:
        return "w8", np.where(b3 == 1, b1 + 2 * b2, 0)
    return "table", r * (b1 + 2 * b2 + 4 * b3) * (N // group_size)


def ifft_pretwiddle_exponent(stage):
    h0 = 8 ** ((stage - 1) // 3)
    p = np.arange(N)
    q = p % h0
    m = (p // h0) % 8
    rev = np.array([REV3[x] for x in m])
    return q * rev * (N // (8 * h0))


def ifft_factor_power(stage):
    h0 = 8 ** ((stage - 1) // 3)
    p = np.arange(N)
    j1 = (p // h0) & 1
    j2 = (p // (2 * h0)) & 1
    place = (stage - 1) % 3
    if place == 0:
        return np.zeros(N, dtype=np.int64)
    if place == 1:
        return np.where(j1 == 1, 6, 0)
    return (8 - (j1 + 2 * j2)) % 8


# FFT

def fft512(block, shift_mask, w=W_DEFAULT):
    re, im = to_pair(block)
    re = re * (1 << (w - 8))
    im = im * (1 << (w - 8))
    for stage in range(1, 10):
        delay = N >> stage
        shift = (shift_mask >> (stage - 1)) & 1
        a_re = re.reshape(-1, 2, delay)[:, 0, :]
        a_im = im.reshape(-1, 2, delay)[:, 0, :]
        b_re = re.reshape(-1, 2, delay)[:, 1, :]
        b_im = im.reshape(-1, 2, delay)[:, 1, :]
        out_re = np.empty((N // (2 * delay), 2, delay), dtype=np.int64)
        out_im = np.empty_like(out_re)
        out_re[:, 0, :] = butterfly_round(a_re + b_re, shift, w)
        out_im[:, 0, :] = butterfly_round(a_im + b_im, shift, w)
        out_re[:, 1, :] = butterfly_round(a_re - b_re, shift, w)
        out_im[:, 1, :] = butterfly_round(a_im - b_im, shift, w)
        re = out_re.reshape(N)
        im = out_im.reshape(N)
        kind, factor = fft_factor_kind(stage)
        if kind == "w8":
            re, im = mul_w8_select(re, im, factor, w)
        elif kind == "table":
            re, im = general_twiddle(re, im, factor, TWIDDLE, w)
    return re + 1j * im


# IFFT

def ifft512(spectrum, shift_mask, w=W_DEFAULT):
    re, im = to_pair(spectrum)
    for stage in range(1, 10):
        if stage in (4, 7):
            re, im = general_twiddle(re, im, ifft_pretwiddle_exponent(stage), TWIDDLE_CONJ, w)
        half = 1 << (stage - 1)
        shift = (shift_mask >> (stage - 1)) & 1
        f_re, f_im = mul_w8_select(re, im, ifft_factor_power(stage), w)
        a_re = re.reshape(-1, 2, half)[:, 0, :]
        a_im = im.reshape(-1, 2, half)[:, 0, :]
        b_re = f_re.reshape(-1, 2, half)[:, 1, :]
        b_im = f_im.reshape(-1, 2, half)[:, 1, :]
        out_re = np.empty((N // (2 * half), 2, half), dtype=np.int64)
        out_im = np.empty_like(out_re)
        out_re[:, 0, :] = butterfly_round(a_re + b_re, shift, w)
        out_im[:, 0, :] = butterfly_round(a_im + b_im, shift, w)
        out_re[:, 1, :] = butterfly_round(a_re - b_re, shift, w)
        out_im[:, 1, :] = butterfly_round(a_im - b_im, shift, w)
        re = out_re.reshape(N)
        im = out_im.reshape(N)
    return re + 1j * im


# FLOAT FACTORIZATION

def fft512_float(block, shift_mask=0):
    x = np.asarray(block, dtype=complex).copy()
    for stage in range(1, 10):
        delay = N >> stage
        view = x.reshape(-1, 2, delay)
        a = view[:, 0, :].copy()
        b = view[:, 1, :].copy()
        scale = 0.5 if (shift_mask >> (stage - 1)) & 1 else 1.0
        view[:, 0, :] = (a + b) * scale
        view[:, 1, :] = (a - b) * scale
        kind, factor = fft_factor_kind(stage)
        if kind == "w8":
            x = x * np.exp(-2j * np.pi * factor / 8)
        elif kind == "table":
            x = x * np.exp(-2j * np.pi * factor / N)
    return x


def ifft512_float(spectrum, shift_mask=0):
    x = np.asarray(spectrum, dtype=complex).copy()
    for stage in range(1, 10):
        if stage in (4, 7):
            x = x * np.exp(2j * np.pi * ifft_pretwiddle_exponent(stage) / N)
        half = 1 << (stage - 1)
        f = x * np.exp(-2j * np.pi * ifft_factor_power(stage) / 8)
        a = x.reshape(-1, 2, half)[:, 0, :].copy()
        b = f.reshape(-1, 2, half)[:, 1, :].copy()
        scale = 0.5 if (shift_mask >> (stage - 1)) & 1 else 1.0
        view = x.reshape(-1, 2, half)
        view[:, 0, :] = (a + b) * scale
        view[:, 1, :] = (a - b) * scale
    return x


# WEIGHTING

def weighting(spectrum, weights, w=W_DEFAULT):
    if weights is None:
        return np.zeros(N, dtype=complex)
    y_re, y_im = to_pair(spectrum)
    w_re, w_im = to_pair(weights)
    z_re = sat(rnd(y_re * w_re - y_im * w_im, 13), w)
    z_im = sat(rnd(y_re * w_im + y_im * w_re, 13), w)
    return z_re + 1j * z_im


# TRAINING SPECTRUM

def prbs9(count):
    state = 0x1FF
    bits = []
    for _ in range(count):
        bit = ((state >> 8) ^ (state >> 4)) & 1
        bits.append(bit)
        state = ((state << 1) | bit) & 0x1FF
    return bits


def training_spectrum():
    bits = prbs9(2 * N)
    re = np.array([1 - 2 * bits[2 * t] for t in range(N)])
    im = np.array([1 - 2 * bits[2 * t + 1] for t in range(N)])
    return re + 1j * im


def golay64():
    a = [1]
    b = [1]
    for _ in range(6):
        a, b = a + b, a + [-x for x in b]
    return np.array(a)


TRAINING = training_spectrum()
GOLAY = golay64()


# WEIGHT ENGINE

def reciprocal(m):
    m = np.asarray(m, dtype=np.int64)
    index = (m >> 16) & 0x7F
    divisor = 257 + 2 * index
    r0 = ((1 << 25) + divisor) // (2 * divisor)
    t1 = (m * r0) >> 23
    e1 = (1 << 17) - t1
    return (r0 * e1) >> 16


def engine_weights(captured, noise_var, weight_shift, w=W_DEFAULT):
    y_re, y_im = to_pair(captured)
    x_re, x_im = to_pair(TRAINING)
    h_re = sat(y_re * x_re + y_im * x_im, w + 1)
    h_im = sat(y_im * x_re - y_re * x_im, w + 1)
    den = np.minimum(h_re * h_re + h_im * h_im + noise_var, (1 << 24) - 1)
    length = np.array([int(d).bit_length() for d in den])
    lz = 24 - length
    m = den << lz
    r1 = reciprocal(m)
    sh = 39 - weight_shift - lz
    w_re = np.zeros(N, dtype=np.int64)
    w_im = np.zeros(N, dtype=np.int64)
    for t in range(N):
        if den[t] == 0:
            continue
        prod_re = int(h_re[t]) * int(r1[t])
        prod_im = -int(h_im[t]) * int(r1[t])
        if sh[t] > 0:
            w_re[t] = sat(rnd(prod_re, int(sh[t])), 16)
            w_im[t] = sat(rnd(prod_im, int(sh[t])), 16)
        else:
            w_re[t] = sat(prod_re << int(-sh[t]), 16)
            w_im[t] = sat(prod_im << int(-sh[t]), 16)
    return w_re + 1j * w_im


# PHASE TRACKER

PHASOR_COS = [round_away(2047 * math.cos(2 * math.pi * i / 256)) for i in range(256)]
PHASOR_SIN = [round_away(2047 * math.sin(2 * math.pi * i / 256)) for i in range(256)]

LOOP_DELAY = 4


def clamp(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def slice_rail(value, qam16, unit):
    if not qam16:
        return 1 if value >= 0 else -1
    if value >= 2 * unit:
        return 3
    if value >= 0:
        return 1
    if value >= -2 * unit:
        return -1
    return -3


class TrackerConfig:
    def __init__(self, qam16=False, kp=6, ki=0, unit=128):
        self.qam16 = qam16
        self.kp = kp
        self.ki = ki
        self.unit = unit

    def register(self):
        return int(self.qam16) | (self.kp << 4) | (self.ki << 8) | (self.unit << 16)


class TrackerState:
    def __init__(self):
        self.history = [0] * LOOP_DELAY
        self.integral = 0

    def copy(self):
        other = TrackerState()
        other.history = list(self.history)
        other.integral = self.integral
        return other


def track_block(state, block, kind, config, w=W_DEFAULT):
    if kind == "training":
        state.history = [0] * LOOP_DELAY
        state.integral = 0
    z_re, z_im = to_pair(block)
    out_re = np.zeros(N, dtype=np.int64)
    out_im = np.zeros(N, dtype=np.int64)
    history = state.history
    integral = state.integral
    for n in range(N):
        theta = history[-LOOP_DELAY]
        index = ((theta + 128) >> 8) & 0xFF
        pc = PHASOR_COS[index]
        ps = PHASOR_SIN[index]
        zr = int(z_re[n])
        zi = int(z_im[n])
        ur = clamp((zr * pc + zi * ps + 1024) >> 11, w)
        ui = clamp((zi * pc - zr * ps + 1024) >> 11, w)
        turn = n & 3
        if turn == 0:
            vr, vi = ur, ui
        elif turn == 1:
            vr, vi = ui, clamp(-ur, w)
        elif turn == 2:
            vr, vi = clamp(-ur, w), clamp(-ui, w)
        else:
            vr, vi = clamp(-ui, w), ur
        out_re[n] = vr
        out_im[n] = vi
        if kind == "hold":
            error = 0
        else:
            if kind == "training" or n >= 448:
                dr = di = int(GOLAY[n & 63])
            else:
                dr = slice_rail(vr, config.qam16, config.unit)
                di = slice_rail(vi, config.qam16, config.unit)
            error = vi * dr - vr * di
        proportional = clamp(error << config.kp, 24)
        integral = clamp(integral + (error << config.ki), 24)
        theta = (history[-1] + ((proportional + integral) >> 8)) & 0xFFFF
        history.append(theta)
        del history[0]
    state.integral = integral
    return out_re + 1j * out_im


# OUTPUT

def output_rails(v, w=W_DEFAULT):
    v = np.asarray(v, dtype=np.int64)
    if w <= 10:
        return v
    return sat(rnd(v, 1), 10)


def symbol_words(block, w=W_DEFAULT, count=448):
    re, im = to_pair(block)
    re = output_rails(re[:count], w)
    im = output_rails(im[:count], w)
    words = ((re & 0x3FF) << 10) | (im & 0x3FF)
    words = [int(x) for x in words]
    words[-1] |= 1 << 20
    return words


# PORT WORDS

def ce_words(spectrum, w=W_DEFAULT):
    re, im = to_pair(spectrum)
    mask = (1 << w) - 1
    words = []
    for a in range(N // 2):
        low = (int(re[2 * a]) & mask) | ((int(im[2 * a]) & mask) << w)
        high = (int(re[2 * a + 1]) & mask) | ((int(im[2 * a + 1]) & mask) << w)
        words.append(low | (high << (2 * w)))
    return words


def weight_words(weights):
    re, im = to_pair(weights)
    words = []
    for a in range(N // 2):
        low = (int(re[2 * a]) & 0xFFFF) | ((int(im[2 * a]) & 0xFFFF) << 16)
        high = (int(re[2 * a + 1]) & 0xFFFF) | ((int(im[2 * a + 1]) & 0xFFFF) << 16)
        words.append(low | (high << 32))
    return words
