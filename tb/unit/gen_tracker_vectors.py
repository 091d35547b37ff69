#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import fde_model as fm  # noqa: E402

N = 512
W = fm.W_DEFAULT
KINDS = {"data": 0, "training": 1, "hold": 2}
LIMIT = 1 << (W - 1)

# Each run is one configuration and a list of blocks. A block may end early in a
# capture restart ("flush") or a lane reset ("reset") after the given symbol count.
RUNS = [
    {
        "name": "qpsk",
        "config": fm.TrackerConfig(qam16=False, kp=6, ki=1, unit=128),
        "amplitude": 150,
        "blocks": [
            ("data", None), ("training", None), ("data", None), ("data", None),
            ("hold", None), ("data", None), ("data", ("flush", 200)), ("data", None),
            ("training", None), ("data", None), ("hold", None), ("data", ("reset", 300)),
            ("data", None), ("training", None), ("data", None),
        ],
    },
    {
        "name": "qam16",
        "config": fm.TrackerConfig(qam16=True, kp=7, ki=2, unit=80),
        "amplitude": 80,
        "blocks": [
            ("training", None), ("data", None), ("hold", None), ("data", None),
            ("training", ("flush", 3)), ("training", None), ("data", None), ("data", None),
            ("data", ("flush", 511)), ("data", None), ("hold", None), ("data", None),
        ],
    },
    {
        # Full-scale noise with the largest gains drives every saturation.
        "name": "extreme",
        "config": fm.TrackerConfig(qam16=True, kp=15, ki=15, unit=255),
        "amplitude": 0,
        "blocks": [
            ("training", None), ("data", None), ("data", None), ("hold", None),
            ("data", None), ("training", None), ("data", ("flush", 100)), ("data", None),
        ],
    },
]


def symbols(rng, kind, qam16):
    """Transmitted c[n] for one block."""
    golay = fm.GOLAY[np.arange(N) % 64] * (1 + 1j)
    if kind == "training":
        return golay
    levels = np.array([-3, -1, 1, 3]) if qam16 else np.array([-1, 1])
    data = rng.choice(levels, N) + 1j * rng.choice(levels, N)
    data[448:] = golay[448:]
    return data


def received(rng, kind, run, phase):
    """Derotator input: c[n] j^n with a slow carrier phase, noise and W-bit saturation."""
    n = np.arange(N)
    if run["amplitude"] == 0:
        values = rng.integers(-LIMIT, LIMIT, size=N) + 1j * rng.integers(-LIMIT, LIMIT, size=N)
        return values, phase
    steps = rng.normal(0.0005, 0.002, N)
    angles = phase + np.cumsum(steps)
    c = symbols(rng, kind, run["config"].qam16)
    signal = run["amplitude"] * c * (1j ** (n % 4)) * np.exp(1j * angles)
    signal += rng.normal(0, 6, N) + 1j * rng.normal(0, 6, N)
    re = np.clip(np.round(signal.real), -LIMIT, LIMIT - 1)
    im = np.clip(np.round(signal.imag), -LIMIT, LIMIT - 1)
    return re + 1j * im, angles[-1]


def track_prefix(state, block, kind, config, count):
    """The model's track_block for the first count symbols of a block only. The
    model has no partial block, so the loop below repeats its steps and is held
    to the model's outputs for the same symbols."""
    reference = fm.track_block(state.copy(), block, kind, config, W)
    if kind == "training":
        state.history = [0] * fm.LOOP_DELAY
        state.integral = 0
    history = list(state.history)
    integral = state.integral
    z_re = np.asarray(block).real.astype(np.int64)
    z_im = np.asarray(block).imag.astype(np.int64)
    for n in range(count):
        theta = history[-fm.LOOP_DELAY]
        index = ((theta + 128) >> 8) & 0xFF
        pc = fm.PHASOR_COS[index]
        ps = fm.PHASOR_SIN[index]
        ur = fm.clamp((int(z_re[n]) * pc + int(z_im[n]) * ps + 1024) >> 11, W)
        ui = fm.clamp((int(z_im[n]) * pc - int(z_re[n]) * ps + 1024) >> 11, W)
        turn = n & 3
        if turn == 0:
            vr, vi = ur, ui
        elif turn == 1:
            vr, vi = ui, fm.clamp(-ur, W)
        elif turn == 2:
            vr, vi = fm.clamp(-ur, W), fm.clamp(-ui, W)
        else:
            vr, vi = fm.clamp(-ui, W), ur
        if (vr, vi) != (int(reference.real[n]), int(reference.imag[n])):
            raise SystemExit("prefix loop differs from the model at symbol %d" % n)
        if kind == "hold":
            error = 0
        else:
            if kind == "training" or n >= 448:
                dr = di = int(fm.GOLAY[n & 63])
            else:
                dr = fm.slice_rail(vr, config.qam16, config.unit)
                di = fm.slice_rail(vi, config.qam16, config.unit)
            error = vi * dr - vr * di
        proportional = fm.clamp(error << config.kp, 24)
        integral = fm.clamp(integral + (error << config.ki), 24)
        theta = (history[-1] + ((proportional + integral) >> 8)) & 0xFFFF
        history.append(theta)
        del history[0]
    state.history = history
    state.integral = integral


