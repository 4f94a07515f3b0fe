#!/usr/bin/env python3
"""Bit-accurate model of sas_former, from echo beats to image beats."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

from gen_tables import kb_weights, twiddles

GRID_SIZE = 64
PING_LENGTH = 256
PING_BEATS = PING_LENGTH + 1
BANKS = 8
BANK_WORDS = 512

WEIGHTS = kb_weights()
TWIDDLES = twiddles()

# Register addresses, reset values and writable bits
REGISTERS = {
    "CTRL": (0x004, 0x0, 0x1),
    "GRID_SCALE": (0x020, 0x1000, 0xFFFF),
    "ORIGIN_X": (0x024, 0x0, 0xFFFFFFFF),
    "ORIGIN_Y": (0x028, 0x0, 0xFFFFFFFF),
    "BIN_RANGE": (0x02C, 0xFF00, 0xFFFF),
    "FRAME_LEN": (0x030, 0x3, 0xFF),
    "OUT_SHIFT": (0x034, 0x0, 0xF),
}


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap32(value):
    return to_signed(value, 32)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def grid_location(kx, ky):
    """Bank and word of grid point (kx, ky)."""
    return (kx % 4) + 4 * (ky % 2), 16 * (ky // 2) + kx // 4


# Configuration

@dataclass(frozen=True)
class FrameConfig:
    grid_scale: int
    origin_x: int
    origin_y: int
    bin_first: int
    bin_last: int
    frame_len: int
    out_shift: int


def reset_registers():
    return {address: reset for address, reset, _ in REGISTERS.values()}


def write_register(registers, address, value):
    """Apply one AXI4-Lite write with all byte strobes set."""
    for known, _, mask in REGISTERS.values():
        if known == address:
            registers[address] = value & mask


def frame_config(registers):
    def read(name):
        return registers[REGISTERS[name][0]]

    bin_range = read("BIN_RANGE")
    return FrameConfig(grid_scale=read("GRID_SCALE"),
                       origin_x=to_signed(read("ORIGIN_X"), 32),
                       origin_y=to_signed(read("ORIGIN_Y"), 32),
                       bin_first=bin_range & 0xFF,
                       bin_last=(bin_range >> 8) & 0xFF,
                       frame_len=read("FRAME_LEN"),
                       out_shift=read("OUT_SHIFT"))


# Echo framing

@dataclass
class Ping:
    header: int
    samples: list
    spectrum: list = None
    bins: list = None


def split_pings(beats):
    """Cut (tlast, tdata) beats into good pings.

    Returns the pings, the number of pings discarded, and the number of beats
    left after the last tlast.
    """
    pings = []
    dropped = 0
    current = []
    for tlast, tdata in beats:
        current.append(tdata & 0xFFFFFFFF)
        if tlast:
            if len(current) == PING_BEATS:
                pings.append(Ping(header=current[0], samples=current[1:]))
            else:
                dropped += 1
            current = []
    return pings, dropped, len(current)


# Ping transform

def unpack_complex(word, bits):
    return to_signed(word, bits), to_signed(word >> bits, bits)


def pack_complex(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def butterfly(a, b, twiddle, bits):
    top = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
    d_re = a[0] - b[0]
    d_im = a[1] - b[1]
    w_re, w_im = twiddle

    # Both products are summed at full width and shifted once. Shifting each
    # product on its own changes the last bit.
    bottom = (saturate((d_re * w_re - d_im * w_im) >> 15, bits),
              saturate((d_re * w_im + d_im * w_re) >> 15, bits))
    return top, bottom


def fft_dif(line, line_twiddles, bits):
    """Scaled radix-2 DIF FFT in place; the result is in bit-reversed order."""
    length = len(line)
    stages = length.bit_length() - 1
    for stage in range(stages):
        span = (length // 2) >> stage
        for group in range(1 << stage):
            base = 2 * span * group
            for i in range(span):
                top, bottom = butterfly(line[base + i], line[base + i + span],
                                        line_twiddles[i << stage], bits)
                line[base + i] = top
                line[base + i + span] = bottom
    return line


PING_TWIDDLES = [(cos_value, -sin_value) for cos_value, sin_value in TWIDDLES]
IMAGE_TWIDDLES = [TWIDDLES[4 * k] for k in range(GRID_SIZE // 2)]


def ping_transform(samples):
    """Buffer contents after the ping FFT, as (I, Q) by address."""
    line = [unpack_complex(word, 16) for word in samples]
    return fft_dif(line, PING_TWIDDLES, 16)


# Stolt mapping

@dataclass(frozen=True)
class Bin:
    index: int
    i: int
    q: int
    fx: int
    fy: int
    px: int
    py: int


def ping_steps(header, config):
    # GRID_SCALE is unsigned, so a signed multiplier must take it with a zero
    # bit on top
    cos_value, sin_value = unpack_complex(header, 16)
    return (cos_value * config.grid_scale) >> 10, (sin_value * config.grid_scale) >> 10


def map_bins(spectrum, header, config):
    step_x, step_y = ping_steps(header, config)
    x = config.origin_x
    y = config.origin_y
    bins = []
    for m in range(PING_LENGTH):
        if config.bin_first <= m <= config.bin_last:
            i, q = spectrum[bit_reverse(m, 8)]
            bins.append(Bin(index=m, i=i, q=q,
                            fx=(x >> 16) - 1, fy=(y >> 16) - 1,
                            px=(x >> 11) & 31, py=(y >> 11) & 31))
        x = wrap32(x + step_x)
        y = wrap32(y + step_y)
    return bins


# Weights and scatter

def footprint_taps(grid_bin):
    """Taps (kx, ky, tap_i, tap_q) of one bin that fall on the grid."""
    taps = []
    for u in range(4):
        ky = grid_bin.fy + u
        for t in range(4):
            kx = grid_bin.fx + t
            if not (0 <= kx < GRID_SIZE and 0 <= ky < GRID_SIZE):
                continue
            weight = (WEIGHTS[grid_bin.px][t] * WEIGHTS[grid_bin.py][u]) >> 15
            taps.append((kx, ky, (grid_bin.i * weight) >> 8, (grid_bin.q * weight) >> 8))
    return taps


def empty_grid():
    return [[(0, 0) for _ in range(GRID_SIZE)] for _ in range(GRID_SIZE)]


def scatter(grid, bins):
    for grid_bin in bins:
        for kx, ky, tap_i, tap_q in footprint_taps(grid_bin):
            acc_i, acc_q = grid[ky][kx]
            grid[ky][kx] = (wrap32(acc_i + tap_i), wrap32(acc_q + tap_q))


# Image transform

def row_pass(grid):
    return [fft_dif(list(row), IMAGE_TWIDDLES, 32) for row in grid]


def column_pass(grid):
    result = empty_grid()
    for kx in range(GRID_SIZE):
        column = fft_dif([grid[ky][kx] for ky in range(GRID_SIZE)], IMAGE_TWIDDLES, 32)
        for ky in range(GRID_SIZE):
            result[ky][kx] = column[ky]
    return result


# Output formatting

def image_beats(grid, out_shift):
    """(tuser, tlast, tdata) of every pixel, rows y then x."""
    last = GRID_SIZE - 1
    beats = []
    for y in range(GRID_SIZE):
        for x in range(GRID_SIZE):
            value_i, value_q = grid[bit_reverse(y, 6)][bit_reverse(x, 6)]
            tdata = pack_complex((saturate(value_i >> out_shift, 16),
                                  saturate(value_q >> out_shift, 16)), 16)
            tuser = int(x == 0 and y == 0)
            tlast = int(x == last and y == last)
            beats.append((tuser, tlast, tdata))
    return beats


# Frames

@dataclass
class Frame:
    config: FrameConfig
    pings: list = field(default_factory=list)
    accumulated: list = None
    rows: list = None
    image_grid: list = None
    beats: list = None


def run_frame(pings, config):
    frame = Frame(config=config, pings=pings)
    grid = empty_grid()
    for ping in pings:
        ping.spectrum = ping_transform(ping.samples)
        ping.bins = map_bins(ping.spectrum, ping.header, config)
        scatter(grid, ping.bins)
    frame.accumulated = grid
    frame.rows = row_pass(grid)
    frame.image_grid = column_pass(frame.rows)
    frame.beats = image_beats(frame.image_grid, config.out_shift)
    return frame


@dataclass
class Result:
    frames: list
    dropped: int
    pending_pings: int
    pending_beats: int


def run(register_writes, echo_beats):
    """Model a case whose register writes all come before the first echo beat."""
    registers = reset_registers()
    for address, value in register_writes:
        write_register(registers, address, value)

    pings, dropped, pending_beats = split_pings(echo_beats)

    # The frame configuration is copied when a frame's first ping is scattered
    frames = []
    start = 0
    while True:
        config = frame_config(registers)
        end = start + config.frame_len + 1
        if end > len(pings):
            break
        frames.append(run_frame(pings[start:end], config))
        start = end
    return Result(frames=frames, dropped=dropped,
                  pending_pings=len(pings) - start, pending_beats=pending_beats)


# Case files

def read_hex_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip().replace("_", "")
        if text:
            words.append(int(text, 16))
    return words


def read_case(folder):
    folder = Path(folder)
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex_words(folder / "registers.hex")]
    beats = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex_words(folder / "echo.hex")]
    return writes, beats


def image_word(beat):
    tuser, tlast, tdata = beat
    return (tuser << 33) | (tlast << 32) | tdata


def format_image_word(beat):
    word = image_word(beat)
    return f"{word >> 32:X}_{word & 0xFFFFFFFF:08X}"


# Intermediate results

def grid_lines(grid):
    return [f"{pack_complex(grid[ky][kx], 32):016X}"
            for ky in range(GRID_SIZE) for kx in range(GRID_SIZE)]


def bank_lines(grid):
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    for ky in range(GRID_SIZE):
        for kx in range(GRID_SIZE):
            bank, word = grid_location(kx, ky)
            banks[bank][word] = pack_complex(grid[ky][kx], 32)
    return [[f"{word:016X}" for word in bank] for bank in banks]


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def dump(result, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    ping_number = 0
    for frame_number, frame in enumerate(result.frames):
        prefix = f"frame{frame_number}"
        for ping in frame.pings:
            ping_prefix = f"{prefix}_ping{ping_number}"
            write_lines(folder / f"{ping_prefix}_spectrum.hex",
                        [f"{pack_complex(value, 16):08X}" for value in ping.spectrum])
            step_x, step_y = ping_steps(ping.header, frame.config)
            bin_lines = [f"header {ping.header:08X} step_x {step_x} step_y {step_y}",
                         "bin i q fx fy px py"]
            bin_lines += [f"{b.index} {b.i} {b.q} {b.fx} {b.fy} {b.px} {b.py}" for b in ping.bins]
            write_lines(folder / f"{ping_prefix}_bins.txt", bin_lines)
            ping_number += 1

        stages = {"accumulated": frame.accumulated, "rows": frame.rows, "columns": frame.image_grid}
        for stage, grid in stages.items():
            write_lines(folder / f"{prefix}_{stage}.hex", grid_lines(grid))
            for bank, lines in enumerate(bank_lines(grid)):
                write_lines(folder / f"{prefix}_{stage}_bank{bank}.hex", lines)
        write_lines(folder / f"{prefix}_image.hex", [format_image_word(b) for b in frame.beats])


def check(result, expected_path):
    expected = read_hex_words(expected_path)
    produced = [image_word(beat) for frame in result.frames for beat in frame.beats]
    if len(expected) != len(produced):
        print(f"expected {len(expected)} image beats, model gives {len(produced)}")
        return False
    mismatches = [n for n, (a, b) in enumerate(zip(expected, produced)) if a != b]
    for n in mismatches[:10]:
        print(f"beat {n}: expected {expected[n]:09X}, model {produced[n]:09X}")
    return not mismatches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", type=Path, required=True,
                        help="case folder with registers.hex and echo.hex")
    parser.add_argument("--dump", type=Path, help="folder for the intermediate results")
    parser.add_argument("--check", action="store_true",
                        help="compare the image beats with the case's image.hex")
    args = parser.parse_args()

    writes, beats = read_case(args.case)
    result = run(writes, beats)
    print(f"{len(beats)} echo beats, {sum(len(f.pings) for f in result.frames)} pings in "
          f"{len(result.frames)} frames, {result.dropped} dropped, "
          f"{result.pending_pings} pings and {result.pending_beats} beats left over")

    if args.dump:
        dump(result, args.dump)
    if args.check:
        if not check(result, args.case / "image.hex"):
            print("FAIL")
            return 1
        print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
