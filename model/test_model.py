#!/usr/bin/env python3
"""Self-checks of the reference model."""

import random
import re
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

import gen_tables
import make_cases
import sas_model

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
CASES = ROOT / "tests" / "cases"


def reference_config(**changes):
    values = dict(grid_scale=0x1000, origin_x=0, origin_y=0, bin_first=0, bin_last=255,
                  frame_len=0, out_shift=0)
    values.update(changes)
    return sas_model.FrameConfig(**values)


def good_ping(rng, header=0):
    beats = [(0, header)]
    beats += [(0, rng.getrandbits(32)) for _ in range(sas_model.PING_LENGTH)]
    beats[-1] = (1, beats[-1][1])
    return beats


class PingTransform(unittest.TestCase):

    def test_matches_dft(self):
        # Floor rounding in 8 stages and Q2.14 twiddles leave a few LSB
        tolerance = 4
        rng = random.Random(11)
        for _ in range(4):
            samples = [(rng.randint(-16000, 16000), rng.randint(-16000, 16000))
                       for _ in range(sas_model.PING_LENGTH)]
            buffer = sas_model.ping_transform([sas_model.pack_complex(s, 16) for s in samples])
            expected = np.fft.fft([complex(*s) for s in samples]) / sas_model.PING_LENGTH
            produced = np.array([complex(*buffer[sas_model.bit_reverse(m, 8)])
                                 for m in range(sas_model.PING_LENGTH)])
            self.assertLessEqual(np.abs(produced.real - expected.real).max(), tolerance)
            self.assertLessEqual(np.abs(produced.imag - expected.imag).max(), tolerance)

    def test_butterfly_saturates(self):
        twiddle = (11585, -11585)
        top, bottom = sas_model.butterfly((32767, -32768), (-32768, 32767), twiddle, 16)
        self.assertEqual(top, (-1, -1))
        self.assertEqual(bottom, (0, -32768))
        top, bottom = sas_model.butterfly((2**31 - 1, -2**31), (-2**31, 2**31 - 1), twiddle, 32)
        self.assertEqual(bottom, (0, -2**31))


class ImageTransform(unittest.TestCase):

    def test_matches_inverse_dft(self):
        rng = random.Random(12)
        size = sas_model.GRID_SIZE
        grid = [[(rng.randint(-2**20, 2**20), rng.randint(-2**20, 2**20)) for _ in range(size)]
                for _ in range(size)]
        image = sas_model.column_pass(sas_model.row_pass(grid))
        expected = np.fft.ifft2(np.array([[complex(*value) for value in row] for row in grid]))
        produced = np.array([[complex(*image[sas_model.bit_reverse(y, 6)][sas_model.bit_reverse(x, 6)])
                              for x in range(size)] for y in range(size)])

        # Twiddle error grows with the values, floor rounding does not
        tolerance = 6 + 1e-4 * np.abs(expected).max()
        self.assertLessEqual(np.abs(produced.real - expected.real).max(), tolerance)
        self.assertLessEqual(np.abs(produced.imag - expected.imag).max(), tolerance)

    def test_output_order_and_flags(self):
        grid = sas_model.empty_grid()
        grid[sas_model.bit_reverse(5, 6)][sas_model.bit_reverse(3, 6)] = (-70000, 70000)
        grid[sas_model.bit_reverse(1, 6)][0] = (-3, 5)
        beats = sas_model.image_beats(grid, 1)
        self.assertEqual(len(beats), 4096)
        self.assertEqual([n for n, beat in enumerate(beats) if beat[0]], [0])
        self.assertEqual([n for n, beat in enumerate(beats) if beat[1]], [4095])
        self.assertEqual(beats[64 * 5 + 3][2], 0x7FFF8000)
        self.assertEqual(beats[64][2], 0x0002FFFE)