def gaps(rng, count, pattern):
    """Idle cycles before each symbol."""
    if pattern == "pairs":
        # Pairs back to back, at most one idle cycle between pairs.
        result = np.zeros(count, dtype=int)
        result[0::2] = rng.integers(0, 2, size=(count + 1) // 2)
        return result
    return np.where(rng.random(count) < 0.3, rng.integers(1, 6, size=count), 0)


def build(run, rng, pattern, data_rng_seed):
    data_rng = np.random.default_rng(data_rng_seed)
    config = run["config"]
    cycles = []
    expected = []
    state = fm.TrackerState()
    trained = False
    block_number = 0
    started = False
    phase = 0.3

    def idle(count, rst_n=1, flush_n=1, tag=None):
        for index in range(count):
            tag_valid, tag_kind = (1, tag) if (tag is not None and index == 0) else (0, 0)
            cycles.append((rst_n, flush_n, 0, 0, 0, 0, tag_valid, tag_kind))

    idle(4, rst_n=0)
    idle(3)
    pending_tag = KINDS[run["blocks"][0][0]]
    idle(2, tag=pending_tag)
    for index, (kind, cut) in enumerate(run["blocks"]):
        block, phase = received(data_rng, kind, run, phase)
        count = N if cut is None else cut[1]
        kind_code = KINDS[kind]
        next_kind = KINDS[run["blocks"][index + 1][0]] if index + 1 < len(run["blocks"]) else None
        symbol_gaps = gaps(rng, count, pattern)
        entry_cycles = []
        for n in range(count):
            idle(int(symbol_gaps[n]))
            tag_valid, tag_kind = 0, 0
            if n == 100 and cut is None and next_kind is not None:
                tag_valid, tag_kind = 1, next_kind
            entry_cycles.append(len(cycles))
            re = int(block[n].real)
            im = int(block[n].imag)
            cycles.append((1, 1, 1, n, re & (2 * LIMIT - 1), im & (2 * LIMIT - 1), tag_valid, tag_kind))
        deliver = kind == "data" and trained
        if started:
            block_number += 1
        started = True
        if cut is None:
            out = fm.track_block(state, block, kind, config, W)
            if deliver:
                expected.extend(fm.symbol_words(out, W))
            if kind == "training":
                trained = True
            continue
        # Cut block: the symbol in the cycle before the cut reaches the loop but
        # not the output, and the cut cycle takes no symbol. The tracker takes
        # the flush one cycle late, with its other inputs, but not the reset, so a
        # reset also loses the symbol of the cycle before.
        action = cut[0]
        out_words = []
        if deliver:
            scratch = state.copy()
            full = fm.track_block(scratch, block, kind, config, W)
            out_words = fm.symbol_words(full, W)
        delivered = count - (1 if action == "flush" else 2)
        expected.extend(out_words[:min(delivered, 448)])
        if action == "flush":
            track_prefix(state, block, kind, config, count)
            idle(3, flush_n=0)
            started = False
            block_number = 0
        else:
            idle(4, rst_n=0)
            state = fm.TrackerState()
            trained = False
            started = False
            block_number = 0
        idle(5)
        if next_kind is not None:
            idle(2, tag=next_kind)
    idle(20)
    return cycles, expected, block_number, trained


def write(path, cycles):
    with open(path, "w") as handle:
        for rst_n, flush_n, valid, pos, re, im, tag_valid, tag_kind in cycles:
            handle.write("%x %x %x %03x %03x %03x %x %x\n" % (rst_n, flush_n, valid, pos, re, im, tag_valid, tag_kind))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=fm.W_DEFAULT)
    args = parser.parse_args()
    global W, LIMIT
    W = args.width
    LIMIT = 1 << (W - 1)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for number, run in enumerate(RUNS):
        results = []
        for pattern in ("pairs", "bursts"):
            rng = np.random.default_rng(1000 * args.seed + 10 * number + (pattern == "bursts"))
            cycles, expected, block_number, trained = build(run, rng, pattern, 1000 * args.seed + number)
            write(out / ("tracker_%s_%s.hex" % (run["name"], pattern)), cycles)
            results.append((expected, block_number, trained))
        if results[0] != results[1]:
            raise SystemExit("expected symbols depend on the bubble pattern in run %s" % run["name"])
        expected, block_number, trained = results[0]
        config = run["config"]
        with open(out / ("tracker_%s_expect.hex" % run["name"]), "w") as handle:
            handle.write("%x %x %x %03x %04x %x %x\n" % (
                int(config.qam16), config.kp, config.ki, config.unit, block_number, int(trained), len(expected)))
            for word in expected:
                handle.write("%06x\n" % word)
        print("%s: %d symbols expected" % (run["name"], len(expected)))


if __name__ == "__main__":
    main()
