#!/usr/bin/env python3
"""Vectors of the fft_engine unit bench, from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import sas_model  # noqa: E402

PING_CASES = 6
GRID_CASES = 4


def ping_samples(case, rng):
    """Samples as (I, Q) of ping case number case."""
    full = (-32768, 32767)
    if case == 0:
        return [(rng.randint(*full), rng.randint(*full)) for _ in range(256)]
    if case == 1:
        # Opposite full-scale halves give a - b = 65535 (1 + j) in every
        # butterfly of stage 0, which saturates wherever the twiddle turns it
        return [(32767, 32767) if n < 128 else (-32768, -32768) for n in range(256)]
    if case == 2:
        # Full-scale tone on bin 37
        return [(math.floor(32767 * math.cos(2 * math.pi * 37 * n / 256) + 0.5),
                 math.floor(32767 * math.sin(2 * math.pi * 37 * n / 256) + 0.5)) for n in range(256)]
    if case == 3:
        return [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(256)]
    if case == 4:
        return [(-32768, -32768) if n == 0 else (0, 0) for n in range(256)]
    return [(rng.choice(full), rng.choice(full)) for _ in range(256)]


def ping_header(rng):
    return rng.getrandbits(32)


def grid_points(case, rng):
    """Grid as grid[ky][kx] = (I, Q)."""
    size = sas_model.GRID_SIZE
    if case == 0:
        span = (-(1 << 20), 1 << 20)
    elif case == 1:
        span = (-(1 << 31), (1 << 31) - 1)
    elif case == 2:
        # Extremes only, so that most butterflies of the first stages saturate
        return [[(rng.choice((-(1 << 31), (1 << 31) - 1)), rng.choice((-(1 << 31), (1 << 31) - 1)))
                 for _ in range(size)] for _ in range(size)]
    else:
        grid = sas_model.empty_grid()
        grid[5][9] = (1 << 24, -(1 << 23))
        grid[40][63] = (-(1 << 30), 1 << 29)
        return grid
    return [[(rng.randint(*span), rng.randint(*span)) for _ in range(size)] for _ in range(size)]


def bank_words(grid):
    return [word for bank in sas_model.bank_lines(grid) for word in bank]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    ping_in = []
    ping_out = []
    for case in range(PING_CASES):
        samples = ping_samples(case, rng)
        words = [sas_model.pack_complex(sample, 16) for sample in samples]
        ping_in.append(f"{ping_header(rng):08X}")
        ping_in += [f"{word:08X}" for word in words]
        spectrum = sas_model.ping_transform(words)
        ping_out += [f"{sas_model.pack_complex(value, 16):08X}" for value in spectrum]

    grid_in = []
    grid_out = []
    for case in range(GRID_CASES):
        grid = grid_points(case, rng)
        grid_in += bank_words(grid)
        grid_out += bank_words(sas_model.column_pass(sas_model.row_pass(grid)))

    sas_model.write_lines(args.out / "ping_in.hex", ping_in)
    sas_model.write_lines(args.out / "ping_out.hex", ping_out)
    sas_model.write_lines(args.out / "grid_in.hex", grid_in)
    sas_model.write_lines(args.out / "grid_out.hex", grid_out)
    sas_model.write_lines(args.out / "counts.hex", [f"{PING_CASES:08X}", f"{GRID_CASES:08X}"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