class Scatter(unittest.TestCase):

    def test_grid_layout_fills_every_word_once(self):
        places = {sas_model.grid_location(kx, ky) for kx in range(64) for ky in range(64)}
        self.assertEqual(len(places), 4096)
        self.assertTrue(all(bank < 8 and word < 512 for bank, word in places))

    def test_single_tap_lands_in_its_bank_and_word(self):
        grid_bin = sas_model.Bin(index=0, i=1000, q=-1000, fx=9, fy=4, px=0, py=0)
        grid = sas_model.empty_grid()
        sas_model.scatter(grid, [grid_bin])
        banks = sas_model.bank_lines(grid)

        # Tap (1, 1) of phase 0 at (10, 5) has the peak weight (32767 * 32767) >> 15
        tap_i = (1000 * 32766) >> 8
        tap_q = (-1000 * 32766) >> 8
        self.assertEqual(int(banks[6][34], 16), sas_model.pack_complex((tap_i, tap_q), 32))

        # The far corner of phase 0 weighs (30 * 30) >> 15 = 0
        self.assertEqual(sum(word != "0" * 16 for bank in banks for word in bank), 15)

    def test_accumulators_wrap(self):
        grid_bin = sas_model.Bin(index=0, i=32767, q=-32768, fx=-1, fy=-1, px=0, py=0)
        grid = sas_model.empty_grid()
        grid[0][0] = (2**31 - 1, -2**31)
        sas_model.scatter(grid, [grid_bin])
        tap_i = (32767 * 32766) >> 8
        tap_q = (-32768 * 32766) >> 8
        self.assertEqual(grid[0][0], (tap_i - 2**31 - 1, tap_q + 2**31))

    def test_taps_off_the_grid_are_dropped(self):
        corner = sas_model.Bin(index=0, i=1000, q=0, fx=-2, fy=62, px=3, py=7)
        self.assertEqual(sorted((kx, ky) for kx, ky, _, _ in sas_model.footprint_taps(corner)),
                         [(0, 62), (0, 63), (1, 62), (1, 63)])

    def test_stepping_matches_direct_position(self):
        config = reference_config(grid_scale=0xFFFF, origin_x=0x7FF00000, origin_y=-0x7FF00000)
        header = sas_model.pack_complex((32767, -32768), 16)
        step_x, step_y = sas_model.ping_steps(header, config)
        spectrum = [(0, 0)] * sas_model.PING_LENGTH
        for grid_bin in sas_model.map_bins(spectrum, header, config):
            x = sas_model.wrap32(config.origin_x + grid_bin.index * step_x)
            y = sas_model.wrap32(config.origin_y + grid_bin.index * step_y)
            self.assertEqual((grid_bin.fx, grid_bin.px), ((x >> 16) - 1, (x >> 11) & 31))
            self.assertEqual((grid_bin.fy, grid_bin.py), ((y >> 16) - 1, (y >> 11) & 31))


class Tables(unittest.TestCase):

    def test_kernel_is_symmetric(self):
        weights = gen_tables.kb_weights()
        self.assertEqual(weights[0][1], 32767)
        self.assertEqual(weights[0][0], weights[0][2])
        for p in range(1, 32):
            self.assertEqual(weights[p], weights[32 - p][::-1])

    def test_kernel_matches_numpy_bessel(self):
        beta = np.pi * np.sqrt(4 * 1.5 ** 2 - 0.8)
        d = np.array([[t - 1 - p / 32 for t in range(4)] for p in range(32)])
        kernel = np.i0(beta * np.sqrt(1 - (d / 2) ** 2)) / np.i0(beta)
        self.assertEqual(np.floor(32767 * kernel + 0.5).astype(int).tolist(), gen_tables.kb_weights())

    def test_twiddles_are_a_quarter_circle(self):
        table = gen_tables.twiddles()
        for k in range(1, 64):
            self.assertEqual(table[k][0], table[64 - k][1])
            self.assertEqual(table[64 + k][0], -table[64 - k][0])

    def test_rtl_tables_are_current(self):
        kb_text = (RTL / "kb_table.sv").read_text()
        rows = re.findall(r"5'd(\d+): weights = \{(.*)\};", kb_text)
        rtl_weights = [[int(v) for v in re.findall(r"15'd(\d+)", taps)][::-1] for _, taps in rows]
        self.assertEqual(rtl_weights, gen_tables.kb_weights())

        twiddle_text = (RTL / "twiddle_table.sv").read_text()
        rows = re.findall(r"7'd(\d+): .* = \{16'h(\w+), 16'h(\w+)\};", twiddle_text)
        rtl_twiddles = [(sas_model.to_signed(int(c, 16), 16), sas_model.to_signed(int(s, 16), 16))
                        for _, c, s in rows]
        self.assertEqual(rtl_twiddles, gen_tables.twiddles())


class Framing(unittest.TestCase):

    def test_malformed_pings_are_dropped(self):
        rng = random.Random(13)
        first = good_ping(rng, header=0x11111111)
        second = good_ping(rng, header=0x22222222)
        short = good_ping(rng)[:-1]
        short[-1] = (1, short[-1][1])
        long = good_ping(rng)
        long[-1] = (0, long[-1][1])
        long += [(0, 5), (1, 6)]
        header_only = [(1, 0x33333333)]
        stream = short + first + long + header_only + second

        pings, dropped, pending = sas_model.split_pings(stream)
        self.assertEqual([ping.header for ping in pings], [0x11111111, 0x22222222])
        self.assertEqual(pings[1].samples, [word for _, word in second[1:]])
        self.assertEqual((dropped, pending), (3, 0))

    def test_frames_take_frame_len_plus_one_pings(self):
        rng = random.Random(14)
        stream = [beat for _ in range(5) for beat in good_ping(rng)]
        result = sas_model.run([(0x030, 1), (0x02C, 0x0000)], stream)
        self.assertEqual([len(frame.pings) for frame in result.frames], [2, 2])
        self.assertEqual(result.pending_pings, 1)


class Cases(unittest.TestCase):

    def test_case_files_are_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            for case in make_cases.CASES:
                folder = Path(scratch) / case["name"]
                make_cases.write_case(case, folder)
                for path in sorted(folder.iterdir()):
                    committed = CASES / case["name"] / path.name
                    self.assertEqual(path.read_text(), committed.read_text(), str(committed))


if __name__ == "__main__":
    sys.exit(unittest.main())
