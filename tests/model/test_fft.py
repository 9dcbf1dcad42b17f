"""The model's FFT against numpy's transform."""

import unittest

import numpy as np

from model import grid, ofdm
from model.fft import fft1024


def sqnr_db(real, imag, out_real, out_imag):
    reference = np.fft.fft(np.asarray(real) + 1j * np.asarray(imag)) / 32
    error = (np.asarray(out_real) + 1j * np.asarray(out_imag)) - reference
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(error) ** 2))


class FftTest(unittest.TestCase):

    def test_half_scale_random_sqnr(self):
        for seed in (1, 2, 3):
            rng = np.random.default_rng(seed)
            real = [int(v) for v in rng.integers(-16384, 16384, 1024)]
            imag = [int(v) for v in rng.integers(-16384, 16384, 1024)]
            out_real, out_imag = fft1024(real, imag)
            self.assertEqual(len(out_real), 1024)
            self.assertEqual(len(out_imag), 1024)
            self.assertTrue(all(-32768 <= int(v) <= 32767 for v in list(out_real) + list(out_imag)))
            self.assertGreater(sqnr_db(real, imag, out_real, out_imag), 30.0, f"seed {seed}")

    def test_quarter_scale_every_bin_close(self):
        # Half-scale noise clips a few output bins at 16 bits, so the per-bin
        # bound is taken at quarter scale, where only rounding remains.
        for seed in (4, 5):
            rng = np.random.default_rng(seed)
            real = rng.integers(-8192, 8192, 1024)
            imag = rng.integers(-8192, 8192, 1024)
            out_real, out_imag = fft1024(real, imag)
            reference = np.fft.fft(real + 1j * imag) / 32
            error = np.abs(np.asarray(out_real) + 1j * np.asarray(out_imag) - reference)
            self.assertLess(float(error.max()), 64.0, f"seed {seed}")

    def test_single_tone_lands_in_its_bin(self):
        n = np.arange(1024)
        amplitude = 500
        for k in (0, 1, 100, 628, 1023):
            real = np.round(amplitude * np.cos(2 * np.pi * k * n / 1024)).astype(int)
            imag = np.round(amplitude * np.sin(2 * np.pi * k * n / 1024)).astype(int)
            out_real, out_imag = ofdm.transform(real, imag)
            power = np.asarray(out_real, dtype=float) ** 2 + np.asarray(out_imag, dtype=float) ** 2
            self.assertEqual(int(np.argmax(power)), k)
            self.assertAlmostEqual(float(out_real[k]), amplitude * 32, delta=amplitude * 32 * 0.01)
            self.assertLess(float(np.sum(power) - power[k]), 0.001 * float(power[k]))

    def test_stimulus_window_sqnr(self):
        symbol = grid.Symbol(0, 0, 1)
        for carrier in (1, 6):
            real, imag = ofdm.fft_window(carrier, symbol)
            out_real, out_imag = ofdm.transform(real, imag)
            self.assertGreater(sqnr_db(real, imag, out_real, out_imag), 30.0, f"carrier {carrier}")


if __name__ == "__main__":
    unittest.main()
