#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import fde_model  # noqa: E402

N = 512
MODES = {"back_to_back": 0, "traffic": 1, "half": 2, "long_stops": 3, "bursts": 4, "alternate": 5}


def sessions(rng, inverse, extra):
    plan = [
        ("traffic", 0x1FF if not inverse else 0x000, 3, 0, "random"),
        ("back_to_back", 0x000, 2, 5, "extreme"),
        ("long_stops", int(rng.integers(0, 512)), 2, 40, "random"),
        ("bursts", int(rng.integers(0, 512)), 3, 0, "impulse"),
        ("half", int(rng.integers(0, 512)), 2, 700, "random"),
        ("alternate", int(rng.integers(0, 512)), 2, 1, "extreme"),
        ("traffic", int(rng.integers(0, 512)), 4, 3, "random"),
        ("traffic", 0x1FF, 2, 0, "extreme"),
    ]
    for _ in range(extra):
        plan.append((
            str(rng.choice(list(MODES))),
            int(rng.integers(0, 512)),
            int(rng.integers(1, 5)),
            int(rng.integers(0, 800)),
            str(rng.choice(["random", "extreme", "impulse"])),
        ))
    return plan


def block_data(rng, kind, limit):
    if kind == "extreme":
        return rng.choice([-limit, limit - 1], size=(N, 2))
    if kind == "impulse":
        data = np.zeros((N, 2), dtype=np.int64)
        data[int(rng.integers(0, N))] = rng.choice([-limit, limit - 1], size=2)
        data[int(rng.integers(0, N))] = rng.integers(-limit, limit, size=2)
        return data
    return rng.integers(-limit, limit, size=(N, 2))


def word(re, im, width):
    mask = (1 << width) - 1
    return f"{((int(re) & mask) << width) | (int(im) & mask):0{(2 * width + 3) // 4}x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("transform", choices=["fft", "ifft"])
    parser.add_argument("directory", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=fde_model.W_DEFAULT)
    parser.add_argument("--extra", type=int, default=0, help="random sessions after the fixed ones")
    args = parser.parse_args()
    inverse = args.transform == "ifft"
    width = args.width
    rng = np.random.default_rng(args.seed)
    args.directory.mkdir(parents=True, exist_ok=True)

    config, inputs, expected = [], [], []
    for mode, mask, blocks, lead, kind in sessions(rng, inverse, args.extra):
        config += [f"{MODES[mode]:04x}", f"{mask:04x}", f"{blocks:04x}", f"{lead:04x}"]
        for index in range(blocks + 1):
            if inverse:
                data = block_data(rng, kind, 1 << (width - 1))
                result = fde_model.ifft512(data[:, 0] + 1j * data[:, 1], mask, width)
                scaled = data
            else:
                data = block_data(rng, kind, 128)
                result = fde_model.fft512(data[:, 0] + 1j * data[:, 1], mask, width)
                scaled = data << (width - 8)
            count = N if index < blocks else N - 1
            inputs += [word(re, im, width) for re, im in scaled[:count]]
            if index < blocks:
                expected += [word(value.real, value.imag, width) for value in result]

    name = args.transform
    config.insert(0, f"{len(config) // 4:04x}")
    (args.directory / f"{name}_config.hex").write_text("\n".join(config) + "\n")
    (args.directory / f"{name}_input.hex").write_text("\n".join(inputs) + "\n")
    (args.directory / f"{name}_expect.hex").write_text("\n".join(expected) + "\n")
    print(f"{name}: {len(config) // 4} sessions, {len(inputs)} inputs, {len(expected)} outputs")


if __name__ == "__main__":
    main()
